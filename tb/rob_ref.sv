`timescale 1ns/1ps
// Reference model of rob at transaction level, from the interface document
package rob_ref_pkg;

  typedef enum int {
    ACCEPT,
    DUPLICATE,
    BEYOND,
    AMBIGUOUS
  } outcome_t;

  // Counter indices, in register order from 0x0010
  localparam int CELLS_IN = 0;
  localparam int CELLS_OUT = 1;
  localparam int DROP_DUPLICATE = 2;
  localparam int DROP_WINDOW = 3;
  localparam int DROP_MALFORMED = 4;
  localparam int DROP_INVALID = 5;
  localparam int CELLS_LOST = 6;
  localparam int RECORDS = 7;
  localparam int CONFIG_CELLS = 8;
  localparam int RELAY_CELLS = 9;
  localparam int COUNTERS = 10;

  typedef struct packed {
    logic [7:0]       tag;
    logic [15:0]      address;
    logic             error;
    logic             write;
    logic             flow_read;
    logic             flow_write;
    logic             config_count;
    logic [31:0]      serial;
    logic [63:0]      request_edge;
    logic [31:0]      low;
    logic [31:0]      high;
    logic [4:0]       choices;
    logic [17:0][31:0] choice;
    logic [31:0]      data;
  } response_t;

  typedef struct packed {
    logic [63:0] record;
    logic [63:0] cell_edge;
  } record_t;

  class rob_ref;

    // Build and bench settings
    int unsigned num_sources = 64;
    real period_ns = 1.176;
    bit strict_loss_timing = 0;
    int errors = 0;
    int error_limit = 20;

    // Latency bounds in core cycles; the RTL is free within them
    int slot_seen_cycles = 16;
    int loss_commit_cycles = 40;
    int loss_output_cycles = 64;

    // Window state
    bit [15:0]  head [64];
    bit [15:0]  bitmap [64];
    bit         marker_valid [64];
    bit [15:0]  marker [64];
    real        marker_at [64];
    bit         fresh [64];
    bit [511:0] slot_cell [64][16];
    real        slot_at [64][16];
    real        release_floor [64];
    real        exclude_floor [64];

    // Heads whose release may have begun before a TRACKER write
    int         orphans [64];
    bit [511:0] orphan_cell [64][2];

    // Hole watch: index 0 is the earliest reading of the slot starts, 1 the latest
    bit         hole [64];
    real        open_min [64];
    real        open_max [64];
    real        exclude_to [64];
    bit         seen_direct [2][64];
    bit         seen_relay [2][64];
    bit         armed [2][64];
    int         countdown [2][64];
    bit         expired [2][64];
    real        expired_at [2][64];
    bit [31:0]  expired_slot [2][64];
    bit         late_reported [64];

    // Slot starts as driven by the bench
    int         history_size = 0;
    bit [31:0]  history_slot [256];
    real        history_time [256];
    bit         history_uncertain [256];

    // Programmable state
    bit [7:0]   margin;
    bit [31:0]  schedule [256];
    bit [63:0]  flow_entry [512];

    // Counters, exact at quiescent points
    bit [31:0]  counter [COUNTERS];

    // Configuration answers
    response_t  responses [$];
    longint     request_serial = 0;
    longint     clear_serial = -1;
    longint     pending_at_clear = 0;
    longint     answered_since_clear = 0;

    // Completion records
    record_t    records [$];

    // Framing state of the input stream
    int         frame_state = 0;
    bit [255:0] frame_beat0;

    longint     edge_now = 0;
    real        time_now = 0.0;

    function new();
      reset_core();
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH ERROR at %0t ns (cycle %0d): %s", $realtime, edge_now, text);
    endfunction

    // Core reset: every source fresh with E = 0, tables cleared
    function void reset_core();
      for (int s = 0; s < 64; s++) begin
        head[s] = 0;
        bitmap[s] = 0;
        marker_valid[s] = 0;
        marker[s] = 0;
        fresh[s] = 1;
        release_floor[s] = 0.0;
        exclude_floor[s] = 0.0;
        race_open[s] = 0;
        race_ahead[s] = 0;
        void_open[s] = 0;
        orphans[s] = 0;
        hole[s] = 0;
        late_reported[s] = 0;
        head_reported[s] = 0;
        clear_passes(s);
      end
      margin = 8;
      for (int t = 0; t < 256; t++) schedule[t] = 0;
      for (int f = 0; f < 512; f++) flow_entry[f] = 0;
      for (int c = 0; c < COUNTERS; c++) counter[c] = 0;
      responses.delete();
      records.delete();
      request_serial = 0;
      clear_serial = -1;
      pending_at_clear = 0;
      answered_since_clear = 0;
      frame_state = 0;
    endfunction

    function void set_time(longint edge_number, real now);
      edge_now = edge_number;
      time_now = now;
    endfunction

    function real cycles_ns(int cycles);
      return cycles * period_ns;
    endfunction

    // Window classification of one state
    function outcome_t classify_state(bit [15:0] e, bit [15:0] b, bit is_fresh, bit [15:0] q);
      bit [15:0] k;
      k = q - e;
      if (k < 16 && !b[k[3:0]]) return ACCEPT;
      if (k < 16) return DUPLICATE;
      if (is_fresh) return BEYOND;
      if (k < 16'h8000) return BEYOND;
      return DUPLICATE;
    endfunction

    function bit [15:0] first_present(bit [15:0] b);
      for (int i = 0; i < 16; i++) if (b[i]) return i[15:0];
      return 16;
    endfunction

    function bit has_hole(int s);
      return !bitmap[s][0] && (bitmap[s] != 0 || marker_valid[s]);
    endfunction

    // A marker that the head has come within 16 of, or passed, is cleared
    function bit marker_stale(bit [15:0] d, bit [15:0] e);
      bit [15:0] distance;
      distance = d - e;
      return distance < 16 || distance >= 16'h8000;
    endfunction

    function void check_marker(int s);
      if (marker_valid[s] && !fresh[s] && marker_stale(marker[s], head[s])) marker_valid[s] = 0;
    endfunction

    // States that the engine may already have reached: releases in flight and at
    // most one loss skip whose earliest deadline has passed
    function outcome_t classify(int s, bit [15:0] q, output bit [31:0] states [18], output int count);
      bit [15:0] e;
      bit [15:0] b;
      bit        mv;
      bit [15:0] d;
      bit        skipped;
      bit        f;
      outcome_t  first_outcome;
      outcome_t  outcome;
      bit        ambiguous;
      e = head[s];
      b = bitmap[s];
      mv = marker_valid[s];
      d = marker[s];
      f = fresh[s];
      skipped = 0;
      ambiguous = 0;
      count = 0;
      first_outcome = classify_state(e, b, f, q);
      forever begin
        outcome = classify_state(e, b, f, q);
        if (outcome != first_outcome) ambiguous = 1;
        if (count < 18) states[count] = {b, e};
        count++;
        if (b[0]) begin
          e = e + 1;
          b = b >> 1;
        end else if (!skipped && hole[s] && expired[0][s] && !b[0] && (b != 0 || mv)) begin
          skipped = 1;
          f = 0;
          if (b != 0) begin
            bit [15:0] p;
            p = first_present(b);
            e = e + p;
            b = b >> p;
          end else begin
            e = d + 1;
            mv = 0;
          end
        end else begin
          break;
        end
        if (mv && !f && marker_stale(d, e)) mv = 0;
        if (count >= 17) break;
      end
      if (count > 18) count = 18;
      return ambiguous ? AMBIGUOUS : first_outcome;
    endfunction

    // Hole watch
    function bit counted(int variant, int s, real at, bit uncertain);
      if (at <= exclude_to[s]) return 0;
      if (variant == 0) return at > open_min[s] - cycles_ns(slot_seen_cycles);
      return !uncertain && at > open_max[s] + cycles_ns(slot_seen_cycles);
    endfunction

    function void watch_slot(int variant, int s, bit [31:0] slot, real at);
      bit [31:0] entry;
      if (expired[variant][s]) return;
      entry = schedule[slot[7:0]];
      if (!armed[variant][s]) begin
        if (entry[5:0] == s[5:0]) seen_direct[variant][s] = 1;
        if (entry[13:8] == s[5:0]) seen_relay[variant][s] = 1;
        if (seen_direct[variant][s] && seen_relay[variant][s]) begin
          armed[variant][s] = 1;
          countdown[variant][s] = int'(margin) + 1;
        end
      end else begin
        countdown[variant][s]--;
        if (countdown[variant][s] == 0) begin
          expired[variant][s] = 1;
          expired_at[variant][s] = at;
          expired_slot[variant][s] = slot;
        end
      end
    endfunction

    function void open_watch(int s, real earliest, real latest, real exclude);
      hole[s] = 1;
      open_min[s] = earliest;
      open_max[s] = latest;
      exclude_to[s] = exclude;
      late_reported[s] = 0;
      for (int v = 0; v < 2; v++) begin
        seen_direct[v][s] = 0;
        seen_relay[v][s] = 0;
        armed[v][s] = 0;
        countdown[v][s] = 0;
        expired[v][s] = 0;
      end
      for (int i = 0; i < history_size; i++) begin
        int index;
        index = i;
        for (int v = 0; v < 2; v++) begin
          if (counted(v, s, history_time[index], history_uncertain[index])) begin
            watch_slot(v, s, history_slot[index], history_time[index]);
          end
        end
      end
    endfunction

    // Earliest time at which the present cells or the marker could make a hole
    function real condition_time(int s);
      real at;
      at = 1.0e30;
      for (int i = 1; i < 16; i++) begin
        if (bitmap[s][i] && slot_at[s][(head[s] + i) % 16] < at) at = slot_at[s][(head[s] + i) % 16];
      end
      if (marker_valid[s] && marker_at[s] < at) at = marker_at[s];
      return at;
    endfunction

    function void update_hole(int s, real earliest, real latest, real exclude, bit head_moved);
      if (has_hole(s)) begin
        if (!hole[s] || head_moved) open_watch(s, earliest, latest, exclude);
      end else begin
        hole[s] = 0;
      end
    endfunction

    // A slot start seen at the bench's slot-counter output
    function void slot_start(bit [31:0] slot, real at, bit uncertain);
      if (history_size == 256) begin
        for (int i = 0; i < 255; i++) begin
          history_slot[i] = history_slot[i + 1];
          history_time[i] = history_time[i + 1];
          history_uncertain[i] = history_uncertain[i + 1];
        end
        history_size = 255;
      end
      history_slot[history_size] = slot;
      history_time[history_size] = at;
      history_uncertain[history_size] = uncertain;
      history_size++;
      for (int s = 0; s < 64; s++) begin
        if (!hole[s]) continue;
        for (int v = 0; v < 2; v++) begin
          if (counted(v, s, at, uncertain)) watch_slot(v, s, slot, at);
        end
      end
    endfunction

    // Loss skip of source s, to the first present cell or past the marker
    function void skip(int s);
      bit [15:0] lost;
      if (bitmap[s] != 0) begin
        bit [15:0] p;
        p = first_present(bitmap[s]);
        lost = p;
        head[s] = head[s] + p;
        bitmap[s] = bitmap[s] >> p;
      end else begin
        lost = marker[s] + 1 - head[s];
        head[s] = marker[s] + 1;
        marker_valid[s] = 0;
      end
      counter[CELLS_LOST] += lost;
      fresh[s] = 0;
      check_marker(s);
      if (expired_at[0][s] > release_floor[s]) release_floor[s] = expired_at[0][s];
      if (expired_at[0][s] > exclude_floor[s]) exclude_floor[s] = expired_at[0][s];
      hole[s] = 0;
    endfunction

    // A present head cell must leave within this many cycles
    int head_wait_cycles = 3000;
    bit head_reported [64];

    // Round-robin fairness, counted in cells seen on the output. When a head
    // cell arrives, up to five cells may already be granted ahead of it (the
    // four egress cell slots and one whose last beat moves at that edge), and
    // one more grant can go out before its bitmap write reaches the arbiter.
    // After those six cells, round robin grants every other requesting source
    // at most once before the waiting head, so a second pass by one source is
    // an error and a head waits for at most 6 + 63 = 69 other cells.
    localparam int WAIT_IN_FLIGHT = 6;
    int         pass_count [64][64];
    int         wait_count [64];
    int         fairness_errors = 0;
    int         longest_wait = 0;

    function void clear_passes(int s);
      wait_count[s] = 0;
      for (int x = 0; x < 64; x++) pass_count[s][x] = 0;
    endfunction

    // A cell of source x leaves: it passes every head that is waiting
    function void count_passes(int x);
      for (int s = 0; s < num_sources; s++) begin
        if (s == x || !bitmap[s][0]) continue;
        wait_count[s]++;
        if (wait_count[s] > longest_wait) longest_wait = wait_count[s];
        if (wait_count[s] <= WAIT_IN_FLIGHT) continue;
        pass_count[s][x]++;
        if (pass_count[s][x] == 2) begin
          fairness_errors++;
          if (fairness_errors <= 3) begin
            fail($sformatf("round robin: head %0d of source %0d passed twice by source %0d, %0d other cells so far",
                           head[s], s, x, wait_count[s]));
          end
        end
      end
      clear_passes(x);
    endfunction

    // Called once per core cycle
    function void tick();
      for (int s = 0; s < num_sources; s++) begin
        if (bitmap[s][0] && !head_reported[s]) begin
          real since;
          since = slot_at[s][head[s][3:0]];
          if (release_floor[s] > since) since = release_floor[s];
          if (time_now > since + cycles_ns(head_wait_cycles)) begin
            head_reported[s] = 1;
            fail($sformatf("source %0d: head cell %0d present for %0d cycles and not released",
                           s, head[s], head_wait_cycles));
          end
        end
      end
      for (int s = 0; s < num_sources; s++) begin
        if (!hole[s] || !expired[1][s]) continue;
        if (bitmap[s] == 0 && marker_valid[s]) begin
          if (time_now >= expired_at[1][s] + cycles_ns(loss_commit_cycles)) begin
            skip(s);
            update_hole(s, release_floor[s], time_now, exclude_floor[s], 1);
          end
        end else if (strict_loss_timing && !late_reported[s]
                     && time_now >= expired_at[1][s] + cycles_ns(loss_output_cycles)) begin
          late_reported[s] = 1;
          fail($sformatf("source %0d: hole at sequence %0d not declared lost by its deadline (slot %0d started at %0t ns)",
                         s, head[s], expired_slot[1][s], expired_at[1][s]));
        end
      end
    endfunction

    // Increments made by arrivals in the last few cycles; a counter read right
    // behind them may or may not include them
    longint recent_edge [$];
    int     recent_index [$];

    function void count_up(int index, int amount = 1);
      counter[index] += amount;
      if (index != CELLS_OUT && index != RECORDS && index != CELLS_LOST && index != CONFIG_CELLS) begin
        recent_edge.push_back(edge_now);
        recent_index.push_back(index);
        if (recent_edge.size() > 64) begin
          void'(recent_edge.pop_front());
          void'(recent_index.pop_front());
        end
      end
    endfunction

    function int recent_count(int index);
      int total;
      total = 0;
      foreach (recent_edge[i]) begin
        if (recent_index[i] == index && recent_edge[i] + 8 >= edge_now) total++;
      end
      return total;
    endfunction

    // Input framing on tlast
    function void input_beat(bit [255:0] data, bit last);
      case (frame_state)
        0: begin
          if (last) begin
            count_up(DROP_MALFORMED);
          end else begin
            frame_beat0 = data;
            frame_state = 1;
          end
        end
        1: begin
          if (last) begin
            frame_state = 0;
            input_cell(frame_beat0, data);
          end else begin
            count_up(DROP_MALFORMED);
            frame_state = 2;
          end
        end
        default: begin
          if (last) frame_state = 0;
        end
      endcase
    endfunction

    function void input_cell(bit [255:0] beat0, bit [255:0] beat1);
      case (beat0[3:0])
        4'd1: data_cell({beat1, beat0});
        4'd2, 4'd3: config_request(beat0);
        default: count_up(DROP_INVALID);
      endcase
    endfunction

    // Set by a directed case that sends a cell whose outcome depends on release timing
    bit allow_race = 0;
    int race_pairs = 0;
    bit race_open [64];
    bit [511:0] race_cell [64];
    bit race_ahead [64];

    // Set by a directed case whose head cell may land before or after the
    // commit of a loss skip; the next output cell of the source decides
    bit  allow_void = 0;
    bit  void_open [64];
    bit [511:0] void_cell [64];
    real void_expired_at [64];

    // One cell whose outcome a directed case fixes
    int        forced_source = -1;
    bit [15:0] forced_seq;
    outcome_t  forced_outcome;

    function void data_cell(bit [511:0] data);
      int        s;
      bit [15:0] q;
      bit [15:0] k;
      outcome_t  outcome;
      bit [31:0] states [18];
      int        count;
      bit        was_fresh;
      s = data[13:8];
      q = data[47:32];
      if (s >= num_sources) begin
        count_up(DROP_INVALID);
        return;
      end
      if (race_open[s] && data == race_cell[s]) begin
        // Second copy of a race cell: one of the two copies is dropped, beyond
        // the window or as a duplicate, and the counter check allows either.
        race_open[s] = 0;
        return;
      end
      outcome = classify(s, q, states, count);
      was_fresh = 0;
      if (s == forced_source && q == forced_seq) begin
        forced_source = -1;
        outcome = forced_outcome;
      end else if (outcome == AMBIGUOUS) begin
        if (allow_void && q == head[s] && !bitmap[s][0] && hole[s] && expired[0][s]) begin
          // Taken as accepted: a head that arrives before the skip commits
          // voids it, one that arrives after is a duplicate
          outcome = ACCEPT;
          void_open[s] = 1;
          void_cell[s] = data;
          void_expired_at[s] = expired_at[0][s];
        end else if (allow_race) begin
          // Taken as accepted; the directed case sends the same cell again so
          // that one of the two copies is dropped whichever way the race went.
          outcome = ACCEPT;
          race_pairs++;
          race_open[s] = 1;
          race_cell[s] = data;
        end else begin
          fail($sformatf("stimulus race: source %0d sequence %0d classed differently by release timing (E %0d B %h)",
                         s, q, head[s], bitmap[s]));
          outcome = classify_state(head[s], bitmap[s], fresh[s], q);
        end
      end
      k = q - head[s];
      case (outcome)
        ACCEPT: begin
          if (k >= 16) begin
            // Race cell sixteen ahead of a head in flight: kept aside until the
            // model sees that head leave, because both map to one buffer slot.
            if (k != 16 || !race_open[s] || race_ahead[s]) begin
              fail($sformatf("bench: race cell of source %0d sequence %0d lies outside the model window", s, q));
              return;
            end
            race_ahead[s] = 1;
            fresh[s] = 0;
            count_up(CELLS_IN);
            if (data[4]) count_up(RELAY_CELLS);
            return;
          end
          if (k == 0) clear_passes(s);
          bitmap[s][k[3:0]] = 1;
          slot_cell[s][q[3:0]] = data;
          slot_at[s][q[3:0]] = time_now;
          was_fresh = fresh[s];
          fresh[s] = 0;
          if (was_fresh) check_marker(s);
          count_up(CELLS_IN);
          if (data[4]) count_up(RELAY_CELLS);
        end
        DUPLICATE: begin
          count_up(DROP_DUPLICATE);
        end
        default: begin
          count_up(DROP_WINDOW);
          if (!marker_valid[s] || fresh[s] || bit'((q - marker[s]) < 16'h8000)) begin
            marker[s] = q;
            marker_at[s] = time_now;
          end
          marker_valid[s] = 1;
        end
      endcase

      // The first cell accepted after a core reset restarts the hole watch
      update_hole(s, time_now, time_now + cycles_ns(4), exclude_floor[s], was_fresh);
    endfunction

    // Flow entry update at the last output beat of a data cell
    function void flow_update(bit [511:0] data);
      bit [8:0]  f;
      bit [63:0] entry;
      f = data[24:16];
      entry = flow_entry[f];
      if (data[5]) begin
        entry = 0;
        entry[31:0] = 1;
        entry[47:32] = data[47:32];
        entry[53:48] = data[13:8];
        entry[63] = 1;
      end else begin
        entry[31:0] = entry[31:0] + 1;
      end
      if (data[6]) begin
        record_t r;
        r.record = 0;
        r.record[8:0] = f;
        r.record[14:9] = data[13:8];
        r.record[15] = entry[63];
        r.record[31:16] = entry[63] ? entry[47:32] : 16'h0;
        r.record[63:32] = entry[31:0];
        r.cell_edge = edge_now;
        records.push_back(r);
        if (records.size() > 8) begin
          fail($sformatf("%0d completion records outstanding, the block holds eight", records.size()));
        end
        entry = 0;
      end
      flow_entry[f] = entry;
    endfunction

    function string cell_text(bit [511:0] data);
      return $sformatf("source %0d seq %0d flow %0d first %0d last %0d path %0d",
                       data[13:8], data[47:32], data[24:16], data[5], data[6], data[4]);
    endfunction

    // A data cell seen on the output stream (last beat moved)
    function void output_cell(bit [511:0] data);
      int        s;
      bit [15:0] q;
      s = data[13:8];
      q = data[47:32];
      if (s >= num_sources) begin
        fail($sformatf("output cell of source %0d, outside the build", s));
        return;
      end
      count_passes(s);
      if (orphans[s] > 0 && data == orphan_cell[s][0]) begin
        orphan_cell[s][0] = orphan_cell[s][1];
        orphans[s]--;
        count_up(CELLS_OUT);
        flow_update(data);
        return;
      end
      if (void_open[s]) begin
        void_open[s] = 0;
        if (data != void_cell[s]) begin
          // The skip committed first, so the head cell was a duplicate
          bitmap[s][0] = 0;
          counter[CELLS_IN]--;
          if (void_cell[s][4]) counter[RELAY_CELLS]--;
          counter[DROP_DUPLICATE]++;
          hole[s] = 1;
          expired[0][s] = 1;
          expired_at[0][s] = void_expired_at[s];
        end
      end
      if (!bitmap[s][0] && hole[s] && bitmap[s] != 0 && q == head[s] + first_present(bitmap[s])) begin
        if (!expired[0][s]) begin
          fail($sformatf("source %0d: hole at sequence %0d skipped before its deadline, %s",
                         s, head[s], cell_text(data)));
        end
        skip(s);
      end
      if (!bitmap[s][0] || q != head[s]) begin
        fail($sformatf("unexpected output cell %s; expected head %0d, bitmap %h, hole %0d",
                       cell_text(data), head[s], bitmap[s], hole[s]));
        return;
      end
      if (data != slot_cell[s][q[3:0]]) begin
        fail($sformatf("output cell content differs from the input cell, %s", cell_text(data)));
        for (int w = 0; w < 16; w++) begin
          if (data[32 * w +: 32] != slot_cell[s][q[3:0]][32 * w +: 32]) begin
            $display("  word %0d: seen %h expected %h", w, data[32 * w +: 32], slot_cell[s][q[3:0]][32 * w +: 32]);
          end
        end
      end
      if (slot_at[s][q[3:0]] > release_floor[s]) release_floor[s] = slot_at[s][q[3:0]];
      head[s] = head[s] + 1;
      bitmap[s] = bitmap[s] >> 1;
      if (race_ahead[s] && race_cell[s][47:32] == head[s] + 15) begin
        race_ahead[s] = 0;
        bitmap[s][15] = 1;
        slot_cell[s][race_cell[s][35:32]] = race_cell[s];
        slot_at[s][race_cell[s][35:32]] = time_now;
      end
      check_marker(s);
      count_up(CELLS_OUT);
      flow_update(data);
      begin
        real floor_at;
        floor_at = release_floor[s];
        if (condition_time(s) > floor_at) floor_at = condition_time(s);
        update_hole(s, floor_at, time_now + cycles_ns(4), exclude_floor[s], 1);
      end
    endfunction

    // Completion record seen on cmp_data
    function void output_record(bit [63:0] data);
      record_t r;
      if (records.size() == 0) begin
        fail($sformatf("completion record %h without a released last cell", data));
        return;
      end
      r = records.pop_front();
      if (edge_now <= r.cell_edge) begin
        fail($sformatf("completion record %h left before its last cell's last beat", data));
      end
      if (data != r.record) begin
        fail($sformatf("completion record %h, expected %h (flow %0d)", data, r.record, r.record[8:0]));
      end
      count_up(RECORDS);
    endfunction

    // Number of releases and skips that may be in flight, for counter ranges
    function int releasable();
      int total;
      total = 0;
      for (int s = 0; s < num_sources; s++) begin
        for (int i = 0; i < 16; i++) begin
          if (bitmap[s][i]) total++;
        end
        total += orphans[s];
      end
      return total;
    endfunction

    function int lost_in_flight();
      int total;
      total = 0;
      for (int s = 0; s < num_sources; s++) begin
        if (hole[s] && expired[0][s]) begin
          if (bitmap[s] != 0) total += first_present(bitmap[s]);
          else total += int'(16'(marker[s] + 16'd1 - head[s]));
        end
      end
      return total;
    endfunction

    // Some head cell has waited at least this long, so the engine could send it
    function bit head_waiting(int cycles);
      for (int s = 0; s < num_sources; s++) begin
        if (bitmap[s][0] && time_now - slot_at[s][head[s][3:0]] > cycles_ns(cycles)) return 1;
      end
      return 0;
    endfunction

    function bit any_hole();
      for (int s = 0; s < num_sources; s++) if (has_hole(s)) return 1;
      return 0;
    endfunction

    // Whether some source may be in a different hole state in the engine
    function bit hole_state_uncertain();
      for (int s = 0; s < num_sources; s++) begin
        if (bitmap[s][0] || orphans[s] > 0) return 1;
        if (hole[s] && expired[0][s]) return 1;
      end
      return 0;
    endfunction

    // Alive flag expected in STATUS[1]: 1, 0, or 2 for either
    int alive_expected = 1;

    function void config_request(bit [255:0] beat0);
      response_t r;
      bit        write;
      bit [15:0] address;
      bit [31:0] data;
      write = beat0[3:0] == 4'd2;
      address = beat0[31:16];
      data = beat0[63:32];
      r = '0;
      r.tag = beat0[15:8];
      r.address = address;
      r.write = write;
      r.serial = request_serial[31:0];
      r.request_edge = edge_now;
      r.low = write ? data : 0;
      r.high = r.low;
      request_serial++;
      if (address == 16'h0000) begin
        if (write) r.error = 1;
        else begin
          r.low = {24'h524F42, num_sources[7:0]};
          r.high = r.low;
        end
      end else if (address == 16'h0001) begin
        if (write) margin = data[7:0];
        else begin
          r.low = {24'h0, margin};
          r.high = r.low;
        end
      end else if (address == 16'h0002) begin
        if (write) r.error = 1;
        else begin
          for (int alive = 0; alive < 2; alive++) begin
            for (int open = 0; open < 2; open++) begin
              if (alive_expected != 2 && alive != alive_expected) continue;
              if (!hole_state_uncertain() && open != int'(any_hole())) continue;
              r.choice[r.choices] = {29'h0, open[0], alive[0], 1'b1};
              r.choices++;
            end
          end
        end
      end else if (address >= 16'h0010 && address <= 16'h0019) begin
        int index;
        index = address - 16'h0010;
        if (write) begin
          if (index == CONFIG_CELLS) begin
            clear_serial = r.serial;
            pending_at_clear = responses.size();
            answered_since_clear = 0;
          end
          counter[index] = 0;
        end else if (index == CONFIG_CELLS) begin
          r.config_count = 1;
          r.low = answered_since_clear[31:0];
          r.high = r.serial - clear_serial + 1 + pending_at_clear;
          if (clear_serial < 0) r.high = r.serial + 1;
        end else begin
          r.low = counter[index] - recent_count(index);
          r.high = counter[index];
          if (index == CELLS_OUT) r.high = counter[index] + releasable();
          if (index == RECORDS) r.high = counter[index] + records.size() + releasable();
          if (index == CELLS_LOST) r.high = counter[index] + lost_in_flight();
          if (index == DROP_WINDOW || index == DROP_DUPLICATE) r.high = counter[index] + race_pairs;
        end
      end else if (address >= 16'h0100 && address <= 16'h01FF) begin
        if (write) schedule[address[7:0]] = data;
        else begin
          r.low = schedule[address[7:0]];
          r.high = r.low;
        end
      end else if (address >= 16'h0400 && address <= 16'h07FF) begin
        if (write) r.flow_write = 1;
        else r.flow_read = 1;
      end else if (address >= 16'h1000 && address < 16'h1000 + num_sources) begin
        int s;
        s = address - 16'h1000;
        if (write) begin
          orphans[s] = 0;
          if (bitmap[s][0]) begin
            orphan_cell[s][0] = slot_cell[s][head[s][3:0]];
            orphans[s] = 1;
            if (bitmap[s][1]) begin
              orphan_cell[s][1] = slot_cell[s][(head[s] + 1) % 16];
              orphans[s] = 2;
            end
          end
          head[s] = data[15:0];
          void_open[s] = 0;
          clear_passes(s);
          bitmap[s] = 0;
          marker_valid[s] = 0;
          fresh[s] = 0;
          hole[s] = 0;
        end else begin
          bit [31:0] states [18];
          int        count;
          void'(classify(s, 16'h0, states, count));
          r.choices = count[4:0];
          for (int i = 0; i < count; i++) r.choice[i] = states[i];
        end
      end else begin
        r.error = 1;
      end
      if (r.error) begin
        r.low = 0;
        r.high = 0;
        r.choices = 0;
      end
      responses.push_back(r);
    endfunction

    function bit [31:0] flow_word(bit [63:0] entry, bit half);
      return half ? entry[63:32] : entry[31:0];
    endfunction

    // A response goes ahead of every data cell whose first beat is not valid
    // on m_axis by the cycle after its request's W cycle. With beat 1 of the
    // request taken at edge L, W ends at edge L + 1, so a data cell first seen
    // valid at edge L + 3 or later must wait for every response still owed.
    localparam int RESPONSE_AHEAD_EDGES = 2;
    int order_errors = 0;

    function void data_start(bit [255:0] beat0, longint start_edge);
      foreach (responses[i]) begin
        if (start_edge > longint'(responses[i].request_edge) + RESPONSE_AHEAD_EDGES) begin
          order_errors++;
          if (order_errors <= 3) begin
            fail($sformatf("data cell of source %0d seq %0d started at cycle %0d, ahead of the response to address %h (tag %h) requested at cycle %0d",
                           beat0[13:8], beat0[47:32], start_edge, responses[i].address, responses[i].tag,
                           responses[i].request_edge));
          end
          break;
        end
      end
    endfunction

    // Response cell seen on the output stream
    function void output_response(bit [255:0] beat0, bit [255:0] beat1);
      response_t r;
      bit [31:0] data;
      bit        ok;
      if (responses.size() == 0) begin
        fail($sformatf("response cell %h without a request", beat0[63:0]));
        return;
      end
      r = responses.pop_front();
      data = beat0[63:32];
      if (beat0[255:64] != 0 || beat1 != 0 || beat0[7:5] != 0) begin
        fail($sformatf("response to address %h has bits set outside its fields", r.address));
      end
      if (beat0[15:8] != r.tag || beat0[31:16] != r.address || beat0[4] != r.error) begin
        fail($sformatf("response tag %h address %h error %0d, expected tag %h address %h error %0d",
                       beat0[15:8], beat0[31:16], beat0[4], r.tag, r.address, r.error));
      end
      if (r.flow_write) begin
        int f;
        f = (r.address - 16'h0400) >> 1;
        flow_entry[f] = 0;
        ok = data == r.low;
      end else if (r.flow_read) begin
        int f;
        f = (r.address - 16'h0400) >> 1;
        // The entry as every data cell whose last beat moved before this
        // response left it, and no later one
        r.low = flow_word(flow_entry[f], r.address[0]);
        r.high = r.low;
        ok = data == r.low;
      end else if (r.choices != 0) begin
        ok = 0;
        for (int i = 0; i < r.choices; i++) if (data == r.choice[i]) ok = 1;
      end else begin
        ok = data >= r.low && data <= r.high;
      end
      if (!ok) begin
        if (r.choices != 0)
          fail($sformatf("response data %h for address %h, expected one of %0d values, first %h",
                         data, r.address, r.choices, r.choice[0]));
        else
          fail($sformatf("response data %h for address %h, expected %h to %h",
                         data, r.address, r.low, r.high));
      end
      if (longint'(r.serial) > clear_serial) answered_since_clear++;
      count_up(CONFIG_CELLS);
    endfunction

    // Nothing left to release, answer or report
    function bit drained();
      if (responses.size() != 0 || records.size() != 0) return 0;
      for (int s = 0; s < num_sources; s++) begin
        if (bitmap[s] != 0 || race_ahead[s]) return 0;
      end
      return 1;
    endfunction

    function void report_pending();
      for (int s = 0; s < num_sources; s++) begin
        if (bitmap[s] != 0) begin
          $display("  source %0d: head %0d bitmap %h hole %0d", s, head[s], bitmap[s], hole[s]);
        end
      end
      if (responses.size() != 0) $display("  %0d responses outstanding", responses.size());
      if (records.size() != 0) $display("  %0d records outstanding", records.size());
    endfunction

  endclass

endpackage
