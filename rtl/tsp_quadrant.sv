// Hardened partition: time-stamps the hits of one 64-pixel quadrant.
module tsp_quadrant #(
  parameter int FILTER_TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [31:0] sample_data,
  input  logic [5:0]  sample_pixel,
  input  logic [11:0] sample_bunch,
  input  logic        sample_last,
  output logic        hit_valid,
  input  logic        hit_ready,
  output logic [43:0] hit_data,
  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // RESETS

  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // REGISTER RING

  logic                        reg_valid;
  logic                        reg_write;
  logic [9:0]                  reg_addr;
  logic [15:0]                 reg_wdata;
  logic [15:0]                 reg_rdata;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  logic                        pedestal_write;
  logic [7:0]                  register_pedestal;
  logic [FILTER_TAPS-1:0][7:0] active_taps;
  logic [9:0]                  active_threshold;
  logic                        hit_sent;
  logic                        hit_below;
  logic                        hit_framing;

  quadrant_regs #(
    .TAPS (FILTER_TAPS)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .pedestal_write   (pedestal_write),
    .pedestal_read    (register_pedestal),
    .active_taps      (active_taps),
    .active_threshold (active_threshold),
    .hit_sent         (hit_sent),
    .hit_below        (hit_below),
    .hit_framing      (hit_framing)
  );

  // SAMPLE INPUT, EDGE 0

  logic        beat_valid;
  logic [31:0] beat_data;
  logic [5:0]  beat_pixel;
  logic        beat_first;
  logic        beat_end;
  logic        beat_good;
  logic [1:0]  beat_index;
  logic [5:0]  hit_pixel;
  logic [11:0] hit_bunch;

  quadrant_input u_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .sample_data  (sample_data),
    .sample_pixel (sample_pixel),
    .sample_bunch (sample_bunch),
    .sample_last  (sample_last),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_pixel   (beat_pixel),
    .beat_first   (beat_first),
    .beat_end     (beat_end),
    .beat_good    (beat_good),
    .beat_index   (beat_index),
    .hit_pixel    (hit_pixel),
    .hit_bunch    (hit_bunch)
  );

  assign hit_framing = beat_valid && beat_end && !beat_good;

  // PEDESTALS

  logic [7:0] hit_pedestal;

  pedestal_bank u_pedestals (
    .clk               (clk),
    .scan_en           (scan_en),
    .write_enable      (pedestal_write),
    .write_pixel       (reg_addr[5:0]),
    .write_data        (reg_wdata[7:0]),
    .hit_pixel         (beat_pixel),
    .hit_pedestal      (hit_pedestal),
    .register_pixel    (reg_addr[5:0]),
    .register_pedestal (register_pedestal)
  );

  // FILTER, EDGES 1 TO 3

  logic                  filtered_valid;
  logic                  filtered_first;
  logic                  filtered_end;
  logic                  filtered_good;
  logic [1:0]            filtered_index;
  logic                  filtered_saturated;
  logic [3:0][15:0]      filtered_y;
  logic [3:0]            filtered_above;
  logic [9:0]            filtered_threshold;

  matched_filter #(
    .TAPS (FILTER_TAPS)
  ) u_filter (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_first         (beat_first),
    .beat_end           (beat_end),
    .beat_good          (beat_good),
    .beat_index         (beat_index),
    .pedestal           (hit_pedestal),
    .active_taps        (active_taps),
    .active_threshold   (active_threshold),
    .filtered_valid     (filtered_valid),
    .filtered_first     (filtered_first),
    .filtered_end       (filtered_end),
    .filtered_good      (filtered_good),
    .filtered_index     (filtered_index),
    .filtered_saturated (filtered_saturated),
    .filtered_y         (filtered_y),
    .filtered_above     (filtered_above),
    .filtered_threshold (filtered_threshold)
  );

  // PULSE, EDGE 4

  logic        pulse_done;
  logic        pulse_good;
  logic        pulse_found;
  logic [3:0]  pulse_crossing;
  logic [14:0] pulse_numerator;
  logic [14:0] pulse_denominator;
  logic [9:0]  pulse_peak;
  logic [4:0]  pulse_over;
  logic        pulse_saturated;

  pulse_finder u_pulse (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .filtered_valid     (filtered_valid),
    .filtered_first     (filtered_first),
    .filtered_end       (filtered_end),
    .filtered_good      (filtered_good),
    .filtered_index     (filtered_index),
    .filtered_saturated (filtered_saturated),
    .filtered_y         (filtered_y),
    .filtered_above     (filtered_above),
    .filtered_threshold (filtered_threshold),
    .pulse_done         (pulse_done),
    .pulse_good         (pulse_good),
    .pulse_found        (pulse_found),
    .pulse_crossing     (pulse_crossing),
    .pulse_numerator    (pulse_numerator),
    .pulse_denominator  (pulse_denominator),
    .pulse_peak         (pulse_peak),
    .pulse_over         (pulse_over),
    .pulse_saturated    (pulse_saturated)
  );

  // CROSSING TIME, EDGES 5 AND 6

  logic        record_valid;
  logic [43:0] record;

  crossing_divider u_divider (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pulse_done        (pulse_done),
    .pulse_good        (pulse_good),
    .pulse_found       (pulse_found),
    .pulse_crossing    (pulse_crossing),
    .pulse_numerator   (pulse_numerator),
    .pulse_denominator (pulse_denominator),
    .pulse_peak        (pulse_peak),
    .pulse_over        (pulse_over),
    .pulse_saturated   (pulse_saturated),
    .hit_pixel         (hit_pixel),
    .hit_bunch         (hit_bunch),
    .below             (hit_below),
    .record_valid      (record_valid),
    .record            (record)
  );

  // HIT OUTPUT, EDGE 7

  hit_output u_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .record_valid  (record_valid),
    .record        (record),
    .hit_claimed   (beat_valid && beat_good),
    .hit_discarded (hit_below),
    .hit_ready     (hit_ready),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_sent      (hit_sent),
    .sample_ready  (sample_ready)
  );

  // SCAN

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
