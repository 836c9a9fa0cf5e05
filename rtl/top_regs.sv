// Register map of the top level, with drop counters and sticky status.
module top_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [9:0]       reg_addr,
  input  logic [15:0]      reg_wdata,
  output logic [15:0]      reg_rdata,
  output logic [3:0]       coef_stage_load,
  output logic [15:0]      coef_stage_data,
  output logic             coef_commit,
  output logic             coef_read,
  output logic [7:0]       coef_pixel,
  input  logic [3:0][15:0] coef_data,
  output logic [5:0]       close_delay,
  output logic [4:0]       pileup_tot,
  input  logic             lost,
  input  logic             late,
  input  logic             overflow,
  input  logic             unsynced,
  input  logic             synced,
  input  logic             locked,
  input  logic [11:0]      bunch_count,
  output logic             link_lost,
  output logic             drop
);

  localparam logic [9:0] COEF_STAGE = 10'h000;
  localparam logic [9:0] COEF_COMMIT = 10'h004;
  localparam logic [9:0] COEF_READ = 10'h005;
  localparam logic [9:0] COEF_DATA = 10'h008;
  localparam logic [9:0] CLOSE_DELAY = 10'h010;
  localparam logic [9:0] PILEUP_TOT = 10'h011;
  localparam logic [9:0] CONTROL = 10'h012;
  localparam logic [9:0] LOST_COUNT = 10'h018;
  localparam logic [9:0] STATUS = 10'h01C;
  localparam logic [9:0] BUNCH = 10'h01D;
  localparam logic [9:0] INFO = 10'h01F;
  localparam logic [5:0] CLOSE_DELAY_MIN = 6'd12;

  logic             write;
  logic             clear;
  logic [3:0]       events;
  logic [3:0][15:0] counters;       // lost, late, overflow, unsynced
  logic             locked_before;
  logic [3:0][15:0] coef_stage;

  assign write = reg_valid && reg_write;
  assign clear = write && reg_addr == CONTROL && reg_wdata[0];
  assign events = {unsynced, overflow, late, lost};
  assign coef_commit = write && reg_addr == COEF_COMMIT;
  assign coef_read = write && reg_addr == COEF_READ;
  assign coef_pixel = reg_wdata[7:0];

  // STAGED COEFFICIENTS
  // They keep their values through a core reset, like the memories. Each
  // coefficient memory loads its own copy of its two words beside it, and
  // these registers serve the read-back.
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      coef_stage_load[word] = write && reg_addr == COEF_STAGE + 10'(word);
    end
  end

  assign coef_stage_data = reg_wdata;

  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      if (coef_stage_load[word]) begin
        coef_stage[word] <= reg_wdata;
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_delay <= 6'd16;
      pileup_tot <= 5'd16;
    end else begin
      // Values below 12 leave a hit no time to find its slot, so they are raised to 12.
      if (write && reg_addr == CLOSE_DELAY) begin
        close_delay <= reg_wdata[5:0] < CLOSE_DELAY_MIN ? CLOSE_DELAY_MIN : reg_wdata[5:0];
      end
      if (write && reg_addr == PILEUP_TOT) begin
        pileup_tot <= reg_wdata[4:0];
      end
    end
  end

  // COUNTERS AND STICKY STATUS
  // An event in the cycle of a clear is counted after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counters <= '0;
      locked_before <= 1'b0;
      link_lost <= 1'b0;
      drop <= 1'b0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (clear) begin
          counters[index] <= 16'(events[index]);
        end else if (events[index] && counters[index] != 16'hFFFF) begin
          counters[index] <= counters[index] + 16'd1;
        end
      end
      locked_before <= locked;
      link_lost <= (locked_before && !locked) || (link_lost && !clear);
      drop <= (|events) || (drop && !clear);
    end
  end

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_valid) begin
      if (reg_addr[9:2] == COEF_STAGE[9:2]) begin
        reg_rdata <= coef_stage[reg_addr[1:0]];
      end else if (reg_addr[9:2] == COEF_DATA[9:2]) begin
        reg_rdata <= coef_data[reg_addr[1:0]];
      end else if (reg_addr[9:2] == LOST_COUNT[9:2]) begin
        reg_rdata <= counters[reg_addr[1:0]];
      end else begin
        case (reg_addr)
          CLOSE_DELAY: reg_rdata <= 16'(close_delay);
          PILEUP_TOT: reg_rdata <= 16'(pileup_tot);
          STATUS: reg_rdata <= {12'd0, drop, link_lost, locked, synced};
          BUNCH: reg_rdata <= 16'(bunch_count);
          INFO: reg_rdata <= 16'h7000;
          default: reg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
