// Coefficient memory of 256 words of 32 bits with registered read data.
module coef_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port0_select,
  input  logic        port0_write,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,
  input  logic        port1_select,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_rdata
);

  logic [31:0] port0_dout;
  logic [31:0] port1_dout;
  logic        port0_reading;
  logic        port1_reading;
  logic        port0_clk;
  logic        port1_clk;
  logic        port0_closing;
  logic        port1_closing;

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
    .web0   (!port0_write),
    .wmask0 (4'hF),
    .addr0  (port0_address),
    .din0   (port0_wdata),
    .dout0  (port0_dout),
    .clk1   (port1_clk),
    .csb1   (!port1_select),
    .addr1  (port1_address),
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
      port0_reading <= port0_select && !port0_write;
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
