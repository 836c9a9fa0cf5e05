// One event-buffer memory of 512 records with its port registers.
module event_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_valid,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_select;
  logic [8:0]  address_q;
  logic [31:0] data_q;
  logic        read_select;
  logic [8:0]  read_address_q;
  logic [31:0] port1_dout;
  logic [31:0] unused_port0_dout;
  logic        reading;
  logic        write_clk;
  logic        read_clk;
  logic        write_closing;
  logic        read_closing;

  // WRITE REGISTER
  // This register is placed beside the macro, so the record has a whole
  // cycle to cross the die from the cluster builder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
    end else begin
      write_select <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      address_q <= write_address;
      data_q <= write_data;
    end
  end

  // READ REGISTER
  // Like the write register, this one is placed beside the macro, so the
  // read address crosses the die in a cycle of its own and the macro's
  // inputs see the slew of one short wire.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 1'b0;
    end else begin
      read_select <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_address_q <= read_address;
    end
  end

  // PORT CLOCKS
  // Each port is clocked only in the cycles that access it, because the macro draws the same internal power
  // at every clock edge whether it is selected or not. The macro keeps the row of its last access open until
  // an edge finds the port deselected, so each port also gets the edge after its last access, and every edge
  // while the core is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_closing <= 1'b1;
      read_closing <= 1'b1;
    end else begin
      write_closing <= write_select;
      read_closing <= read_select;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_select || write_closing),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_select || read_closing),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (write_clk),
    .csb0   (!write_select),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (address_q),
    .din0   (data_q),
    .dout0  (unused_port0_dout),
    .clk1   (read_clk),
    .csb1   (!read_select),
    .addr1  (read_address_q),
    .dout1  (port1_dout)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      read_data <= port1_dout;
    end
  end

endmodule
