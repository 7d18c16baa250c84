  // Runs of rob_tb, included into the stimulus class

    real figure_from_ns;
    real figure_to_ns;

    function real cycles_per_cell(ref longint edges [$]);
      int first;
      int last;
      if (edges.size() < 16) return 99.0;
      first = edges.size() / 4;
      last = (3 * edges.size()) / 4;
      return real'(edges[last] - edges[first]) / real'(last - first);
    endfunction

    // Next in-order cell of one source, as a one-cell flow unless told otherwise
    task send_next_cell(int source, int gap = 0, bit first = 1, bit last = 1, bit path = 0);
      send_data(source, send_next[source], source * 8, first, last, path, gap);
      send_next[source]++;
    endtask

    task set_margin(int value);
      config_write(16'h0001, value);
    endtask

    task set_head(int source, bit [15:0] head);
      config_write(16'h1000 + source[15:0], {16'h0, head});
      send_next[source] = head;
    endtask

    task wait_hole_closed(int source, int limit = 20000);
      int waited;
      waited = 0;
      while (model.hole[source] || model.has_hole(source)) begin
        wait_cycles(1);
        waited++;
        if (waited > limit) begin
          model.fail($sformatf("source %0d: hole never closed", source));
          finish_run();
        end
      end
    endtask

    task wait_slot_start();
      bit [31:0] start;
      start = slot_count;
      while (slot_count == start) wait_ts_cycles(1);
    endtask

    task wait_mid_slot(output bit [31:0] slot);
      wait_slot_start();
      slot = slot_count;
      wait_ts_cycles(slot_period / 2);
    endtask

    task wait_slot(bit [31:0] slot);
      while (slot_count != slot) wait_ts_cycles(1);
    endtask

    // Every slot has one source as direct and relay source
    task program_schedule_one(int source);
      for (int t = 0; t < 256; t++) config_write(16'h0100 + t[15:0], {18'h0, source[5:0], 2'b0, source[5:0]});
    endtask

    // Output held and every egress cell slot taken by another source
    task fill_egress(int filler, int cells = 4);
      out_ready_percent = 0;
      for (int i = 0; i < cells; i++) send_next_cell(filler);
      wait_input_idle();
      wait_cycles(30);
    endtask

    task read_counter(int index, output bit [31:0] value);
      wait_drained();
      config_read_value(16'h0010 + index[15:0], value);
    endtask

    task expect_counter(int index, bit [31:0] base, bit [31:0] change, string label);
      bit [31:0] value;
      read_counter(index, value);
      if (value - base != change) begin
        model.fail($sformatf("%s: counter %h moved by %0d, expected %0d", label, 16'h0010 + index, value - base, change));
      end
    endtask

    function string seq_text(bit [15:0] list [$]);
      string text;
      text = "";
      foreach (list[i]) text = {text, $sformatf(" %0d", list[i])};
      return text;
    endfunction

    function bit seen_is(int source, bit [15:0] expected [$]);
      if (seen_seq[source].size() != expected.size()) return 0;
      foreach (expected[i]) if (seen_seq[source][i] != expected[i]) return 0;
      return 1;
    endfunction

    task expect_seen(int source, bit [15:0] expected [$], string label);
      if (!seen_is(source, expected)) begin
        model.fail($sformatf("%s: source %0d sent%s, expected%s", label, source,
                             seq_text(seen_seq[source]), seq_text(expected)));
      end
      seen_seq[source].delete();
    endtask

    function void count_range(ref bit [15:0] list [$], input int first, input int last);
      list.delete();
      for (int q = first; q <= last; q++) list.push_back(q[15:0]);
    endfunction

    // Copy of the rotation as the bench programmed it, for the hand check
    function bit [31:0] rotation_entry(bit [31:0] t);
      bit [31:0] entry;
      entry = 0;
      entry[5:0] = 6'(t % 8);
      entry[13:8] = 6'((t + 3) % 8);
      if (t % 16 == 5) begin
        entry[5:0] = 6'd9;
        entry[13:8] = 6'd9;
      end
      return entry;
    endfunction

    // Slot at whose start a hole opened during slot v is lost
    function bit [31:0] loss_slot(int source, bit [31:0] v, int margin);
      bit direct;
      bit relay;
      direct = 0;
      relay = 0;
      for (bit [31:0] t = v + 1; t < v + 600; t++) begin
        bit [31:0] entry;
        entry = rotation_entry(t);
        if (entry[5:0] == source[5:0]) direct = 1;
        if (entry[13:8] == source[5:0]) relay = 1;
        if (direct && relay) return t + margin + 1;
      end
      return 0;
    endfunction

    // The cell behind a hole must leave within the first part of slot X
    task check_loss_at(int source, bit [31:0] slot, string label);
      real start;
      start = slot_time[slot % 1024];
      if (last_out_time[source] < start || last_out_time[source] > start + 64 * period_ns) begin
        model.fail($sformatf("%s: source %0d hole released at %0t ns, slot %0d started at %0t ns",
                             label, source, last_out_time[source], slot, start));
      end
    endtask

    // Opens a hole at sequence E of a source in the middle of a slot and returns that slot
    task open_hole_mid_slot(int source, int phase_mod8, output bit [31:0] slot);
      wait_slot_start();
      if (phase_mod8 >= 0) begin
        while (slot_count % 8 != phase_mod8) wait_slot_start();
      end
      slot = slot_count;
      wait_ts_cycles(slot_period / 2);
      send_data(source, send_next[source] + 1, source * 8, 1, 1, 1);
    endtask

    // Random rotation over every source: source order[i] is direct in the
    // slots equal to i modulo 64 and relay 32 slots later. Unused bits are random.
    task program_schedule_spread();
      int order [$];
      for (int s = 0; s < 64; s++) order.push_back(s);
      order.shuffle();
      for (int t = 0; t < 256; t++) begin
        bit [31:0] entry;
        entry = $urandom;
        entry[5:0] = 6'(order[t % 64]);
        entry[13:8] = 6'(order[(t + 32) % 64]);
        config_write(16'h0100 + t[15:0], entry);
      end
    endtask

    // Fully random rotation; a source that is not both direct and relay
    // somewhere never times out, so it gets no hole
    task program_schedule_random(output bit eligible [64]);
      bit direct [64];
      bit relay [64];
      for (int s = 0; s < 64; s++) begin
        direct[s] = 0;
        relay[s] = 0;
      end
      for (int t = 0; t < 256; t++) begin
        bit [31:0] entry;
        entry = $urandom;
        entry[5:0] = 6'($urandom_range(0, num_sources - 1));
        entry[13:8] = 6'($urandom_range(0, num_sources - 1));
        direct[entry[5:0]] = 1;
        relay[entry[13:8]] = 1;
        config_write(16'h0100 + t[15:0], entry);
      end
      for (int s = 0; s < 64; s++) eligible[s] = direct[s] && relay[s] && s < num_sources;
    endtask

    // Holes on many sources at once. Each source gets a run of cells after a
    // gap and one more cell after a second gap, so two losses with skips of
    // different lengths follow one another. The model checks every loss
    // against its deadline slot.
    task loss_round(bit eligible [64], int margin, int open_phase);
      set_margin(margin);
      wait_drained();
      if (open_phase >= 0) begin
        wait_slot_start();
        while (slot_count % 64 != open_phase) wait_slot_start();
      end
      for (int s = 0; s < num_sources; s++) begin
        bit [15:0] e;
        int first;
        int run;
        int gap;
        int offsets [$];
        if (!eligible[s]) continue;
        e = send_next[s];
        first = $urandom_range(1, 11);
        run = $urandom_range(1, 2);
        gap = $urandom_range(1, 14 - first - run);
        for (int k = 0; k < run; k++) offsets.push_back(first + k);
        offsets.push_back(first + run + gap);
        offsets.shuffle();
        foreach (offsets[j]) send_data(s, e + 16'(offsets[j]), 8 * s + 3, 1, 1, $urandom_range(0, 1));
        send_next[s] = e + 16'(first + run + gap + 1);
      end
      for (int s = 0; s < num_sources; s++) if (eligible[s]) wait_hole_closed(s, 40000);
      wait_drained();
    endtask

    // One round of releases and loss skips on every source at a head that the
    // round writes: a random value, its complement, or just below the wrap, so
    // that each bit of the head is seen both ways. It needs the spread
    // rotation, in which every source times out.
    bit [15:0] range_head [64];

    task head_range_round(int round);
      set_margin($urandom_range(0, 3));
      for (int s = 0; s < num_sources; s++) begin
        if (round == 0) range_head[s] = 16'($urandom);
        else if (round == 1) range_head[s] = ~range_head[s];
        else range_head[s] = 16'hFFF0 + 16'($urandom_range(2, 15));
      end

      // Releases from the written head
      for (int s = 0; s < num_sources; s++) set_head(s, range_head[s]);
      for (int s = 0; s < num_sources; s++) begin
        int offsets [$];
        offsets = '{0, 1, 2};
        offsets.shuffle();
        foreach (offsets[j]) send_data(s, range_head[s] + 16'(offsets[j]), 8 * s + 4, 1, 1, $urandom_range(0, 1));
      end
      wait_drained();

      // Same head written again, with a hole at it and a second one further on
      for (int s = 0; s < num_sources; s++) set_head(s, range_head[s]);
      for (int s = 0; s < num_sources; s++) begin
        bit [15:0] e;
        int first;
        int run;
        int gap;
        int offsets [$];
        e = send_next[s];
        first = $urandom_range(1, 11);
        run = $urandom_range(1, 2);
        gap = $urandom_range(1, 14 - first - run);
        for (int k = 0; k < run; k++) offsets.push_back(first + k);
        offsets.push_back(first + run + gap);
        offsets.shuffle();
        foreach (offsets[j]) send_data(s, e + 16'(offsets[j]), 8 * s + 5, 1, 1, $urandom_range(0, 1));
        send_next[s] = e + 16'(first + run + gap + 1);
      end
      for (int s = 0; s < num_sources; s++) wait_hole_closed(s, 40000);
      wait_drained();

      // Next cells in order against the head that the skips left
      for (int s = 0; s < num_sources; s++) send_next_cell(s, 0, 1, 1, s % 2);
      wait_drained();
      for (int s = 0; s < num_sources; s++) config_read(16'h1000 + s[15:0]);
      read_all_counters();

      // A drop far beyond the window, lost past its marker
      for (int s = 0; s < num_sources; s++) begin
        int ahead;
        ahead = $urandom_range(16, 16'h7FFF);
        send_data(s, send_next[s] + 16'(ahead), 8 * s + 6, 1, 1, $urandom_range(0, 1));
        send_next[s] = send_next[s] + 16'(ahead + 1);
      end
      for (int s = 0; s < num_sources; s++) wait_hole_closed(s, 40000);
      wait_drained();
      for (int s = 0; s < num_sources; s++) send_next_cell(s, 0, 1, 1, s % 2);
      wait_drained();
      for (int s = 0; s < num_sources; s++) config_read(16'h1000 + s[15:0]);

      // Cells behind the head are duplicates
      for (int s = 0; s < num_sources; s++) begin
        send_data(s, send_next[s] - 16'(1 + $urandom_range(0, 16'h7FFE)), 8 * s + 7, 1, 1, 0);
      end
      read_all_counters();
    endtask

    // Workload: spray over all sources at the full input rate
    task test_workload();
      start_run();
      slot_period = 4;
      for (int t = 0; t < 32; t++) begin
        bit [31:0] entry;
        entry = 0;
        entry[5:0] = 6'((t * 3 + 1) % num_sources);
        entry[13:8] = 6'((t * 7 + 2) % num_sources);
        config_write(16'h0100 + t[15:0], entry);
      end
      set_margin(200);
      wait_drained();
      relay_percent = 50;
      flow_length_max = 6;
      figure_from_ns = $realtime;
      measure_on = 1;

      // The output waits for the first cells so that reordering never leaves
      // it without a releasable head; it is never back-pressured after that
      out_ready_percent = 0;
      spray(120, 0, num_sources, 4);
      out_ready_percent = 100;
      spray(1880, 0, num_sources, 4);
      spray_flush();
      close_flows(0, num_sources);
      wait_drained();
      measure_on = 0;
      figure_to_ns = $realtime;
      begin
        real in_rate;
        real out_rate;
        in_rate = cycles_per_cell(in_edges);
        out_rate = cycles_per_cell(out_edges);
        $display("FIGURE in_cycles_per_cell %0.3f", in_rate);
        $display("FIGURE out_cycles_per_cell %0.3f", out_rate);
        $display("output idle for %0d cycles while a head cell waited", idle_with_work);
        $display("FIGURE workload_from_ns %0.1f", figure_from_ns);
        $display("FIGURE workload_to_ns %0.1f", figure_to_ns);
        if (in_rate > 2.0) model.fail($sformatf("input rate %0.3f cycles per cell, above 2.0", in_rate));
        if (out_rate > 2.0) model.fail($sformatf("output rate %0.3f cycles per cell, above 2.0", out_rate));
      end
      read_all_counters();
    endtask

    // Latency: uncontended in-order head cells, one at a time
    task test_latency();
      int worst;
      start_run();
      set_margin(255);
      wait_drained();
      worst = 0;
      for (int i = 0; i < 48; i++) begin
        int source;
        int latency;
        longint count;
        source = (i * 13) % num_sources;
        count = data_out_count;
        send_next_cell(source, i % 3, 1, 1, i % 2);
        wait_drained();
        if (data_out_count != count + 1) begin
          model.fail($sformatf("latency cell %0d of source %0d did not come out", i, source));
          continue;
        end
        latency = int'(data_first_edge - in_last_edge);
        if (latency > worst) worst = latency;
      end
      $display("FIGURE head_latency_cycles %0d", worst);
      if (worst > 12) model.fail($sformatf("head latency %0d cycles, above 12", worst));
      read_all_counters();
    endtask

    // One source alone at the full rate, then a head cell chased by seq+16
    task test_single_source();
      start_run();
      set_margin(255);
      wait_drained();
      flow_length_max = 8;
      relay_percent = 30;
      measure_on = 1;
      spray(600, 5, 1, 1, 6);
      close_flows(5, 1);
      wait_drained();
      measure_on = 0;
      begin
        real in_rate;
        real out_rate;
        in_rate = cycles_per_cell(in_edges);
        out_rate = cycles_per_cell(out_edges);
        $display("single source: %0.3f cycles per cell in, %0.3f out", in_rate, out_rate);
        if (in_rate > 2.0) model.fail($sformatf("single source input at %0.3f cycles per cell", in_rate));
        if (out_rate > 2.0) model.fail($sformatf("single source output at %0.3f cycles per cell", out_rate));
      end

      // Head cell followed directly by seq+16, with and without a bank collision
      for (int variant = 0; variant < 8; variant++) begin
        int source;
        bit [15:0] e;
        bit [511:0] race;
        source = 3 + variant % 2;
        e = send_next[source];
        if (variant >= 4) set_head(20, e + 16'd8);
        wait_drained();
        model.allow_race = 1;
        send_data(source, e, source * 8, 1, 1, 0);
        if (variant >= 4) begin
          // Another source writes the head's bank in the cycle of its read
          send_data(20, send_next[20], 160, 1, 1, 0, variant % 2);
          send_next[20]++;
        end
        race = data_cell(source, e + 16'd16, source * 8 + 1, 1, 1, 1);
        push_cell(race, variant % 4 == 3 ? 1 : variant % 3);
        for (int i = 1; i < 16; i++) send_data(source, e + i[15:0], source * 8 + 2, 1, 1, 0);
        wait_input_idle();
        model.allow_race = 0;
        push_cell(race);
        send_next[source] = e + 16'd17;
        wait_drained();
      end

      // Head cell chased directly by the cell sixteen ahead, which lands in
      // the same bank: the read slips, the release commits after the chaser's
      // W, and the chaser is dropped beyond the window
      for (int trial = 0; trial < 4; trial++) begin
        bit [15:0] e;
        bit [15:0] expected_seq [$];
        bit [31:0] window;
        if (trial > 0) set_head(6, send_next[6] + trial[15:0]);
        e = send_next[6];
        read_counter(DROP_WINDOW, window);
        seen_seq[6].delete();
        in_edges.delete();
        out_edges.delete();
        model.forced_source = 6;
        model.forced_seq = e + 16'd16;
        model.forced_outcome = BEYOND;
        measure_on = 1;
        send_data(6, e, 48, 1, 1, trial % 2);
        send_data(6, e + 16'd16, 49, 1, 1, 0);
        wait_drained();
        measure_on = 0;
        if (in_edges.size() != 2 || in_edges[1] - in_edges[0] != 2) begin
          model.fail("bench: head and chaser did not arrive back to back");
        end
        expect_seen(6, '{e}, "chaser sixteen ahead in the read cycle");
        expect_counter(DROP_WINDOW, window, 1, "chaser sixteen ahead in the read cycle");
        for (int i = 1; i <= 16; i++) send_data(6, e + i[15:0], 50, 1, 1, 0);
        wait_drained();
        for (int i = 1; i <= 16; i++) expected_seq.push_back(e + i[15:0]);
        expect_seen(6, expected_seq, "chaser sixteen ahead, refill");
        send_next[6] = e + 16'd17;
      end

      // In-order cells whose W meets the release of the cell before: back to
      // back the release commits at the W edge (edge 1), with one idle cycle
      // between cells it commits at the R edge (edge 0)
      for (int spacing = 0; spacing < 2; spacing++) begin
        bit [15:0] expected_seq [$];
        bit [31:0] window;
        bit [31:0] duplicate;
        real out_rate;
        set_head(5, 16'd0);
        read_counter(DROP_WINDOW, window);
        read_counter(DROP_DUPLICATE, duplicate);
        seen_seq[5].delete();
        in_edges.delete();
        out_edges.delete();
        measure_on = 1;
        for (int q = 0; q < 32; q++) send_data(5, q[15:0], 52, q == 0, q == 31, q % 2, spacing);
        wait_drained();
        measure_on = 0;
        for (int i = 1; i < in_edges.size(); i++) begin
          if (in_edges[i] - in_edges[i - 1] != 2 + spacing) begin
            model.fail($sformatf("bench: cell %0d arrived %0d cycles after the one before, meant %0d",
                                 i, in_edges[i] - in_edges[i - 1], 2 + spacing));
          end
        end
        count_range(expected_seq, 0, 31);
        expect_seen(5, expected_seq, "release meets the next W");
        expect_counter(DROP_WINDOW, window, 0, "release meets the next W");
        expect_counter(DROP_DUPLICATE, duplicate, 0, "release meets the next W");
        out_rate = cycles_per_cell(out_edges);
        $display("release meets the next W, %0d idle cycles between cells: %0.3f cycles per cell out", spacing, out_rate);
        if (spacing == 0 && out_rate > 2.0) model.fail($sformatf("release meets the next W: %0.3f cycles per cell out", out_rate));
      end

      // Arrival order 1, 2, 3, 0, then 4, 7, 6, 5, 8, 11, 10, 9 and so on. At
      // the nominal pipeline timing every other head read meets the W of a
      // cell in its own bank and slips by one cycle.
      begin
        bit [15:0] order [$];
        bit [15:0] expected_seq [$];
        real out_rate;
        order = '{16'd1, 16'd2, 16'd3, 16'd0};
        for (int b = 1; b < 16; b++) begin
          order.push_back(16'(4 * b));
          order.push_back(16'(4 * b + 3));
          order.push_back(16'(4 * b + 2));
          order.push_back(16'(4 * b + 1));
        end
        set_head(5, 16'd0);
        wait_drained();
        seen_seq[5].delete();
        in_edges.delete();
        out_edges.delete();
        measure_on = 1;
        foreach (order[i]) send_data(5, order[i], 53, 1, 1, i % 2);
        wait_drained();
        measure_on = 0;
        count_range(expected_seq, 0, 63);
        expect_seen(5, expected_seq, "slip on every other read");
        out_rate = cycles_per_cell(out_edges);
        $display("slip on every other read: %0.3f cycles per cell out", out_rate);
        if (out_rate > 2.0) model.fail($sformatf("slip on every other read: %0.3f cycles per cell out", out_rate));
        send_next[5] = 64;
      end
      read_all_counters();
      check_race_counters();
    endtask

    // Window rules: offsets, wrap, duplicates, overrun and resynchronization
    task test_window();
      bit [31:0] value;
      start_run();
      slot_period = 24;
      model.strict_loss_timing = 1;
      set_margin(1);
      wait_drained();

      // Offsets 15, 16 and 2^15 from the head
      send_next_cell(2);
      wait_drained();
      send_data(2, 16'd16, 16, 1, 1, 0);
      send_data(2, 16'd17, 16, 1, 1, 0);
      send_data(2, 16'd1 + 16'h8000, 16, 1, 1, 0);
      send_data(2, 16'd1 + 16'h7FFF, 16, 1, 1, 0);
      send_data(2, 16'd21, 16, 1, 1, 0);
      config_read(16'h1002);
      for (int i = 15; i >= 1; i--) send_data(2, i[15:0], 16, 1, 1, i % 2);
      wait_drained();
      config_read(16'h1002);
      set_head(2, 16'd500);
      wait_drained();

      // Sequence wrap with reordering
      set_head(3, 16'hFFF8);
      wait_drained();
      spray(28, 3, 1, 4);
      spray_flush();
      close_flows(3, 1);
      wait_drained();
      config_read(16'h1003);

      // Duplicates inside the window and behind the head
      set_head(4, 16'd100);
      send_data(4, 16'd102, 32, 1, 1, 0);
      send_data(4, 16'd102, 32, 1, 1, 1);
      send_data(4, 16'd100, 32, 1, 1, 0);
      send_data(4, 16'd101, 32, 1, 1, 0);
      wait_drained();
      send_data(4, 16'd101, 32, 1, 1, 0);
      send_data(4, 16'd99, 32, 1, 1, 0);
      send_data(4, 16'd103 + 16'h8000, 32, 1, 1, 0);
      wait_drained();

      // A loss followed by a long burst from the same source
      set_head(0, 16'd200);
      wait_drained();
      for (int q = 201; q <= 240; q++) send_data(0, q[15:0], 1, q == 201, q == 240, q % 2);
      wait_drained();
      wait_hole_closed(0);
      if (model.head[0] != 16'd241) model.fail($sformatf("source 0 head %0d after the burst, expected 241", model.head[0]));
      for (int q = 241; q <= 260; q++) send_data(0, q[15:0], 2, q == 241, q == 260, 0);
      wait_drained();

      // A whole window lost
      for (int q = 277; q <= 280; q++) send_data(0, q[15:0], 3, 1, 1, 0);
      wait_drained();
      wait_hole_closed(0);
      for (int q = 281; q <= 290; q++) send_data(0, q[15:0], 3, 1, 1, 0);
      wait_drained();

      // Resync after overrun with the first two cells out of order (18 then 17)
      set_head(0, 16'd291);
      send_data(0, 16'd307, 4, 1, 1, 0);
      wait_drained();
      wait_hole_closed(0);
      if (model.head[0] != 16'd308) model.fail($sformatf("source 0 head %0d after the overrun, expected 308", model.head[0]));
      send_data(0, 16'd309, 4, 0, 1, 1);
      send_data(0, 16'd308, 4, 1, 0, 0);
      wait_drained();
      config_read(16'h1000);
      read_all_counters();
    endtask

    // Holes against a programmed rotation
    task test_holes();
      bit [31:0] v;
      bit [31:0] expected;
      start_run();
      slot_period = 32;
      model.strict_loss_timing = 1;
      program_schedule_rotation();
      config_read(16'h0105);
      config_read(16'h0106);
      wait_drained();

      // Programmed schedule and margin 2
      set_margin(2);
      wait_drained();
      open_hole_mid_slot(1, -1, v);
      expected = loss_slot(1, v, 2);
      wait_cycles(40);
      config_read(16'h0002);
      wait_hole_closed(1);
      wait_drained();
      check_loss_at(1, expected, "margin 2");
      send_next[1] += 2;

      // Margin 0: lost at the start of the slot after the last predicted one
      set_margin(0);
      wait_drained();
      open_hole_mid_slot(2, -1, v);
      expected = loss_slot(2, v, 0);
      wait_hole_closed(2);
      wait_drained();
      check_loss_at(2, expected, "margin 0");
      send_next[2] += 2;

      // Direct slot later than the relay slot, then the reverse order
      set_margin(1);
      wait_drained();
      open_hole_mid_slot(3, 7, v);
      expected = loss_slot(3, v, 1);
      if (expected != v + 4 + 2) model.fail("bench: rotation does not put the direct slot last");
      wait_hole_closed(3);
      wait_drained();
      check_loss_at(3, expected, "direct after relay");
      send_next[3] += 2;
      open_hole_mid_slot(3, 2, v);
      expected = loss_slot(3, v, 1);
      if (expected != v + 6 + 2) model.fail("bench: rotation does not put the relay slot last");
      wait_hole_closed(3);
      wait_drained();
      check_loss_at(3, expected, "relay after direct");
      send_next[3] += 2;

      // Direct and relay source in one slot
      open_hole_mid_slot(9, -1, v);
      expected = loss_slot(9, v, 1);
      wait_hole_closed(9);
      wait_drained();
      check_loss_at(9, expected, "direct and relay in one slot");
      send_next[9] += 2;

      // A single loss on a quiet fabric is declared lost at its deadline
      set_margin(4);
      wait_drained();
      open_hole_mid_slot(6, -1, v);
      expected = loss_slot(6, v, 4);
      wait_hole_closed(6);
      wait_drained();
      check_loss_at(6, expected, "quiet fabric");
      send_next[6] += 2;

      // A filled hole cancels the watch; the next hole starts its own
      set_margin(1);
      wait_drained();
      open_hole_mid_slot(5, -1, v);
      wait_slot_start();
      send_data(5, send_next[5], 40, 1, 1, 0);
      wait_drained();
      send_next[5] += 2;
      open_hole_mid_slot(5, -1, v);
      expected = loss_slot(5, v, 1);
      wait_hole_closed(5);
      wait_drained();
      check_loss_at(5, expected, "second hole after a fill");
      send_next[5] += 2;

      // Lost last cell of a flow, then a new flow on the same flow ID
      begin
        bit [15:0] e;
        e = send_next[4];
        send_data(4, e, 37, 1, 0, 0);
        send_data(4, e + 16'd1, 37, 0, 0, 1);
        send_data(4, e + 16'd3, 37, 1, 0, 0);
        send_data(4, e + 16'd4, 37, 0, 1, 1);
        wait_hole_closed(4);
        wait_drained();
        // Lost first cell: the record has the open bit clear
        send_data(4, e + 16'd6, 38, 0, 0, 0);
        send_data(4, e + 16'd7, 38, 0, 1, 0);
        wait_hole_closed(4);
        wait_drained();
        send_next[4] = e + 16'd8;
      end

      // Arrivals of the same source straddling its loss skip, each accepted
      // whether it lands before or after the skip
      set_margin(1);
      wait_drained();
      for (int trial = 0; trial < 3; trial++) begin
        bit [15:0] e;
        e = send_next[1];
        open_hole_mid_slot(1, -1, v);
        expected = loss_slot(1, v, 1);
        while (slot_count != expected - 1) wait_ts_cycles(1);
        wait_ts_cycles(slot_period - 2);
        wait_cycles(trial);
        for (int i = 2; i < 15; i++) send_data(1, e + i[15:0], 8, 1, 1, i % 2);
        send_data(1, e + 16'd3, 8, 1, 1, 0);
        wait_hole_closed(1);
        wait_drained();
        send_next[1] = e + 16'd15;
      end

      // Late duplicates straddling a loss skip past the drop marker
      begin
        bit [15:0] e;
        e = send_next[1];
        wait_slot_start();
        v = slot_count;
        wait_ts_cycles(slot_period / 2);
        send_data(1, e + 16'd16, 8, 1, 1, 0);
        expected = loss_slot(1, v, 1);
        while (slot_count != expected - 1) wait_ts_cycles(1);
        wait_ts_cycles(slot_period - 2);
        for (int i = 1; i < 14; i++) send_data(1, e - i[15:0], 8, 1, 1, 0);
        wait_hole_closed(1);
        wait_drained();
        send_next[1] = e + 16'd17;
      end

      // Two holes in a row are lost one after the other
      send_data(7, send_next[7] + 16'd1, 56, 1, 1, 0);
      send_data(7, send_next[7] + 16'd3, 56, 1, 1, 0);
      wait_hole_closed(7);
      wait_drained();
      send_next[7] += 4;
      config_read(16'h0002);

      // Cases on one source that owns every slot, margin 0: a hole that opens
      // in slot k is lost at the start of slot k + 2
      wait_drained();
      program_schedule_one(5);
      set_margin(0);
      set_head(5, 16'd0);
      wait_drained();
      seen_seq[5].delete();

      // Head cell arriving around the commit of its own loss skip. Before it,
      // the skip is void and 0, 1 leave; after it, 0 is a duplicate and only
      // 1 leaves. The beat-1 edge of 0 is swept across the skip.
      begin
        bit [15:0] expected_seq [$];
        bit [31:0] lost;
        bit [31:0] duplicate;
        int release_offset;
        int head_first;
        int skip_first;
        string outcomes;
        wait_mid_slot(v);
        send_data(5, 16'd1, 44, 1, 1, 0);
        wait_hole_closed(5);
        wait_drained();
        check_loss_at(5, v + 2, "head around its skip, hole alone");
        expect_seen(5, '{16'd1}, "head around its skip, hole alone");
        release_offset = int'((last_out_time[5] - slot_time[(v + 2) % 1024]) / period_ns);
        head_first = 0;
        skip_first = 0;
        outcomes = "";
        model.allow_void = 1;
        for (int trial = 0; trial < 16; trial++) begin
          real loss_at;
          real target;
          int offset;
          set_head(5, 16'd0);
          read_counter(CELLS_LOST, lost);
          read_counter(DROP_DUPLICATE, duplicate);
          seen_seq[5].delete();
          wait_mid_slot(v);
          send_data(5, 16'd1, 44, 1, 1, 0);
          wait_slot(v + 1);
          loss_at = slot_time[(v + 1) % 1024] + slot_period * 3.2;
          target = loss_at + (release_offset - 14 + trial) * period_ns;
          while ($realtime + 2.5 * period_ns < target) wait_cycles(1);
          send_data(5, 16'd0, 45, 1, 1, 1);
          wait_input_idle();
          offset = int'((in_last_time - loss_at) / period_ns) - release_offset;
          wait_hole_closed(5);
          wait_drained();
          if (seen_is(5, '{16'd0, 16'd1})) begin
            head_first++;
            outcomes = {outcomes, $sformatf(" %0d:head", offset)};
            expect_counter(CELLS_LOST, lost, 0, "head before its skip");
            expect_counter(DROP_DUPLICATE, duplicate, 0, "head before its skip");
          end else if (seen_is(5, '{16'd1})) begin
            skip_first++;
            outcomes = {outcomes, $sformatf(" %0d:skip", offset)};
            expect_counter(CELLS_LOST, lost, 1, "head after its skip");
            expect_counter(DROP_DUPLICATE, duplicate, 1, "head after its skip");
          end else begin
            model.fail($sformatf("head around its skip, beat 1 at %0d cycles from the release: source 5 sent%s",
                                 offset, seq_text(seen_seq[5])));
          end
          seen_seq[5].delete();
        end
        model.allow_void = 0;
        $display("head around its skip, beat-1 edge from the release of 1 and outcome:%s", outcomes);
        if (head_first == 0 || skip_first == 0) begin
          model.fail($sformatf("bench: the sweep saw %0d heads first and %0d skips first, not both", head_first, skip_first));
        end
      end

      // A drop marker that comes within 16 of the head is cleared. The later
      // overrun (18) sets a new one, and 17 still fills in before the loss.
      begin
        bit [15:0] expected_seq [$];
        bit [31:0] lost;
        bit [31:0] window;
        bit [31:0] duplicate;
        set_head(5, 16'd0);
        read_counter(CELLS_LOST, lost);
        read_counter(DROP_WINDOW, window);
        read_counter(DROP_DUPLICATE, duplicate);
        fill_egress(22, 8);
        model.forced_source = 5;
        model.forced_seq = 16'd16;
        model.forced_outcome = BEYOND;
        send_data(5, 16'd0, 46, 1, 0, 0);
        send_data(5, 16'd1, 46, 0, 0, 1);
        send_data(5, 16'd16, 46, 0, 0, 0);
        wait_input_idle();
        wait_cycles(20);
        out_ready_percent = 100;
        wait_drained();
        wait_mid_slot(v);
        send_data(5, 16'd18, 46, 0, 0, 1);
        wait_mid_slot(expected);
        send_data(5, 16'd17, 46, 0, 1, 0);
        wait_hole_closed(5);
        wait_drained();
        check_loss_at(5, v + 2, "marker cleared in the window");
        expect_seen(5, '{16'd0, 16'd1, 16'd17}, "marker cleared in the window");
        expect_counter(CELLS_LOST, lost, 15, "marker cleared in the window");
        expect_counter(DROP_WINDOW, window, 2, "marker cleared in the window");
        expect_counter(DROP_DUPLICATE, duplicate, 0, "marker cleared in the window");
        wait_mid_slot(v);
        send_data(5, 16'd19, 47, 1, 1, 0);
        wait_hole_closed(5);
        wait_drained();
        check_loss_at(5, v + 2, "marker cleared in the window, next hole");
        expect_seen(5, '{16'd19}, "marker cleared in the window, next hole");
        expect_counter(CELLS_LOST, lost, 16, "marker cleared in the window, next hole");
      end

      // Same with 0 to 2: the marker is cleared, and 18 lands in the window
      begin
        bit [31:0] lost;
        bit [31:0] window;
        bit [31:0] duplicate;
        set_head(5, 16'd0);
        read_counter(CELLS_LOST, lost);
        read_counter(DROP_WINDOW, window);
        read_counter(DROP_DUPLICATE, duplicate);
        fill_egress(22, 8);
        model.forced_source = 5;
        model.forced_seq = 16'd16;
        model.forced_outcome = BEYOND;
        for (int q = 0; q < 3; q++) send_data(5, q[15:0], 46, q == 0, 0, q % 2);
        send_data(5, 16'd16, 46, 0, 0, 0);
        wait_input_idle();
        wait_cycles(20);
        out_ready_percent = 100;
        wait_drained();
        wait_mid_slot(v);
        send_data(5, 16'd18, 46, 0, 1, 1);
        wait_mid_slot(expected);
        send_data(5, 16'd17, 46, 0, 0, 0);
        wait_hole_closed(5);
        wait_drained();
        check_loss_at(5, v + 2, "marker cleared, overrun lands in the window");
        expect_seen(5, '{16'd0, 16'd1, 16'd2, 16'd17, 16'd18}, "marker cleared, overrun lands in the window");
        expect_counter(CELLS_LOST, lost, 14, "marker cleared, overrun lands in the window");
        expect_counter(DROP_WINDOW, window, 1, "marker cleared, overrun lands in the window");
        expect_counter(DROP_DUPLICATE, duplicate, 0, "marker cleared, overrun lands in the window");
      end

      // Cost of clearing the marker: after the overrun the source goes quiet,
      // and 16 and 17 are counted lost only when 18 opens the next hole
      begin
        bit [15:0] expected_seq [$];
        bit [31:0] lost;
        bit [31:0] window;
        bit [31:0] status;
        bit [31:0] quiet_lost;
        set_head(5, 16'd0);
        read_counter(CELLS_LOST, lost);
        read_counter(DROP_WINDOW, window);
        wait_mid_slot(v);
        for (int q = 1; q < 18; q++) send_data(5, q[15:0], 48, 1, 1, q % 2);
        wait_slot(v + 3);
        wait_hole_closed(5);
        wait_drained();
        count_range(expected_seq, 1, 15);
        expect_seen(5, expected_seq, "quiet after an overrun");
        expect_counter(CELLS_LOST, lost, 1, "quiet after an overrun");
        expect_counter(DROP_WINDOW, window, 2, "quiet after an overrun");
        read_counter(CELLS_LOST, quiet_lost);
        for (int i = 0; i < 4; i++) begin
          wait_slot_start();
          config_read_value(16'h0002, status);
          if (status[2]) model.fail("quiet after an overrun: STATUS reports an open hole");
        end
        expect_counter(CELLS_LOST, quiet_lost, 0, "quiet after an overrun, four slots");
        wait_mid_slot(v);
        send_data(5, 16'd18, 48, 1, 1, 0);
        wait_hole_closed(5);
        wait_drained();
        check_loss_at(5, v + 2, "quiet after an overrun, next cell");
        expect_seen(5, '{16'd18}, "quiet after an overrun, next cell");
        expect_counter(CELLS_LOST, lost, 3, "quiet after an overrun, next cell");
      end
      send_next[5] = 19;

      // Random rotations over every source, with holes on all sources at once.
      // The two spread rounds open their holes half a rotation apart, so most
      // sources see their direct slot first in one round and their relay slot
      // first in the other.
      slot_period = 8;
      begin
        bit eligible [64];
        for (int s = 0; s < 64; s++) eligible[s] = s < num_sources;
        program_schedule_spread();
        loss_round(eligible, $urandom_range(1, 3), 0);
        loss_round(eligible, $urandom_range(1, 3), 32);
        program_schedule_random(eligible);
        loss_round(eligible, 0, -1);
      end

      // Releases and skips of every source at heads over the whole sequence space
      program_schedule_spread();
      for (int round = 0; round < 3; round++) head_range_round(round);
      read_all_counters();
    endtask

    // Configuration: every register, table access and error case
    task test_config();
      bit [15:0] unmapped [12];
      start_run();
      set_margin(255);
      config_read(16'h0001);
      config_read(16'h0002);
      config_write(16'h0001, 32'h0000_002A);
      config_read(16'h0001);
      set_margin(255);
      config_read(16'h0001);

      // Read-only registers refuse writes
      config_write(16'h0000, 32'h1234_5678);
      config_write(16'h0002, 32'h0000_0007);
      config_read(16'h0000);

      // Schedule entries keep all 32 bits
      config_write(16'h0100, 32'hA5A5_0102);
      config_write(16'h0101, $urandom);
      config_write(16'h014D, $urandom);
      config_write(16'h01FF, 32'hFFFF_FFFF);
      config_read(16'h0100);
      config_read(16'h0101);
      config_read(16'h014D);
      config_read(16'h01FF);
      config_read(16'h0180);
      wait_drained();

      // Flow entry of an open flow, then cleared by a write
      send_data(6, 16'd0, 49, 1, 0, 0);
      send_data(6, 16'd1, 49, 0, 0, 1);
      send_next[6] = 2;
      wait_drained();
      config_read(16'h0400 + 2 * 49);
      config_read(16'h0400 + 2 * 49 + 1);
      config_write(16'h0400 + 2 * 49, 32'hDEAD_0001);
      config_read(16'h0400 + 2 * 49);
      config_read(16'h0400 + 2 * 49 + 1);
      wait_drained();
      send_data(6, 16'd2, 49, 0, 1, 0);
      send_next[6] = 3;
      config_read(16'h07FF);
      config_write(16'h07FF, 32'h0);
      config_read(16'h07FE);
      wait_drained();

      // Flow entry written while cells of that flow stream out
      for (int i = 0; i < 24; i++) begin
        send_data(7, i[15:0], 300, i == 0, i == 23, i % 2);
        if (i == 11) config_write(16'h0400 + 2 * 300 + 1, 32'h5555_0000);
      end
      send_next[7] = 24;
      wait_drained();

      // Flow-table requests between data updates on the same macro
      for (int i = 0; i < 40; i++) begin
        while (!window_open(8, i[15:0])) wait_cycles(1);
        send_data(8, i[15:0], 64 + i % 3, 1, i % 3 == 2, 0);
        if (i % 3 == 0) config_read(16'h0400 + 16'(2 * (64 + i % 3)) + 16'(i % 4 == 0));
        if (i % 3 == 1) config_write(16'h0400 + 16'(2 * (100 + i)), $urandom);
      end
      send_next[8] = 40;
      wait_drained();

      // Flow-table requests while data updates of the same macro drain
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 8; i++) begin
          while (!window_open(8, send_next[8])) wait_cycles(1);
          send_data(8, send_next[8], 64 + i % 3, 1, i % 3 == 2, 0);
          send_next[8]++;
        end
        config_read(16'h0400 + 16'(2 * (64 + round % 3)));
        config_write(16'h0400 + 16'(2 * (120 + round)), $urandom, round % 3);
      end
      wait_drained();

      // Tracker accesses between cells of the same source
      set_head(10, 16'd100);
      send_data(10, 16'd101, 80, 1, 1, 0);
      config_read(16'h100A);
      send_data(10, 16'd103, 80, 1, 1, 0);
      config_write(16'h100A, 32'hFFFF_00C8);
      send_data(10, 16'd201, 81, 1, 1, 0);
      send_data(10, 16'd102, 81, 1, 1, 0);
      config_read(16'h100A);
      send_data(10, 16'd200, 81, 1, 1, 0);
      wait_drained();
      config_read(16'h100A);

      // Tracker write right behind a head cell whose release may have begun
      send_data(10, 16'd202, 82, 1, 1, 0);
      config_write(16'h100A, 32'd400);
      send_data(10, 16'd400, 82, 1, 1, 0);
      wait_drained();
      config_read(16'h100A);
      config_read(16'h1000 + num_sources[15:0] - 1);
      send_next[10] = 401;

      // Some drops of each kind, then every counter read and cleared
      send_data(11, 16'd0, 88, 1, 1, 1);
      send_data(11, 16'd0, 88, 1, 1, 1);
      send_data(11, 16'd40, 88, 1, 1, 1);
      push_beat(random_bits(), 1'b1);
      begin
        bit [511:0] invalid;
        invalid = random_bits();
        invalid[3:0] = 4'd9;
        push_cell(invalid);
      end
      send_next[11] = 1;
      read_all_counters();
      for (int i = 0; i < COUNTERS; i++) config_write(16'h0010 + i[15:0], $urandom);
      read_all_counters();

      // Unmapped addresses answer with the error bit
      unmapped = '{16'h0003, 16'h000F, 16'h001A, 16'h00FF, 16'h0200, 16'h03FF,
                   16'h0800, 16'h0FFF, 16'h1040, 16'h8000, 16'hFFFF, 16'h1000};
      unmapped[11] = 16'h1000 + num_sources[15:0];
      foreach (unmapped[i]) begin
        config_read(unmapped[i]);
        config_write(unmapped[i], $urandom);
      end

      // Requests back to back in a data stream
      for (int i = 0; i < 40; i++) begin
        send_next_cell(12 + i % 4, 0, 1, 1, i % 2);
        if (i % 3 == 0) config_read(16'h0010 + 16'(i % 10));
      end
      wait_drained();

      // Requests back to back with the output blocked: every one is answered,
      // in order, once the output opens
      out_ready_percent = 0;
      wait_cycles(4);
      for (int i = 0; i < 10; i++) config_read(16'(i % 2));
      wait_cycles(150);
      out_ready_percent = 100;
      wait_drained();

      // Flow-table requests while a cell of that flow waits on the blocked
      // output: the cell's update lands first, then the request
      out_ready_percent = 0;
      send_data(20, send_next[20], 77, 1, 0, 0);
      send_next[20]++;
      wait_input_idle();
      wait_cycles(30);
      config_read(16'h0400 + 2 * 77);
      config_read(16'h0400 + 2 * 77 + 1);
      wait_cycles(60);
      out_ready_percent = 100;
      wait_drained();
      out_ready_percent = 0;
      send_data(20, send_next[20], 77, 0, 0, 1);
      send_next[20]++;
      wait_input_idle();
      wait_cycles(30);
      config_write(16'h0400 + 2 * 77, 32'h0);
      wait_cycles(60);
      out_ready_percent = 100;
      wait_drained();
      send_data(20, send_next[20], 77, 0, 1, 0);
      send_next[20]++;
      wait_drained();

      // Tracker write while the head cell waits behind a full egress. The
      // output opens in each cycle from three before to three after the
      // write's beat 1: the head leaves once, before the write takes effect,
      // or never, and the written entry is exact either way.
      begin
        int sent_before;
        int never_sent;
        string outcomes;
        sent_before = 0;
        never_sent = 0;
        outcomes = "";
        for (int shift = -3; shift <= 3; shift++) begin
          bit [31:0] entry;
          longint push_at;
          longint raise_at;
          bit pushed;
          bit raised;
          set_head(5, 16'd0);
          wait_drained();
          seen_seq[5].delete();
          fill_egress(23);
          send_data(5, 16'd0, 90, 1, 1, 0);
          wait_input_idle();
          wait_cycles(30);
          push_at = cycle + 6;
          raise_at = push_at + 1 + shift;
          pushed = 0;
          raised = 0;
          while (!pushed || !raised) begin
            if (!raised && cycle >= raise_at) begin
              out_ready_percent = 100;
              raised = 1;
            end
            if (!pushed && cycle >= push_at) begin
              config_write(16'h1005, 32'd100);
              pushed = 1;
            end
            if (!pushed || !raised) wait_cycles(1);
          end
          wait_input_idle();
          wait_cycles(4);
          if (ready_rise_edge - in_last_edge != shift) begin
            model.fail($sformatf("bench: m_axis_tready rose %0d cycles from the write's beat 1, meant %0d",
                                 ready_rise_edge - in_last_edge, shift));
          end
          config_read_value(16'h1005, entry);
          if (entry != 32'd100) model.fail($sformatf("tracker write with the head waiting: TRACKER[5] reads %h, expected 00000064", entry));
          send_data(5, 16'd100, 91, 1, 1, 0);
          wait_drained();
          if (seen_is(5, '{16'd0, 16'd100})) begin
            sent_before++;
            outcomes = {outcomes, $sformatf(" %0d:sent", shift)};
          end else if (seen_is(5, '{16'd100})) begin
            never_sent++;
            outcomes = {outcomes, $sformatf(" %0d:dropped", shift)};
          end else begin
            model.fail($sformatf("tracker write with the head waiting, output opened at %0d: source 5 sent%s",
                                 shift, seq_text(seen_seq[5])));
          end
          seen_seq[5].delete();
        end
        $display("tracker write with the head waiting, output opening and outcome:%s", outcomes);
      end
      send_next[5] = 101;

      // Responses against waiting data cells, and a SCHEDULE write behind
      // other requests on a blocked output
      response_order_cases();
      schedule_write_case();
      read_all_counters();
      schedule_latency_case();
    endtask

    // Back-pressure on both outputs, record FIFO full, flow-table neighbours
    task test_backpressure();
      bit [31:0] value;
      start_run();
      set_margin(255);
      wait_drained();
      out_ready_percent = 60;
      cmp_ready_percent = 50;
      spray(600, 0, 16, 4);
      spray_flush();
      close_flows(0, 16);

      // Completion port held low under one-cell flows, then released
      cmp_ready_percent = 0;
      out_ready_percent = 100;
      flow_length_max = 1;
      spray(80, 16, 8, 1);
      wait_input_idle();
      wait_cycles(400);
      if (model.records.size() != 8) begin
        model.fail($sformatf("%0d records waiting while cmp_ready is low, expected all eight places used",
                             model.records.size()));
      end
      cmp_ready_percent = 100;
      wait_drained();

      // Back-to-back cells of flows on one flow-table macro, with bank slips
      flow_length_max = 3;
      out_ready_percent = 100;
      spray(400, 1, 2, 3, 6);
      spray_flush();
      close_flows(1, 2);
      spray(300, 40, 2, 2, 6);
      spray_flush();
      close_flows(40, 2);
      wait_drained();

      // Heads of every source wait behind the blocked output, then leave in
      // round-robin turn
      wait_drained();
      out_ready_percent = 0;
      for (int i = 0; i < 12; i++) begin
        for (int s = 0; s < num_sources; s++) send_next_cell(s, 0, 1, 1, i % 2);
      end
      wait_input_idle();
      wait_cycles(40);
      out_ready_percent = 100;
      wait_drained();

      // Random back-pressure with requests in the stream
      out_ready_percent = 50;
      cmp_ready_percent = 30;
      flow_length_max = 4;
      for (int i = 0; i < 8; i++) begin
        spray(40, 24, 8, 3);
        config_read(16'h0011);
        config_read(16'h0400 + 16'(2 * (24 * 8 + 1)));
      end
      spray_flush();
      close_flows(24, 8);
      out_ready_percent = 100;
      cmp_ready_percent = 100;

      // Two sources alternating with equal sequence numbers, so the W of one
      // meets the head read of the other in the same bank; first at full
      // output rate, then under random back-pressure
      set_head(30, 16'd0);
      set_head(31, 16'd0);
      wait_drained();
      seen_seq[30].delete();
      seen_seq[31].delete();
      for (int pass = 0; pass < 2; pass++) begin
        bit [15:0] expected_seq [$];
        out_ready_percent = pass == 0 ? 100 : 60;
        cmp_ready_percent = pass == 0 ? 100 : 70;
        for (int q = 64 * pass; q < 64 * pass + 64; q++) begin
          for (int source = 30; source < 32; source++) begin
            while (in_queue.size() >= 4 || !window_open(source, q[15:0])) wait_cycles(1);
            send_data(source, q[15:0], 8 * source + q % 4, q % 4 == 0, q % 4 == 3, q % 2);
          end
        end
        out_ready_percent = 100;
        cmp_ready_percent = 100;
        wait_drained();
        count_range(expected_seq, 64 * pass, 64 * pass + 63);
        expect_seen(30, expected_seq, "two sources in one bank");
        expect_seen(31, expected_seq, "two sources in one bank");
      end
      send_next[30] = 128;
      send_next[31] = 128;

      // Round robin while one source's loss skips are granted and the record
      // places are taken
      round_robin_case();
      read_all_counters();
    endtask

    // Framing errors, invalid types and sources among good cells
    task test_malformed();
      start_run();
      set_margin(255);
      wait_drained();

      // One-beat packet between good cells
      send_next_cell(11);
      push_beat(random_bits(), 1'b1);
      send_next_cell(12);

      // Three-beat and four-beat packets
      push_beat(random_bits(), 1'b0);
      push_beat(random_bits(), 1'b0);
      push_beat(random_bits(), 1'b1);
      send_next_cell(11);
      for (int i = 0; i < 3; i++) push_beat(random_bits(), 1'b0);
      push_beat(random_bits(), 1'b1);
      send_next_cell(13);

      // Second beat without tlast: the cell and every beat up to the next tlast go
      begin
        bit [511:0] frame;
        frame = data_cell(11, send_next[11], 88, 1, 1, 0);
        push_beat(frame[255:0], 1'b0);
        push_beat(frame[511:256], 1'b0);
        for (int i = 0; i < 5; i++) push_beat(random_bits(), 1'b0);
        push_beat(random_bits(), 1'b1);
      end
      send_next_cell(11);

      // One-beat packets back to back
      push_beat(random_bits(), 1'b1);
      push_beat(random_bits(), 1'b1);
      push_beat(random_bits(), 1'b1);
      send_next_cell(12);

      // Invalid types, well framed
      for (int t = 0; t < 16; t++) begin
        bit [511:0] frame;
        if (t >= 1 && t <= 4) continue;
        frame = data_cell(14, send_next[14], 112, 1, 1, 0);
        frame[3:0] = t[3:0];
        push_cell(frame);
        send_next_cell(14);
      end

      // Sources outside the build
      for (int s = num_sources; s < 64; s++) begin
        send_data(s, 16'd0, 0, 1, 1, 0);
        send_next_cell(15);
      end

      // Valid dropped between the beats of good cells
      for (int i = 0; i < 6; i++) begin
        bit [511:0] frame;
        frame = data_cell(16, send_next[16], 128, 1, 1, i % 2);
        send_next[16]++;
        push_beat(frame[255:0], 1'b0, i % 3);
        push_beat(frame[511:256], 1'b1, 1 + i % 4);
      end

      // A request cut short is not answered; the next one is
      begin
        bit [511:0] frame;
        frame = config_cell(0, 16'h0001, 0, 8'hEE);
        push_beat(frame[255:0], 1'b1);
      end
      config_read(16'h0001);
      send_next_cell(11);
      wait_drained();
      read_all_counters();
    endtask

    // Core reset alone: mid-traffic, mid-cell, first access, sender not reset
    task test_reset_core();
      start_run();
      set_margin(255);
      wait_drained();

      // Mid-traffic at the minimum length, records waiting
      out_ready_percent = 80;
      cmp_ready_percent = 30;
      fork
        spray(400, 1, 12, 3);
        begin
          wait_cycles(300 + $urandom_range(0, 200));
          spray_stop = 1;
        end
      join
      in_queue.delete();
      core_reset(16);
      spray_stop = 0;
      if (in_presenting && !bus.s_axis_tlast) push_beat(random_bits(), 1'b1);
      reset_senders();
      wait_init();
      out_ready_percent = 100;
      cmp_ready_percent = 100;
      read_all_counters();
      spray(200, 1, 12, 3);
      spray_flush();
      close_flows(1, 12);
      wait_drained();

      // Reset between beat 0 and beat 1, with accesses waiting for the first ready cycle
      begin
        bit [511:0] frame;
        frame = data_cell(12, send_next[12], 96, 1, 1, 0);
        push_beat(frame[255:0], 1'b0);
        wait_input_idle();
        fork
          core_reset(16);
          begin
            wait_cycles(2);
            push_beat(frame[511:256], 1'b1);
            config_read(16'h0002);
            config_read(16'h0014);
          end
        join
      end
      reset_senders();
      send_next_cell(12);
      wait_init();
      wait_drained();
      read_all_counters();

      // A sender that is not reset carries on at 40000 and recovers
      set_head(0, 16'd39990);
      for (int i = 0; i < 21; i++) send_next_cell(0, 0, i == 0, i == 20, 0);
      wait_drained();
      core_reset(16);
      wait_init();
      for (int i = 0; i < 3; i++) send_next_cell(0);
      wait_drained();
      wait_hole_closed(0, 40000);
      if (model.head[0] != send_next[0]) model.fail($sformatf("source 0 head %0d after the core reset, expected %0d",
                                                              model.head[0], send_next[0]));
      for (int i = 0; i < 20; i++) send_next_cell(0, 0, i == 0, i == 19, i % 2);
      wait_drained();
      config_read(16'h1000);

      // Sender near the top of the sequence space across a core reset. Its
      // first accepted cell clears the marker of 65535 and restarts the hole
      // watch, so 0 still fills in a slot later.
      slot_period = 32;
      set_head(5, 16'd65530);
      for (int q = 65530; q < 65535; q++) send_data(5, q[15:0], 40, 1, 1, 0);
      wait_drained();
      core_reset(16);
      wait_init();
      program_schedule_one(5);
      set_margin(0);
      wait_drained();
      seen_seq[5].delete();
      begin
        bit [31:0] v;
        wait_mid_slot(v);
        send_data(5, 16'd65535, 41, 1, 1, 0);
        wait_mid_slot(v);
        send_data(5, 16'd1, 41, 0, 1, 1);
        wait_mid_slot(v);
        send_data(5, 16'd0, 41, 1, 0, 0);
        wait_slot(v + 3);
        wait_drained();
        expect_seen(5, '{16'd0, 16'd1}, "fresh source at 65535");
        expect_counter(CELLS_LOST, 0, 0, "fresh source at 65535");
        expect_counter(DROP_WINDOW, 0, 1, "fresh source at 65535");
      end

      // Sender at 40000 across a core reset. The resync skip clears the fresh
      // flag, so the late 40002 is a duplicate and the head never moves back.
      set_head(5, 16'd39998);
      for (int q = 39998; q < 40004; q++) send_data(5, q[15:0], 42, 1, 1, 0);
      wait_drained();
      core_reset(16);
      wait_init();
      program_schedule_one(5);
      set_margin(0);
      wait_drained();
      seen_seq[5].delete();
      begin
        bit [31:0] v;
        wait_mid_slot(v);
        send_data(5, 16'd40004, 43, 1, 1, 0);
        wait_slot(v + 3);
        wait_hole_closed(5);
        wait_drained();
        expect_counter(CELLS_LOST, 0, 40005, "resync of a fresh source");
        wait_mid_slot(v);
        send_data(5, 16'd40002, 43, 1, 1, 1);
        wait_slot(v + 3);
        wait_drained();
        expect_counter(CELLS_LOST, 0, 40005, "late cell after the resync");
        expect_counter(DROP_DUPLICATE, 0, 1, "late cell after the resync");
        expect_counter(DROP_WINDOW, 0, 1, "late cell after the resync");
        send_data(5, 16'd40005, 43, 1, 1, 0);
        wait_drained();
        expect_seen(5, '{16'd40005}, "late cell after the resync");
        config_read(16'h1005);
      end

      // While fresh, the marker follows every beyond-window cell, also one
      // earlier than the marked cell, so the resync lands after 40005
      core_reset(16);
      wait_init();
      program_schedule_one(5);
      set_margin(0);
      wait_drained();
      seen_seq[5].delete();
      begin
        bit [31:0] v;
        wait_mid_slot(v);
        send_data(5, 16'd40010, 44, 1, 1, 0);
        send_data(5, 16'd40005, 44, 1, 1, 1);
        wait_slot(v + 3);
        wait_hole_closed(5);
        wait_drained();
        expect_counter(CELLS_LOST, 0, 40006, "fresh marker moved back");
        expect_counter(DROP_WINDOW, 0, 2, "fresh marker moved back");
        send_data(5, 16'd40006, 45, 1, 0, 0);
        send_data(5, 16'd40007, 45, 0, 1, 1);
        wait_drained();
        expect_seen(5, '{16'd40006, 16'd40007}, "fresh marker moved back");
      end
      send_next[5] = 40008;
      read_all_counters();
    endtask

    // Time-sync reset alone
    task test_reset_ts();
      bit [31:0] v;
      start_run();
      slot_period = 32;
      model.strict_loss_timing = 1;
      program_schedule_rotation();
      set_margin(3);
      wait_drained();

      // Mid-traffic, with an armed hole, at the minimum length
      open_hole_mid_slot(1, -1, v);
      fork
        spray(300, 20, 8, 3, 4, 40);
        begin
          while (!model.armed[1][1]) wait_cycles(1);
          ts_reset(8);
        end
      join
      spray_flush();
      close_flows(20, 8);
      wait_hole_closed(1);
      wait_drained();
      send_next[1] += 2;

      // Asserted in each clk_ts cycle after a change of the slot count; the last
      // three phases put the next change in the first cycle after the reset ends
      set_margin(1);
      wait_drained();
      for (int trial = 0; trial < 9; trial++) begin
        int phase;
        int source;
        phase = trial < 6 ? trial : slot_period - 8 - 8 + trial;
        source = 2 + trial % 2;
        open_hole_mid_slot(source, -1, v);
        open_hole_mid_slot(source + 2, -1, v);
        ts_reset(8, phase);
        wait_hole_closed(source);
        wait_hole_closed(source + 2);
        wait_drained();
        send_next[source] += 2;
        send_next[source + 2] += 2;
      end

      // A long reset: the alive flag is low in the middle
      open_hole_mid_slot(6, -1, v);
      fork
        ts_reset(40);
        begin
          wait_ts_cycles(14);
          model.alive_expected = 0;
          config_read(16'h0002);
          wait_cycles(12);
          model.alive_expected = 2;
        end
      join
      wait_hole_closed(6);
      wait_drained();
      send_next[6] += 2;
      config_read(16'h0002);

      // A jump of the count is a new baseline, not a slot start: the hole is
      // armed with margin 0 and must last until the first start after the jump
      set_margin(0);
      wait_drained();
      open_hole_mid_slot(3, 7, v);
      while (slot_count != v + 4) wait_ts_cycles(1);
      wait_ts_cycles(slot_period / 2);
      slot_jump_to = 32'h0000_5000;
      slot_jump = 1;
      wait_hole_closed(3);
      wait_drained();
      check_loss_at(3, 32'h0000_5001, "jump of the slot count");
      send_next[3] += 2;

      // A reset that clears the capture from all ones must not read as plus one;
      // the countdown is at one in slot FFFFFFFF when the reset hits
      set_margin(4);
      wait_drained();
      open_hole_mid_slot(3, -1, v);
      wait_ts_cycles(6);
      slot_jump_to = 32'hFFFF_FFF7;
      slot_jump = 1;
      while (slot_count != 32'hFFFF_FFFE) wait_ts_cycles(1);
      ts_reset(8, 2);
      wait_hole_closed(3);
      wait_drained();
      send_next[3] += 2;
      read_all_counters();
    endtask

    // Both resets together, from a random start and in mid-traffic
    task test_reset_both();
      start_run(16, 8);
      set_margin(255);
      wait_drained();
      for (int round = 0; round < 2; round++) begin
        out_ready_percent = 70;
        cmp_ready_percent = 60;
        fork
          spray(300, 1, 10, 3);
          begin
            wait_cycles(150 + $urandom_range(0, 300));
            spray_stop = 1;
          end
        join
        in_queue.delete();
        fork
          core_reset(16);
          ts_reset(8);
        join
        spray_stop = 0;
        if (in_presenting && !bus.s_axis_tlast) push_beat(random_bits(), 1'b1);
        reset_senders();
        wait_init();
        out_ready_percent = 100;
        cmp_ready_percent = 100;
        read_all_counters();
        set_margin(255);
        spray(200, 1, 10, 3);
        spray_flush();
        close_flows(1, 10);
        wait_drained();
      end
      read_all_counters();
    endtask

    // Idle: no traffic, slot counter running
    task test_idle();
      start_run();
      slot_period = 2;
      wait_drained();
      idle_run_quiet = 1;
      figure_from_ns = $realtime;
      wait_cycles(3000);
      figure_to_ns = $realtime;
      idle_run_quiet = 0;
      $display("FIGURE idle_from_ns %0.1f", figure_from_ns);
      $display("FIGURE idle_to_ns %0.1f", figure_to_ns);
      config_read(16'h0002);
      read_all_counters();
    endtask

    // Output cells in the order they left, as source:seq or r and the tag
    function string out_item(bit [63:0] header);
      if (header[3:0] == 4'd4) return $sformatf("r%0d", header[15:8]);
      return $sformatf("%0d:%0d", header[13:8], header[47:32]);
    endfunction

    function string cell_item(int source, bit [15:0] seq);
      return $sformatf("%0d:%0d", source, seq);
    endfunction

    function string response_item(bit [7:0] tag);
      return $sformatf("r%0d", tag);
    endfunction

    task expect_out_order(string expected [$], string label);
      string seen;
      string wanted;
      bit    same;
      seen = "";
      wanted = "";
      foreach (out_log[i]) seen = {seen, " ", out_item(out_log[i])};
      foreach (expected[i]) wanted = {wanted, " ", expected[i]};
      same = out_log.size() == expected.size();
      foreach (expected[i]) if (same && out_item(out_log[i]) != expected[i]) same = 0;
      if (!same) model.fail($sformatf("%s: m_axis carried%s, expected%s", label, seen, wanted));
      out_log.delete();
    endtask

    // Three cells of one source wait on the blocked output, the first one on
    // m_axis; then a few requests, of which at least one is a SCHEDULE access.
    // Every response must leave ahead of the two cells that had not started.
    task response_order_case(int source, bit [15:0] head, int kind, string label);
      string expected [$];
      set_head(source, head);
      wait_drained();
      out_ready_percent = 0;
      wait_cycles(4);
      out_log.delete();
      for (int i = 0; i < 3; i++) send_next_cell(source, 0, 1, 1, i % 2);
      wait_input_idle();
      wait_cycles(30);
      expected.push_back(cell_item(source, head));

      // Requests back to back
      case (kind)
        0: begin
          expected.push_back(response_item(next_tag));
          config_read(16'h0000);
          expected.push_back(response_item(next_tag));
          config_read(16'h0103);
        end
        1: begin
          expected.push_back(response_item(next_tag));
          config_read(16'h0400 + 16'(2 * 8 * source));
          expected.push_back(response_item(next_tag));
          config_read(16'h0103);
        end
        2: begin
          expected.push_back(response_item(next_tag));
          config_read(16'h1000 + source[15:0]);
          expected.push_back(response_item(next_tag));
          config_read(16'h0103);
        end
        3: begin
          expected.push_back(response_item(next_tag));
          config_read(16'h0103);
          expected.push_back(response_item(next_tag));
          config_read(16'h0104);
        end
        4: begin
          expected.push_back(response_item(next_tag));
          config_write(16'h0105, 32'h0000_0A0B);
          expected.push_back(response_item(next_tag));
          config_read(16'h0105);
          expected.push_back(response_item(next_tag));
          config_write(16'h0106, 32'h0000_0C0D);
        end
        default: begin
          expected.push_back(response_item(next_tag));
          config_read(16'h0107);
          expected.push_back(response_item(next_tag));
          config_write(16'h0108, 32'hFFFF_FFFF);
          expected.push_back(response_item(next_tag));
          config_read(16'h0108);
          expected.push_back(response_item(next_tag));
          config_read(16'h0109);
        end
      endcase

      wait_input_idle();
      wait_cycles(40);
      out_ready_percent = 100;
      wait_drained();
      expected.push_back(cell_item(source, head + 16'd1));
      expected.push_back(cell_item(source, head + 16'd2));
      expect_out_order(expected, label);
    endtask

    // Responses against waiting data cells, with SCHEDULE accesses that are
    // served behind other requests
    task response_order_cases();
      int errors_before;
      wait_drained();
      response_order_case(7, 16'd100, 0, "ID read, then SCHEDULE read");
      response_order_case(7, 16'd200, 1, "FLOW read, then SCHEDULE read");
      response_order_case(7, 16'd300, 2, "TRACKER read, then SCHEDULE read");
      response_order_case(12, 16'd65534, 3, "two SCHEDULE reads");
      response_order_case(12, 16'd400, 4, "three SCHEDULE writes and reads");
      response_order_case(31, 16'd500, 5, "four SCHEDULE writes and reads");

      // Output running through a backlog, with lone SCHEDULE reads between
      // the data cells; the model checks each response against the cells
      // that start after its W cycle
      errors_before = model.order_errors;
      out_ready_percent = 0;
      for (int i = 0; i < 12; i++) begin
        for (int s = 20; s < 24; s++) send_next_cell(s, 0, 1, 1, i % 2);
      end
      wait_input_idle();
      wait_cycles(20);
      out_ready_percent = 100;
      for (int i = 0; i < 8; i++) begin
        wait_cycles(5 + i);
        config_read(16'h0110 + i[15:0]);
      end
      wait_drained();
      $display("response order with the output running: %0d data cells started ahead of a waiting response",
               model.order_errors - errors_before);
      $display("response order: %0d data cells started ahead of a waiting response in all", model.order_errors);
    endtask

    // A SCHEDULE write behind two reads, with the output blocked, must still
    // reach the schedule before the slot that reads its entry. The hole at E
    // then lasts to slot c + 3, and E, sent in slot c + 2, fills it.
    task schedule_write_case();
      int        source;
      bit [31:0] c;
      bit [15:0] e;
      bit [31:0] lost;
      bit [31:0] duplicate;
      string     expected [$];
      slot_period = 32;
      set_margin(0);
      source = 9;
      e = 16'd500;
      wait_drained();
      c = slot_count + 6;
      for (int t = 1; t <= 3; t++) config_write(16'h0100 + 16'((c + t) % 256), {18'h0, source[5:0], 2'b0, source[5:0]});
      set_head(source, e);
      read_counter(CELLS_LOST, lost);
      read_counter(DROP_DUPLICATE, duplicate);
      if (slot_count >= c) model.fail($sformatf("bench: slot %0d already started during the set-up", c));
      out_ready_percent = 0;
      seen_seq[source].delete();
      out_log.delete();

      // Hole at E during slot c, then the requests back to back
      wait_slot(c);
      wait_ts_cycles(6);
      send_data(source, e + 16'd1, 8 * source, 1, 1, 1);
      expected.push_back(response_item(next_tag));
      config_read(16'h0000);
      expected.push_back(response_item(next_tag));
      config_read(16'h0000);
      expected.push_back(response_item(next_tag));
      config_write(16'h0100 + 16'((c + 1) % 256), {18'h0, 6'(source + 1), 2'b0, 6'(source + 1)});

      // E in the middle of slot c + 2
      wait_slot(c + 2);
      wait_ts_cycles(12);
      send_data(source, e, 8 * source, 1, 1, 0);
      wait_input_idle();
      wait_cycles(30);
      out_ready_percent = 100;
      expected.push_back(cell_item(source, e));
      expected.push_back(cell_item(source, e + 16'd1));

      // Checked on the output and the counters before any drain, which would
      // wait for ever on a head that the block has dropped
      for (int waited = 0; waited < 1000 && out_log.size() < expected.size(); waited++) wait_cycles(1);
      wait_cycles(40);
      expect_out_order(expected, "SCHEDULE write behind two reads");
      expect_seen(source, '{e, e + 16'd1}, "SCHEDULE write behind two reads");
      begin
        bit [31:0] value;
        config_read_value(16'h0016, value);
        if (value != lost) model.fail($sformatf("SCHEDULE write behind two reads: CELLS_LOST moved by %0d, expected 0", value - lost));
        config_read_value(16'h0012, value);
        if (value != duplicate) model.fail($sformatf("SCHEDULE write behind two reads: DROP_DUPLICATE moved by %0d, expected 0", value - duplicate));
      end
      wait_drained();
      send_next[source] = e + 16'd2;
    endtask

    // Lone SCHEDULE accesses and ID reads, with the output open and no hole
    // anywhere. The timer then reads no slot entries, so every SCHEDULE
    // access is served in the cycle after its W cycle and its response
    // leaves a fixed number of cycles after W. Gaps of 0 to 7 idle cycles
    // bring each response queue entry up at every phase.
    task schedule_latency_case();
      int        requests;
      bit [31:0] status;
      bit [7:0]  first_tag;
      bit        schedule_access [$];
      longint    w_edge [$];
      longint    response_edge [$];
      int        answered;
      longint    seen_in;
      longint    seen_out;
      int        id_count [int];
      int        schedule_count [int];
      string     id_text;
      string     schedule_text;
      int        id_latency;
      int        schedule_fastest;
      int        schedule_slowest;

      requests = 128;
      out_ready_percent = 100;
      wait_drained();

      // Earlier marker holes closed
      for (int s = 0; s < num_sources; s++) if (model.has_hole(s)) set_head(s, send_next[s]);
      wait_drained();
      config_read_value(16'h0002, status);
      if (status[2]) model.fail("bench: a hole is open at the start of the SCHEDULE latency case");
      wait_drained();

      // Every eighth request is an ID read. It waits at least four idle
      // cycles, so the SCHEDULE response ahead of it has left by the time its
      // own is ready.
      first_tag = next_tag;
      for (int i = 0; i < requests; i++) begin
        bit [15:0] entry_address;
        entry_address = 16'h0100 + 16'($urandom_range(0, 255));
        schedule_access.push_back(i % 8 != 0);
        response_edge.push_back(-1);
        if (i % 8 == 0) config_read(16'h0000, $urandom_range(4, 7));
        else if ($urandom_range(0, 1)) config_write(entry_address, $urandom, $urandom_range(0, 7));
        else config_read(entry_address, $urandom_range(0, 7));
      end

      // W cycles and first response beats
      seen_in = in_last_edge;
      seen_out = out_first_edge;
      answered = 0;
      for (int waited = 0; answered < requests; waited++) begin
        wait_cycles(1);
        if (in_last_edge != seen_in) begin
          seen_in = in_last_edge;
          w_edge.push_back(in_last_edge + 1);
        end
        if (out_first_edge != seen_out) begin
          bit [7:0] index;
          seen_out = out_first_edge;
          index = out_beat0[15:8] - first_tag;
          if (index < requests) response_edge[index] = out_first_edge;
          answered++;
        end
        if (waited > 4000) begin
          model.fail($sformatf("SCHEDULE latency: %0d of %0d requests answered", answered, requests));
          finish_run();
        end
      end
      wait_drained();
      if (w_edge.size() != requests) begin
        model.fail($sformatf("bench: %0d last beats taken for %0d requests", w_edge.size(), requests));
        finish_run();
      end

      // Latencies by kind
      for (int i = 0; i < requests; i++) begin
        int latency;
        latency = int'(response_edge[i] - w_edge[i]);
        if (schedule_access[i]) schedule_count[latency]++;
        else id_count[latency]++;
      end
      id_text = "";
      schedule_text = "";
      foreach (id_count[latency]) id_text = {id_text, $sformatf(" %0d at %0d cycles", id_count[latency], latency)};
      foreach (schedule_count[latency]) schedule_text = {schedule_text, $sformatf(" %0d at %0d cycles", schedule_count[latency], latency)};
      if (id_count.num() != 1 || schedule_count.num() != 1) begin
        model.fail($sformatf("SCHEDULE latency: responses after W, ID reads%s, SCHEDULE accesses%s",
                             id_text, schedule_text));
      end

      // The access takes the cycle after W and the schedule SRAM returns its
      // data one cycle later, so a SCHEDULE response may leave two cycles
      // after an ID response would. One cycle would also meet the rule.
      void'(id_count.first(id_latency));
      void'(schedule_count.first(schedule_fastest));
      void'(schedule_count.last(schedule_slowest));
      if (schedule_fastest < id_latency + 1 || schedule_slowest > id_latency + 2) begin
        model.fail($sformatf("SCHEDULE latency: SCHEDULE responses %0d to %0d cycles after W, ID responses %0d, expected %0d or %0d",
                             schedule_fastest, schedule_slowest, id_latency, id_latency + 1, id_latency + 2));
      end
      $display("SCHEDULE latency: responses after W, ID reads%s, SCHEDULE accesses%s", id_text, schedule_text);
    endtask

    // Round robin while one source's marker hole expires again and again and
    // the record places are taken most of the time. Every other source keeps
    // a full window of one-cell flows; the model counts, for each waiting
    // head, the cells of other sources that leave before it.
    task round_robin_case();
      int skipper;
      bit filling;
      int skipper_cells;
      skipper = 37;
      slot_period = 2;
      set_margin(0);
      program_schedule_one(skipper);
      wait_drained();
      out_ready_percent = 100;
      cmp_ready_percent = 25;
      filling = 1;
      skipper_cells = 0;
      fork
        begin
          for (int i = 0; i < 16; i++) begin
            for (int s = 0; s < num_sources; s++) begin
              if (s == skipper) continue;
              while (in_queue.size() >= 4) wait_cycles(1);
              send_next_cell(s, 0, 1, 1, (i + s) % 2);
            end
          end
          wait_input_idle();
          for (int s = 0; s < num_sources; s++) begin
            while (model.bitmap[s] != 0) wait_cycles(1);
          end
          filling = 0;
        end
        begin
          // A cell 20 ahead of the head every 12 cycles, each one beyond the window
          while (filling) begin
            send_data(skipper, send_next[skipper] + 16'd20, 8 * skipper, 1, 1, 0);
            send_next[skipper] += 16'd21;
            skipper_cells++;
            wait_cycles(12);
          end
        end
      join
      cmp_ready_percent = 100;
      wait_hole_closed(skipper);
      wait_drained();
      if (model.head[skipper] != send_next[skipper]) begin
        model.fail($sformatf("source %0d: head %0d after its last skip, expected %0d",
                             skipper, model.head[skipper], send_next[skipper]));
      end
      $display("round robin: %0d cells of source %0d skipped; in the run so far, longest wait of a head %0d cells, %0d second passes by one source",
               skipper_cells, skipper, model.longest_wait, model.fairness_errors);
    endtask
