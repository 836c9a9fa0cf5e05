    // WORKLOAD
    // Alternate bunches carry a 2x2 cluster across quadrants 0 and 1 or 2 and 3, so every bus offers a hit every four
    // cycles. Then two isolated hits a bunch overload the link and build a backlog of closed slots.
    function void add_cluster(int left, int steps);
      int left_row;
      int right_row;
      left_row = random_range(2, 3);
      right_row = random_range(2, 3);
      void'(add_hit(left, pixel_at(left_row, 3), steps, 2));
      void'(add_hit(left + 1, pixel_at(right_row, 0), steps, 2));
      void'(add_hit(left, pixel_at(5 - left_row, 3), steps, 6));
      void'(add_hit(left + 1, pixel_at(5 - right_row, 0), steps, 6));
    endfunction

    function void add_isolated_pair(int steps, int first_quadrant);
      void'(add_hit(first_quadrant, pixel_at(random_range(2, 3), 0), steps, 2));
      void'(add_hit(first_quadrant + 2, pixel_at(random_range(2, 3), 0), steps, 2));
    endfunction

    function real saturated_hit_rate(int first_id, int last_id);
      longint window_start;
      longint window_end;
      int periods;
      int accepted;
      window_start = 0;
      window_end = 64'h7FFF_FFFF_FFFF;
      for (int q = 0; q < 4; q++) begin
        longint first;
        longint last;
        first = 64'h7FFF_FFFF_FFFF;
        last = 0;
        for (int i = first_id; i <= last_id; i++)
          if (hits[i].quadrant == q && hits[i].last_edge >= 0) begin
            if (hits[i].first_edge < first) first = hits[i].first_edge;
            if (hits[i].last_edge > last) last = hits[i].last_edge;
          end
        if (first > window_start) window_start = first;
        if (last < window_end) window_end = last;
      end
      periods = int'((window_end - window_start + 1) / 4);
      if (periods < 1)
        return 0.0;
      window_end = window_start + 4 * periods - 1;
      accepted = 0;
      for (int i = first_id; i <= last_id; i++)
        if (hits[i].last_edge >= window_start && hits[i].last_edge <= window_end)
          accepted++;
      note($sformatf("saturated window from cycle %0d to %0d", window_start, window_end));
      return real'(accepted) / real'(4 * periods);
    endfunction

    task test_workload();
      int first_id;
      int last_cluster_id;
      int first_overload;
      real hit_rate;
      standard_setup();
      pulse_bunch_reset();

      first_id = hits.size();
      for (int k = 0; k < 80; k++) begin
        add_cluster(0, 8 + 4 * k);
        add_cluster(2, 10 + 4 * k);
      end
      last_cluster_id = hits.size() - 1;

      first_overload = 8 + 4 * 80 + 8;
      for (int k = 0; k < 40; k++) begin
        add_isolated_pair(first_overload + 2 * k, 0);
        add_isolated_pair(first_overload + 2 * k + 1, 1);
      end

      $display("FIGURE traffic_start_ns %.1f", $realtime + 2 * 8 * period_ns);
      wait_buses_idle();
      $display("FIGURE traffic_end_ns %.1f", $realtime);
      finish_predicted(1'b1);

      hit_rate = saturated_hit_rate(first_id, last_cluster_id);
      word_rate = backlog_word_rate(matched_slots);
      $display("FIGURE hit_rate %.4f", hit_rate);
      $display("FIGURE word_rate %.4f", word_rate);
      if (hit_rate < 1.0)
        fail($sformatf("hit rate %.4f over the saturated window is below one hit a cycle", hit_rate));
      if (word_rate < 1.0)
        fail($sformatf("word rate %.4f while closed slots wait is below one word a cycle", word_rate));
    endtask

    function void add_later_hit(int quadrant, int pixel, int steps, int offset, hit_c opener);
      logic [10:0] earliest;
      samples_t samples;
      earliest = opener.member(0).time_value;
      for (int attempt = 0; attempt < 200; attempt++) begin
        pulse_t pulse;
        samples = found_pulse(quadrant, pixel, active_filter[quadrant], pedestal[quadrant][pixel]);
        pulse = measure_pulse(samples, pedestal[quadrant][pixel], active_filter[quadrant], taps_used);
        if (corrected_time(pulse.crossing, pulse.peak, coefs[global_pixel(quadrant, 6'(pixel))]) > earliest + 11'd32)
          break;
      end
      void'(new_hit(quadrant, pixel, epoch_now(), steps, bunch_edge(steps) + offset, samples, EXPECT_ACCEPT));
    endfunction

    // LATENCY
    // Malformed hits come first, then hits far enough apart that none meets another in the pipeline.
    task test_latency();
      hit_c hit;
      hit_c timed[$];
      int worst;
      standard_setup();
      pulse_bunch_reset();

      hit = new_hit(0, 8, -1, 4, bunch_edge(4) + 4, random_pulse(0, 8), EXPECT_NONE);
      hit.beats = 3;
      hit.last_beat = 2;
      hit = new_hit(0, 11, -1, 8, bunch_edge(8) + 4, random_pulse(0, 11), EXPECT_NONE);
      hit.beats = 5;
      hit.last_beat = -1;
      hit = new_hit(1, 12, -1, 8, bunch_edge(8) + 4, random_pulse(1, 12), EXPECT_NONE);
      hit.beats = 1;
      hit.last_beat = 0;
      timed.push_back(add_hit(0, 12, 14, 4));
      timed.push_back(add_hit(1, 15, 30, 4));

      for (int i = 0; i < 16; i++)
        timed.push_back(add_hit(i % 4, STANDARD_PIXELS[random_range(0, 3)], 60 + 20 * i, 4));
      wait_buses_idle();
      wait_cycles(60);

      worst = -1;
      foreach (timed[i]) begin
        logic [31:0] record;
        bit found;
        record = timed[i].member(0).record_alone();
        found = 1'b0;
        foreach (event_writes[w])
          if (!found && event_writes[w].edge_number > timed[i].last_edge && event_writes[w].data == record
              && event_writes[w].mask == 4'hF) begin
            int latency;
            latency = int'(event_writes[w].edge_number - timed[i].last_edge);
            found = 1'b1;
            if (latency > worst)
              worst = latency;
          end
        if (!found)
          fail($sformatf("the record %h of hit %0d was never written to the event buffer", record, timed[i].id));
      end
      $display("FIGURE uncontended_latency_cycles %0d", worst);
      if (worst > 20)
        fail($sformatf("latency of %0d cycles exceeds the specification's 20", worst));

      // Eight clusters of eight bunches fill the table, then a second and a third hit join each of them. The hits
      // of a cluster come from quadrants p and p + 1, in rows 2 and 3 either side of their boundary. Each cluster
      // has one join an odd number of cycles after it opened, so that no table bit can go unseen by toggling.
      ring_write(0, TOP_CLOSE_DELAY, 16'd40);
      delay_changes.push_back('{cycle - 700, cycle, 40});
      // The later hits of a cluster are chosen to be at least 33 time units after the first, so that the cluster's
      // earliest time is the first hit's and a wrong bit in the stored time cannot hide behind a later minimum.
      begin
        int first;
        hit_c opener[8];
        first = steps_now() + 4;
        for (int k = 0; k < 8; k++)
          opener[k] = add_hit(k % 3, pixel_at(2, 3), first + k, 2);
        for (int k = 0; k < 8; k++)
          add_later_hit(k % 3 + 1, pixel_at(2, 0), first + k, 26 + k % 2, opener[k]);
        for (int k = 0; k < 8; k++)
          add_later_hit(k % 3, pixel_at(3, 3), first + k, 46 + (k + 1) % 2, opener[k]);
      end
      wait_buses_idle();
      wait_cycles(2 * 40 + 20);
      ring_write(0, TOP_CLOSE_DELAY, 16'd16);
      delay_changes.push_back('{cycle - 700, cycle, 16});
      finish_predicted();
    endtask

    // CASE FILES
    typedef struct {
      int          cycle_number;
      int          quadrant;
      int          pixel;
      int          bunch;
      samples_t    samples;
    } case_hit_t;

    function int open_case_file(string name, string file);
      int descriptor;
      string line;
      descriptor = $fopen({case_root, "/", name, "/", file}, "r");
      if (descriptor == 0) begin
        fail($sformatf("case file %s/%s/%s is missing", case_root, name, file));
        return 0;
      end
      if ($fgets(line, descriptor) == 0 || line.len() == 0 || line[0] != "#")
        fail($sformatf("case file %s/%s does not begin with a comment line", name, file));
      return descriptor;
    endfunction

    task test_case_run(string name);
      int descriptor;
      string line;
      logic [31:0] packets[$];
      case_hit_t case_hits[$];
      logic [43:0] expected_hits[$];
      bit expected_none[$];
      logic [31:0] expected_words[$];
      logic [9:0] counter_addresses[$];
      logic [15:0] counter_values[$];
      logic [15:0] read_values[$];
      int base;
      int last_cycle;
      longint deadline;

      note($sformatf("case %s", name));
      if (taps_used == 0)
        read_filter_size();

      descriptor = open_case_file(name, "config.txt");
      if (descriptor == 0)
        return;
      while ($fgets(line, descriptor) > 0) begin
        int hop;
        int address;
        int data;
        if ($sscanf(line, "%h %h %h", hop, address, data) == 3)
          packets.push_back(ring_packet(hop, 1'b1, 10'(address), 16'(data)));
      end
      $fclose(descriptor);

      descriptor = open_case_file(name, "hits.txt");
      if (descriptor == 0)
        return;
      while ($fgets(line, descriptor) > 0) begin
        case_hit_t entry;
        int s[16];
        if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", entry.cycle_number,
                    entry.quadrant, entry.pixel, entry.bunch, s[0], s[1], s[2], s[3], s[4], s[5], s[6], s[7], s[8],
                    s[9], s[10], s[11], s[12], s[13], s[14], s[15]) == 20) begin
          for (int n = 0; n < 16; n++)
            entry.samples[n] = 8'(s[n]);
          case_hits.push_back(entry);
        end
      end
      $fclose(descriptor);

      descriptor = open_case_file(name, "hits_expected.txt");
      if (descriptor == 0)
        return;
      while ($fgets(line, descriptor) > 0) begin
        int quadrant;
        string word;
        logic [43:0] value;
        if ($sscanf(line, "%h %s", quadrant, word) == 2) begin
          expected_none.push_back(word == "none");
          value = '0;
          if (word != "none")
            void'($sscanf(word, "%h", value));
          expected_hits.push_back(value);
        end
      end
      $fclose(descriptor);

      descriptor = open_case_file(name, "frames.txt");
      if (descriptor == 0)
        return;
      while ($fgets(line, descriptor) > 0) begin
        logic [31:0] word;
        if ($sscanf(line, "%h", word) == 1)
          expected_words.push_back(word);
      end
      $fclose(descriptor);

      descriptor = open_case_file(name, "counters.txt");
      if (descriptor == 0)
        return;
      while ($fgets(line, descriptor) > 0) begin
        int address;
        int value;
        if ($sscanf(line, "%h %h", address, value) == 2) begin
          counter_addresses.push_back(10'(address));
          counter_values.push_back(16'(value));
        end
      end
      $fclose(descriptor);

      if (case_hits.size() != expected_hits.size()) begin
        fail($sformatf("case %s lists %0d hits and %0d partition results", name, case_hits.size(), expected_hits.size()));
        return;
      end

      ring_writes(packets);

      // The bench's own arithmetic must agree with the reference model's partition results.
      foreach (case_hits[i]) begin
        pulse_t pulse;
        int q;
        q = case_hits[i].quadrant;
        if ($isunknown(pedestal[q][case_hits[i].pixel]) || $isunknown(active_filter[q])) begin
          fail($sformatf("case %s hit %0d uses a pedestal or filter that its configuration never writes", name, i));
          continue;
        end
        pulse = measure_pulse(case_hits[i].samples, pedestal[q][case_hits[i].pixel], active_filter[q], taps_used);
        if (pulse.found == expected_none[i]
            || pulse.found && hit_word(12'(case_hits[i].bunch), 6'(case_hits[i].pixel), pulse) != expected_hits[i])
          fail($sformatf("case %s hit %0d: the bench computes %s, the case file %s", name, i,
                         pulse.found ? $sformatf("%h", hit_word(12'(case_hits[i].bunch), 6'(case_hits[i].pixel), pulse)) : "none",
                         expected_none[i] ? "none" : $sformatf("%h", expected_hits[i])));
      end

      base = nonidle_words.size();
      pulse_bunch_reset();
      last_cycle = 0;
      foreach (case_hits[i]) begin
        hit_c hit;
        pulse_t pulse;
        hit = new_hit(case_hits[i].quadrant, case_hits[i].pixel, -1, case_hits[i].bunch,
                      epoch_edge[epoch_now()] + case_hits[i].cycle_number, case_hits[i].samples, EXPECT_NONE);
        pulse = '0;
        pulse.found = !expected_none[i];
        hit.pulse.push_back(pulse);
        if (case_hits[i].cycle_number > last_cycle)
          last_cycle = case_hits[i].cycle_number;
      end

      deadline = epoch_edge[epoch_now()] + last_cycle + 2 * 64 + expected_words.size() + 400;
      while (nonidle_words.size() - base < expected_words.size() && cycle < deadline)
        @(negedge clk);
      drain(200);

      for (int i = 0; i < expected_words.size() || base + i < nonidle_words.size(); i++) begin
        if (i >= expected_words.size()) begin
          fail($sformatf("case %s: %0d more words than the case expects, the first %h", name,
                         nonidle_words.size() - base - expected_words.size(), nonidle_words[base + i]));
          break;
        end
        if (base + i >= nonidle_words.size()) begin
          fail($sformatf("case %s: %0d of %0d words came, the next expected %h", name, i, expected_words.size(),
                         expected_words[i]));
          break;
        end
        if (nonidle_words[base + i] != expected_words[i]) begin
          fail($sformatf("case %s: word %0d is %h, expected %h", name, i, nonidle_words[base + i], expected_words[i]));
          break;
        end
      end
      note($sformatf("case %s: %0d hits, %0d words compared", name, case_hits.size(), expected_words.size()));

      ring_reads(0, counter_addresses, read_values);
      foreach (read_values[i])
        if (read_values[i] != counter_values[i])
          fail($sformatf("case %s: register %03h reads %h, expected %h", name, counter_addresses[i], read_values[i],
                         counter_values[i]));
      check_partition_counters();
    endtask

    // The two cases run with a core reset between them. Every case writes its own configuration.
    task test_basic();
      test_case_run("basic");
      assert_core_reset();
      wait_cycles(12);
      release_core_reset();
      wait_cycles(8);
      test_case_run("walk");
      check_coef_writes();
      check_collisions();
    endtask

    // CORE RESET
    task test_core_reset();
      logic [31:0] packets[$];
      logic [31:0] returned[$];
      longint reset_edge;
      int cut_frames;
      standard_setup();
      ring_write(0, TOP_COEF_STAGE + 3, 16'h3C5A);
      packets.push_back(ring_packet(0, 1'b1, TOP_CLOSE_DELAY, 16'd20));
      ring_writes(packets);
      delay_changes.push_back('{cycle - 700, cycle, 20});
      pulse_bunch_reset();

      for (int k = 0; k < 40; k++)
        add_isolated_pair(6 + 3 * k, k % 2);

      // Cut a frame after its first record.
      do begin
        @(negedge clk);
        #1;
      end while (!(open_frame != null && open_frame.count >= 2 && open_frame.records.size() == 1 && cycle > bunch_edge(60)));
      assert_core_reset();
      reset_edge = core_reset_edges[core_reset_edges.size() - 1];
      foreach (slots[i])
        slots[i].frame_before = reset_edge;
      for (int q = 0; q < 4; q++) begin
        while (pending[q].size() > 0)
          hits[pending[q].pop_front()].cut = 1'b1;
      end

      // Each bus offers a hit all through the reset, so beat 0 moves at the first edge with ready high.
      for (int q = 0; q < 4; q++)
        void'(new_hit(q, STANDARD_PIXELS[q], -1, 100 + q, cycle + 3,
                      found_pulse(q, STANDARD_PIXELS[q], active_filter[q], pedestal[q][STANDARD_PIXELS[q]]), EXPECT_UNSYNCED));

      packets = {};
      packets.push_back(ring_packet(0, 1'b1, TOP_COEF_STAGE + 3, 16'h7777));
      for (int q = 0; q < 4; q++)
        packets.push_back(ring_packet(q + 1, 1'b1, QUAD_THRESHOLD, 16'h0077));
      packets.push_back(ring_packet(0, 1'b0, TOP_CLOSE_DELAY, 16'h0000));
      packets.push_back(ring_packet(4, 1'b0, QUAD_INFO, 16'h0000));
      ring_transfer(packets, returned);
      foreach (returned[i]) begin
        bit done;
        logic [15:0] data;
        ring_check(packets[i], returned[i], done, data);
        if (done)
          fail($sformatf("ring packet %h was taken while the core was in reset", packets[i]));
      end
      wait_cycles(20);
      release_core_reset();

      wait_cycles(10);
      expect_register(0, TOP_COEF_STAGE + 3, 16'h3C5A);
      for (int q = 0; q < 4; q++)
        expect_register(q + 1, QUAD_THRESHOLD, {6'b0, shadow_filter[q].threshold}, 16'h03FF);
      expect_register(0, TOP_CLOSE_DELAY, 16'd16, 16'h003F);
      expect_register(0, TOP_PILEUP_TOT, 16'd16, 16'h001F);
      expect_register(0, TOP_STATUS, 16'h000A, 16'h000F);

      // Hits before the next bunch_reset are counted as unsynchronized.
      for (int k = 0; k < 12; k++)
        void'(new_hit(k % 4, STANDARD_PIXELS[k % 4], -1, k, cycle + 10 + 8 * k,
                      found_pulse(k % 4, STANDARD_PIXELS[k % 4], active_filter[k % 4], pedestal[k % 4][STANDARD_PIXELS[k % 4]]),
                      EXPECT_UNSYNCED));
      wait_buses_idle();
      wait_cycles(40);
      expect_register(0, TOP_UNSYNCED_COUNT, 16'd16);

      pulse_bunch_reset();
      for (int k = 0; k < 30; k++)
        add_isolated_pair(4 + 3 * k, k % 2);
      finish_predicted();

      // Hits that reached the top between the reset and bunch_reset were dropped, so none of them was written.
      foreach (event_writes[i])
        if (event_writes[i].edge_number >= reset_edge && event_writes[i].edge_number < epoch_edge[epoch_now()] + 20)
          fail($sformatf("record %h written to %s at cycle %0d, between the core reset and bunch_reset",
                         event_writes[i].data, event_writes[i].instance_name, event_writes[i].edge_number));

      cut_frames = 0;
      foreach (frames[i])
        if (frames[i].cut)
          cut_frames++;
      if (cut_frames != 1)
        fail($sformatf("%0d frames were cut by the core reset, expected one", cut_frames));
    endtask

    // RING RESET
    bit traffic_running;

    task background_traffic(int spacing);
      int step;
      step = 0;
      while (traffic_running) begin
        int steps;
        int q;
        steps = steps_now() + 2;
        q = step % 4;
        void'(add_hit(q, STANDARD_PIXELS[random_range(0, 3)], steps, 4));
        step++;
        wait_cycles(spacing);
      end
    endtask

    // A ring reset that begins and ends between two ring edges
    task short_ring_reset();
      @(posedge ring_clk);
      #20;
      drive_ring_rst_n(1'b0);
      #20;
      drive_ring_rst_n(1'b1);
      ring_reset_cycle = ring_cycle;
      ring_release_cycle = ring_cycle + 1;
    endtask

    task ring_reset_pulse(int length);
      assert_ring_reset();
      wait_ring_cycles(length);
      release_ring_reset();
    endtask

    task test_ring_reset();
      logic [31:0] packets[$];
      logic [15:0] value;
      int base;
      int taken;
      standard_setup();
      packets.push_back(ring_packet(0, 1'b1, TOP_COEF_STAGE + 0, 16'hA0A0));
      packets.push_back(ring_packet(0, 1'b1, TOP_COEF_STAGE + 1, 16'hA1A1));
      packets.push_back(ring_packet(0, 1'b1, TOP_COEF_STAGE + 2, 16'hA2A2));
      packets.push_back(ring_packet(2, 1'b1, QUAD_PEDESTAL + 0, 16'h005B));
      packets.push_back(ring_packet(2, 1'b1, QUAD_THRESHOLD, 16'h0111));
      ring_writes(packets);
      pulse_bunch_reset();
      traffic_running = 1'b1;
      fork
        background_traffic(16);
      join_none

      // Released while the host is still sending: the rest of the packet must be ignored.
      base = ring_returned.size();
      fork
        ring_send(ring_packet(0, 1'b1, TOP_COEF_STAGE + 1, 16'h1234));
        begin
          wait_ring_cycles(5);
          ring_reset_pulse(6);
        end
      join
      ring_wait_ready();
      wait_ring_cycles(90);
      if (ring_returned.size() != base)
        fail("a packet whose start was lost in a ring reset came back");
      expect_register(0, TOP_COEF_STAGE + 1, 16'hA1A1);

      // A packet inside the partitions is lost.
      base = ring_returned.size();
      fork
        ring_send(ring_packet(4, 1'b0, QUAD_INFO, 16'h0000));
        begin
          wait_ring_cycles(40);
          ring_reset_pulse(4);
        end
      join
      ring_wait_ready();
      wait_ring_cycles(90);
      if (ring_returned.size() != base)
        fail("a packet caught inside the ring by a reset came back");

      // Reset during a posted write, at every bit time around the post: the write lands whole or not at all.
      taken = 0;
      for (int delay = 27; delay <= 37; delay++) begin
        logic [15:0] old_value;
        logic [15:0] after;
        old_value = coef_stage[1];
        fork
          ring_send(ring_packet(0, 1'b1, TOP_COEF_STAGE + 1, 16'h5A00 + 16'(delay)));
          begin
            wait_ring_cycles(delay);
            ring_reset_pulse(3);
          end
        join
        ring_wait_ready();
        ring_read(0, TOP_COEF_STAGE + 1, after);
        if (after == 16'h5A00 + 16'(delay))
          taken++;
        else if (after != old_value)
          fail($sformatf("a write cut by ring reset at bit %0d left %h in COEF_STAGE 1", delay, after));
        coef_stage[1] = after;
      end
      note($sformatf("%0d of 11 writes cut by a ring reset at the top node took effect", taken));
      expect_register(0, TOP_COEF_STAGE + 0, 16'hA0A0);
      expect_register(0, TOP_COEF_STAGE + 2, 16'hA2A2);

      taken = 0;
      for (int delay = 43; delay <= 51; delay++) begin
        logic [15:0] old_value;
        logic [15:0] after;
        old_value = {6'b0, shadow_filter[1].threshold};
        fork
          ring_send(ring_packet(2, 1'b1, QUAD_THRESHOLD, 16'h0100 + 16'(delay)));
          begin
            wait_ring_cycles(delay);
            ring_reset_pulse(3);
          end
        join
        ring_wait_ready();
        ring_read(2, QUAD_THRESHOLD, after);
        if (after == 16'h0100 + 16'(delay))
          taken++;
        else if (after != old_value)
          fail($sformatf("a write cut by ring reset at bit %0d left %h in partition 1's threshold", delay, after));
        shadow_filter[1].threshold = after[9:0];
      end
      note($sformatf("%0d of 9 writes cut by a ring reset at partition 1 took effect", taken));
      expect_register(2, QUAD_PEDESTAL + 0, 16'h005B);

      // A packet sent in the first cycle after the reset ends is lost, since no node saw its frame rise.
      base = ring_returned.size();
      assert_ring_reset();
      wait_ring_cycles(3);
      release_ring_reset();
      ring_send(ring_packet(0, 1'b1, TOP_COEF_STAGE + 2, 16'h6666));
      ring_wait_ready();
      wait_ring_cycles(90);
      if (ring_returned.size() != base)
        fail("a packet sent in the first cycle after ring reset came back");
      expect_register(0, TOP_COEF_STAGE + 2, 16'hA2A2);
      ring_write(0, TOP_COEF_STAGE + 2, 16'h6666);
      expect_register(0, TOP_COEF_STAGE + 2, 16'h6666);

      // The synchronizer releases a node at the second ring edge after ring_rst_n rises, so the third edge is the
      // first at which it can see the frame low. A packet whose first bit is sampled at edge 3 or earlier is lost, and
      // one sampled at edge 4 is taken.
      for (int delay = 1; delay <= 4; delay++) begin
        logic [15:0] value;
        bit taken;
        base = ring_returned.size();
        assert_ring_reset();
        wait_ring_cycles(3);
        release_ring_reset();
        wait_ring_cycles(delay);
        ring_send(ring_packet(0, 1'b1, TOP_COEF_STAGE + 2, 16'h6600 + 16'(delay)));
        ring_wait_ready();
        wait_ring_cycles(90);
        ring_read(0, TOP_COEF_STAGE + 2, value);
        taken = value == 16'h6600 + 16'(delay);
        if (taken != (delay >= 3))
          fail($sformatf("a packet whose first bit met ring edge %0d after reset was %s", delay + 1,
                         taken ? "taken" : "lost"));
        if (ring_returned.size() != base + (taken ? 2 : 1))
          fail($sformatf("a packet started at ring edge %0d after reset came back as %0d packets", delay + 1,
                         ring_returned.size() - base - 1));
        coef_stage[2] = value;
      end

      // With test_mode high the synchronizers are bypassed, so a node leaves reset as ring_rst_n rises instead of two
      // ring edges later. A reset between two ring edges, with the ring idle, must start no packet. A packet whose
      // first bit meets the third ring edge after such a reset, which a synchronized node would lose, is taken.
      ring_write(1, QUAD_PEDESTAL + 10'd1, 16'h0055);
      @(negedge ring_clk);
      drive_test_mode(1'b1);
      wait_ring_cycles(4);
      base = ring_returned.size();
      short_ring_reset();
      wait_ring_cycles(80);
      if (ring_returned.size() != base)
        fail($sformatf("%0d packets came back after a ring reset in test mode with the ring idle",
                       ring_returned.size() - base));
      begin
        logic [31:0] returned[$];
        bit done;
        logic [15:0] data;
        packets = {};
        packets.push_back(ring_packet(1, 1'b1, QUAD_PEDESTAL + 10'd1, 16'h0071));
        short_ring_reset();
        wait_ring_cycles(2);
        ring_transfer(packets, returned);
        if (returned.size() == 1) begin
          ring_check(packets[0], returned[0], done, data);
          if (!done)
            fail("a packet whose first bit met the third ring edge after a reset in test mode was not taken");
          else
            apply_write(1, QUAD_PEDESTAL + 10'd1, packets[0][17:2]);
        end
      end
      expect_register(1, QUAD_PEDESTAL + 10'd1, {8'h00, pedestal[0][1]});
      @(negedge ring_clk);
      drive_test_mode(1'b0);

      traffic_running = 1'b0;
      wait_cycles(80);
      finish_predicted();
    endtask

    // RING PROTOCOL
    task expect_reads(int hop, logic [9:0] addresses[$], logic [15:0] expected[$], logic [15:0] masks[$]);
      logic [15:0] values[$];
      ring_reads(hop, addresses, values);
      foreach (values[i])
        if ((values[i] & masks[i]) !== (expected[i] & masks[i]))
          fail($sformatf("register %03h of node %0d reads %h, expected %h", addresses[i], hop, values[i],
                         expected[i] & masks[i]));
    endtask

    task test_ring();
      logic [31:0] packets[$];
      logic [31:0] returned[$];
      logic [9:0] addresses[$];
      logic [15:0] expected[$];
      logic [15:0] masks[$];
      logic [15:0] value;
      read_filter_size();

      // Registers without reset first get values.
      for (int i = 0; i < 4; i++)
        packets.push_back(ring_packet(0, 1'b1, TOP_COEF_STAGE + 10'(i), 16'hF0E1 - 16'(i * 16'h1111)));
      for (int q = 0; q < 4; q++) begin
        for (int p = 0; p < 64; p++)
          if (q == 0 || p == 0 || p == 63)
            packets.push_back(ring_packet(q + 1, 1'b1, QUAD_PEDESTAL + 10'(p), 16'hA500 | 16'((p * 37 + q * 11 + 3) % 256)));
        for (int k = 0; k < 8; k++)
          packets.push_back(ring_packet(q + 1, 1'b1, QUAD_TAP + 10'(k), 16'h7F00 | 16'(q * 16 + k + 1)));
        packets.push_back(ring_packet(q + 1, 1'b1, QUAD_THRESHOLD, 16'hFC00 | 16'(16'h155 + q)));
      end
      ring_writes(packets);

      // Every top address below 0x20, and a few above.
      for (int a = 0; a < 32; a++) begin
        addresses.push_back(10'(a));
        masks.push_back(16'hFFFF);
        if (a < 4)
          expected.push_back(coef_stage[a]);
        else if (a == int'(TOP_CLOSE_DELAY) || a == int'(TOP_PILEUP_TOT))
          expected.push_back(16'd16);
        else if (a == int'(TOP_STATUS))
          expected.push_back(16'h0002);
        else if (a == int'(TOP_BUNCH)) begin
          expected.push_back(16'h0000);
          masks[a] = 16'hF000;
        end else if (a == int'(TOP_INFO)) begin
          expected.push_back(16'h7000);
          masks[a] = 16'hFF00;
        end else
          expected.push_back(16'h0000);
      end
      addresses.push_back(10'h020);
      addresses.push_back(10'h0FF);
      addresses.push_back(10'h3FF);
      repeat (3) begin
        expected.push_back(16'h0000);
        masks.push_back(16'hFFFF);
      end
      expect_reads(0, addresses, expected, masks);

      // Partitions: all of partition 0, the edges of the others.
      for (int q = 0; q < 4; q++) begin
        addresses = {};
        expected = {};
        masks = {};
        for (int a = 0; a < 96; a++) begin
          if (q > 0 && (a > 0 && a < 63 || a > int'(QUAD_COMMIT) && a < int'(QUAD_HIT_COUNT) || a > int'(QUAD_FRAMING_COUNT)
                        && a < int'(QUAD_INFO)))
            continue;
          addresses.push_back(10'(a));
          masks.push_back(16'hFFFF);
          if (a < 64)
            expected.push_back({8'h00, pedestal[q][a]});
          else if (a < 72)
            expected.push_back(a - 64 < taps_used ? {8'h00, shadow_filter[q].taps[a - 64]} : 16'h0000);
          else if (a == int'(QUAD_THRESHOLD))
            expected.push_back({6'b0, shadow_filter[q].threshold});
          else if (a == int'(QUAD_INFO)) begin
            expected.push_back({8'h51, 4'h0, 4'(taps_used)});
            masks[masks.size() - 1] = 16'hFF0F;
          end
          else
            expected.push_back(16'h0000);
        end
        addresses.push_back(10'h060);
        addresses.push_back(10'h3FF);
        repeat (2) begin
          expected.push_back(16'h0000);
          masks.push_back(16'hFFFF);
        end
        expect_reads(q + 1, addresses, expected, masks);
      end

      // Fields wider than their register, read-only and unlisted addresses.
      packets = {};
      packets.push_back(ring_packet(0, 1'b1, TOP_CLOSE_DELAY, 16'hFFE5));
      packets.push_back(ring_packet(0, 1'b1, TOP_PILEUP_TOT, 16'hFFF3));
      packets.push_back(ring_packet(0, 1'b1, TOP_LOST_COUNT, 16'h1234));
      packets.push_back(ring_packet(0, 1'b1, TOP_INFO, 16'h0000));
      packets.push_back(ring_packet(0, 1'b1, 10'h3FF, 16'hFFFF));
      packets.push_back(ring_packet(1, 1'b1, QUAD_HIT_COUNT, 16'h4321));
      packets.push_back(ring_packet(1, 1'b1, QUAD_INFO, 16'h0000));
      packets.push_back(ring_packet(1, 1'b1, 10'h3FF, 16'hFFFF));
      ring_writes(packets);
      expect_register(0, TOP_CLOSE_DELAY, 16'h0025);
      expect_register(0, TOP_PILEUP_TOT, 16'h0013);
      expect_register(0, TOP_LOST_COUNT, 16'h0000);
      expect_register(0, TOP_INFO, 16'h7000, 16'hFF00);
      expect_register(0, 10'h3FF, 16'h0000);
      expect_register(1, QUAD_HIT_COUNT, 16'h0000);
      expect_register(1, QUAD_INFO, {8'h51, 4'h0, 4'(taps_used)}, 16'hFF0F);
      expect_register(1, 10'h3FF, 16'h0000);
      packets = {};
      packets.push_back(ring_packet(0, 1'b1, TOP_CLOSE_DELAY, 16'd16));
      packets.push_back(ring_packet(0, 1'b1, TOP_PILEUP_TOT, 16'd16));
      ring_writes(packets);

      // A committed set reads back through COEF_READ while other values are staged.
      packets = {};
      for (int i = 0; i < 4; i++)
        packets.push_back(ring_packet(0, 1'b1, TOP_COEF_STAGE + 10'(i), 16'h1000 + 16'(i)));
      packets.push_back(ring_packet(0, 1'b1, TOP_COEF_COMMIT, 16'h0021));
      for (int i = 0; i < 4; i++)
        packets.push_back(ring_packet(0, 1'b1, TOP_COEF_STAGE + 10'(i), 16'h2000 + 16'(i)));
      packets.push_back(ring_packet(0, 1'b1, TOP_COEF_READ, 16'h0021));
      ring_writes(packets);
      addresses = '{TOP_COEF_DATA, TOP_COEF_DATA + 10'd1, TOP_COEF_DATA + 10'd2, TOP_COEF_DATA + 10'd3,
                    TOP_COEF_STAGE, TOP_COEF_STAGE + 10'd1, TOP_COEF_STAGE + 10'd2, TOP_COEF_STAGE + 10'd3};
      expected = '{16'h1000, 16'h1001, 16'h1002, 16'h1003, 16'h2000, 16'h2001, 16'h2002, 16'h2003};
      masks = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
      expect_reads(0, addresses, expected, masks);

      // Bad parity: nothing executes, and the packet comes back with its parity still bad.
      packets = {};
      packets.push_back(ring_packet(0, 1'b1, TOP_CLOSE_DELAY, 16'd20) ^ 32'h2);
      packets.push_back(ring_packet(0, 1'b0, TOP_INFO, 16'h5555) ^ 32'h2);
      packets.push_back(ring_packet(3, 1'b1, QUAD_THRESHOLD, 16'h0033) ^ 32'h2);
      ring_transfer(packets, returned);
      foreach (returned[i]) begin
        bit done;
        logic [15:0] data;
        ring_check(packets[i], returned[i], done, data);
        if (done)
          fail($sformatf("ring packet %h with bad parity was taken", packets[i]));
      end
      expect_register(0, TOP_CLOSE_DELAY, 16'd16, 16'h003F);
      expect_register(3, QUAD_THRESHOLD, {6'b0, shadow_filter[2].threshold}, 16'h03FF);

      // A frame that falls after 20 bits: each node still passes on 32 bits, taking the rest from the data line.
      // The data is chosen so that the packet as received has bad parity and executes nowhere.
      begin
        logic [31:0] cut;
        int base;
        cut = '0;
        for (int data = 1; data < 64 && cut == '0; data++)
          if (^ring_packet(0, 1'b1, TOP_CLOSE_DELAY, 16'(data << 10))[31:12] == 1'b1)
            cut = ring_packet(0, 1'b1, TOP_CLOSE_DELAY, 16'(data << 10));
        base = ring_returned.size();
        ring_send(cut, 20);
        wait_ring_cycles(120);
        if (ring_returned.size() != base + 1) begin
          fail("a packet whose frame fell early did not come back whole");
        end else begin
          bit done;
          logic [15:0] data;
          ring_check({cut[31:12], 12'h000}, ring_returned[base], done, data);
          if (done)
            fail("a packet whose frame fell early was taken");
        end
        expect_register(0, TOP_CLOSE_DELAY, 16'd16, 16'h003F);
      end

      // Hop counts 5 to 7 address no node.
      packets = {};
      for (int hop = 5; hop <= 7; hop++) begin
        packets.push_back(ring_packet(hop, 1'b1, TOP_CLOSE_DELAY, 16'd40));
        packets.push_back(ring_packet(hop, 1'b1, QUAD_THRESHOLD, 16'h00AA));
        packets.push_back(ring_packet(hop, 1'b0, TOP_INFO, 16'h0000));
      end
      ring_transfer(packets, returned);
      foreach (returned[i]) begin
        bit done;
        logic [15:0] data;
        ring_check(packets[i], returned[i], done, data);
      end
      expect_register(0, TOP_CLOSE_DELAY, 16'd16, 16'h003F);
      for (int q = 0; q < 4; q++)
        expect_register(q + 1, QUAD_THRESHOLD, {6'b0, shadow_filter[q].threshold}, 16'h03FF);

      // With the core clock stopped a posted write cannot finish, so the node stays busy.
      @(negedge clk);
      clk_held = 1'b1;
      packets = {};
      packets.push_back(ring_packet(0, 1'b1, TOP_COEF_STAGE + 2, 16'h1111));
      packets.push_back(ring_packet(0, 1'b1, TOP_COEF_STAGE + 3, 16'h2222));
      packets.push_back(ring_packet(0, 1'b0, TOP_COEF_STAGE + 0, 16'h0000));
      packets.push_back(ring_packet(2, 1'b0, QUAD_INFO, 16'h0000));
      packets.push_back(ring_packet(1, 1'b1, QUAD_THRESHOLD, 16'h0123));
      ring_transfer(packets, returned);
      foreach (returned[i]) begin
        bit done;
        logic [15:0] data;
        ring_check(packets[i], returned[i], done, data);
        if (done != (i == 0 || i == 4))
          fail($sformatf("ring packet %h with the core clock stopped came back %s", packets[i], done ? "done" : "not done"));
        if (done)
          apply_write(int'(packets[i][31:29]), packets[i][27:18], packets[i][17:2]);
      end
      clk_held = 1'b0;
      wait_cycles(20);
      expect_register(0, TOP_COEF_STAGE + 2, 16'h1111);
      expect_register(0, TOP_COEF_STAGE + 3, 16'h2003);
      expect_register(1, QUAD_THRESHOLD, 16'h0123, 16'h03FF);
      ring_write(0, TOP_COEF_STAGE + 3, 16'h2222);
      expect_register(0, TOP_COEF_STAGE + 3, 16'h2222);

      // A posted write waits in the buffer for as long as the core clock stands. The second time the clock runs
      // again one ring cycle later, so that the wait spans an odd number of ring edges once and an even number once.
      for (int extra = 0; extra < 2; extra++) begin
        @(negedge clk);
        clk_held = 1'b1;
        packets = {};
        for (int hop = 0; hop <= 4; hop++)
          packets.push_back(ring_packet(hop, 1'b1, hop == 0 ? TOP_COEF_STAGE + 10'd1 : QUAD_PEDESTAL + 10'd1,
                                        16'h0040 + 16'(8 * hop + extra)));
        ring_transfer(packets, returned);
        foreach (returned[i]) begin
          bit done;
          logic [15:0] data;
          ring_check(packets[i], returned[i], done, data);
          if (!done)
            fail($sformatf("ring write %h with the core clock stopped and the node idle was not taken", packets[i]));
          else
            apply_write(int'(packets[i][31:29]), packets[i][27:18], packets[i][17:2]);
        end
        wait_ring_cycles(1 + extra);
        clk_held = 1'b0;
        wait_cycles(20);
        expect_register(0, TOP_COEF_STAGE + 1, coef_stage[1]);
        for (int q = 0; q < 4; q++)
          expect_register(q + 1, QUAD_PEDESTAL + 10'd1, {8'h00, pedestal[q][1]});
      end

      check_top_counters(1'b0);
      check_partition_counters();
      check_coef_writes();
      check_collisions();
    endtask

    // SLOTS
    // Whether a whole frame of the bunch began after after_edge.
    function bit frame_seen(int bunch, longint after_edge);
      foreach (frames[i])
        if (!frames[i].cut && frames[i].bunch == 12'(bunch) && frames[i].header_edge > after_edge)
          return 1'b1;
      return 1'b0;
    endfunction

    task timed_delay_write(int value, output longint sent_edge, output longint back_edge);
      sent_edge = cycle;
      ring_write(0, TOP_CLOSE_DELAY, 16'(value));
      back_edge = cycle;
      delay_changes.push_back('{sent_edge, back_edge, value});
      delay_changes[delay_changes.size() - 1].value = stored_delay(value);
    endtask

    bit delay_write_done;
    longint delay_sent_edge;
    longint delay_back_edge;

    task delay_write_in_background(int value);
      timed_delay_write(value, delay_sent_edge, delay_back_edge);
      delay_write_done = 1'b1;
    endtask

    task test_slots();
      int steps;
      int victim;
      int probes[$];
      bit raised;
      longint epoch_start;
      longint lowered_from;
      int early_closed;
      slot_c previous;

      standard_setup();
      pulse_bunch_reset();

      // Hits in time, late ones and one for a bunch not opened yet.
      for (int b = 4; b < 40; b++)
        void'(add_hit(b % 4, STANDARD_PIXELS[random_range(0, 3)], b, 4));
      void'(add_hit(0, 8, 10, 80, EXPECT_LATE));
      void'(add_hit(1, 8, 20, 72, EXPECT_LATE));
      void'(add_hit(2, 8, 90, -64, EXPECT_LATE));
      wait_buses_idle();
      wait_cycles(20);

      // Raise CLOSE_DELAY to 48 with a hit in every bunch. Once a slot outlives 16 periods the new value holds, and
      // a hit for a bunch already sent must still be late.
      delay_write_done = 1'b0;
      delay_sent_edge = cycle;
      fork
        delay_write_in_background(48);
      join_none
      raised = 1'b0;
      victim = -1;
      probes = {};
      while (!delay_write_done || !raised) begin
        steps = steps_now() + 1;
        void'(add_hit(probes.size() % 3, STANDARD_PIXELS[random_range(0, 3)], steps, 2));
        probes.push_back(steps);
        wait_cycles(4);
        foreach (probes[i]) begin
          int b;
          b = probes[i];
          if (b >= steps_now() - 26 || raised)
            break;
          if (frame_seen(b, bunch_edge(b)))
            victim = b;
          else begin
            raised = 1'b1;
            if (victim < 0)
              fail("no slot closed before CLOSE_DELAY was raised");
            else if (cycle + 24 - bunch_edge(victim) > 2 * 48 - 8)
              fail("the late hit for a sent bunch cannot reach the compare within the new delay");
            else
              void'(add_hit(3, 8, victim, int'(cycle + 3 - bunch_edge(victim)), EXPECT_LATE));
          end
        end
        if (!raised && cycle > delay_sent_edge + 3000) begin
          fail("the new CLOSE_DELAY never took effect");
          raised = 1'b1;
        end
      end
      for (int k = 0; k < 8; k++)
        void'(add_hit(k % 3, 8, steps_now() + 2 + k, 40));
      wait_buses_idle();
      wait_cycles(40);

      // Lower it to 12: slots older than 12 periods close at once, oldest first.
      lowered_from = cycle;
      delay_write_done = 1'b0;
      fork
        delay_write_in_background(12);
      join_none
      while (!delay_write_done) begin
        steps = steps_now() + 1;
        void'(add_hit(steps % 4, STANDARD_PIXELS[random_range(0, 3)], steps, 2));
        wait_cycles(4);
      end
      wait_buses_idle();
      ring_write(0, TOP_CLOSE_DELAY, 16'd16);
      delay_changes.push_back('{cycle - 700, cycle, 16});
      wait_cycles(60);

      // bunch_reset with hits in flight: those land in the slots opened before it.
      steps = steps_now() + 4;
      for (int b = steps; b <= steps + 12; b++)
        void'(add_hit(b % 4, STANDARD_PIXELS[b % 4], b, 4));
      wait_edge(bunch_edge(steps + 12) - 1);
      pulse_bunch_reset();
      for (int b = 0; b < 20; b++)
        void'(add_hit(b % 4, STANDARD_PIXELS[(b + 1) % 4], b, 6));
      void'(add_hit(0, 8, 7, 4));

      // A second bunch_reset repeats bunch 7 after its first slot closed: a new record opens.
      wait_edge(bunch_edge(20) - 1);
      pulse_bunch_reset();
      epoch_start = epoch_edge[epoch_now()];
      void'(add_hit(0, 8, 7, 4));
      void'(add_hit(1, 8, 3, 4));

      // The count wraps at 4095. Sparse hits repeat bunch 3 on the next turn of the counter.
      for (int b = 4090; b < 4100; b++)
        void'(add_hit(b % 4, STANDARD_PIXELS[b % 4], b, 4));
      void'(add_hit(1, 8, 4099, 8));
      wait_buses_idle();
      wait_cycles(60);

      wrap_turns();

      // Slots run out: 48 open, and a backlog that grows until bunches are lost.
      ring_write(0, TOP_CLOSE_DELAY, 16'd48);
      delay_changes.push_back('{cycle - 700, cycle, 48});
      // Every second bunch carries four isolated hits and the others none, so empty slots are freed while frames wait.
      steps = steps_now() + 2;
      for (int k = 0; k < 100; k++)
        for (int q = 0; q < 4; q++)
          void'(add_hit(q, pixel_at(2 + k % 2, 0), steps + 2 * k, 2 + q % 2));
      foreach (slots[i])
        if (slots[i].epoch == epoch_now() && slots[i].steps >= steps)
          slots[i].may_be_lost = 1'b1;
      wait_buses_idle();
      wait_cycles(2 * 48 + 64 * 4 + 100);
      ring_write(0, TOP_CLOSE_DELAY, 16'd16);
      delay_changes.push_back('{cycle - 700, cycle, 16});
      finish_predicted(1'b1);

      if (lost_slots_with_hits == 0)
        fail("no bunch was lost although the slots ran out");
      note($sformatf("%0d bunches with hits were lost, %0d hits counted late with them", lost_slots_with_hits,
                     hits_in_lost_slots));

      // Slots that the lowered delay closed early left together, one frame behind the other.
      early_closed = 0;
      previous = null;
      foreach (matched_slots[i]) begin
        longint age;
        if (matched_slots[i].open_edge < lowered_from || matched_slots[i].open_edge > delay_back_edge - 2 * 12
            || matched_slots[i].epoch != 0)
          continue;
        age = matched_slots[i].frame.header_edge - matched_slots[i].open_edge;
        if (frame_trace)
          note($sformatf("after lowering: bunch %0d opened %0d, header %0d", matched_slots[i].bunch,
                         matched_slots[i].open_edge, matched_slots[i].frame.header_edge));
        if (age > 2 * 12 + 12 && age < 2 * 48 - 4) begin
          if (previous != null && matched_slots[i].frame.header_edge != previous.frame.end_edge + 1)
            fail($sformatf("frame of bunch %0d, closed by the lowered delay, did not follow the one before",
                           matched_slots[i].bunch));
          previous = matched_slots[i];
          early_closed++;
        end
      end
      note($sformatf("%0d slots closed when CLOSE_DELAY was lowered", early_closed));
      if (early_closed < 2)
        fail("lowering CLOSE_DELAY closed no open slot early");
      check_wrap_order();
    endtask

    // POINTER WRAP
    // Slot of an event-buffer write: slot s lies in bank s % 4, 32 records a slot.
    function int written_slot(memory_write_t write);
      int position;
      position = -1;
      for (int i = 0; i + 7 <= write.instance_name.len() && position < 0; i++)
        if (write.instance_name.substr(i, i + 6) == "u_event")
          position = i + 7;
      if (position < 0)
        return -1;
      while (position < write.instance_name.len()
             && (write.instance_name[position] < "0" || write.instance_name[position] > "9"))
        position++;
      if (position >= write.instance_name.len())
        return -1;
      return 4 * (write.address / 32) + int'(write.instance_name[position] - "0");
    endfunction

    // Slot that took a hit alone in its cluster, from the first write of its record after its last beat.
    function int hit_slot(hit_c hit);
      logic [31:0] record;
      record = hit.member(0).record_alone();
      foreach (event_writes[w])
        if (event_writes[w].edge_number > hit.last_edge && event_writes[w].edge_number <= hit.last_edge + 20
            && event_writes[w].data == record && event_writes[w].mask == 4'hF)
          return written_slot(event_writes[w]);
      return -1;
    endfunction

    // A bunch_reset on a bunch edge of the running epoch replaces that advance and opens no extra slot.
    task bunch_reset_at(longint edge_number);
      wait_edge(edge_number - 2);
      pulse_bunch_reset();
      if (epoch_edge[epoch_now()] != edge_number)
        fail($sformatf("bunch_reset came at cycle %0d, planned for %0d", epoch_edge[epoch_now()], edge_number));
    endtask

    hit_c   wrap_hits[$];
    longint wrap_from_edge;
    longint wrap_to_edge;

    // Bunches 0 to 15 open three times, 16 bunches apart, in slots 32 to 47, 48 to 63 and 0 to 15. With
    // CLOSE_DELAY at 32, each hit of the second and third turn finds the slot of the turn before still open with
    // its tag. Most hits of the second turn reach the compare after the open pointer has wrapped, so both slots
    // lie at or above it, and in the third turn the two lie either side of the wrap. Every slot gets one record,
    // which is more than the link takes, so the closed slots wait across slot 63 to slot 0.
    task wrap_turns();
      hit_c probe;
      int first;
      int steps;
      int base;
      string starts;
      ring_write(0, TOP_CLOSE_DELAY, 16'd32);
      delay_changes.push_back('{cycle - 700, cycle, 32});

      // Pointer position from a probe's record
      pulse_bunch_reset();
      probe = add_hit(0, 8, 2, 2);
      wait_buses_idle();
      wait_cycles(24);
      first = hit_slot(probe);
      if (first < 0) begin
        fail("the probe hit's record was never written to the event buffer");
        return;
      end
      steps = (32 - (first - 2) + 128) % 64;
      while (bunch_edge(steps) < cycle + 4)
        steps += 64;

      wrap_from_edge = cycle;
      for (int turn = 0; turn < 3; turn++) begin
        bunch_reset_at(bunch_edge(turn == 0 ? steps : 16));
        for (int b = 0; b < 16; b++)
          wrap_hits.push_back(add_hit(b % 4, STANDARD_PIXELS[random_range(0, 3)], b, 2));
      end
      wait_buses_idle();
      wait_cycles(24);

      base = 16;
      starts = "";
      foreach (wrap_hits[i]) begin
        int slot;
        int b;
        b = i % 16;
        slot = hit_slot(wrap_hits[i]);
        if (slot < 0) begin
          fail($sformatf("the record of bunch %0d in turn %0d was never written", b, i / 16));
          continue;
        end
        if (b == 0) begin
          base = (base + 16) % 64;
          starts = {starts, $sformatf(" %0d", slot)};
        end
        if (slot != (base + b) % 64)
          fail($sformatf("bunch %0d of turn %0d was written to slot %0d, not to slot %0d, the last opened with its tag",
                         b, i / 16, slot, (base + b) % 64));
      end
      note($sformatf("wrap turns start at slots%s", starts));
      wait_cycles(2 * 32 + 3 * wrap_hits.size());
      wrap_to_edge = cycle;
    endtask

    // The turns' records leave in open order, one to a frame.
    function void check_wrap_order();
      int last;
      int sent;
      last = -1;
      sent = 0;
      foreach (frames[f])
        foreach (frames[f].records[r])
          foreach (wrap_hits[i])
            if (frames[f].header_edge > wrap_from_edge && frames[f].header_edge < wrap_to_edge
                && frames[f].bunch == wrap_hits[i].bunch
                && frames[f].records[r] == wrap_hits[i].member(0).record_alone()) begin
              if (i <= last)
                fail($sformatf("bunch %0d of turn %0d was sent after bunch %0d of turn %0d", wrap_hits[i].bunch,
                               i / 16, wrap_hits[last].bunch, last / 16));
              last = i;
              sent++;
            end
      if (sent != wrap_hits.size())
        fail($sformatf("%0d records of the %0d wrap hits were sent", sent, wrap_hits.size()));
    endfunction

    task test_wrap();
      standard_setup();
      wrap_turns();
      ring_write(0, TOP_CLOSE_DELAY, 16'd16);
      delay_changes.push_back('{cycle - 700, cycle, 16});
      finish_predicted();
      check_wrap_order();
    endtask

    // CLOSE EDGE
    // One hit of each bunch is sure. A second is offered a cycle later in each bunch, so that it reaches the compare
    // across the close edge; at the start of the slot, a third crosses the open edge.
    task test_close_edge();
      hit_c closing[$];
      hit_c opening[$];
      int boundary;
      standard_setup();
      pulse_bunch_reset();

      for (int i = 0; i < 24; i++) begin
        int b;
        b = 6 + 4 * i;
        void'(add_hit(0, pixel_at(2 + i % 2, 3), b, 2));
        if (i % 2 == 0)
          closing.push_back(add_hit(1, pixel_at(2 + (i / 2) % 2, 0), b, 8 + i, EXPECT_MAYBE));
        else
          closing.push_back(add_hit(2, pixel_at(2 + (i / 2) % 2, 0), b, 8 + i, EXPECT_MAYBE));
      end
      for (int i = 0; i < 12; i++) begin
        int b;
        b = 120 + 4 * i;
        void'(add_hit(0, pixel_at(2, 0), b, 2));
        opening.push_back(add_hit(3, pixel_at(3, 3), b, -30 + 2 * i, EXPECT_MAYBE));
      end
      void'(add_hit(2, 8, 200, -40, EXPECT_LATE));
      finish_predicted();

      boundary = -1;
      foreach (closing[i]) begin
        if (!closing[i].seen && boundary < 0)
          boundary = i;
        if (closing[i].seen && boundary >= 0)
          fail($sformatf("hit %0d reached its slot although an earlier one missed it", closing[i].id));
      end
      if (boundary <= 0)
        fail("the close edge was not crossed by the sweep");
      else
        note($sformatf("last accepted hit: beat 0 at %0d cycles after its bunch began, close delay 16", 8 + boundary - 1));
      if (boundary > 0 && 8 + boundary - 1 != 2 * 16 - 18)
        fail($sformatf("last accepted hit at %0d cycles after its bunch began, expected %0d at close delay 16",
                       8 + boundary - 1, 2 * 16 - 18));
      boundary = -1;
      foreach (opening[i]) begin
        if (opening[i].seen && boundary < 0)
          boundary = i;
        if (!opening[i].seen && boundary >= 0)
          fail($sformatf("hit %0d missed its slot although an earlier one reached it", opening[i].id));
      end
      if (boundary <= 0)
        fail("the open edge was not crossed by the sweep");
      else
        note($sformatf("first accepted hit: beat 0 at %0d cycles after its bunch began", -30 + 2 * boundary));
    endtask

    // CONFIGURATION DURING TRAFFIC
    // The hits of a window may see the set before or after a change, never a mix, and switch once.
    window_c change_windows[$];

    function void check_switch(window_c window);
      int last_choice;
      last_choice = 0;
      foreach (window.hits[i]) begin
        if (window.hits[i].choice < 0)
          continue;
        if (window.hits[i].choice < last_choice)
          fail($sformatf("hit %0d used the old %s after a hit that used the new one", window.hits[i].id, window.what));
        last_choice = window.hits[i].choice;
      end
    endfunction

    // Hits on one pixel every four cycles from start_edge to end_edge, each predicted with the old and the new set.
    function void hits_on_pixel(int quadrant, int pixel, longint start_edge, longint end_edge,
                                          logic [7:0] pedestal_new, filter_t filter_new, logic [63:0] coefs_new,
                                          string what);
      window_c window;
      window = new;
      window.what = what;
      for (longint t = start_edge; t < end_edge; t += 4) begin
        hit_c hit;
        int steps;
        steps = int'((t - epoch_edge[epoch_now()]) / 2) - 2;
        hit = new_hit(quadrant, pixel, epoch_now(), steps, t, found_pulse(quadrant, pixel, filter_new, pedestal_new),
                      EXPECT_ACCEPT);
        predict_variant(hit, pedestal_new, filter_new, coefs_new);
        window.hits.push_back(hit);
      end
      change_windows.push_back(window);
    endfunction

    task test_config();
      logic [63:0] sets [2];
      logic [7:0] pixel;
      filter_t new_filter;
      logic [31:0] packets[$];
      logic [7:0] new_pedestal;
      standard_setup();
      pulse_bunch_reset();

      // Coefficient commits on the pixel being hit
      pixel = global_pixel(0, 8);
      sets[0] = coefs[pixel];
      sets[1] = {16'sd1800, -16'sd900, 16'sd450, -16'sd120};
      for (int round = 0; round < 6; round++) begin
        logic [63:0] next_set;
        next_set = sets[(round + 1) % 2];
        packets = {};
        for (int i = 0; i < 4; i++)
          packets.push_back(ring_packet(0, 1'b1, TOP_COEF_STAGE + 10'(i), next_set[16 * i +: 16]));
        ring_writes(packets);
        hits_on_pixel(0, 8, cycle + 200, cycle + 420, pedestal[0][8], active_filter[0], next_set, "coefficient set");
        ring_write(0, TOP_COEF_COMMIT, {8'h00, pixel});
        wait_buses_idle();
        wait_cycles(40);
      end

      // Taps are written one by one while hits run, then committed together with the threshold.
      new_filter = active_filter[1];
      new_filter.threshold = 10'd24;
      for (int k = 0; k < 8; k++)
        new_filter.taps[k] = k < 4 ? 8'sd4 : 8'sd0;
      for (int k = 0; k < taps_used; k++) begin
        for (int j = 0; j < 6; j++)
          void'(add_hit(1, 8, steps_now() + 2 + 40 * j, 4));
        ring_write(2, QUAD_TAP + 10'(k), {8'h00, new_filter.taps[k]});
        wait_buses_idle();
      end
      ring_write(2, QUAD_THRESHOLD, 16'd24);
      hits_on_pixel(1, 8, cycle + 300, cycle + 560, pedestal[1][8], new_filter, coefs[global_pixel(1, 8)], "filter");
      ring_write(2, QUAD_COMMIT, 16'd1);
      wait_buses_idle();
      for (int j = 0; j < 6; j++)
        void'(add_hit(1, 8, steps_now() + 2 + 8 * j, 4));

      // A pedestal written while its pixel is hit
      new_pedestal = pedestal[2][8] + 8'd25;
      hits_on_pixel(2, 8, cycle + 300, cycle + 560, new_pedestal, active_filter[2], coefs[global_pixel(2, 8)], "pedestal");
      ring_write(3, QUAD_PEDESTAL + 10'd8, {8'h00, new_pedestal});
      wait_buses_idle();

      finish_predicted();
      foreach (change_windows[i])
        check_switch(change_windows[i]);
    endtask

    // LOST LOCK
    task test_link();
      standard_setup();
      pulse_bunch_reset();
      // Every third hit has idle cycles between its beats.
      for (int k = 0; k < 300; k++) begin
        hit_c hit;
        hit = add_hit(k % 4, STANDARD_PIXELS[random_range(0, 3)], 4 + 2 * k, 4);
        if (k % 3 == 0)
          hit.gap = random_range(1, 2);
      end

      wait_cycles(250);
      #3.3;
      link_serializer_pkg::locked = 1'b0;
      wait_cycles(200);
      expect_register(0, TOP_STATUS, 16'h0005, 16'h000F);
      #5.1;
      link_serializer_pkg::locked = 1'b1;
      wait_cycles(20);
      expect_register(0, TOP_STATUS, 16'h0007, 16'h000F);

      // A late hit sets the drop flag; CONTROL clears it with the counters and the lost lock.
      wait_buses_idle();
      void'(add_hit(0, 8, steps_now() - 40, 80, EXPECT_LATE));
      wait_buses_idle();
      wait_cycles(40);
      expect_register(0, TOP_LATE_COUNT, 16'd1);
      if (status_drop !== 1'b1)
        fail("status_drop is not set after a late hit");
      link_lost_checked = 1'b0;
      ring_write(0, TOP_CONTROL, 16'h0001);
      link_lost_expected = 1'b0;
      wait_cycles(2);
      link_lost_checked = 1'b1;
      expect_register(0, TOP_STATUS, 16'h0003, 16'h000F);
      expect_register(0, TOP_LATE_COUNT, 16'd0);

      for (int k = 0; k < 40; k++)
        void'(add_hit(k % 4, STANDARD_PIXELS[random_range(0, 3)], steps_now() + 2 + 2 * k, 4));
      finish_predicted();
    endtask

    // CLOSE_DELAY LIMIT
    int close_offset = -1;      // header edge less open edge less twice the delay, for a frame that waited for none
    bit limited_write_done;

    function int stored_delay(int value);
      return value % 64 < 12 ? 12 : value % 64;
    endfunction

    task limited_delay_write(int value);
      longint sent_edge;
      sent_edge = cycle;
      ring_write(0, TOP_CLOSE_DELAY, 16'(value));
      delay_changes.push_back('{sent_edge, cycle, stored_delay(value)});
    endtask

    task limited_write_in_background(int value);
      limited_delay_write(value);
      limited_write_done = 1'b1;
    endtask

    function frame_c frame_of(hit_c hit);
      foreach (frames[i])
        if (!frames[i].cut && frames[i].bunch == hit.bunch && frames[i].header_edge > hit.slot.open_edge)
          return frames[i];
      return null;
    endfunction

    // Cycles from the open edge of the hit's slot to its frame's header, less the offset; -1 without a frame.
    function int frame_age(hit_c hit);
      frame_c frame;
      frame = frame_of(hit);
      if (frame == null)
        return -1;
      return int'(frame.header_edge - hit.slot.open_edge) - close_offset;
    endfunction

    function bit frame_holds(frame_c frame, hit_c hit);
      logic [31:0] record;
      record = hit.member(0).record_alone();
      foreach (frame.records[i])
        if (frame.records[i] == record)
          return 1'b1;
      return 1'b0;
    endfunction

    // Three hits on pixel 8 of three quadrants in each of four bunches, eight bunches apart: beat 0 at 2, 6 and 7
    // cycles after the bunch began.
    function void add_delay_edge(int first, output hit_c sure[$], output hit_c in_time[$], output hit_c too_late[$]);
      sure = {};
      in_time = {};
      too_late = {};
      for (int k = 0; k < 4; k++) begin
        sure.push_back(add_hit(k % 4, 8, first + 8 * k, 2));
        in_time.push_back(add_hit((k + 1) % 4, 8, first + 8 * k, 6));
        too_late.push_back(add_hit((k + 2) % 4, 8, first + 8 * k, 7, EXPECT_LATE));
      end
    endfunction

    // With the delay at 12 the hit at 6 lands beside the sure one, the hit at 7 is dropped, and the frame begins
    // when the slot is 12 periods old.
    function void check_delay_edge(hit_c sure[$], hit_c in_time[$], hit_c too_late[$], string when);
      foreach (sure[k]) begin
        frame_c frame;
        frame = frame_of(sure[k]);
        if (frame == null) begin
          fail($sformatf("%s: no frame for bunch %0d", when, sure[k].bunch));
          continue;
        end
        if (!frame_holds(frame, in_time[k]))
          fail($sformatf("%s: the hit of bunch %0d at 6 cycles is missing from its frame", when, sure[k].bunch));
        if (frame_holds(frame, too_late[k]))
          fail($sformatf("%s: the hit of bunch %0d at 7 cycles is in its frame", when, sure[k].bunch));
        if (frame_age(sure[k]) != 2 * 12)
          fail($sformatf("%s: the frame of bunch %0d began %0d cycles after its slot opened, expected %0d", when,
                         sure[k].bunch, frame_age(sure[k]) + close_offset, 2 * 12 + close_offset));
      end
    endfunction

    task test_close_delay();
      int values[6] = '{12, 40, 63, 0, 8, 11};
      int written[6] = '{1, 13, 41, 'hFFFF, 'h0040, 'h004B};
      int kept[6] = '{12, 13, 41, 63, 12, 12};
      hit_c probes[$];
      hit_c sure[$];
      hit_c in_time[$];
      hit_c too_late[$];
      hit_c steady[$];
      frame_c previous;
      logic [31:0] packets[$];
      logic [31:0] returned[$];
      string outcomes;
      longint write_back_edge;
      int early_closed;
      bit earlier_taken;
      if (taps_used == 0)
        standard_setup();

      // Frame offset at the reset value
      limited_delay_write(16);
      pulse_bunch_reset();
      for (int k = 0; k < 3; k++)
        probes.push_back(add_hit(k, 8, 4 + 8 * k, 2));
      wait_buses_idle();
      wait_cycles(2 * 16 + 40);
      foreach (probes[k]) begin
        frame_c frame;
        frame = frame_of(probes[k]);
        if (frame == null) begin
          fail($sformatf("no frame for bunch %0d at CLOSE_DELAY 16", probes[k].bunch));
          continue;
        end
        if (close_offset < 0)
          close_offset = int'(frame.header_edge - probes[k].slot.open_edge) - 2 * 16;
        else if (int'(frame.header_edge - probes[k].slot.open_edge) - 2 * 16 != close_offset)
          fail($sformatf("frame of bunch %0d began %0d cycles after its slot opened, the one before %0d", probes[k].bunch,
                         frame.header_edge - probes[k].slot.open_edge, close_offset + 2 * 16));
      end
      if (close_offset < 0)
        close_offset = 3;
      note($sformatf("a frame begins %0d cycles after its slot opened, at CLOSE_DELAY 16", close_offset + 2 * 16));

      // Values below 12 store 12
      ring_write(0, TOP_CONTROL, 16'h0001);
      foreach (values[i]) begin
        limited_delay_write(values[i]);
        expect_register(0, TOP_CLOSE_DELAY, 16'(stored_delay(values[i])));
      end
      foreach (written[i]) begin
        limited_delay_write(written[i]);
        expect_register(0, TOP_CLOSE_DELAY, 16'(kept[i]));
      end

      // Slot edge at 12
      pulse_bunch_reset();
      add_delay_edge(4, sure, in_time, too_late);
      wait_buses_idle();
      wait_cycles(2 * 12 + 40);
      check_delay_edge(sure, in_time, too_late, "after a write of 11");
      expect_register(0, TOP_LATE_COUNT, 16'(too_late.size()));

      // A write of 5 with slots open at 40: slots at least 12 periods old close at once, oldest first, and their
      // frames leave one behind the other. No slot closes younger than 12 periods.
      limited_delay_write(40);
      pulse_bunch_reset();
      limited_write_done = 1'b0;
      fork
        limited_write_in_background(5);
      join_none
      while (!limited_write_done) begin
        int steps;
        steps = steps_now() + 1;
        steady.push_back(add_hit(steps % 4, STANDARD_PIXELS[random_range(0, 3)], steps, 2));
        wait_cycles(4);
      end
      write_back_edge = cycle;
      repeat (40) begin
        int steps;
        steps = steps_now() + 1;
        steady.push_back(add_hit(steps % 4, STANDARD_PIXELS[random_range(0, 3)], steps, 2));
        wait_cycles(4);
      end
      add_delay_edge(steps_now() + 6, sure, in_time, too_late);
      wait_buses_idle();
      wait_cycles(2 * 40 + 60);

      early_closed = 0;
      previous = null;
      foreach (steady[i]) begin
        frame_c frame;
        int age;
        frame = frame_of(steady[i]);
        if (frame == null)
          continue;
        age = frame_age(steady[i]);
        if (age < 2 * 12)
          fail($sformatf("the frame of bunch %0d began %0d cycles after its slot opened, before the slot was 12 periods old",
                         steady[i].bunch, age + close_offset));
        if (age > 2 * 12 && age < 2 * 40) begin
          if (previous != null && frame.header_edge != previous.end_edge + 1)
            fail($sformatf("the frame of bunch %0d, closed early by the write of 5, did not follow the one before",
                           steady[i].bunch));
          previous = frame;
          early_closed++;
        end
      end
      note($sformatf("%0d slots closed early when 5 was written at CLOSE_DELAY 40, the write back at cycle %0d",
                     early_closed, write_back_edge));
      if (early_closed < 2)
        fail("the write of 5 closed no open slot early");
      check_delay_edge(sure, in_time, too_late, "after a write of 5 with slots open");
      expect_register(0, TOP_CLOSE_DELAY, 16'd12);

      // A write sent in the first ring cycle after a core reset is taken once its parity has arrived.
      limited_delay_write(40);
      expect_register(0, TOP_CLOSE_DELAY, 16'd40);
      assert_core_reset();
      foreach (slots[i])
        if (slots[i].frame_before == 0)
          slots[i].frame_before = core_reset_edges[core_reset_edges.size() - 1];
      wait_cycles(24);
      release_core_reset();
      packets = '{ring_packet(0, 1'b1, TOP_CLOSE_DELAY, 16'd8)};
      ring_transfer(packets, returned);
      if (returned.size() == 1) begin
        bit done;
        logic [15:0] data;
        ring_check(packets[0], returned[0], done, data);
        if (!done)
          fail("a CLOSE_DELAY write sent in the first ring cycle after a core reset was not taken");
        expect_register(0, TOP_CLOSE_DELAY, done ? 16'd12 : 16'd16);
      end

      // The core reset ends at ring cycles 26 to 33 of a write of a value below 12, whose parity bit arrives at
      // cycle 31. Taken means 12 stored, refused means 16 kept, and no write is taken after one that was refused.
      outcomes = "";
      earlier_taken = 1'b1;
      for (int release_at = 26; release_at <= 33; release_at++) begin
        logic [31:0] packet;
        longint sent_edge;
        longint deadline;
        int base;
        bit done;
        logic [15:0] data;
        assert_core_reset();
        wait_ring_cycles(4);
        packet = ring_packet(0, 1'b1, TOP_CLOSE_DELAY, 16'(release_at - 26));
        base = ring_returned.size();
        sent_edge = cycle;
        fork
          ring_send(packet);
          begin
            wait_ring_cycles(release_at);
            release_core_reset();
          end
        join
        deadline = ring_cycle + 120;
        while (ring_returned.size() <= base && ring_cycle < deadline)
          @(negedge ring_clk);
        if (ring_returned.size() != base + 1) begin
          fail($sformatf("a CLOSE_DELAY write across the end of a core reset came back as %0d packets",
                         ring_returned.size() - base));
          continue;
        end
        ring_check(packet, ring_returned[base], done, data);
        if (done)
          delay_changes.push_back('{sent_edge, cycle, 12});
        expect_register(0, TOP_CLOSE_DELAY, done ? 16'd12 : 16'd16);
        if (done && !earlier_taken)
          fail($sformatf("a write whose core reset ended at ring cycle %0d was taken after an earlier end refused one",
                         release_at));
        if (!done && release_at == 26)
          fail("a write whose parity arrived five ring cycles after the core reset ended was not taken");
        if (done && release_at == 33)
          fail("a write whose parity arrived during a core reset was taken");
        earlier_taken = done;
        if (done)
          outcomes = {outcomes, $sformatf(" %0d taken", release_at)};
        else
          outcomes = {outcomes, $sformatf(" %0d refused", release_at)};
      end
      note({"CLOSE_DELAY writes by the ring cycle at which the core reset ended,", outcomes});

      // A write sent in the first ring cycle after a ring reset is lost, and the ring reset keeps the register.
      limited_delay_write(40);
      pulse_bunch_reset();
      traffic_running = 1'b1;
      fork
        background_traffic(8);
      join_none
      begin
        int base;
        base = ring_returned.size();
        assert_ring_reset();
        wait_ring_cycles(3);
        release_ring_reset();
        ring_send(ring_packet(0, 1'b1, TOP_CLOSE_DELAY, 16'd8));
        ring_wait_ready();
        wait_ring_cycles(90);
        if (ring_returned.size() != base)
          fail("a CLOSE_DELAY write sent in the first ring cycle after a ring reset came back");
      end
      expect_register(0, TOP_CLOSE_DELAY, 16'd40);
      traffic_running = 1'b0;
      wait_buses_idle();
      limited_delay_write(8);
      expect_register(0, TOP_CLOSE_DELAY, 16'd12);

      limited_delay_write(16);
      finish_predicted();
    endtask

    // RECORD AND CORE RESET
    // With test_mode high the synchronizers are bypassed, so a core reset can begin and end between two edges.
    task short_core_reset();
      #1;
      drive_rst_n(1'b0);
      core_reset_edges.push_back(cycle + 1);
      close_delay = 16;
      pileup_tot = 16;
      #2;
      drive_rst_n(1'b1);
      // Ready and the link return one edge after the release instead of three, so their checks start two edges early.
      core_release_edge = cycle - 1;
      counters_cleared_edge = cycle;
    endtask

    // Core resets from three cycles before a record's event memory write to the cycle before it, first with the
    // synchronizers and then as short pulses in test mode. The reset clears the record wherever it is in the
    // pipeline, so the memory sees no write after it, and its slot sends no frame.
    task test_record_reset();
      hit_c probe;
      int latency;
      if (taps_used == 0)
        standard_setup();

      // Latency from the last beat to the memory write
      pulse_bunch_reset();
      probe = add_hit(0, 8, steps_now() + 3, 2);
      wait_buses_idle();
      wait_cycles(2 * 16 + 40);
      latency = -1;
      foreach (event_writes[w])
        if (latency < 0 && event_writes[w].edge_number > probe.last_edge
            && event_writes[w].data == probe.member(0).record_alone())
          latency = int'(event_writes[w].edge_number - probe.last_edge);
      if (latency < 0) begin
        fail("the probe's record was never written to the event buffer");
        return;
      end
      note($sformatf("a record is written %0d cycles after the last beat", latency));

      for (int mode = 0; mode < 2; mode++) begin
        @(negedge clk);
        drive_test_mode(1'(mode));
        for (int ahead = 0; ahead < 4; ahead++) begin
          hit_c victim;
          longint write_edge;
          longint reset_cycle;
          pulse_bunch_reset();
          victim = add_hit(ahead, 8, 4, 2);
          while (victim.last_edge < 0)
            @(negedge clk);
          write_edge = victim.last_edge + latency;
          foreach (slots[i])
            if (slots[i].frame_before == 0)
              slots[i].frame_before = write_edge - ahead;
          if (mode == 0) begin
            wait_edge(write_edge - ahead - 2);
            assert_core_reset();
            reset_cycle = cycle;
            wait_cycles(3);
            release_core_reset();
          end else begin
            wait_edge(write_edge - ahead - 1);
            reset_cycle = cycle;
            short_core_reset();
          end
          wait_cycles(40);
          foreach (event_writes[w])
            if (event_writes[w].edge_number > reset_cycle)
              fail($sformatf("%s address %0d written with %h at cycle %0d, after a core reset %0d cycles before the write of record %h, test_mode %0d",
                             event_writes[w].instance_name, event_writes[w].address, event_writes[w].data,
                             event_writes[w].edge_number, ahead + 1, victim.member(0).record_alone(), mode));
        end
      end
      @(negedge clk);
      drive_test_mode(1'b0);

      // The slots after the resets
      pulse_bunch_reset();
      for (int k = 0; k < 24; k++)
        void'(add_hit(k % 4, STANDARD_PIXELS[random_range(0, 3)], 4 + 2 * k, 2));
      finish_predicted();
    endtask

    // CLOSE EDGE AT THE FLOOR
    // A write of 5 stores 12, so beat 0 may come at most 2 * 12 - 18 cycles after its bunch began.
    task test_close_edge_floor();
      hit_c closing[$];
      int boundary;
      if (taps_used == 0)
        standard_setup();
      limited_delay_write(5);
      expect_register(0, TOP_CLOSE_DELAY, 16'd12);
      pulse_bunch_reset();

      for (int i = 0; i < 12; i++) begin
        int b;
        b = 6 + 4 * i;
        void'(add_hit(0, pixel_at(2 + i % 2, 3), b, 2));
        closing.push_back(add_hit(1 + i % 2, pixel_at(2 + (i / 2) % 2, 0), b, 1 + i, EXPECT_MAYBE));
      end
      finish_predicted();

      boundary = -1;
      foreach (closing[i]) begin
        if (!closing[i].seen && boundary < 0)
          boundary = i;
        if (closing[i].seen && boundary >= 0)
          fail($sformatf("hit %0d reached its slot although an earlier one missed it", closing[i].id));
      end
      if (boundary <= 0) begin
        fail("the close edge was not crossed by the sweep at a written CLOSE_DELAY of 5");
      end else begin
        note($sformatf("last accepted hit: beat 0 at %0d cycles after its bunch began, CLOSE_DELAY 5 written", boundary));
        if (boundary != 2 * 12 - 18)
          fail($sformatf("last accepted hit at %0d cycles after its bunch began, expected %0d with 12 stored", boundary,
                         2 * 12 - 18));
      end
      limited_delay_write(16);
    endtask

    // SLOT RETURN AT THE TOP OF THE RANGE
    // An empty slot is freed 2 * CLOSE_DELAY + 3 cycles after it opened, and the pointer is back 128 cycles after
    // the open. At 63 the slot is freed one cycle too late, so bunches are lost even without hits.
    task lost_without_hits(int value, output logic [15:0] lost, output longint counted);
      longint cleared_edge;
      limited_delay_write(value);
      wait_cycles(2 * 63 + 8);
      ring_write(0, TOP_CONTROL, 16'h0001);
      cleared_edge = cycle;
      wait_cycles(800);
      ring_read(0, TOP_LOST_COUNT, lost);
      counted = cycle - cleared_edge;
    endtask

    task test_close_delay_range();
      logic [15:0] lost;
      longint counted;
      wait_buses_idle();
      pulse_bunch_reset();

      lost_without_hits(63, lost, counted);
      note($sformatf("%0d bunches lost in about %0d cycles at CLOSE_DELAY 63 without hits", lost, counted));
      if (lost == 16'd0)
        fail($sformatf("no bunch was lost in about %0d cycles at CLOSE_DELAY 63", counted));

      lost_without_hits(62, lost, counted);
      note($sformatf("%0d bunches lost in about %0d cycles at CLOSE_DELAY 62 without hits", lost, counted));
      if (lost != 16'd0)
        fail($sformatf("%0d bunches were lost at CLOSE_DELAY 62 without hits", lost));

      limited_delay_write(16);
      finish_predicted();
    endtask

    // Tests named by +then= run after the main one in the same simulation, with commas between them.
    task run_more(string names);
      string name;
      name = "";
      for (int i = 0; i <= names.len(); i++) begin
        if (i < names.len() && names[i] != ",") begin
          name = {name, names[i]};
          continue;
        end
        note($sformatf("then %s", name));
        case (name)
          "close_delay":  test_close_delay();
          "record_reset": test_record_reset();
          "close_edge_floor": test_close_edge_floor();
          "close_delay_range": test_close_delay_range();
          "slot_return_sparse": test_slot_return_sparse();
          "slot_return_full": test_slot_return_full();
          "slot_return_backlog": test_slot_return_backlog();
          default:        fail($sformatf("no test named %s", name));
        endcase
        name = "";
      end
    endtask

    // SLOT RETURN
    // All taps and the threshold are 0, so every hit crosses at sample 0 and passes. The hits of one bunch lie on
    // even rows of local column 0, so no two of them are adjacent, even across quadrants. Each simulation writes
    // the set-up once and in full, because the register model's unwritten values read as known in two states.
    bit slot_return_ready = 1'b0;

    task slot_return_setup();
      logic [31:0] packets[$];
      if (slot_return_ready)
        return;
      if (taps_used == 0)
        read_filter_size();
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < taps_used; k++)
          packets.push_back(ring_packet(q + 1, 1'b1, QUAD_TAP + 10'(k), 16'h0000));
        packets.push_back(ring_packet(q + 1, 1'b1, QUAD_THRESHOLD, 16'h0000));
        packets.push_back(ring_packet(q + 1, 1'b1, QUAD_COMMIT, 16'h0001));
        for (int k = 0; k < 8; k++)
          packets.push_back(ring_packet(q + 1, 1'b1, QUAD_PEDESTAL + 10'(pixel_at(2 * k, 0)), 16'(random_range(8, 40))));
      end
      for (int i = 0; i < 4; i++)
        packets.push_back(ring_packet(0, 1'b1, TOP_COEF_STAGE + 10'(i), 16'(random_range(-300, 300))));
      for (int q = 0; q < 4; q++)
        for (int k = 0; k < 8; k++)
          packets.push_back(ring_packet(0, 1'b1, TOP_COEF_COMMIT, {8'h00, global_pixel(q, 6'(pixel_at(2 * k, 0)))}));
      ring_writes(packets);
      pulse_bunch_reset();
      slot_return_ready = 1'b1;
    endtask

    // Isolated hits of one bunch, dealt to the partitions in turn. The k-th hit of partition q is offered first + 4k
    // + q cycles after the bunch began, so each bus carries them back to back.
    function void add_isolated_hits(int steps, int count, int first);
      for (int i = 0; i < count; i++)
        void'(add_hit(i % 4, pixel_at(2 * (i / 4), 0), steps, first + 4 * (i / 4) + i % 4));
    endfunction

    // The slots opened before the write hold no records, so none of them costs a bunch at any value up to 62, and
    // LOST_COUNT counts the new setting from the clear on. The count restarts on an advance. A bunch_reset between
    // two advances adds a change, which at 62 brings the pointer back to an empty slot 127 cycles after it opened
    // and costs a bunch of its own.
    task slot_return_start(int value);
      logic [31:0] packets[$];
      longint sent_edge;
      slot_return_setup();
      wait_buses_idle();
      sent_edge = cycle;
      packets.push_back(ring_packet(0, 1'b1, TOP_CLOSE_DELAY, 16'(value)));
      packets.push_back(ring_packet(0, 1'b1, TOP_CONTROL, 16'h0001));
      ring_writes(packets);
      delay_changes.push_back('{sent_edge, cycle, stored_delay(value)});
      bunch_reset_at(bunch_edge(steps_now() + 2));
    endtask

    // A bunch lost for the slot of bunch last_steps is counted 128 cycles after that slot opened.
    task expect_lost(int last_steps, int expected, string what);
      logic [15:0] lost;
      wait_buses_idle();
      wait_edge(bunch_edge(last_steps) + 2 * 64 + 48);
      ring_read(0, TOP_LOST_COUNT, lost);
      note($sformatf("%s: LOST_COUNT %0d, expected %0d", what, lost, expected));
      if (lost !== 16'(expected))
        fail($sformatf("%s: LOST_COUNT is %0d, expected %0d", what, lost, expected));
    endtask

    // One record every third bunch, from bunch 1 to bunch 199.
    task sparse_case(int value, int expected);
      slot_return_start(value);
      for (int b = 1; b < 200; b += 3)
        void'(add_hit(b % 4, pixel_at(2 * ((b / 4) % 8), 0), b, 4));
      expect_lost(199, expected, $sformatf("one record every third bunch at CLOSE_DELAY %0d", value));
    endtask

    // A slot with one record is free 2 * CLOSE_DELAY + 5 cycles after it opened, so at 61 nothing is lost. At 62 the
    // first such slot that the pointer reaches 128 cycles after its open costs the bunch at the pointer, and the
    // pointer stays. That gives every slot opened before the loss 130 cycles, so one bunch is lost a turn while
    // records last: 65, 131, 197 and 263, none of them with a hit.
    task test_slot_return_sparse();
      sparse_case(61, 0);
      sparse_case(62, 4);
      finish_predicted(1'b1);
    endtask

    // Full slots of bunches 3, 3 + spacing and 3 + 2 * spacing.
    task full_case(int value, int spacing, int expected);
      slot_return_start(value);
      for (int b = 3; b <= 3 + 2 * spacing; b += spacing)
        add_isolated_hits(b, 32, 2);
      expect_lost(3 + 2 * spacing, expected, $sformatf("full slots of bunches 3, %0d and %0d at CLOSE_DELAY %0d",
                                                       3 + spacing, 3 + 2 * spacing, value));
    endtask

    // A full slot is free 2 * CLOSE_DELAY + 36 cycles after it opened. At 46 that is as the pointer comes back, so
    // bunch 3 costs bunch 67 and the pointer stays. It then reaches the slot of bunch 40, opened before that loss,
    // after 130 cycles and finds it free, while bunch 77 opens after the loss and costs bunch 141: two bunches.
    // Bunches 3, 77 and 151 each open after the loss that the one before caused, so each costs one bunch: three.
    task test_slot_return_full();
      full_case(45, 37, 0);
      full_case(46, 37, 2);
      full_case(46, 74, 3);
      finish_predicted(1'b1);
    endtask

    // Bunch 4's slot closes two cycles after bunch 3's, and its frame waits for the trailer of bunch 3's frame of
    // first + 2 words, so it starts first cycles late. The slot is then free 2 * 40 + 4 + second + first cycles
    // after it opened, and the pointer needs it 128 cycles after the open.
    task backlog_case(int first, int second);
      slot_return_start(40);
      add_isolated_hits(3, first, 2);
      add_isolated_hits(4, second, 4 * ((first + 3) / 4));
      expect_lost(4, 2 * 40 + 4 + second + first >= 128 ? 1 : 0,
                  $sformatf("bunch 4 with %0d records behind bunch 3 with %0d at CLOSE_DELAY 40", second, first));
    endtask

    // A full slot may wait 11 cycles behind another frame and lose nothing. After 12 cycles it loses the bunch that
    // the pointer brings back.
    task test_slot_return_backlog();
      backlog_case(20, 20);
      backlog_case(11, 32);
      backlog_case(12, 32);
      finish_predicted(1'b1);
    endtask
