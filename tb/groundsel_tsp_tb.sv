module groundsel_tsp_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tsp_bench_pkg::*;

  // SETTINGS
  string       test_name;
  string       case_root;
  real         period_ns;
  real         watchdog_us;
  bit          ring_trace;
  bit          frame_trace;
  int unsigned random_state;

  // CLOCKS AND RESETS
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   rst_n = 1'b1;
  logic   ring_rst_n = 1'b1;
  logic   test_mode = 1'b0;
  bit     clk_held = 1'b0;
  longint cycle = 0;                  // rising edges of clk so far
  longint ring_cycle = 0;
  realtime edge_time = 0.0;

  // DESIGN PORTS
  logic [3:0]       sample_valid = '0;
  logic [3:0]       sample_ready;
  logic [3:0][31:0] sample_data = '0;
  logic [3:0][5:0]  sample_pixel = '0;
  logic [3:0][11:0] sample_bunch = '0;
  logic [3:0]       sample_last = '0;
  logic             bunch_reset = 1'b0;
  logic             status_synced;
  logic             status_locked;
  logic             status_link_lost;
  logic             status_drop;
  logic             ring_in_data = 1'b0;
  logic             ring_in_frame = 1'b0;
  logic             ring_out_data;
  logic             ring_out_frame;
  logic [9:0]       scan_out;
  logic             lane0_p;
  logic             lane0_n;
  logic             lane1_p;
  logic             lane1_n;

  groundsel_tsp dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .sample0_valid    (sample_valid[0]),
    .sample0_ready    (sample_ready[0]),
    .sample0_data     (sample_data[0]),
    .sample0_pixel    (sample_pixel[0]),
    .sample0_bunch    (sample_bunch[0]),
    .sample0_last     (sample_last[0]),
    .sample1_valid    (sample_valid[1]),
    .sample1_ready    (sample_ready[1]),
    .sample1_data     (sample_data[1]),
    .sample1_pixel    (sample_pixel[1]),
    .sample1_bunch    (sample_bunch[1]),
    .sample1_last     (sample_last[1]),
    .sample2_valid    (sample_valid[2]),
    .sample2_ready    (sample_ready[2]),
    .sample2_data     (sample_data[2]),
    .sample2_pixel    (sample_pixel[2]),
    .sample2_bunch    (sample_bunch[2]),
    .sample2_last     (sample_last[2]),
    .sample3_valid    (sample_valid[3]),
    .sample3_ready    (sample_ready[3]),
    .sample3_data     (sample_data[3]),
    .sample3_pixel    (sample_pixel[3]),
    .sample3_bunch    (sample_bunch[3]),
    .sample3_last     (sample_last[3]),
    .bunch_reset      (bunch_reset),
    .status_synced    (status_synced),
    .status_locked    (status_locked),
    .status_link_lost (status_link_lost),
    .status_drop      (status_drop),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (10'b0),
    .scan_out         (scan_out),
    .lane0_p          (lane0_p),
    .lane0_n          (lane0_n),
    .lane1_p          (lane1_p),
    .lane1_n          (lane1_n)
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
      while (clk_held)
        #(period_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // The ring clock starts off the core clock's grid, and the two drift against each other.
  initial begin
    #17.3;
    forever begin
      ring_clk = 1'b1;
      #50;
      ring_clk = 1'b0;
      #50;
    end
  end

  always @(posedge clk) begin
    cycle++;
    edge_time = $realtime;
  end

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

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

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
  logic [7:0]  pedestal [4][64];
  filter_t     shadow_filter [4];
  filter_t     active_filter [4];
  logic [15:0] coef_stage [4];
  logic [63:0] coefs [256];
  int          close_delay = 16;
  int          pileup_tot = 16;
  int          taps_used = 0;

  typedef struct {
    logic [7:0]  pixel;
    logic [31:0] low;
    logic [31:0] high;
  } commit_t;

  commit_t expected_commits[$];
  longint  counters_cleared_edge = 0;

  initial begin
    foreach (pedestal[q, p])
      pedestal[q][p] = 'x;
    foreach (shadow_filter[q]) begin
      shadow_filter[q] = 'x;
      active_filter[q] = 'x;
    end
    foreach (coef_stage[i])
      coef_stage[i] = 'x;
    foreach (coefs[i])
      coefs[i] = 'x;
  end

  // HITS AND SLOTS
  hit_c   hits[$];
  int     pending [4][$];
  int     driven_hit [4] = '{-1, -1, -1, -1};
  int     beat [4] = '{0, 0, 0, 0};
  int     idle_left [4] = '{0, 0, 0, 0};
  slot_c  slots[$];
  slot_c  slot_by_key [longint];
  longint epoch_edge[$];               // edges at which bunch_reset was sampled high
  longint core_reset_edges[$];         // first edge of each core reset
  longint core_release_edge = 0;       // rising edge of rst_n, as the next clock edge

  typedef struct {
    longint from_edge;
    longint to_edge;
    int     value;
  } delay_change_t;

  delay_change_t delay_changes[$];

  // CONTROL INPUT DRIVERS
  // The test procedures drive bunch_reset, the resets and test_mode through these module processes, not from the
  // class. Verilator does not re-evaluate the design's combinational logic after a class method writes one of its
  // inputs, so the counter took a pulse written in the class one edge late, and the partitions' reset multiplexers
  // kept their functional-mode select once test_mode rose.
  logic bunch_reset_level = 1'b0;
  logic rst_n_level = 1'b1;
  logic ring_rst_n_level = 1'b1;
  logic test_mode_level = 1'b0;
  event bunch_reset_change;
  event rst_n_change;
  event ring_rst_n_change;
  event test_mode_change;

  always @(bunch_reset_change)
    bunch_reset = bunch_reset_level;

  always @(rst_n_change)
    rst_n = rst_n_level;

  always @(ring_rst_n_change)
    ring_rst_n = ring_rst_n_level;

  always @(test_mode_change)
    test_mode = test_mode_level;

  // SAMPLE BUS DRIVERS
  // Each bus is driven at the falling edge for the next rising edge. Outputs of the design are registered, so the
  // ready seen here is the one sampled at that rising edge.
  always @(negedge clk)
    for (int q = 0; q < 4; q++)
      drive_bus(q);

  function automatic void drive_bus(int q);
    longint next_edge;
    hit_c hit;
    next_edge = cycle + 1;

    if (driven_hit[q] >= 0 && rst_n !== 1'b1 && beat[q] > 0) begin
      hits[driven_hit[q]].cut = 1'b1;
      driven_hit[q] = -1;
      idle_left[q] = 0;
    end

    if (driven_hit[q] < 0 && pending[q].size() > 0 && hits[pending[q][0]].start_edge <= next_edge) begin
      driven_hit[q] = pending[q].pop_front();
      beat[q] = 0;
    end

    // While valid is low the other signals of the bus carry random values, which the design must ignore.
    if (driven_hit[q] < 0 || idle_left[q] > 0) begin
      if (idle_left[q] > 0)
        idle_left[q]--;
      sample_valid[q] = 1'b0;
      sample_data[q] = next_random();
      sample_pixel[q] = 6'(next_random());
      sample_bunch[q] = 12'(next_random());
      sample_last[q] = next_random() % 2 == 0;
      return;
    end

    hit = hits[driven_hit[q]];
    sample_valid[q] = 1'b1;
    sample_data[q] = hit.samples[4 * (beat[q] % 4) +: 4];
    sample_pixel[q] = hit.pixel;
    sample_bunch[q] = hit.bunch;
    sample_last[q] = beat[q] == hit.last_beat;
    if (sample_ready[q] === 1'b1) begin
      if (beat[q] == 0)
        hit.first_edge = next_edge;
      beat[q]++;
      if (beat[q] == hit.beats) begin
        hit.last_edge = next_edge;
        driven_hit[q] = -1;
      end else begin
        idle_left[q] = hit.gap;
      end
    end
  endfunction

  // STATUS AND READY CHECKS
  logic locked_seen = 1'b1;
  longint locked_change_edge = 0;
  bit link_lost_expected = 1'b0;
  bit link_lost_checked = 1'b1;
  longint synced_from_edge = -1;        // edge from which status_synced must be high

  always @(negedge clk) begin
    longint since_release;
    since_release = cycle - core_release_edge;
    if (rst_n === 1'b0) begin
      if (sample_ready !== 4'b0000)
        fail($sformatf("sample ready %b during core reset", sample_ready));
      if ({status_synced, status_locked, status_link_lost, status_drop} !== 4'b0000)
        fail("status outputs are not low during core reset");
    end else if (core_release_edge > 0 && since_release >= 0 && since_release < 2) begin
      if (sample_ready !== 4'b0000)
        fail("sample ready rose before the reset synchronizer released it");
    end else if (core_release_edge > 0 && since_release >= 4) begin
      if ($isunknown({sample_ready, status_synced, status_locked, status_link_lost, status_drop}))
        fail("a ready or status output is unknown after reset");
      if (sample_ready !== 4'b1111)
        fail($sformatf("sample ready %b fell in normal operation", sample_ready));
      if (link_serializer_pkg::locked !== locked_seen) begin
        locked_seen = link_serializer_pkg::locked;
        locked_change_edge = cycle;
        if (!locked_seen)
          link_lost_expected = 1'b1;
      end
      if (cycle - locked_change_edge >= 5 && status_locked !== locked_seen)
        fail("status_locked does not follow the serializer's locked");
      if (link_lost_checked && cycle - locked_change_edge >= 5 && link_lost_expected && status_link_lost !== 1'b1)
        fail("status_link_lost is not set after locked fell");
      if (link_lost_checked && !link_lost_expected && status_link_lost !== 1'b0)
        fail("status_link_lost is set while locked never fell");
      if (synced_from_edge >= 0 && cycle >= synced_from_edge + 2 && status_synced !== 1'b1)
        fail("status_synced is low after bunch_reset");
      if (synced_from_edge < 0 && status_synced !== 1'b0)
        fail("status_synced is high before any bunch_reset");
    end
  end

  always @(negedge rst_n) begin
    synced_from_edge = -1;
    link_lost_expected = 1'b0;
    locked_seen = link_serializer_pkg::locked;
  end

  // LINK MONITOR
  // The serializer model queues each word that it latches. They are taken here, one a cycle, and parsed into frames.
  frame_c      frames[$];
  frame_c      open_frame;
  logic [15:0] link_crc;
  logic [31:0] nonidle_words[$];
  int          unknown_enable_base = 0;
  bit          first_word_after_reset = 1'b1;
  bit          core_reset_seen = 1'b0;             // before the first reset the link carries power-up values

  always @(negedge clk) begin
    int count;
    count = link_serializer_pkg::words.size();
    if (count > 1)
      fail("the serializer latched more than one word in a cycle");
    if (rst_n === 1'b1 && core_release_edge > 0 && cycle - core_release_edge >= 4 && count == 0)
      fail("the serializer enable is low out of reset");
    if (rst_n === 1'b0 && core_reset_edges.size() > 0 && cycle > core_reset_edges[core_reset_edges.size() - 1]
        && count > 0)
      fail("the serializer latched a word during core reset");
    // A register that powers up set, behind a reset that powered up asserted, is cleared only at the first edge,
    // so words latched during the power-up reset are dropped too.
    if (!core_reset_seen || (rst_n === 1'b0 && core_release_edge == 0))
      link_serializer_pkg::words.delete();
    while (link_serializer_pkg::words.size() > 0)
      parse_word(link_serializer_pkg::words.pop_front());
    if (rst_n === 1'b1 && core_release_edge > 0 && cycle - core_release_edge >= 4
        && link_serializer_pkg::unknown_enable != unknown_enable_base)
      fail("the serializer enable is unknown");
    unknown_enable_base = link_serializer_pkg::unknown_enable;
  end

  // Words latched before the reset are parsed first, so that a frame is cut only if its trailer never came.
  always @(negedge rst_n) begin
    if (!core_reset_seen)
      link_serializer_pkg::words.delete();
    core_reset_seen = 1'b1;
    while (link_serializer_pkg::words.size() > 0)
      parse_word(link_serializer_pkg::words.pop_front());
    first_word_after_reset = 1'b1;
    if (open_frame != null) begin
      open_frame.cut = 1'b1;
      frames.push_back(open_frame);
      note($sformatf("frame of bunch %0d cut by core reset after %0d records", open_frame.bunch, open_frame.records.size()));
      open_frame = null;
    end
  end

  function automatic void parse_word(logic [31:0] word);
    if ($isunknown(word)) begin
      fail($sformatf("unknown word %h on the link", word));
      return;
    end
    if (first_word_after_reset && word != IDLE_WORD)
      fail($sformatf("the first word after core reset is %h, not idle", word));
    first_word_after_reset = 1'b0;
    if (open_frame == null) begin
      if (word == IDLE_WORD)
        return;
      nonidle_words.push_back(word);
      if (word[31:24] != HEADER_MARK) begin
        fail($sformatf("word %h outside a frame", word));
        return;
      end
      open_frame = new;
      open_frame.bunch = word[23:12];
      open_frame.count = int'(word[11:6]);
      open_frame.overflow = word[5];
      open_frame.header_edge = cycle;
      if (word[4:0] != 5'b0)
        fail($sformatf("header %h has bits 4:0 set", word));
      if (open_frame.count > 32)
        fail($sformatf("header %h counts more than 32 records", word));
      if (open_frame.count == 0 && !open_frame.overflow)
        fail($sformatf("header %h of an empty frame", word));
      link_crc = crc16_word(16'hFFFF, word);
      return;
    end
    nonidle_words.push_back(word);
    if (open_frame.records.size() < open_frame.count) begin
      open_frame.records.push_back(word);
      link_crc = crc16_word(link_crc, word);
      return;
    end
    if (word[31:24] != TRAILER_MARK || word[23:16] != 8'h00)
      fail($sformatf("word %h where the trailer of bunch %0d belongs", word, open_frame.bunch));
    else if (word[15:0] != link_crc)
      fail($sformatf("frame of bunch %0d has CRC %h, expected %h", open_frame.bunch, word[15:0], link_crc));
    open_frame.end_edge = cycle;
    if (frame_trace)
      note($sformatf("frame of bunch %0d, %0d records, cycles %0d to %0d", open_frame.bunch, open_frame.count,
                     open_frame.header_edge, open_frame.end_edge));
    frames.push_back(open_frame);
    open_frame = null;
  endfunction

  // MEMORY WRITES
  typedef struct {
    longint      edge_number;
    string       instance_name;
    int          address;
    logic [31:0] data;
    logic [3:0]  mask;
  } memory_write_t;

  memory_write_t event_writes[$];
  memory_write_t coef_writes[$];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk)
    while (sram_model_pkg::writes.size() > 0) begin
      sram_model_pkg::sram_write_t entry;
      memory_write_t write;
      entry = sram_model_pkg::writes.pop_front();
      write.edge_number = cycle;
      write.instance_name = entry.instance_name;
      write.address = entry.address;
      write.data = entry.data;
      write.mask = entry.mask;
      if (entry.time_ns != edge_time)
        fail("a memory write did not come from the last clock edge");
      if ($isunknown(entry.data) || $isunknown(entry.mask))
        fail($sformatf("unknown data written to %s address %0d", entry.instance_name, entry.address));
      if (contains(entry.instance_name, "u_event"))
        event_writes.push_back(write);
      else if (contains(entry.instance_name, "u_coef_lo") || contains(entry.instance_name, "u_coef_hi"))
        coef_writes.push_back(write);
      else
        fail($sformatf("write to an unknown memory %s", entry.instance_name));
    end

  // RING HOST
  logic [31:0] ring_returned[$];
  logic [31:0] ring_shift = '0;
  int          ring_bits = 0;
  longint      ring_cut_allowed_until = 0;
  longint      ring_release_cycle = 0;
  longint      ring_reset_cycle = 0;      // the outputs are judged from the second cycle of a reset

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      if (ring_cycle > ring_reset_cycle + 1 && (ring_out_frame !== 1'b0 || ring_out_data !== 1'b0))
        fail($sformatf("ring outputs frame %b, data %b during ring reset", ring_out_frame, ring_out_data));
      ring_bits = 0;
    end else if (ring_out_frame === 1'b1) begin
      ring_shift = {ring_shift[30:0], ring_out_data};
      ring_bits++;
      if (ring_bits == 33)
        fail("a ring packet is longer than 32 bits");
    end else begin
      if (ring_bits == 32)
        ring_returned.push_back(ring_shift);
      else if (ring_bits > 0 && ring_cycle > ring_cut_allowed_until)
        fail($sformatf("a ring packet of %0d bits came back", ring_bits));
      ring_bits = 0;
    end
    if (ring_rst_n === 1'b1 && ring_cycle > ring_release_cycle + 2 && ring_release_cycle > 0
        && $isunknown({ring_out_frame, ring_out_data}))
      fail("a ring output is unknown after reset");
    if (ring_out_frame === 1'b1 && $isunknown(ring_out_data))
      fail("ring data is unknown inside a packet");
  end

  // SET-UP
  localparam int STANDARD_PIXELS [4] = '{8, 11, 12, 15};    // rows 2 and 3, local columns 0 and 3
  localparam logic [7:0] STANDARD_TAPS [8] = '{8'sd8, 8'sd6, 8'sd4, -8'sd2, 8'sd0, 8'sd0, 8'sd0, 8'sd0};
  localparam logic [9:0] STANDARD_THRESHOLDS [4] = '{10'd46, 10'd91, 10'd164, 10'd143};

  slot_c matched_slots[$];
  int   lost_slots_with_hits = 0;
  int   hits_in_lost_slots = 0;
  real  word_rate = -1.0;

  int expected_late = 0;
  int expected_unsynced = 0;

  // TEST PROCEDURES
  // Procedures live in a class: the simulator compiles a class method once instead of copying it into each
  // caller.
  class bench_c;

    task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    // Returns at the falling edge after rising edge number edge_number.
    task wait_edge(longint edge_number);
      while (cycle < edge_number)
        @(negedge clk);
    endtask

    task wait_ring_cycles(int count);
      repeat (count) @(negedge ring_clk);
    endtask

    function void apply_write(int hop, logic [9:0] address, logic [15:0] data);
      if (hop == 0) begin
        if (address < 10'h004) begin
          coef_stage[address] = data;
        end else if (address == TOP_COEF_COMMIT) begin
          commit_t commit;
          coefs[data[7:0]] = {coef_stage[3], coef_stage[2], coef_stage[1], coef_stage[0]};
          commit.pixel = data[7:0];
          commit.low = {coef_stage[1], coef_stage[0]};
          commit.high = {coef_stage[3], coef_stage[2]};
          expected_commits.push_back(commit);
        end else if (address == TOP_CLOSE_DELAY) begin
          close_delay = int'(data[5:0]);
          if (close_delay < 12)
            close_delay = 12;
        end else if (address == TOP_PILEUP_TOT) begin
          pileup_tot = int'(data[4:0]);
        end else if (address == TOP_CONTROL && data[0]) begin
          counters_cleared_edge = cycle;
        end
      end else if (hop <= 4) begin
        int q;
        q = hop - 1;
        if (address < 10'h040)
          pedestal[q][address] = data[7:0];
        else if (address >= QUAD_TAP && address < QUAD_TAP + 8 && int'(address - QUAD_TAP) < taps_used)
          shadow_filter[q].taps[address - QUAD_TAP] = data[7:0];
        else if (address == QUAD_THRESHOLD)
          shadow_filter[q].threshold = data[9:0];
        else if (address == QUAD_COMMIT)
          active_filter[q] = shadow_filter[q];
      end
    endfunction

    function slot_c slot_for(int epoch, int steps);
      longint key;
      slot_c slot;
      key = longint'(epoch) * 64'd1048576 + longint'(steps);
      if (slot_by_key.exists(key))
        return slot_by_key[key];
      slot = new;
      slot.epoch = epoch;
      slot.steps = steps;
      slot.bunch = 12'(steps);
      slot.open_edge = epoch_edge[epoch] + 2 * steps;
      slot.frame_before = 0;
      slots.push_back(slot);
      slot_by_key[key] = slot;
      return slot;
    endfunction

    // Predicts the partition output and the record member with the registers as they stand now.
    function void predict(hit_c hit);
      logic [7:0] gpixel;
      gpixel = global_pixel(hit.quadrant, hit.pixel);
      if ($isunknown(pedestal[hit.quadrant][hit.pixel]) || $isunknown(active_filter[hit.quadrant]) || taps_used == 0)
        fail($sformatf("hit on quadrant %0d pixel %0d uses a pedestal or filter that was never written", hit.quadrant, hit.pixel));
      hit.pulse.push_back(measure_pulse(hit.samples, pedestal[hit.quadrant][hit.pixel], active_filter[hit.quadrant], taps_used));
      hit.coefs.push_back(coefs[gpixel]);
      hit.pileup.push_back(pileup_tot);
      if (hit.pulse[hit.pulse.size() - 1].found && $isunknown(coefs[gpixel]))
        fail($sformatf("hit on global pixel %0d uses coefficients that were never committed", gpixel));
    endfunction

    function hit_c new_hit(int quadrant, int pixel, int epoch, int steps, longint start_edge, samples_t samples,
                                     outcome_t outcome);
      hit_c hit;
      hit = new;
      hit.id = hits.size();
      hit.quadrant = quadrant;
      hit.pixel = 6'(pixel);
      hit.bunch = 12'(steps);
      hit.samples = samples;
      hit.start_edge = start_edge;
      hit.outcome = outcome;
      if (epoch >= 0 && outcome != EXPECT_NONE && outcome != EXPECT_UNSYNCED) begin
        hit.slot = slot_for(epoch, steps);
        hit.slot.hit_ids.push_back(hit.id);
      end
      if (outcome != EXPECT_NONE)
        predict(hit);
      hits.push_back(hit);
      queue_hit(hit);
      return hit;
    endfunction

    function void queue_hit(hit_c hit);
      int position;
      position = pending[hit.quadrant].size();
      while (position > 0 && hits[pending[hit.quadrant][position - 1]].start_edge > hit.start_edge)
        position--;
      pending[hit.quadrant].insert(position, hit.id);
    endfunction

    // Adds a prediction for registers other than those standing now.
    function void predict_variant(hit_c hit, logic [7:0] pedestal_value, filter_t filter, logic [63:0] coef_set);
      hit.pulse.push_back(measure_pulse(hit.samples, pedestal_value, filter, taps_used));
      hit.coefs.push_back(coef_set);
      hit.pileup.push_back(pileup_tot);
    endfunction

    // A pulse on the pedestal with a little noise: rise, peak and fall in whole samples.
    function samples_t make_pulse(logic [7:0] base, int amplitude, int position, int rise, int fall);
      samples_t samples;
      for (int n = 0; n < 16; n++) begin
        int offset;
        int value;
        offset = n - position;
        value = int'(base) + random_range(-2, 2);
        if (offset <= 0 && offset > -rise)
          value += amplitude * (rise + offset) / rise;
        else if (offset > 0 && offset < fall)
          value += amplitude * (fall - offset) / fall;
        samples[n] = value < 0 ? 8'd0 : value > 255 ? 8'd255 : 8'(value);
      end
      return samples;
    endfunction

    function samples_t random_pulse(int quadrant, int pixel);
      logic [7:0] base;
      base = $isunknown(pedestal[quadrant][pixel]) ? 8'd0 : pedestal[quadrant][pixel];
      return make_pulse(base, random_range(70, 290), random_range(1, 11), random_range(1, 3), random_range(2, 7));
    endfunction

    function bit buses_idle();
      for (int q = 0; q < 4; q++)
        if (driven_hit[q] >= 0 || pending[q].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    task wait_buses_idle();
      while (!buses_idle())
        @(negedge clk);
    endtask

    task pulse_bunch_reset();
      @(negedge clk);
      drive_bunch_reset(1'b1);
      epoch_edge.push_back(cycle + 1);
      if (rst_n === 1'b1)
        synced_from_edge = cycle + 1;
      @(negedge clk);
      drive_bunch_reset(1'b0);
    endtask

    function void drive_bunch_reset(logic value);
      bunch_reset_level = value;
      -> bunch_reset_change;
    endfunction

    function void drive_rst_n(logic value);
      rst_n_level = value;
      -> rst_n_change;
    endfunction

    function void drive_ring_rst_n(logic value);
      ring_rst_n_level = value;
      -> ring_rst_n_change;
    endfunction

    function void drive_test_mode(logic value);
      test_mode_level = value;
      -> test_mode_change;
    endfunction

    function int epoch_now();
      return epoch_edge.size() - 1;
    endfunction

    function longint bunch_edge(int steps);
      return epoch_edge[epoch_now()] + 2 * steps;
    endfunction

    // Counter steps of the current epoch at the next rising edge.
    function int steps_now();
      return int'((cycle + 1 - epoch_edge[epoch_now()]) / 2);
    endfunction

    // RESET CONTROL
    // Resets are asserted just after a rising edge so that the bus drivers see ready fall before the next edge.
    task assert_core_reset();
      @(posedge clk);
      #2;
      drive_rst_n(1'b0);
      core_reset_edges.push_back(cycle + 1);
      close_delay = 16;
      pileup_tot = 16;
    endtask

    task release_core_reset();
      @(posedge clk);
      #3;
      drive_rst_n(1'b1);
      core_release_edge = cycle + 1;
      counters_cleared_edge = cycle;
    endtask

    task assert_ring_reset();
      @(posedge ring_clk);
      #7;
      drive_ring_rst_n(1'b0);
      ring_reset_cycle = ring_cycle;
      ring_cut_allowed_until = ring_cycle + 1000000;
    endtask

    task release_ring_reset();
      @(posedge ring_clk);
      #7;
      drive_ring_rst_n(1'b1);
      ring_release_cycle = ring_cycle + 1;
    endtask

    task ring_send(logic [31:0] packet, int length = 32);
      for (int i = 31; i > 31 - length; i--) begin
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        ring_in_data = packet[i];
      end
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 1'b0;
    endtask

    // The host waits eight ring cycles after ring reset before it sends.
    task ring_wait_ready();
      while (ring_rst_n !== 1'b1)
        @(negedge ring_clk);
      while (ring_cycle < ring_release_cycle + 8)
        @(negedge ring_clk);
      ring_cut_allowed_until = ring_cycle;
    endtask

    // Checks a returned packet against the one sent, and gives its done flag and data field.
    function void ring_check(logic [31:0] sent, logic [31:0] got, output bit done, output logic [15:0] data);
      logic [2:0] hop;
      hop = sent[31:29] - 3'd5;
      done = got[0];
      data = got[17:2];
      if (got[31:29] != hop)
        fail($sformatf("ring packet %h came back with hop count %0d, expected %0d", sent, got[31:29], hop));
      if (got[28:18] != sent[28:18])
        fail($sformatf("ring packet %h came back as %h with another command or address", sent, got));
      if (^got[31:1] != ^sent[31:1])
        fail($sformatf("ring packet %h came back as %h with its parity changed", sent, got));
      if (sent[31:29] >= 3'd5 && done)
        fail($sformatf("ring packet %h to no node came back done", sent));
      // A read's data field leaves the node before its parity bit arrives, so a read with bad parity may carry data.
      if ((sent[28] || !done && ^sent[31:1] == 1'b0) && got[17:2] != sent[17:2])
        fail($sformatf("ring packet %h came back as %h with its data changed", sent, got));
    endfunction

    // Sends packets back to back and collects their returns in order.
    task ring_transfer(logic [31:0] packets[$], output logic [31:0] returned[$]);
      int base;
      longint deadline;
      base = ring_returned.size();
      foreach (packets[i])
        ring_send(packets[i]);
      deadline = ring_cycle + 120;
      while (ring_returned.size() < base + packets.size() && ring_cycle < deadline)
        @(negedge ring_clk);
      returned = {};
      for (int i = base; i < ring_returned.size(); i++)
        returned.push_back(ring_returned[i]);
      if (returned.size() != packets.size())
        fail($sformatf("%0d ring packets sent, %0d came back", packets.size(), returned.size()));
      if (ring_trace)
        foreach (returned[i])
          note($sformatf("ring %h came back as %h", packets[i], returned[i]));
    endtask

    // Writes in order. After a write that is not taken, it and all that follow it are sent again.
    task ring_writes(logic [31:0] packets[$]);
      logic [31:0] returned[$];
      for (int attempt = 0; attempt < 4 && packets.size() > 0; attempt++) begin
        int first_refused;
        ring_transfer(packets, returned);
        first_refused = returned.size();
        foreach (returned[i]) begin
          bit done;
          logic [15:0] data;
          ring_check(packets[i], returned[i], done, data);
          if (!done && first_refused == returned.size())
            first_refused = i;
        end
        for (int i = 0; i < first_refused; i++)
          apply_write(int'(packets[i][31:29]), packets[i][27:18], packets[i][17:2]);
        repeat (first_refused)
          void'(packets.pop_front());
      end
      if (packets.size() > 0)
        fail($sformatf("%0d ring writes were never taken, the first %h", packets.size(), packets[0]));
    endtask

    task ring_write(int hop, logic [9:0] address, logic [15:0] data);
      logic [31:0] packets[$];
      packets.push_back(ring_packet(hop, 1'b1, address, data));
      ring_writes(packets);
    endtask

    task ring_reads(int hop, logic [9:0] addresses[$], output logic [15:0] values[$]);
      logic [31:0] packets[$];
      logic [31:0] returned[$];
      values = {};
      foreach (addresses[i])
        packets.push_back(ring_packet(hop, 1'b0, addresses[i], 16'h0000));
      ring_transfer(packets, returned);
      foreach (returned[i]) begin
        bit done;
        logic [15:0] data;
        ring_check(packets[i], returned[i], done, data);
        if (!done)
          fail($sformatf("ring read of %03h at node %0d was not taken", packets[i][27:18], hop));
        values.push_back(done ? data : 16'hxxxx);
      end
    endtask

    task ring_read(int hop, logic [9:0] address, output logic [15:0] value);
      logic [9:0] addresses[$];
      logic [15:0] values[$];
      addresses.push_back(address);
      ring_reads(hop, addresses, values);
      value = values.size() > 0 ? values[0] : 16'hxxxx;
    endtask

    task expect_register(int hop, logic [9:0] address, logic [15:0] expected, logic [15:0] mask = 16'hFFFF);
      logic [15:0] value;
      ring_read(hop, address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("register %03h of node %0d reads %h, expected %h", address, hop, value, expected & mask));
    endtask

    task start_bench();
      drive_rst_n(1'b1);
      drive_ring_rst_n(1'b1);
      #1;
      drive_rst_n(1'b0);
      drive_ring_rst_n(1'b0);
      core_reset_edges.push_back(1);
      wait_cycles(6);
      release_ring_reset();
      wait_cycles(3);
      release_core_reset();
      wait_cycles(8);
      ring_wait_ready();
    endtask

    task read_filter_size();
      logic [31:0] packets[$];
      logic [31:0] returned[$];
      for (int hop = 0; hop <= 4; hop++)
        packets.push_back(ring_packet(hop, 1'b0, hop == 0 ? TOP_INFO : QUAD_INFO, 16'h0000));
      ring_transfer(packets, returned);
      taps_used = 0;
      foreach (returned[i]) begin
        bit done;
        logic [15:0] value;
        ring_check(packets[i], returned[i], done, value);
        if (!done || value[15:8] != (i == 0 ? 8'h70 : 8'h51))
          fail($sformatf("INFO of node %0d reads %h", i, value));
        else if (i == 1)
          taps_used = int'(value[3:0]);
        else if (i > 1 && int'(value[3:0]) != taps_used)
          fail("partitions report different filter sizes");
      end
      if (taps_used < 4 || taps_used > 8) begin
        fail($sformatf("filter size %0d is outside 4 to 8", taps_used));
        taps_used = 4;
      end
    endtask

    // Pedestals, taps and threshold of the standard pixels, and two coefficient sets.
    task standard_setup();
      logic [31:0] packets[$];
      read_filter_size();
      for (int q = 0; q < 4; q++) begin
        foreach (STANDARD_PIXELS[i])
          packets.push_back(ring_packet(q + 1, 1'b1, 10'(STANDARD_PIXELS[i]), 16'(random_range(8, 40))));
        for (int k = 0; k < taps_used; k++)
          packets.push_back(ring_packet(q + 1, 1'b1, QUAD_TAP + 10'(k), {8'h00, STANDARD_TAPS[k]}));
        packets.push_back(ring_packet(q + 1, 1'b1, QUAD_THRESHOLD, {6'b0, STANDARD_THRESHOLDS[q]}));
        packets.push_back(ring_packet(q + 1, 1'b1, QUAD_COMMIT, 16'd1));
      end
      packets.push_back(ring_packet(0, 1'b1, TOP_PILEUP_TOT, 16'd6));
      for (int set = 0; set < 2; set++) begin
        logic [15:0] words [4];
        if (set == 0)
          words = '{16'sd40, -16'sd30, 16'sd200, -16'sd900};
        else
          words = '{-16'sd25, 16'sd700, -16'sd60, 16'sd1500};
        foreach (words[i])
          packets.push_back(ring_packet(0, 1'b1, 10'(i), words[i]));
        for (int q = 0; q < 4; q++)
          foreach (STANDARD_PIXELS[i])
            if ((STANDARD_PIXELS[i] % 4 == 0) == (set == 0))
              packets.push_back(ring_packet(0, 1'b1, TOP_COEF_COMMIT, {8'h00, global_pixel(q, 6'(STANDARD_PIXELS[i]))}));
      end
      ring_writes(packets);
    endtask

    // Local pixel number of a standard pixel: row 2 or 3, local column 0 or 3.
    function int pixel_at(int row, int column);
      return 4 * row + column;
    endfunction

    // A hit of the current epoch on a standard pixel, with beat 0 offered offset cycles after its bunch begins.
    // A random pulse that crosses the threshold with the active filter, and with filter_other too.
    function samples_t found_pulse(int quadrant, int pixel, filter_t filter_other, logic [7:0] pedestal_other);
      samples_t samples;
      for (int attempt = 0; attempt < 50; attempt++) begin
        samples = random_pulse(quadrant, pixel);
        if (measure_pulse(samples, pedestal[quadrant][pixel], active_filter[quadrant], taps_used).found
            && measure_pulse(samples, pedestal_other, filter_other, taps_used).found)
          break;
      end
      return samples;
    endfunction

    function hit_c add_hit(int quadrant, int pixel, int steps, int offset, outcome_t outcome = EXPECT_ACCEPT);
      samples_t samples;
      samples = found_pulse(quadrant, pixel, active_filter[quadrant], pedestal[quadrant][pixel]);
      return new_hit(quadrant, pixel, epoch_now(), steps, bunch_edge(steps) + offset, samples, outcome);
    endfunction

    // CHECKS AT THE END
    task drain(int quiet_cycles = 120);
      int idle;
      wait_buses_idle();
      wait_cycles(2 * 48 + 40);
      idle = 0;
      while (idle < quiet_cycles) begin
        int words_before;
        words_before = nonidle_words.size();
        @(negedge clk);
        idle = nonidle_words.size() == words_before && open_frame == null ? idle + 1 : 0;
      end
    endtask

    function int delay_at(longint edge_number, output bit known, input longint until_edge);
      int value;
      longint latest;
      value = 16;
      latest = -1;
      known = 1'b1;
      foreach (core_reset_edges[i])
        if (core_reset_edges[i] <= edge_number && core_reset_edges[i] > latest) begin
          value = 16;
          latest = core_reset_edges[i];
        end
      foreach (delay_changes[i]) begin
        if (delay_changes[i].to_edge <= edge_number && delay_changes[i].to_edge > latest) begin
          value = delay_changes[i].value;
          latest = delay_changes[i].to_edge;
        end else if (delay_changes[i].to_edge > edge_number && delay_changes[i].from_edge <= until_edge) begin
          known = 1'b0;
        end
      end
      return value;
    endfunction

    // Expected records of one slot: clusters of its sure hits, with the alternatives that the other hits allow.
    function void expected_items(slot_c slot, output item_c items[$]);
      cluster_c clusters[$];
      items = {};
      foreach (slot.hit_ids[i]) begin
        hit_c hit;
        member_c member;
        bit joined;
        hit = hits[slot.hit_ids[i]];
        if (!hit.reaches_top() || hit.pulse.size() != 1 || hit.outcome == EXPECT_MAYBE || hit.outcome == EXPECT_LATE)
          continue;
        member = hit.member(0);
        joined = 1'b0;
        foreach (clusters[c])
          if (!joined && clusters[c].fits(member)) begin
            clusters[c].members.push_back(member);
            joined = 1'b1;
          end
        if (!joined) begin
          cluster_c cluster;
          cluster = new;
          cluster.members.push_back(member);
          clusters.push_back(cluster);
        end
      end

      foreach (clusters[c]) begin
        item_c item;
        item = new;
        item.value.push_back(clusters[c].record());
        item.meaning.push_back(0);
        items.push_back(item);
      end

      foreach (slot.hit_ids[i]) begin
        hit_c hit;
        hit = hits[slot.hit_ids[i]];
        if (!hit.reaches_top() || hit.outcome == EXPECT_LATE)
          continue;
        if (hit.outcome == EXPECT_MAYBE) begin
          member_c member;
          bit joined;
          member = hit.member(0);
          joined = 1'b0;
          foreach (clusters[c])
            if (!joined && clusters[c].fits(member)) begin
              cluster_c bigger;
              bigger = clusters[c].copy();
              bigger.members.push_back(member);
              items[c].value.push_back(bigger.record());
              items[c].meaning[0] = -1;
              items[c].meaning.push_back(0);
              items[c].hit_id = hit.id;
              joined = 1'b1;
            end
          if (!joined) begin
            item_c item;
            item = new;
            item.value.push_back(hit.member(0).record_alone());
            item.meaning.push_back(0);
            item.hit_id = hit.id;
            item.optional = 1'b1;
            items.push_back(item);
          end
        end else if (hit.pulse.size() > 1) begin
          item_c item;
          item = new;
          item.hit_id = hit.id;
          for (int p = 0; p < hit.pulse.size(); p++) begin
            item.value.push_back(hit.member(p).record_alone());
            item.meaning.push_back(p);
          end
          items.push_back(item);
        end
      end
    endfunction

    // Pairs each received record with an expected one and notes what each hit's outcome was.
    function void compare_frame(frame_c frame, slot_c slot);
      item_c items[$];
      bit used[$];
      string where;
      where = $sformatf("frame of bunch %0d", frame.bunch);
      expected_items(slot, items);
      foreach (frame.records[i])
        used.push_back(1'b0);
      if (frame.overflow)
        fail({where, " is flagged as overflowed"});
      for (int pass = 0; pass < 2; pass++)
        foreach (items[k]) begin
          bit found;
          if (items[k].optional != (pass == 1))
            continue;
          found = 1'b0;
          foreach (frame.records[r])
            foreach (items[k].value[v])
              if (!found && !used[r] && frame.records[r] == items[k].value[v]) begin
                used[r] = 1'b1;
                found = 1'b1;
                if (items[k].hit_id >= 0) begin
                  int match_count;
                  match_count = 0;
                  foreach (items[k].value[w])
                    if (items[k].value[w] == frame.records[r])
                      match_count++;
                  hits[items[k].hit_id].choice = match_count > 1 ? -2 : items[k].meaning[v];
                  hits[items[k].hit_id].seen = items[k].meaning[v] >= 0;
                end
              end
          if (!found && !items[k].optional)
            fail($sformatf("%s lacks the record %h", where, items[k].value[0]));
        end
      foreach (frame.records[r])
        if (!used[r])
          fail($sformatf("%s holds the unexpected record %h", where, frame.records[r]));
      foreach (slot.hit_ids[i])
        if (hits[slot.hit_ids[i]].reaches_top() && hits[slot.hit_ids[i]].outcome != EXPECT_MAYBE
            && hits[slot.hit_ids[i]].outcome != EXPECT_LATE && hits[slot.hit_ids[i]].pulse.size() == 1)
          hits[slot.hit_ids[i]].seen = 1'b1;
    endfunction

    function bit slot_expects_frame(slot_c slot);
      item_c items[$];
      expected_items(slot, items);
      foreach (items[k])
        if (!items[k].optional)
          return 1'b1;
      return 1'b0;
    endfunction

    // Frames in the order their slots opened. Slots may be missing only where a test allows it.
    task match_frames();
      int next;
      slot_c matched[$];
      frame_c complete[$];
      slots.sort(slot) with (slot.open_edge);
      foreach (frames[i])
        if (!frames[i].cut)
          complete.push_back(frames[i]);
      next = 0;
      foreach (complete[f]) begin
        frame_c frame;
        int found;
        frame = complete[f];
        found = -1;
        for (int s = next; s < slots.size() && found < 0; s++)
          if (slots[s].bunch == frame.bunch && slots[s].open_edge < frame.header_edge
              && (slots[s].frame_before == 0 || frame.end_edge < slots[s].frame_before))
            found = s;
        if (found < 0) begin
          fail($sformatf("frame of bunch %0d at cycle %0d was not expected", frame.bunch, frame.header_edge));
          continue;
        end
        for (int s = next; s < found; s++)
          skip_slot(slots[s]);
        slots[found].frame = frame;
        compare_frame(frame, slots[found]);
        matched.push_back(slots[found]);
        next = found + 1;
      end
      for (int s = next; s < slots.size(); s++)
        skip_slot(slots[s]);
      check_frame_timing(matched);
      matched_slots = matched;
    endtask

    function void skip_slot(slot_c slot);
      if (!slot_expects_frame(slot))
        return;
      if (slot.frame_before > 0)
        return;
      if (slot.may_be_lost) begin
        lost_slots_with_hits++;
        foreach (slot.hit_ids[i])
          if (hits[slot.hit_ids[i]].reaches_top())
            hits_in_lost_slots++;
        return;
      end
      fail($sformatf("no frame for bunch %0d opened at cycle %0d", slot.bunch, slot.open_edge));
    endfunction

    // Frames must not leave before their slot closed, and must follow each other while closed slots wait.
    function void check_frame_timing(slot_c matched[$]);
      longint ready[$];
      bit known[$];
      foreach (matched[i]) begin
        bit stable;
        int delay;
        delay = delay_at(matched[i].open_edge, stable, matched[i].open_edge + 2 * 48 + 8);
        ready.push_back(matched[i].open_edge + 2 * delay + 3);
        known.push_back(stable);
        if (stable && matched[i].frame.header_edge < matched[i].open_edge + 2 * delay + 2)
          fail($sformatf("frame of bunch %0d started at cycle %0d, before its slot closed", matched[i].bunch,
                         matched[i].frame.header_edge));
      end
      for (int i = 1; i < matched.size(); i++)
        if (known[i] && ready[i] + 8 <= matched[i - 1].frame.end_edge
            && matched[i].frame.header_edge != matched[i - 1].frame.end_edge + 1
            && !reset_between(matched[i - 1].frame.end_edge, matched[i].frame.header_edge))
          fail($sformatf("idle words before the frame of bunch %0d at cycle %0d, after a frame that ended at %0d, although its slot opened at %0d had closed",
                         matched[i].bunch, matched[i].frame.header_edge, matched[i - 1].frame.end_edge, matched[i].open_edge));
    endfunction

    function bit reset_between(longint from_edge, longint to_edge);
      foreach (core_reset_edges[i])
        if (core_reset_edges[i] > from_edge && core_reset_edges[i] <= to_edge)
          return 1'b1;
      return 1'b0;
    endfunction

    // Words per cycle while closed slots wait: from the first frame that starts with another slot closed behind it,
    // through each following frame whose slot had closed before the previous one ended.
    function real backlog_word_rate(slot_c matched[$]);
      int first;
      int last;
      longint words;
      first = -1;
      for (int i = 0; i + 1 < matched.size() && first < 0; i++)
        if (matched[i + 1].open_edge + 2 * 16 + 3 + 8 <= matched[i].frame.header_edge)
          first = i;
      if (first < 0)
        return -1.0;
      last = first;
      while (last + 1 < matched.size()
             && matched[last + 1].open_edge + 2 * 16 + 3 + 8 <= matched[last].frame.end_edge)
        last++;
      words = 0;
      for (int i = first; i <= last; i++)
        words += matched[i].frame.count + 2;
      note($sformatf("backlog from cycle %0d to %0d, bunches %0d to %0d", matched[first].frame.header_edge,
                     matched[last].frame.end_edge, matched[first].bunch, matched[last].bunch));
      return real'(words) / real'(matched[last].frame.end_edge - matched[first].frame.header_edge + 1);
    endfunction

    // Counts what the top should have dropped since its counters were last cleared.
    function void count_drops();
      expected_late = 0;
      expected_unsynced = 0;
      foreach (hits[i]) begin
        hit_c hit;
        hit = hits[i];
        if (!hit.reaches_top() || hit.last_edge <= counters_cleared_edge)
          continue;
        if (hit.outcome == EXPECT_UNSYNCED)
          expected_unsynced++;
        else if (hit.outcome == EXPECT_LATE || hit.outcome == EXPECT_MAYBE && !hit.seen)
          expected_late++;
        else if (hit.slot != null && hit.slot.may_be_lost && hit.slot.frame == null && hit.slot.frame_before == 0)
          expected_late++;
      end
    endfunction

    task check_top_counters(bit lost_allowed);
      logic [9:0] addresses[$];
      logic [15:0] values[$];
      count_drops();
      addresses = '{TOP_LOST_COUNT, TOP_LATE_COUNT, TOP_OVERFLOW_COUNT, TOP_UNSYNCED_COUNT, TOP_STATUS};
      ring_reads(0, addresses, values);
      if (values.size() != 5)
        return;
      note($sformatf("counters: lost %0d, late %0d, overflow %0d, unsynced %0d, status %h", values[0], values[1],
                     values[2], values[3], values[4]));
      if (!lost_allowed && values[0] != 0)
        fail($sformatf("LOST_COUNT is %0d", values[0]));
      if (lost_allowed && int'(values[0]) < lost_slots_with_hits)
        fail($sformatf("LOST_COUNT %0d is below the %0d bunches that sent no frame", values[0], lost_slots_with_hits));
      if (int'(values[1]) != expected_late)
        fail($sformatf("LATE_COUNT is %0d, expected %0d", values[1], expected_late));
      if (values[2] != 0)
        fail($sformatf("OVERFLOW_COUNT is %0d", values[2]));
      if (int'(values[3]) != expected_unsynced)
        fail($sformatf("UNSYNCED_COUNT is %0d, expected %0d", values[3], expected_unsynced));
      if (values[4][3] != (values[0] + values[1] + values[2] + values[3] != 0))
        fail($sformatf("STATUS drop bit %b does not match the counters", values[4][3]));
      if (status_drop !== values[4][3])
        fail("status_drop differs from the STATUS register");
    endtask

    // Hit, below-threshold and framing counts of each partition since its last core reset.
    task check_partition_counters();
      for (int q = 0; q < 4; q++) begin
        int sent;
        int below;
        int framing;
        logic [9:0] addresses[$];
        logic [15:0] values[$];
        sent = 0;
        below = 0;
        framing = 0;
        foreach (hits[i])
          if (hits[i].quadrant == q && !hits[i].cut && hits[i].last_edge >= core_release_edge) begin
            if (!hits[i].well_formed())
              framing++;
            else if (hits[i].pulse.size() > 0 && hits[i].pulse[0].found)
              sent++;
            else if (hits[i].pulse.size() > 0)
              below++;
          end
        addresses = '{QUAD_HIT_COUNT, QUAD_BELOW_COUNT, QUAD_FRAMING_COUNT};
        ring_reads(q + 1, addresses, values);
        if (values.size() != 3)
          continue;
        if (int'(values[0]) != sent || int'(values[1]) != below || int'(values[2]) != framing)
          fail($sformatf("partition %0d counts %0d sent, %0d below, %0d framing; expected %0d, %0d, %0d", q, values[0],
                         values[1], values[2], sent, below, framing));
      end
    endtask

    // Every coefficient commit writes both memories at one edge, at the pixel's address.
    function void check_coef_writes();
      int next;
      next = 0;
      for (int i = 0; i < coef_writes.size(); i++) begin
        memory_write_t low;
        memory_write_t high;
        if (i + 1 >= coef_writes.size() || coef_writes[i + 1].edge_number != coef_writes[i].edge_number) begin
          fail($sformatf("coefficient write to %s at cycle %0d has no partner", coef_writes[i].instance_name,
                         coef_writes[i].edge_number));
          continue;
        end
        low = contains(coef_writes[i].instance_name, "u_coef_lo") ? coef_writes[i] : coef_writes[i + 1];
        high = contains(coef_writes[i].instance_name, "u_coef_lo") ? coef_writes[i + 1] : coef_writes[i];
        i++;
        if (next >= expected_commits.size()) begin
          fail("a coefficient write that no commit asked for");
          continue;
        end
        if (low.address != int'(expected_commits[next].pixel) || high.address != low.address
            || low.data != expected_commits[next].low || high.data != expected_commits[next].high
            || low.mask != 4'hF || high.mask != 4'hF)
          fail($sformatf("coefficient commit of pixel %0d wrote %h and %h at %0d and %0d", expected_commits[next].pixel,
                         low.data, high.data, low.address, high.address));
        next++;
      end
      if (next != expected_commits.size())
        fail($sformatf("%0d coefficient commits, %0d written", expected_commits.size(), next));
    endfunction

    function void check_collisions();
      foreach (sram_model_pkg::collisions[i])
        fail({"write and read of one address in one cycle: ", sram_model_pkg::collisions[i]});
    endfunction

    // Own-stimulus runs end here.
    task finish_predicted(bit lost_allowed = 1'b0);
      drain();
      match_frames();
      check_top_counters(lost_allowed);
      check_partition_counters();
      check_coef_writes();
      check_collisions();
    endtask

    task finish_bench();
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL with %0d errors", errors);
      end
      $finish;
    endtask

    `include "groundsel_tsp_tests.svh"

  endclass

  bench_c bench = new;

  // MAIN
  initial begin
    #0.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    random_state = 32'h1234_5678;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        random_state ^= seed * 32'h9E37_79B9;
    end
    ring_trace = $test$plusargs("ring_trace");
    frame_trace = $test$plusargs("frame_trace");
    watchdog_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    note($sformatf("test %s, clock period %.3f ns", test_name, period_ns));
    bench.start_bench();
    case (test_name)
      "workload":   bench.test_workload();
      "latency":    bench.test_latency();
      "basic":      bench.test_basic();
      "clusters":   bench.test_case_run("clusters");
      "overflow":   bench.test_case_run("overflow");
      "core_reset": bench.test_core_reset();
      "ring_reset": bench.test_ring_reset();
      "ring":       bench.test_ring();
      "slots":      bench.test_slots();
      "config":     bench.test_config();
      "link":       bench.test_link();
      "close_edge": bench.test_close_edge();
      "wrap":       bench.test_wrap();
      "close_delay": bench.test_close_delay();
      "record_reset": bench.test_record_reset();
      "close_edge_floor": bench.test_close_edge_floor();
      "close_delay_range": bench.test_close_delay_range();
      "slot_return_sparse": bench.test_slot_return_sparse();
      "slot_return_full": bench.test_slot_return_full();
      "slot_return_backlog": bench.test_slot_return_backlog();
      default:      fail($sformatf("no test named %s", test_name));
    endcase
    begin
      string more;
      if ($value$plusargs("then=%s", more))
        bench.run_more(more);
    end
    bench.finish_bench();
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %.0f us", watchdog_us));
    bench.finish_bench();
  end

endmodule
