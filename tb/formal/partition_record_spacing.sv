module partition_record_spacing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic [5:0]  sample_pixel,
  input  logic [11:0] sample_bunch,
  input  logic        sample_last,
  input  logic        hit_ready,
  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  input  logic        test_mode,
  input  logic [1:0]  scan_in
);

  logic        sample_ready;
  logic        hit_valid;
  logic [43:0] hit_data;
  logic        ring_out_data;
  logic        ring_out_frame;
  logic [1:0]  scan_out;
  logic [2:0]  recent;
  logic        started;

  tsp_quadrant dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_data    (sample_data),
    .sample_pixel   (sample_pixel),
    .sample_bunch   (sample_bunch),
    .sample_last    (sample_last),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_data       (hit_data),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Records of the last three cycles
  always_ff @(posedge clk) begin
    started <= 1'b1;
    recent <= {recent[1:0], dut.record_valid};
  end

  initial begin
    started = 1'b0;
    recent = 3'b000;
  end

  // The first cycle is in reset, as after power-up
  always_comb begin
    if (!started)
      assume (!rst_n);
    if (started && dut.record_valid)
      assert (recent == 3'b000);
  end

endmodule

// Clock gate cell of the kit, ungated: every register steps on each cycle of the proof anyway.
module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
