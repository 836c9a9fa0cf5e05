// Coefficient memory of 256 words of 32 bits with its port registers.
module coef_sram (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port0_select,
  input  logic             port0_writing,
  input  logic             port0_valid,
  input  logic [7:0]       port0_address,
  input  logic [1:0]       stage_load,
  input  logic [15:0]      stage_data,
  output logic [31:0]      port0_rdata,
  input  logic             port1_valid,
  input  logic [7:0]       port1_address,
  output logic [31:0]      port1_rdata
);

  logic [7:0]       port0_address_q;
  logic [1:0][15:0] stage_q;
  logic             port1_select;
  logic [7:0]       port1_address_q;
  logic [31:0]      port0_dout;
  logic [31:0]      port1_dout;
  logic             port0_reading;
  logic             port1_reading;
  logic             port0_clk;
  logic             port1_clk;
  logic             port0_closing;
  logic             port1_closing;

  // PORT REGISTERS
  // These registers are placed beside the macro, so its address, data and
  // port 1 pins see the slew of one short wire. Each is a copy of a register
  // elsewhere, loaded from the same inputs in the same cycle (the coefficient
  // store's address, the staged coefficients and the merge register), so the
  // macro sees the same values in the same cycles as those registers. The
  // port 0 select and write come from the store's own registers, which drive
  // both memories, so a commit writes both or neither from any state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_address_q <= '0;
      port1_select <= 1'b0;
    end else begin
      if (port0_valid) begin
        port0_address_q <= port0_address;
      end
      port1_select <= port1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 2; word++) begin
      if (stage_load[word]) begin
        stage_q[word] <= stage_data;
      end
    end
    if (port1_valid) begin
      port1_address_q <= port1_address;
    end
  end

  // PORT CLOCKS
  // Each port is clocked only in the cycles that access it, because the macro draws the same internal power
  // at every clock edge whether it is selected or not. The macro keeps the row of its last access open until
  // an edge finds the port deselected, so each port also gets the edge after its last access, and every edge
  // while the core is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_closing <= 1'b1;
      port1_closing <= 1'b1;
    end else begin
      port0_closing <= port0_select;
      port1_closing <= port1_select;
    end
  end

  clock_gate u_port0_gate (
    .clk       (clk),
    .enable    (port0_select || port0_closing),
    .scan_en   (scan_en),
    .gated_clk (port0_clk)
  );

  clock_gate u_port1_gate (
    .clk       (clk),
    .enable    (port1_select || port1_closing),
    .scan_en   (scan_en),
    .gated_clk (port1_clk)
  );

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (port0_clk),
    .csb0   (!port0_select),
    .web0   (!port0_writing),
    .wmask0 (4'hF),
    .addr0  (port0_address_q),
    .din0   ({stage_q[1], stage_q[0]}),
    .dout0  (port0_dout),
    .clk1   (port1_clk),
    .csb1   (!port1_select),
    .addr1  (port1_address_q),
    .dout1  (port1_dout)
  );

  // READ DATA REGISTERS
  // The macro drives dout after the falling edge and has typical views only,
  // so nothing but these registers sits behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_reading <= 1'b0;
      port1_reading <= 1'b0;
    end else begin
      port0_reading <= port0_select && !port0_writing;
      port1_reading <= port1_select;
    end
  end

  always_ff @(posedge clk) begin
    if (port0_reading) begin
      port0_rdata <= port0_dout;
    end
    if (port1_reading) begin
      port1_rdata <= port1_dout;
    end
  end

endmodule
