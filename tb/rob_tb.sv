`timescale 1ns/1ps
// Self-checking testbench of rob, one run per +test=NAME

// Ports of the block under test
interface rob_tb_bus;
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_ts = 1'b0;
  logic         rst_ts_n = 1'b0;
  logic [31:0]  ts_slot_gray = 32'h0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [63:0]  cmp_data;
  logic         cmp_valid;
  logic         cmp_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = 16'h0;
  logic [15:0]  scan_out;
endinterface

// Stimulus, monitors' state and the runs
package rob_tb_pkg;
  import rob_ref_pkg::*;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [15:0]  gap;
  } beat_t;

  class rob_stimulus;

    virtual rob_tb_bus bus;
    rob_ref model;
    string  test_name = "workload";
    real    period_ns = 1.176;
    int     seed = 1;
    longint cycle = 0;
    int     num_sources = 64;
    bit     spray_stop = 0;

    // Slot counter
    bit [31:0] slot_count = 32'd1000;
    int        slot_period = 8;
    int        slot_phase = 0;
    bit        slot_running = 0;
    bit        slot_uncertain = 1;
    bit        slot_jump = 0;
    bit [31:0] slot_jump_to;
    real       slot_time [1024];

    // Input stream driver
    beat_t  in_queue [$];
    bit     in_presenting = 0;
    int     in_gap = 0;
    longint in_last_edge = 0;
    bit     measure_on = 0;
    longint in_edges [$];
    longint out_edges [$];

    // Output side
    int         out_ready_percent = 100;
    int         cmp_ready_percent = 100;
    bit         out_have_beat0 = 0;
    bit         out_started = 0;
    bit [255:0] out_beat0;
    bit [63:0]  out_log [$];
    longint     out_first_edge = 0;
    longint     data_first_edge = 0;
    longint     data_out_count = 0;
    bit [15:0]  last_out_seq [64];
    real        last_out_time [64];
    bit [15:0]  seen_seq [64][$];
    real        in_last_time = 0.0;
    longint     ready_rise_edge = 0;
    bit         ready_seen = 0;
    bit [31:0]  resp_value [256];
    bit         resp_done [256];
    bit         resp_error [256];
    bit         idle_run_quiet = 0;
    bit         trace = 0;
    int         idle_with_work = 0;

    // Reset bookkeeping
    longint core_fall = -1000;
    longint core_rise = -2000;
    bit     prev_rst_core = 1;
    bit     checks_on = 0;

    // Previous-cycle port values for the stability rules
    bit         prev_m_valid = 0;
    bit         prev_m_ready = 0;
    bit [255:0] prev_m_data;
    bit         prev_m_last;
    bit         prev_c_valid = 0;
    bit         prev_c_ready = 0;
    bit [63:0]  prev_c_data;

    function new(virtual rob_tb_bus bus_handle, real period);
      bus = bus_handle;
      period_ns = period;
      model = new();
      model.period_ns = period;
    endfunction

    function bit in_core_reset_quiet();
      if (core_fall < 0) return 0;
      if (cycle < core_fall + 4) return 0;
      return core_rise < core_fall || cycle <= core_rise + 257;
    endfunction

    function bit in_core_reset_window();
      if (core_fall < 0) return 0;
      if (cycle < core_fall + 2) return 0;
      return core_rise < core_fall || cycle <= core_rise + 262;
    endfunction

    // Test helpers, run on the falling edge so that every monitor has settled

    task wait_cycles(int count);
      repeat (count) @(negedge bus.clk_core);
    endtask

    task wait_ts_cycles(int count);
      repeat (count) @(posedge bus.clk_ts);
    endtask

    task push_beat(bit [255:0] data, bit last, int gap = 0);
      beat_t b;
      b.data = data;
      b.last = last;
      b.gap = gap[15:0];
      in_queue.push_back(b);
    endtask

    task push_cell(bit [511:0] data, int gap = 0);
      push_beat(data[255:0], 1'b0, gap);
      push_beat(data[511:256], 1'b1, 0);
    endtask

    function bit [511:0] random_bits();
      bit [511:0] value;
      for (int i = 0; i < 16; i++) value[32 * i +: 32] = $urandom;
      return value;
    endfunction

    function bit [511:0] data_cell(int source, bit [15:0] seq, int flow, bit first, bit last, bit path);
      bit [511:0] value;
      value = random_bits();
      value[3:0] = 4'd1;
      value[4] = path;
      value[5] = first;
      value[6] = last;
      value[13:8] = source[5:0];
      value[24:16] = flow[8:0];
      value[47:32] = seq;
      return value;
    endfunction

    task send_data(int source, bit [15:0] seq, int flow = 0, bit first = 1, bit last = 1,
                             bit path = 0, int gap = 0);
      push_cell(data_cell(source, seq, flow, first, last, path), gap);
    endtask

    // Configuration requests
    bit [7:0] next_tag = 0;

    function bit [511:0] config_cell(bit write, bit [15:0] address, bit [31:0] data, bit [7:0] tag);
      bit [511:0] value;
      value = random_bits();
      value[3:0] = write ? 4'd2 : 4'd3;
      value[7:4] = 4'd0;
      value[15:8] = tag;
      value[31:16] = address;
      value[63:32] = data;
      return value;
    endfunction

    task config_access(bit write, bit [15:0] address, bit [31:0] data = 0, int gap = 0);
      resp_done[next_tag] = 0;
      push_cell(config_cell(write, address, data, next_tag), gap);
      next_tag++;
    endtask

    task config_write(bit [15:0] address, bit [31:0] data, int gap = 0);
      config_access(1, address, data, gap);
    endtask

    task config_read(bit [15:0] address, int gap = 0);
      config_access(0, address, 0, gap);
    endtask

    task config_read_value(bit [15:0] address, output bit [31:0] value);
      bit [7:0] tag;
      int       waited;
      tag = next_tag;
      config_access(0, address, 0);
      waited = 0;
      while (!resp_done[tag]) begin
        wait_cycles(1);
        waited++;
        if (waited > 4000) begin
          model.fail($sformatf("no response to the read of address %h", address));
          finish_run();
        end
      end
      value = resp_value[tag];
    endtask

    task wait_input_idle();
      while (in_queue.size() != 0 || in_presenting) wait_cycles(1);
    endtask

    // Everything handed in has come out or been dropped
    task wait_drained(int limit = 20000);
      int waited;
      int quiet;
      wait_input_idle();
      waited = 0;
      quiet = 0;
      while (quiet < 24) begin
        wait_cycles(1);
        waited++;
        if (model.drained() && !out_have_beat0 && !bus.m_axis_tvalid && !bus.cmp_valid) quiet++;
        else quiet = 0;
        if (waited > limit) begin
          model.fail("cells, responses or records still outstanding at the end of the drain");
          model.report_pending();
          finish_run();
        end
      end
    endtask

    task read_all_counters();
      wait_drained();
      for (int i = 0; i < COUNTERS; i++) config_read(16'h0010 + i[15:0]);
      wait_drained();
    endtask

    // Two copies of a race cell: exactly one of them was dropped
    task check_race_counters();
      bit [31:0] window;
      bit [31:0] duplicate;
      if (model.race_pairs == 0) return;
      wait_drained();
      config_read_value(16'h0013, window);
      config_read_value(16'h0012, duplicate);
      $display("race cells: %0d copies, %0d beyond-window and %0d duplicate drops in all",
               2 * model.race_pairs, window, duplicate);
      if (window + duplicate != model.counter[DROP_WINDOW] + model.counter[DROP_DUPLICATE] + model.race_pairs) begin
        model.fail($sformatf("race cells: %0d beyond-window and %0d duplicate drops, expected %0d in all",
                             window, duplicate,
                             model.counter[DROP_WINDOW] + model.counter[DROP_DUPLICATE] + model.race_pairs));
      end
      wait_drained();
    endtask

    task finish_run();
      if (model.errors == 0) begin
        $display("%s: %0d data cells out, %0d cells in", test_name, data_out_count, model.counter[CELLS_IN]);
        $display("BENCH PASS");
      end else begin
        $display("%s: %0d errors", test_name, model.errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // Core reset for a number of clk_core cycles
    task core_reset(int length);
      @(negedge bus.clk_core);
      bus.rst_core_n = 1'b0;
      repeat (length) @(negedge bus.clk_core);
      bus.rst_core_n = 1'b1;
    endtask

    task wait_init();
      int waited;
      waited = 0;
      wait_cycles(4);
      while (!(cycle > core_rise + 2 && bus.s_axis_tready)) begin
        wait_cycles(1);
        waited++;
        if (waited > 2000) begin
          model.fail("s_axis_tready not high after the core reset and table walk");
          finish_run();
        end
      end
    endtask

    // Time-sync reset for a number of clk_ts cycles; slot starts near it may or
    // may not count, and the model takes both readings
    task ts_reset(int length, int phase = -1);
      slot_uncertain = 1;
      model.alive_expected = 2;
      wait_ts_cycles(2);
      if (phase >= 0) begin
        bit [31:0] start;
        start = slot_count;
        while (slot_count == start) wait_ts_cycles(1);
        wait_ts_cycles(phase);
      end
      #0.1;
      bus.rst_ts_n = 1'b0;
      wait_ts_cycles(length);
      #0.1;
      bus.rst_ts_n = 1'b1;
      wait_ts_cycles(4);
      wait_cycles(20);
      slot_uncertain = 0;
      model.alive_expected = 1;
    endtask

    // Sender state per source
    bit [15:0] send_next [64];
    int        flow_left [64];
    int        flow_serial [64];
    int        flow_length_max = 6;
    int        relay_percent = 50;
    int        flow_base = 0;

    typedef struct packed {
      logic [15:0] seq;
      logic        first;
      logic        last;
      logic [8:0]  flow;
    } planned_t;

    planned_t block [64][$];

    function planned_t plan_next(int source);
      planned_t p;
      if (flow_left[source] == 0) begin
        flow_left[source] = 1 + $urandom_range(0, flow_length_max - 1);
        flow_serial[source]++;
        p.first = 1;
      end else begin
        p.first = 0;
      end
      flow_left[source]--;
      p.last = flow_left[source] == 0;
      p.flow = 9'((flow_base + source * 8 + flow_serial[source] % 8) % 512);
      p.seq = send_next[source];
      send_next[source]++;
      return p;
    endfunction

    // New block of consecutive cells of one source, sent in shuffled order
    task plan_block(int source, int span);
      planned_t fresh_block [$];
      int size;
      size = 1 + $urandom_range(0, span - 1);
      for (int i = 0; i < size; i++) fresh_block.push_back(plan_next(source));
      fresh_block.shuffle();
      foreach (fresh_block[i]) block[source].push_back(fresh_block[i]);
    endtask

    function bit window_open(int source, bit [15:0] seq);
      bit [15:0] k;
      k = seq - model.head[source];
      return k < 14;
    endfunction

    // Sustained spray over a set of sources with per-source reordering
    task spray(int cells, int first_source, int sources, int span, int backlog = 4,
                         int gap_percent = 0, int stride = 1);
      int sent;
      int stalled;
      sent = 0;
      stalled = 0;
      while (sent < cells && !spray_stop) begin
        int source;
        bit found;
        if (in_queue.size() >= backlog) begin
          wait_cycles(1);
          continue;
        end
        found = 0;
        for (int attempt = 0; attempt < 8 && !found; attempt++) begin
          source = (first_source + stride * $urandom_range(0, sources - 1)) % num_sources;
          if (block[source].size() == 0) plan_block(source, span);
          if (window_open(source, block[source][0].seq)) found = 1;
        end
        if (!found) begin
          wait_cycles(1);
          stalled++;
          if (stalled > 20000) begin
            model.fail("spray stalled on closed windows");
            finish_run();
          end
          continue;
        end
        begin
          planned_t p;
          int gap;
          p = block[source].pop_front();
          gap = ($urandom_range(0, 99) < gap_percent) ? $urandom_range(1, 3) : 0;
          send_data(source, p.seq, p.flow, p.first, p.last, $urandom_range(0, 99) < relay_percent, gap);
        end
        sent++;
      end
    endtask

    // Sends whatever the shuffled blocks still hold, so that no hole is left
    task spray_flush();
      for (int source = 0; source < 64; source++) begin
        while (block[source].size() > 0) begin
          planned_t p;
          while (in_queue.size() >= 4) wait_cycles(1);
          while (!window_open(source, block[source][0].seq)) wait_cycles(1);
          p = block[source].pop_front();
          send_data(source, p.seq, p.flow, p.first, p.last, $urandom_range(0, 99) < relay_percent);
        end
      end
    endtask

    // Closes any open flow of a source with a last cell
    task close_flows(int first_source, int sources, int stride = 1);
      for (int i = 0; i < sources; i++) begin
        int source;
        source = (first_source + stride * i) % num_sources;
        if (flow_left[source] != 0) begin
          flow_left[source] = 1;
          begin
            planned_t p;
            p = plan_next(source);
            while (in_queue.size() >= 4 || !window_open(source, p.seq)) wait_cycles(1);
            send_data(source, p.seq, p.flow, p.first, p.last, 0);
          end
        end
      end
    endtask

    task reset_senders();
      for (int s = 0; s < 64; s++) begin
        send_next[s] = 0;
        flow_left[s] = 0;
        flow_serial[s] = 0;
        block[s].delete();
      end
    endtask

    // Start of every run: both resets, table walk, ID read for the build size
    task start_run(int core_length = 20, int ts_length = 10);
      bit [31:0] id;
      fork
        begin
          repeat (ts_length) @(posedge bus.clk_ts);
          #0.1;
          bus.rst_ts_n = 1'b1;
        end
        begin
          repeat (core_length) @(negedge bus.clk_core);
          bus.rst_core_n = 1'b1;
        end
      join
      slot_running = 1;
      wait_cycles(30);
      slot_uncertain = 0;
      wait_init();
      config_read_value(16'h0000, id);
      if (id[31:8] != 24'h524F42 || id[7:0] < 48 || id[7:0] > 64) begin
        model.fail($sformatf("ID register %h", id));
        finish_run();
      end
      num_sources = id[7:0];
      model.num_sources = num_sources;
      reset_senders();
    endtask

    // Schedule with every source 0 to 7 direct once and relay once in each 8 slots
    task program_schedule_rotation();
      for (int t = 0; t < 256; t++) begin
        bit [31:0] entry;
        entry = 0;
        entry[5:0] = 6'(t % 8);
        entry[13:8] = 6'((t + 3) % 8);
        if (t % 16 == 5) begin
          entry[5:0] = 6'd9;
          entry[13:8] = 6'd9;
        end
        config_write(16'h0100 + t[15:0], entry);
      end
    endtask

    `include "rob_tb_tests.svh"

      task run();
        case (test_name)
          "workload": test_workload();
          "latency": test_latency();
          "single_source": test_single_source();
          "window": test_window();
          "holes": test_holes();
          "config": test_config();
          "backpressure": test_backpressure();
          "malformed": test_malformed();
          "reset_core": test_reset_core();
          "reset_ts": test_reset_ts();
          "reset_both": test_reset_both();
          "idle": test_idle();
          default: model.fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
      endtask

  endclass

endpackage

module rob_tb;
  import rob_ref_pkg::*;
  import rob_tb_pkg::*;

  rob_tb_bus bus ();

  rob dut (
    .clk_core(bus.clk_core),
    .rst_core_n(bus.rst_core_n),
    .clk_ts(bus.clk_ts),
    .rst_ts_n(bus.rst_ts_n),
    .ts_slot_gray(bus.ts_slot_gray),
    .s_axis_tdata(bus.s_axis_tdata),
    .s_axis_tvalid(bus.s_axis_tvalid),
    .s_axis_tready(bus.s_axis_tready),
    .s_axis_tlast(bus.s_axis_tlast),
    .m_axis_tdata(bus.m_axis_tdata),
    .m_axis_tvalid(bus.m_axis_tvalid),
    .m_axis_tready(bus.m_axis_tready),
    .m_axis_tlast(bus.m_axis_tlast),
    .cmp_data(bus.cmp_data),
    .cmp_valid(bus.cmp_valid),
    .cmp_ready(bus.cmp_ready),
    .scan_en(bus.scan_en),
    .scan_mode(bus.scan_mode),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  rob_stimulus stim;
  real period_ns = 1.176;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) bus.clk_core = ~bus.clk_core;
  end

  // clk_ts starts at an odd offset so that its edges drift across clk_core
  initial begin
    #0.37;
    forever #1.6 bus.clk_ts = ~bus.clk_ts;
  end

  // Slot counter in the clk_ts domain
  always @(posedge bus.clk_ts) begin
    if (stim != null && stim.slot_running) begin
      stim.slot_phase++;
      if (stim.slot_jump) begin
        stim.slot_jump = 0;
        stim.slot_phase = 0;
        stim.slot_count = stim.slot_jump_to;
        bus.ts_slot_gray <= stim.slot_count ^ (stim.slot_count >> 1);
      end else if (stim.slot_phase >= stim.slot_period) begin
        stim.slot_phase = 0;
        stim.slot_count = stim.slot_count + 1;
        bus.ts_slot_gray <= stim.slot_count ^ (stim.slot_count >> 1);
        stim.slot_time[stim.slot_count % 1024] = $realtime;
        if (stim.model != null) stim.model.slot_start(stim.slot_count, $realtime, stim.slot_uncertain);
      end
    end
  end

  // Monitors, checks and the input driver
  always @(posedge bus.clk_core) begin
    beat_t next_beat;
    bit    presenting;
    stim.cycle = stim.cycle + 1;
    if (stim.model != null) stim.model.set_time(stim.cycle, $realtime);

    // Reset pin edges as sampled here
    if (!bus.rst_core_n && stim.prev_rst_core) stim.core_fall = stim.cycle;
    if (bus.rst_core_n && !stim.prev_rst_core) stim.core_rise = stim.cycle;
    stim.prev_rst_core = bus.rst_core_n;
    if (!stim.checks_on && stim.core_fall > 0 && stim.cycle > stim.core_fall + 4) stim.checks_on = 1;

    if (stim.checks_on && stim.model != null) begin
      // Ports closed during a core reset and the table walk
      if (stim.in_core_reset_quiet()) begin
        if (bus.s_axis_tready) stim.model.fail("s_axis_tready high during core reset or initialization");
        if (bus.m_axis_tvalid) stim.model.fail("m_axis_tvalid high during core reset or initialization");
        if (bus.cmp_valid) stim.model.fail("cmp_valid high during core reset or initialization");
      end
      if (stim.idle_run_quiet && (bus.m_axis_tvalid || bus.cmp_valid)) stim.model.fail("output activity in an idle fabric");

      // Valid and data held until the handshake
      if (!stim.in_core_reset_window()) begin
        if (stim.prev_m_valid && !stim.prev_m_ready) begin
          if (!bus.m_axis_tvalid) stim.model.fail("m_axis_tvalid dropped before its handshake");
          else if (bus.m_axis_tdata != stim.prev_m_data || bus.m_axis_tlast != stim.prev_m_last)
            stim.model.fail("m_axis_tdata or m_axis_tlast changed before its handshake");
        end
        if (stim.prev_c_valid && !stim.prev_c_ready) begin
          if (!bus.cmp_valid) stim.model.fail("cmp_valid dropped before its handshake");
          else if (bus.cmp_data != stim.prev_c_data) stim.model.fail("cmp_data changed before its handshake");
        end
      end
      stim.prev_m_valid = bus.m_axis_tvalid;
      stim.prev_m_ready = bus.m_axis_tready;
      stim.prev_m_data = bus.m_axis_tdata;
      stim.prev_m_last = bus.m_axis_tlast;
      stim.prev_c_valid = bus.cmp_valid;
      stim.prev_c_ready = bus.cmp_ready;
      stim.prev_c_data = bus.cmp_data;

      if (stim.trace) begin
        if (bus.s_axis_tvalid && bus.s_axis_tready)
          $display("%0d in  %h last %0d", stim.cycle, bus.s_axis_tdata[63:0], bus.s_axis_tlast);
        if (bus.m_axis_tvalid && bus.m_axis_tready)
          $display("%0d out %h last %0d", stim.cycle, bus.m_axis_tdata[63:0], bus.m_axis_tlast);
        if (bus.cmp_valid && bus.cmp_ready) $display("%0d cmp %h", stim.cycle, bus.cmp_data);
      end

      // Input handshake
      if (bus.s_axis_tvalid && bus.s_axis_tready) begin
        stim.model.input_beat(bus.s_axis_tdata, bus.s_axis_tlast);
        if (bus.s_axis_tlast) begin
          stim.in_last_edge = stim.cycle;
          stim.in_last_time = $realtime;
          if (stim.measure_on) stim.in_edges.push_back(stim.cycle);
        end
        stim.in_presenting = 0;
      end

      // Completion records go first so that a record leaving in the same cycle
      // as a new last cell frees its place
      if (bus.cmp_valid && bus.cmp_ready) stim.model.output_record(bus.cmp_data);

      // First cycle of each output cell's beat 0
      if (bus.m_axis_tvalid && !stim.out_have_beat0 && !stim.out_started) begin
        stim.out_started = 1;
        if (bus.m_axis_tdata[3:0] == 4'd1) stim.model.data_start(bus.m_axis_tdata, stim.cycle);
      end

      // Output handshake
      if (bus.m_axis_tvalid && bus.m_axis_tready) begin
        if (!stim.out_have_beat0) begin
          if (bus.m_axis_tlast) stim.model.fail("output cell of one beat");
          stim.out_started = 0;
          stim.out_beat0 = bus.m_axis_tdata;
          stim.out_have_beat0 = 1;
          stim.out_first_edge = stim.cycle;
        end else begin
          stim.out_have_beat0 = 0;
          if (!bus.m_axis_tlast) stim.model.fail("second output beat without tlast");
          stim.out_log.push_back(stim.out_beat0[63:0]);
          if (stim.out_beat0[3:0] == 4'd1) begin
            stim.model.output_cell({bus.m_axis_tdata, stim.out_beat0});
            stim.data_first_edge = stim.out_first_edge;
            stim.data_out_count++;
            stim.last_out_seq[stim.out_beat0[13:8]] = stim.out_beat0[47:32];
            stim.last_out_time[stim.out_beat0[13:8]] = $realtime;
            stim.seen_seq[stim.out_beat0[13:8]].push_back(stim.out_beat0[47:32]);
            if (stim.measure_on) stim.out_edges.push_back(stim.cycle);
          end else if (stim.out_beat0[3:0] == 4'd4) begin
            stim.resp_value[stim.out_beat0[15:8]] = stim.out_beat0[63:32];
            stim.resp_error[stim.out_beat0[15:8]] = stim.out_beat0[4];
            stim.resp_done[stim.out_beat0[15:8]] = 1;
            stim.model.output_response(stim.out_beat0, bus.m_axis_tdata);
          end else begin
            stim.model.fail($sformatf("output cell of type %0d", stim.out_beat0[3:0]));
          end
        end
      end

      if (bus.m_axis_tready && !stim.ready_seen) stim.ready_rise_edge = stim.cycle;
      stim.ready_seen = bus.m_axis_tready;

      stim.model.tick();
      if (stim.measure_on && !bus.m_axis_tvalid && stim.model.head_waiting(16)) stim.idle_with_work++;

      // The reset acts within three cycles of the pin; what was handed over
      // until then counts, the rest is gone
      if (stim.cycle == stim.core_fall + 3) begin
        stim.model.reset_core();
        stim.model.num_sources = stim.num_sources;
        stim.out_have_beat0 = 0;
        stim.out_started = 0;
      end
      if (stim.model.errors >= stim.model.error_limit) stim.finish_run();
    end

    // Next input beat; a presented beat is held whatever the reset does
    presenting = stim.in_presenting;
    if (!presenting && stim.in_queue.size() > 0) begin
      if (stim.in_gap < int'(stim.in_queue[0].gap)) begin
        stim.in_gap++;
      end else begin
        next_beat = stim.in_queue.pop_front();
        stim.in_gap = 0;
        bus.s_axis_tdata <= next_beat.data;
        bus.s_axis_tlast <= next_beat.last;
        presenting = 1;
      end
    end
    stim.in_presenting = presenting;
    bus.s_axis_tvalid <= presenting;

    bus.m_axis_tready <= $urandom_range(0, 99) < stim.out_ready_percent;
    bus.cmp_ready <= $urandom_range(0, 99) < stim.cmp_ready_percent;
  end

  // Run selection and watchdog
  initial begin
    int watchdog_cycles;
    $timeformat(-9, 1, "", 0);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    stim = new(bus, period_ns);
    void'($value$plusargs("test=%s", stim.test_name));
    void'($value$plusargs("seed=%d", stim.seed));
    stim.trace = $test$plusargs("trace");
    void'($urandom(stim.seed));
    watchdog_cycles = 80000;
    fork
      begin
        while (stim.cycle < watchdog_cycles) @(posedge bus.clk_core);
        stim.model.fail($sformatf("watchdog: run %s still going after %0d cycles", stim.test_name, watchdog_cycles));
        stim.finish_run();
      end
    join_none
    stim.run();
  end

endmodule
