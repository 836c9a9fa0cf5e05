module top_hit_ready (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [3:0]       record_valid,
  input  logic [3:0][43:0] record,
  input  logic [3:0]       hit_claimed,
  input  logic [3:0]       hit_discarded
);

  logic             top_rst_n;
  logic [3:0]       partition_rst_n;
  logic [3:0]       hit_valid;
  logic [3:0]       hit_ready;
  logic [3:0][43:0] hit_data;
  logic [3:0]       hit_sent;
  logic [3:0]       sample_ready;
  logic [3:0]       head_valid;
  logic [3:0][43:0] head_data;
  logic [3:0]       head_taken;
  logic             next_valid;
  logic [7:0]       next_pixel;
  logic             merge_valid;
  logic [11:0]      merge_bunch;
  logic [7:0]       merge_pixel;
  logic [9:0]       merge_time;
  logic [9:0]       merge_peak;
  logic [4:0]       merge_tot;
  logic             merge_saturated;
  logic             started;

  // PARTITION OUTPUTS
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : u_partition
    reset_sync u_core_reset (
      .clk       (clk),
      .rst_n_in  (rst_n),
      .test_mode (test_mode),
      .rst_n_out (partition_rst_n[quadrant])
    );

    hit_output u_output (
      .clk           (clk),
      .rst_n         (partition_rst_n[quadrant]),
      .record_valid  (record_valid[quadrant]),
      .record        (record[quadrant]),
      .hit_claimed   (hit_claimed[quadrant]),
      .hit_discarded (hit_discarded[quadrant]),
      .hit_ready     (hit_ready[quadrant]),
      .hit_valid     (hit_valid[quadrant]),
      .hit_data      (hit_data[quadrant]),
      .hit_sent      (hit_sent[quadrant]),
      .sample_ready  (sample_ready[quadrant])
    );
  end

  // TOP RECEIVERS AND MERGE
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (top_rst_n)
  );

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : u_receiver
    hit_receiver u_buffer (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .hit_valid  (hit_valid[quadrant]),
      .hit_ready  (hit_ready[quadrant]),
      .hit_data   (hit_data[quadrant]),
      .head_valid (head_valid[quadrant]),
      .head_data  (head_data[quadrant]),
      .head_taken (head_taken[quadrant])
    );
  end

  hit_merge u_merge (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_taken      (head_taken),
    .next_valid      (next_valid),
    .next_pixel      (next_pixel),
    .merge_valid     (merge_valid),
    .merge_bunch     (merge_bunch),
    .merge_pixel     (merge_pixel),
    .merge_time      (merge_time),
    .merge_peak      (merge_peak),
    .merge_tot       (merge_tot),
    .merge_saturated (merge_saturated)
  );

  // RECORD SPACING
  // Records come at least four cycles apart and never in reset, as partition_record_spacing proves.
  logic [3:0][2:0] recent;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    for (int q = 0; q < 4; q++)
      recent[q] <= {recent[q][1:0], record_valid[q]};
  end

  initial begin
    started = 1'b0;
    recent = '0;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
    for (int q = 0; q < 4; q++) begin
      if (record_valid[q])
        assume (partition_rst_n[q] && recent[q] == 3'b000);
    end
  end

  // CHECKS
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : u_check
    always_comb begin
      assert (!u_partition[quadrant].u_output.push);
      if (!hit_ready[quadrant])
        assert (!hit_valid[quadrant]);
      if (!u_partition[quadrant].u_output.hit_ready_seen)
        assert (!u_partition[quadrant].u_output.awaiting);
    end
  end

endmodule
