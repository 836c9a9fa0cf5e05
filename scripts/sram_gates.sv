// Clock gate enable rules of the SRAM ports, bound to the wrappers for the formal proof.

// PORT RULES
module sram_gate_rules (
  input logic clk,
  input logic rst_n,
  input logic select,
  input logic enable
);

  logic selected_before = 1'b0;
  logic reset_before = 1'b1;
  logic allowed;

  always_ff @(posedge clk) begin
    selected_before <= select;
    reset_before <= !rst_n;
  end

  // The closing register leaves reset set, so the first cycle after reset may have one more deselected edge.
  assign allowed = select || selected_before || !rst_n || reset_before;

  always_comb begin
    selected_cycle: assert (!select || enable);
    closing_cycle: assert (!selected_before || enable);
    reset_cycle: assert (rst_n || enable);
    idle_cycle: assert (!enable || allowed);
  end

endmodule

// Each port is checked at the enable input of its own clock_gate instance.
bind event_sram sram_gate_rules u_write_rules (
  .clk    (clk),
  .rst_n  (rst_n),
  .select (write_select),
  .enable (u_write_gate.enable)
);

bind event_sram sram_gate_rules u_read_rules (
  .clk    (clk),
  .rst_n  (rst_n),
  .select (read_select),
  .enable (u_read_gate.enable)
);

bind coef_sram sram_gate_rules u_port0_rules (
  .clk    (clk),
  .rst_n  (rst_n),
  .select (port0_select),
  .enable (u_port0_gate.enable)
);

bind coef_sram sram_gate_rules u_port1_rules (
  .clk    (clk),
  .rst_n  (rst_n),
  .select (port1_select),
  .enable (u_port1_gate.enable)
);

// PROOF TOP
module sram_gates (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        write_valid,
  input logic [8:0]  write_address,
  input logic [31:0] write_data,
  input logic        read_valid,
  input logic [8:0]  read_address,
  input logic        port0_select,
  input logic        port0_writing,
  input logic        port0_valid,
  input logic [7:0]  port0_address,
  input logic [1:0]  stage_load,
  input logic [15:0] stage_data,
  input logic        port1_valid,
  input logic [7:0]  port1_address
);

  logic [31:0] read_data;
  logic [31:0] port0_rdata;
  logic [31:0] port1_rdata;
  logic        first_cycle = 1'b1;

  // The core comes up in reset, so the first cycle has no history before it.
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      power_on_reset: assume (!rst_n);
    end
  end

  event_sram u_event (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  coef_sram u_coef (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port0_select  (port0_select),
    .port0_writing (port0_writing),
    .port0_valid   (port0_valid),
    .port0_address (port0_address),
    .stage_load    (stage_load),
    .stage_data    (stage_data),
    .port0_rdata   (port0_rdata),
    .port1_valid   (port1_valid),
    .port1_address (port1_address),
    .port1_rdata   (port1_rdata)
  );

endmodule

// BLACK BOXES
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule

(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
endmodule

(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);
endmodule
