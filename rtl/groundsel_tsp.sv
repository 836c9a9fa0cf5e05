// Top level of the Groundsel-TSP hit time-stamping processor.
module groundsel_tsp (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        sample0_valid,
  output logic        sample0_ready,
  input  logic [31:0] sample0_data,
  input  logic [5:0]  sample0_pixel,
  input  logic [11:0] sample0_bunch,
  input  logic        sample0_last,
  input  logic        sample1_valid,
  output logic        sample1_ready,
  input  logic [31:0] sample1_data,
  input  logic [5:0]  sample1_pixel,
  input  logic [11:0] sample1_bunch,
  input  logic        sample1_last,
  input  logic        sample2_valid,
  output logic        sample2_ready,
  input  logic [31:0] sample2_data,
  input  logic [5:0]  sample2_pixel,
  input  logic [11:0] sample2_bunch,
  input  logic        sample2_last,
  input  logic        sample3_valid,
  output logic        sample3_ready,
  input  logic [31:0] sample3_data,
  input  logic [5:0]  sample3_pixel,
  input  logic [11:0] sample3_bunch,
  input  logic        sample3_last,
  input  logic        bunch_reset,
  output logic        status_synced,
  output logic        status_locked,
  output logic        status_link_lost,
  output logic        status_drop,
  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  output logic        lane0_p,
  output logic        lane0_n,
  output logic        lane1_p,
  output logic        lane1_n
);

  // RESETS
  logic core_rst_n;
  logic ring_side_rst_n;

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
    .rst_n_out (ring_side_rst_n)
  );

  // PARTITIONS
  logic [3:0]       hit_valid;
  logic [3:0]       hit_ready;
  logic [3:0][43:0] hit_data;
  logic [3:0]       ring_data;     // out of partition q
  logic [3:0]       ring_frame;
  logic             node_data;
  logic             node_frame;

  tsp_quadrant u_quadrant0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sample_valid   (sample0_valid),
    .sample_ready   (sample0_ready),
    .sample_data    (sample0_data),
    .sample_pixel   (sample0_pixel),
    .sample_bunch   (sample0_bunch),
    .sample_last    (sample0_last),
    .hit_valid      (hit_valid[0]),
    .hit_ready      (hit_ready[0]),
    .hit_data       (hit_data[0]),
    .ring_in_data   (node_data),
    .ring_in_frame  (node_frame),
    .ring_out_data  (ring_data[0]),
    .ring_out_frame (ring_frame[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  tsp_quadrant u_quadrant1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sample_valid   (sample1_valid),
    .sample_ready   (sample1_ready),
    .sample_data    (sample1_data),
    .sample_pixel   (sample1_pixel),
    .sample_bunch   (sample1_bunch),
    .sample_last    (sample1_last),
    .hit_valid      (hit_valid[1]),
    .hit_ready      (hit_ready[1]),
    .hit_data       (hit_data[1]),
    .ring_in_data   (ring_data[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_frame (ring_frame[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  tsp_quadrant u_quadrant2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sample_valid   (sample2_valid),
    .sample_ready   (sample2_ready),
    .sample_data    (sample2_data),
    .sample_pixel   (sample2_pixel),
    .sample_bunch   (sample2_bunch),
    .sample_last    (sample2_last),
    .hit_valid      (hit_valid[2]),
    .hit_ready      (hit_ready[2]),
    .hit_data       (hit_data[2]),
    .ring_in_data   (ring_data[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_frame (ring_frame[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  tsp_quadrant u_quadrant3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sample_valid   (sample3_valid),
    .sample_ready   (sample3_ready),
    .sample_data    (sample3_data),
    .sample_pixel   (sample3_pixel),
    .sample_bunch   (sample3_bunch),
    .sample_last    (sample3_last),
    .hit_valid      (hit_valid[3]),
    .hit_ready      (hit_ready[3]),
    .hit_data       (hit_data[3]),
    .ring_in_data   (ring_data[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_frame (ring_frame[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  // Chains 0 and 1 belong to the top and are stitched after synthesis.
  assign scan_out[1:0] = 2'b00;

  // HIT RECEIVERS AND MERGE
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

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : u_receiver
    hit_receiver u_buffer (
      .clk        (clk),
      .rst_n      (core_rst_n),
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
    .rst_n           (core_rst_n),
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

  // COEFFICIENT MEMORIES
  logic [3:0]       coef_stage_load;
  logic [15:0]      coef_stage_data;
  logic             coef_commit;
  logic             coef_read;
  logic [7:0]       coef_pixel;
  logic [3:0][15:0] coef_data;
  logic             port0_select;
  logic             port0_writing;
  logic             port0_valid;
  logic [7:0]       port0_address;
  logic [31:0]      low_port0_rdata;
  logic [31:0]      high_port0_rdata;
  logic [31:0]      low_coef;
  logic [31:0]      high_coef;

  coef_store u_coef_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .commit_request  (coef_commit),
    .read_request    (coef_read),
    .request_pixel   (coef_pixel),
    .next_read_valid (next_valid),
    .next_read_pixel (next_pixel),
    .port0_select    (port0_select),
    .port0_writing   (port0_writing),
    .port0_valid     (port0_valid),
    .port0_address   (port0_address),
    .low_rdata       (low_port0_rdata),
    .high_rdata      (high_port0_rdata),
    .coef_data       (coef_data)
  );

  coef_sram u_coef_lo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port0_select  (port0_select),
    .port0_writing (port0_writing),
    .port0_valid   (port0_valid),
    .port0_address (port0_address),
    .stage_load    (coef_stage_load[1:0]),
    .stage_data    (coef_stage_data),
    .port0_rdata   (low_port0_rdata),
    .port1_valid   (next_valid),
    .port1_address (next_pixel),
    .port1_rdata   (low_coef)
  );

  coef_sram u_coef_hi (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port0_select  (port0_select),
    .port0_writing (port0_writing),
    .port0_valid   (port0_valid),
    .port0_address (port0_address),
    .stage_load    (coef_stage_load[3:2]),
    .stage_data    (coef_stage_data),
    .port0_rdata   (high_port0_rdata),
    .port1_valid   (next_valid),
    .port1_address (next_pixel),
    .port1_rdata   (high_coef)
  );

  // WALK CORRECTION
  logic [4:0]  pileup_tot;
  logic        lookup_valid;
  logic [11:0] lookup_bunch;
  logic        corrected_valid;
  logic [11:0] corrected_bunch;
  logic [7:0]  corrected_pixel;
  logic [10:0] corrected_time;
  logic [9:0]  corrected_peak;
  logic        corrected_flag;

  walk_correction u_walk (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pileup_tot      (pileup_tot),
    .merge_valid     (merge_valid),
    .merge_bunch     (merge_bunch),
    .merge_pixel     (merge_pixel),
    .merge_time      (merge_time),
    .merge_peak      (merge_peak),
    .merge_tot       (merge_tot),
    .merge_saturated (merge_saturated),
    .low_coef        (low_coef),
    .high_coef       (high_coef),
    .lookup_valid    (lookup_valid),
    .lookup_bunch    (lookup_bunch),
    .hit_valid       (corrected_valid),
    .hit_bunch       (corrected_bunch),
    .hit_pixel       (corrected_pixel),
    .hit_time        (corrected_time),
    .hit_peak        (corrected_peak),
    .hit_flag        (corrected_flag)
  );

  // BUNCH COUNTER AND SLOTS
  logic [11:0] bunch_count;
  logic        count_change;
  logic [11:0] next_count;
  logic        synced;
  logic [5:0]  close_delay;
  logic        lost;
  logic        found;
  logic [5:0]  found_slot;
  logic [5:0]  found_count;
  logic        opened;
  logic [5:0]  opened_slot;
  logic [11:0] opened_tag;
  logic        closed;
  logic [5:0]  closed_slot;
  logic        closing;
  logic [5:0]  close_slot;
  logic        record_open;
  logic        overflow_set;
  logic [5:0]  accept_slot;
  logic [5:0]  accept_count;
  logic        scan_valid;
  logic [5:0]  scan_slot;
  logic [11:0] scan_tag;
  logic [5:0]  scan_count;
  logic        scan_overflow;
  logic        scan_take;
  logic        sent_free;
  logic [5:0]  sent_slot;

  bunch_counter u_bunch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bunch_reset (bunch_reset),
    .count       (bunch_count),
    .change      (count_change),
    .next_count  (next_count),
    .synced      (synced)
  );

  slot_table u_slots (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .close_delay   (close_delay),
    .count_change  (count_change),
    .next_count    (next_count),
    .lost          (lost),
    .lookup_valid  (lookup_valid),
    .lookup_bunch  (lookup_bunch),
    .found         (found),
    .found_slot    (found_slot),
    .found_count   (found_count),
    .opened        (opened),
    .opened_slot   (opened_slot),
    .opened_tag    (opened_tag),
    .closed        (closed),
    .closed_slot   (closed_slot),
    .closing       (closing),
    .close_slot    (close_slot),
    .record_open   (record_open),
    .overflow_set  (overflow_set),
    .accept_slot   (accept_slot),
    .accept_count  (accept_count),
    .scan_valid    (scan_valid),
    .scan_slot     (scan_slot),
    .scan_tag      (scan_tag),
    .scan_count    (scan_count),
    .scan_overflow (scan_overflow),
    .scan_take     (scan_take),
    .sent_free     (sent_free),
    .sent_slot     (sent_slot)
  );

  // CLUSTERS
  logic        late;
  logic        unsynced;
  logic        record_valid;
  logic [5:0]  record_slot;
  logic [4:0]  record_index;
  logic [31:0] record_data;

  cluster_builder u_cluster (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .synced       (synced),
    .hit_valid    (corrected_valid),
    .hit_bunch    (corrected_bunch),
    .hit_pixel    (corrected_pixel),
    .hit_time     (corrected_time),
    .hit_peak     (corrected_peak),
    .hit_flag     (corrected_flag),
    .found        (found),
    .found_slot   (found_slot),
    .found_count  (found_count),
    .opened       (opened),
    .opened_slot  (opened_slot),
    .opened_tag   (opened_tag),
    .closed       (closed),
    .closed_slot  (closed_slot),
    .closing      (closing),
    .close_slot   (close_slot),
    .record_open  (record_open),
    .overflow_set (overflow_set),
    .accept_slot  (accept_slot),
    .accept_count (accept_count),
    .late         (late),
    .unsynced     (unsynced),
    .record_valid (record_valid),
    .record_slot  (record_slot),
    .record_index (record_index),
    .record_data  (record_data)
  );

  // EVENT BUFFER
  // Slot s lies in u_event[s % 4] at addresses 32 * (s / 4) onwards.
  logic [3:0]       read_valid;
  logic [8:0]       read_address;
  logic [3:0][31:0] read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : u_event
    event_sram u_wrapper (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .write_valid   (record_valid && record_slot[1:0] == 2'(bank)),
      .write_address ({record_slot[5:2], record_index}),
      .write_data    (record_data),
      .read_valid    (read_valid[bank]),
      .read_address  (read_address),
      .read_data     (read_data[bank])
    );
  end

  // FRAMES AND SERIALIZER
  logic [31:0] link_data;
  logic        link_enable;
  logic        locked;

  frame_builder u_frame (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_valid    (scan_valid),
    .scan_slot     (scan_slot),
    .scan_tag      (scan_tag),
    .scan_count    (scan_count),
    .scan_overflow (scan_overflow),
    .scan_take     (scan_take),
    .sent_free     (sent_free),
    .sent_slot     (sent_slot),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_data     (read_data),
    .link_data     (link_data),
    .link_enable   (link_enable)
  );

  link_serializer u_serializer (
    .clk     (clk),
    .data    (link_data),
    .enable  (link_enable),
    .locked  (locked),
    .lane0_p (lane0_p),
    .lane0_n (lane0_n),
    .lane1_p (lane1_p),
    .lane1_n (lane1_n)
  );

  // REGISTERS AND STATUS
  logic        reg_valid;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  sync_2ff u_locked_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (locked),
    .q     (status_locked)
  );

  top_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .coef_stage_load (coef_stage_load),
    .coef_stage_data (coef_stage_data),
    .coef_commit     (coef_commit),
    .coef_read       (coef_read),
    .coef_pixel      (coef_pixel),
    .coef_data       (coef_data),
    .close_delay     (close_delay),
    .pileup_tot      (pileup_tot),
    .lost            (lost),
    .late            (late),
    .overflow        (overflow_set),
    .unsynced        (unsynced),
    .synced          (synced),
    .locked          (status_locked),
    .bunch_count     (bunch_count),
    .link_lost       (status_link_lost),
    .drop            (status_drop)
  );

  assign status_synced = synced;

  // REGISTER RING
  // The top node is hop 0. The return from partition 3 is registered once
  // more here before it leaves on the west edge.
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (node_data),
    .ring_out_frame (node_frame),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      ring_out_data <= 1'b0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= ring_data[3];
      ring_out_frame <= ring_frame[3];
    end
  end

endmodule
