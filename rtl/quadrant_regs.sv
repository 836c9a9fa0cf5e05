// Partition register map: pedestal access, shadow and active filter settings, counters.
module quadrant_regs #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [9:0]           reg_addr,
  input  logic [15:0]          reg_wdata,
  output logic [15:0]          reg_rdata,
  output logic                 pedestal_write,
  input  logic [7:0]           pedestal_read,
  output logic [TAPS-1:0][7:0] active_taps,
  output logic [9:0]           active_threshold,
  input  logic                 hit_sent,
  input  logic                 hit_below,
  input  logic                 hit_framing
);

  localparam logic [9:0] TAP_BASE      = 10'h040;
  localparam logic [9:0] THRESHOLD     = 10'h048;
  localparam logic [9:0] COMMIT        = 10'h049;
  localparam logic [9:0] HIT_COUNT     = 10'h050;
  localparam logic [9:0] BELOW_COUNT   = 10'h051;
  localparam logic [9:0] FRAMING_COUNT = 10'h052;
  localparam logic [9:0] INFO          = 10'h05F;

  logic                  write_access;
  logic [TAPS-1:0][7:0]  shadow_taps;
  logic [9:0]            shadow_threshold;
  logic                  commit;
  logic                  active_clk;
  logic                  threshold_clk;
  logic [15:0]           hit_count;
  logic [15:0]           below_count;
  logic [15:0]           framing_count;
  logic [15:0]           read_value;

  assign write_access   = reg_valid && reg_write;
  assign pedestal_write = write_access && (reg_addr[9:6] == 4'd0);
  assign commit         = write_access && (reg_addr == COMMIT);

  // SHADOW SET

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic       tap_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_access && reg_addr == TAP_BASE + 10'(tap)),
      .scan_en   (scan_en),
      .gated_clk (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      value <= reg_wdata[7:0];
    end

    assign shadow_taps[tap] = value;
  end

  clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (write_access && reg_addr == THRESHOLD),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    shadow_threshold <= reg_wdata[9:0];
  end

  // ACTIVE SET

  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_taps      <= shadow_taps;
    active_threshold <= shadow_threshold;
  end

  // COUNTERS

  // HIT_COUNT wraps, the discard counters stop at 0xFFFF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count     <= '0;
      below_count   <= '0;
      framing_count <= '0;
    end else begin
      if (hit_sent) begin
        hit_count <= hit_count + 16'd1;
      end
      if (hit_below && below_count != 16'hFFFF) begin
        below_count <= below_count + 16'd1;
      end
      if (hit_framing && framing_count != 16'hFFFF) begin
        framing_count <= framing_count + 16'd1;
      end
    end
  end

  // READ DATA

  always_comb begin
    read_value = 16'd0;
    if (reg_addr[9:6] == 4'd0) begin
      read_value = {8'd0, pedestal_read};
    end else if (reg_addr[9:3] == TAP_BASE[9:3]) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (reg_addr[2:0] == 3'(tap)) begin
          read_value = {8'd0, shadow_taps[tap]};
        end
      end
    end else begin
      case (reg_addr)
        THRESHOLD:     read_value = {6'd0, shadow_threshold};
        HIT_COUNT:     read_value = hit_count;
        BELOW_COUNT:   read_value = below_count;
        FRAMING_COUNT: read_value = framing_count;
        INFO:          read_value = {8'h51, 4'd0, 4'(TAPS)};
        default:       read_value = 16'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      reg_rdata <= read_value;
    end
  end

endmodule
