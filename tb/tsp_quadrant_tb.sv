module tsp_quadrant_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tsp_bench_pkg::*;

  // CLOCKS AND RESETS
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   rst_n = 1'b1;
  logic   ring_rst_n = 1'b1;
  longint cycle = 0;                  // rising edges of clk so far
  longint ring_cycle = 0;
  longint release_edge = -1;          // first rising edge after rst_n rose
  real    period_ns;

  // DESIGN PORTS
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [31:0] sample_data = '0;
  logic [5:0]  sample_pixel = '0;
  logic [11:0] sample_bunch = '0;
  logic        sample_last = 1'b0;
  logic        hit_valid;
  logic        hit_ready = 1'b0;
  logic [43:0] hit_data;
  logic        ring_in_data = 1'b0;
  logic        ring_in_frame = 1'b0;
  logic        ring_out_data;
  logic        ring_out_frame;
  logic [1:0]  scan_out;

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
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // CLOCK GENERATION
  initial begin
    int period_ps;
    int high_ps;
    period_ns = 12.475;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    #17.3;
    forever begin
      ring_clk = 1'b1;
      #50;
      ring_clk = 1'b0;
      #50;
    end
  end

  always @(posedge clk)
    cycle++;

  always @(posedge ring_clk)
    ring_cycle++;

  // REPORTING
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at %.1f ns, cycle %0d: %s", $realtime, cycle, message);
    else if (errors == 41)
      $display("BENCH ERROR further errors are not shown");
  endfunction

  int unsigned random_state = 32'h2468_ACE1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  // REGISTER MODEL
  localparam int PIXELS [6] = '{0, 7, 21, 34, 50, 63};
  localparam logic [7:0] TAPS [8] = '{8'sd8, 8'sd6, 8'sd4, -8'sd2, 8'sd1, 8'sd0, 8'sd0, 8'sd0};
  localparam logic [9:0] THRESHOLD = 10'd60;

  logic [7:0] pedestal [64];
  filter_t    filter;
  int         taps_used = 0;

  // SAMPLE BUS DRIVER
  // Beats are driven at the falling edge for the next rising edge, and move on when sample_ready is high there. A
  // hit is offered during a core reset too, and its first beat moves at the first edge with sample_ready high.
  typedef struct {
    samples_t    samples;
    logic [5:0]  pixel;
    logic [11:0] bunch;
  } hit_t;

  hit_t        offered[$];            // hits not yet fully taken by the bus
  int          beat = 0;
  logic [43:0] expected[$];           // hit words in the order their last beats were taken
  int          sent_count = 0;        // transfers since the last core reset
  int          below_count = 0;       // hits below threshold since the last core reset

  always @(negedge clk) begin
    if (offered.size() > 0) begin
      sample_valid = 1'b1;
      sample_data = offered[0].samples[4 * beat +: 4];
      sample_pixel = offered[0].pixel;
      sample_bunch = offered[0].bunch;
      sample_last = beat == 3;
      if (sample_ready === 1'b1) begin
        beat++;
        if (beat == 4) begin
          pulse_t pulse;
          pulse = measure_pulse(offered[0].samples, pedestal[offered[0].pixel], filter, taps_used);
          if (pulse.found)
            expected.push_back(hit_word(offered[0].bunch, offered[0].pixel, pulse));
          else
            below_count++;
          void'(offered.pop_front());
          beat = 0;
        end
      end
    end else begin
      sample_valid = 1'b0;
      sample_data = next_random();
      sample_pixel = 6'(next_random());
      sample_bunch = 12'(next_random());
      sample_last = next_random() % 2 == 0;
    end
  end

  // HIT BUS
  // hit_ready follows a pattern set by the test and never looks at hit_valid. A transfer happens at the next rising
  // edge if hit_valid, seen here after the last one, is high and hit_ready is driven high now.
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int          ready_run = 0;
  bit          ready_normal = 1'b0;   // sample_ready must stay high while this is set
  logic        valid_1 = 1'b0;        // seen one cycle earlier
  logic        taken_1 = 1'b0;
  logic [43:0] data_1 = '0;
  logic        valid_2 = 1'b0;        // seen two cycles earlier
  logic        taken_2 = 1'b0;
  logic [43:0] data_2 = '0;

  always @(negedge clk) begin
    logic taken;
    if (rst_n !== 1'b1) begin
      if (hit_valid !== 1'b0)
        fail("hit_valid is not low during core reset");
      if (sample_ready !== 1'b0)
        fail("sample_ready is not low during core reset");
      hit_ready = 1'b0;
      valid_1 = 1'b0;
      valid_2 = 1'b0;
    end else if (release_edge >= 0 && cycle >= release_edge) begin
      if (cycle < release_edge + 2 && sample_ready !== 1'b0)
        fail("sample_ready rose before the reset synchronizer released it");
      if ($isunknown({hit_valid, sample_ready}))
        fail("hit_valid or sample_ready is unknown after reset");
      if (hit_valid === 1'b1 && $isunknown(hit_data))
        fail("hit_data is unknown while hit_valid is high");
      if (ready_normal && cycle >= release_edge + 4 && sample_ready !== 1'b1)
        fail("sample_ready fell although hit_ready stayed high");
      if (valid_1 && hit_valid === 1'b1)
        fail("hit_valid is high in two consecutive cycles");
      if (valid_2 && !taken_2 && (hit_valid !== 1'b1 || hit_data !== data_2))
        fail($sformatf("the hit %h that was not taken was offered two cycles later as %b, %h", data_2, hit_valid,
                       hit_data));

      case (ready_mode)
        READY_HIGH:   hit_ready = 1'b1;
        READY_LOW:    hit_ready = 1'b0;
        READY_RANDOM: begin
          if (ready_run == 0) begin
            hit_ready = !hit_ready;
            ready_run = random_range(1, 6);
          end
          ready_run--;
        end
      endcase

      taken = hit_valid === 1'b1 && hit_ready;
      if (taken) begin
        sent_count++;
        if (expected.size() == 0)
          fail($sformatf("hit %h was sent, but no hit was expected", hit_data));
        else if (hit_data !== expected[0])
          fail($sformatf("hit %h was sent where %h was expected", hit_data, expected[0]));
        if (expected.size() > 0)
          void'(expected.pop_front());
      end
      valid_2 = valid_1;
      taken_2 = taken_1;
      data_2 = data_1;
      valid_1 = hit_valid === 1'b1;
      taken_1 = taken;
      data_1 = hit_data;
    end
  end

  // RING HOST
  // The partition is the only node, so hop count 0 addresses it and a packet comes back with hop count 7.
  logic [31:0] ring_returned[$];
  logic [31:0] ring_shift = '0;
  int          ring_bits = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b1 && ring_out_frame === 1'b1) begin
      ring_shift = {ring_shift[30:0], ring_out_data};
      ring_bits++;
    end else begin
      if (ring_bits == 32)
        ring_returned.push_back(ring_shift);
      else if (ring_bits > 0)
        fail($sformatf("a ring packet of %0d bits came back", ring_bits));
      ring_bits = 0;
    end
  end

  task automatic ring_send(logic [31:0] packet);
    for (int i = 31; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = packet[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
  endtask

  // Sends one packet and gives its done flag and data field.
  task automatic ring_access(logic [31:0] packet, output bit done, output logic [15:0] data);
    int base;
    longint deadline;
    base = ring_returned.size();
    ring_send(packet);
    deadline = ring_cycle + 40;
    while (ring_returned.size() == base && ring_cycle < deadline)
      @(negedge ring_clk);
    done = 1'b0;
    data = 'x;
    if (ring_returned.size() == base) begin
      fail($sformatf("ring packet %h never came back", packet));
      return;
    end
    if (ring_returned[base][31:29] != 3'd7 || ring_returned[base][28:18] != packet[28:18]
        || ^ring_returned[base][31:1] != ^packet[31:1])
      fail($sformatf("ring packet %h came back as %h", packet, ring_returned[base]));
    done = ring_returned[base][0];
    data = ring_returned[base][17:2];
  endtask

  task automatic ring_write(logic [9:0] address, logic [15:0] value);
    bit done;
    logic [15:0] data;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_access(ring_packet(0, 1'b1, address, value), done, data);
      if (done)
        return;
    end
    fail($sformatf("the ring write of %h to %03h was never taken", value, address));
  endtask

  task automatic ring_read(logic [9:0] address, output logic [15:0] value);
    bit done;
    ring_access(ring_packet(0, 1'b0, address, 16'h0000), done, value);
    if (!done)
      fail($sformatf("the ring read of %03h was not taken", address));
  endtask

  task automatic expect_register(logic [9:0] address, int value);
    logic [15:0] read_value;
    ring_read(address, read_value);
    if (read_value !== 16'(value))
      fail($sformatf("register %03h reads %h, expected %h", address, read_value, 16'(value)));
  endtask

  // RESET CONTROL
  // Asserted just after a rising edge, so that the drivers see ready fall before the next one.
  task automatic assert_core_reset();
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    expected = {};
    offered = {};
    beat = 0;
    sent_count = 0;
    below_count = 0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #3;
    rst_n = 1'b1;
    release_edge = cycle + 1;
  endtask

  // STIMULUS
  // A pulse on the pixel's pedestal, large enough to cross the threshold unless below is set.
  function automatic hit_t make_hit(bit below);
    hit_t hit;
    int amplitude;
    int position;
    hit.pixel = 6'(PIXELS[random_range(0, 5)]);
    hit.bunch = 12'(next_random());
    amplitude = below ? random_range(2, 6) : random_range(60, 200);
    position = random_range(2, 11);
    for (int n = 0; n < 16; n++) begin
      int value;
      value = int'(pedestal[hit.pixel]) + random_range(-2, 2);
      if (n == position)
        value += amplitude;
      else if (n == position + 1 || n == position - 1)
        value += amplitude / 2;
      hit.samples[n] = value < 0 ? 8'd0 : value > 255 ? 8'd255 : 8'(value);
    end
    return hit;
  endfunction

  task automatic offer_hits(int count, int below_every = 0);
    for (int i = 0; i < count; i++)
      offered.push_back(make_hit(below_every > 0 && i % below_every == below_every - 1));
  endtask

  task automatic wait_bus_idle();
    while (offered.size() > 0)
      @(negedge clk);
  endtask

  task automatic wait_hits_sent(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (expected.size() > 0 && cycle < deadline)
      @(negedge clk);
    if (expected.size() > 0)
      fail($sformatf("%0d hits were never sent, the first %h", expected.size(), expected[0]));
  endtask

  task automatic check_counters();
    expect_register(QUAD_HIT_COUNT, sent_count);
    expect_register(QUAD_BELOW_COUNT, below_count);
    expect_register(QUAD_FRAMING_COUNT, 0);
  endtask

  // MAIN
  string test_name;

  initial begin
    logic [15:0] info;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "backpressure";
    $display("NOTE test %s", test_name);
    if (test_name != "backpressure")
      fail($sformatf("no test named %s", test_name));

    // Reset, then the configuration through the ring
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge clk);
    @(posedge ring_clk);
    #7;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    release_core_reset();
    repeat (10) @(negedge ring_clk);

    ring_read(QUAD_INFO, info);
    taps_used = int'(info[3:0]);
    if (info[15:8] != 8'h51 || taps_used < 4 || taps_used > 8) begin
      fail($sformatf("INFO reads %h", info));
      taps_used = 4;
    end
    filter = '0;
    foreach (PIXELS[i]) begin
      pedestal[PIXELS[i]] = 8'(random_range(8, 40));
      ring_write(10'(PIXELS[i]), {8'h00, pedestal[PIXELS[i]]});
    end
    for (int k = 0; k < taps_used; k++) begin
      filter.taps[k] = TAPS[k];
      ring_write(QUAD_TAP + 10'(k), {8'h00, TAPS[k]});
    end
    filter.threshold = THRESHOLD;
    ring_write(QUAD_THRESHOLD, {6'b0, THRESHOLD});
    ring_write(QUAD_COMMIT, 16'h0001);

    // Hits at the full rate with hit_ready high: sample_ready stays high.
    ready_normal = 1'b1;
    offer_hits(24, 6);
    wait_bus_idle();
    wait_hits_sent(60);
    ready_normal = 1'b0;

    // A long stall at the full input rate: the partition stops taking beats before its buffer overflows, loses no
    // hit and sends them in order once hit_ready rises.
    ready_mode = READY_LOW;
    offer_hits(30, 7);
    repeat (150) @(negedge clk);
    ready_mode = READY_HIGH;
    wait_bus_idle();
    wait_hits_sent(60);

    // hit_ready changes every one to six cycles while hits arrive at the full rate.
    ready_mode = READY_RANDOM;
    offer_hits(60, 9);
    wait_bus_idle();
    wait_hits_sent(400);
    ready_mode = READY_HIGH;
    repeat (20) @(negedge clk);
    check_counters();

    // A core reset with hits buffered clears them. A hit offered during the reset moves at the first edge with
    // sample_ready high and is sent.
    ready_mode = READY_LOW;
    offer_hits(12);
    repeat (60) @(negedge clk);
    assert_core_reset();
    repeat (3) @(negedge clk);
    offer_hits(1);
    repeat (8) @(negedge clk);
    release_core_reset();
    ready_mode = READY_HIGH;
    ready_normal = 1'b1;
    offer_hits(8);
    wait_bus_idle();
    wait_hits_sent(60);
    repeat (20) @(negedge clk);
    check_counters();

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    fail("watchdog: the run did not end within 2 ms");
    $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
