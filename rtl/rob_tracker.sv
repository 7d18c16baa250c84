// Per-source sequence tracker. Each source keeps its expected sequence number,
// presence bitmap, drop marker and fresh flag in flops behind its own clock
// gate. An arriving cell reads its entry in cycle R and is classed in cycle W
// against the entry corrected for any release or skip of that source that
// commits at the R or W edge. Releases commit at the macro read edge (rd_fire)
// and skips two cycles after their grant, through one shared commit bus.
module rob_tracker #(
  parameter int NUM_SOURCES = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // arrival and configuration, cycle R and W
  input  logic [5:0]                    hdr_index,
  input  logic [15:0]                   hdr_seq,
  input  logic                          beat1_wait,
  input  logic                          arr_valid,
  input  logic                          trk_cfg_valid,
  input  logic                          trk_cfg_write,
  input  logic [15:0]                   trk_cfg_wdata,
  output logic                          wr_en,
  output logic [31:0]                   trk_cfg_rdata,

  // release and skip
  output logic [NUM_SOURCES-1:0]        release_request,
  output logic [NUM_SOURCES-1:0][3:0]   release_slot,
  output logic [NUM_SOURCES-1:0]        skip_request,
  input  logic                          rd_req,
  input  logic [5:0]                    rd_source,
  input  logic [NUM_SOURCES-1:0]        grant_onehot,
  input  logic                          skip_grant,
  input  logic                          rd_fire,

  // hole timer
  output logic [NUM_SOURCES-1:0]        hole_open,
  output logic [NUM_SOURCES-1:0]        hole_restart,
  input  logic [NUM_SOURCES-1:0]        hole_lost,

  // statistics
  output logic                          stat_accept,
  output logic                          stat_duplicate,
  output logic                          stat_window,
  output logic                          stat_lost,
  output logic [16:0]                   stat_lost_count
);

  typedef struct packed {
    logic        fresh;
    logic        marker_valid;
    logic [15:0] marker;
    logic [15:0] bitmap;
    logic [15:0] expected;
  } entry_t;

  // what the shared read port and the commit bus carry
  typedef struct packed {
    logic        marker_valid;
    logic [15:0] marker;
    logic [15:0] bitmap;
    logic [15:0] expected;
  } view_t;

  typedef struct packed {
    logic        clear_fresh;
    logic        marker_valid;
    logic [15:0] bitmap;
    logic [15:0] expected;
  } commit_t;

  // fresh, head 0, nothing present
  localparam entry_t ENTRY_RESET = {1'b1, 1'b0, 16'd0, 16'd0, 16'd0};

  // The distance d, taken after the head moves on by shift, lies behind the
  // head ((d - shift) mod 2^16 >= 2^15). Written on the bits of d so that no
  // subtractor sits behind the one that forms d.
  function automatic logic behind(input logic [15:0] distance, input logic [3:0] shift);
    logic low_under;
    low_under = distance[3:0] < shift;
    behind = (distance[15:4] == 12'd0 && low_under) || (distance[15] && !(distance[14:4] == 11'd0 && low_under));
  endfunction

  // The offset k0 against the old head lies inside the window after the head
  // moves on by shift.
  function automatic logic window_hit(input logic [15:0] offset, input logic [3:0] shift);
    logic [5:0] low;
    logic [5:0] lower_bound;
    low = {1'b0, offset[4:0]};
    lower_bound = {2'b00, shift};
    window_hit = offset[15:5] == 11'd0 && low >= lower_bound && low < lower_bound + 6'd16;
  endfunction

  // minuend - subtrahend - borrow as a Kogge-Stone prefix, because these
  // differences sit right behind the 64-entry read in R
  function automatic logic [15:0] subtract(input logic [15:0] minuend, input logic [15:0] subtrahend, input logic borrow);
    logic [15:0] propagate_bits;
    logic [15:0] carry_generate;
    logic [15:0] carry_propagate;
    propagate_bits = minuend ^ ~subtrahend;
    carry_generate = minuend & ~subtrahend;
    carry_generate[0] = carry_generate[0] | (propagate_bits[0] & ~borrow);
    carry_propagate = propagate_bits;
    for (int level = 0; level < 4; level++) begin
      carry_generate = carry_generate | (carry_propagate & (carry_generate << (1 << level)));
      carry_propagate = carry_propagate & (carry_propagate << (1 << level));
    end
    subtract = propagate_bits ^ {carry_generate[14:0], ~borrow};
  endfunction

  // expected + shift with the upper increment formed beside the low sum
  function automatic logic [15:0] advance(input logic [15:0] expected, input logic [3:0] shift);
    logic [4:0]  low;
    logic [11:0] upper_next;
    low = {1'b0, expected[3:0]} + {1'b0, shift};
    upper_next = expected[15:4] + 12'd1;
    advance = {low[4] ? upper_next : expected[15:4], low[3:0]};
  endfunction

  // Trailing zeros of a bitmap whose bit 0 is clear
  function automatic logic [3:0] first_present(input logic [15:0] bitmap);
    first_present = 4'd0;
    for (int i = 15; i >= 1; i--) begin
      if (bitmap[i]) begin
        first_present = 4'(i);
      end
    end
  endfunction

  entry_t entry_q [NUM_SOURCES];
  logic [NUM_SOURCES-1:0] entry_enable;
  logic [NUM_SOURCES-1:0] entry_clk;
  logic                   gate_reset_q;
  logic                   event_active;
  logic                   event_q;
  logic                   event_enable;

  // in-flight release
  logic                   held_q;
  logic [NUM_SOURCES-1:0] held_onehot_q;
  logic [5:0]             held_source_q;
  logic                   kill_q;
  logic                   pending_valid;
  logic [NUM_SOURCES-1:0] pending_onehot;
  logic [5:0]             pending_source;
  logic                   release_commit;

  // shared read port for release and skip
  logic [NUM_SOURCES-1:0] read_onehot;
  logic [NUM_SOURCES-1:0] release_keeps_marker;
  logic [NUM_SOURCES-1:0][15:0] release_next_expected;
  logic [15:0]            release_expected;
  view_t                  read_entry;
  commit_t                release_value;

  // skip pipeline
  logic                   skip_valid_q;
  logic [NUM_SOURCES-1:0] skip_onehot_q;
  logic [5:0]             skip_source_q;
  view_t                  skip_entry_q;
  logic [3:0]             skip_distance_q;
  logic [15:0]            skip_marker_distance_q;
  commit_t                skip_value;
  logic [15:0]            skip_lost;
  logic                   skip_moves;
  logic                   skip_here;
  logic                   skip_absorb;
  logic                   skip_void;

  // commit bus
  logic [NUM_SOURCES-1:0] commit_onehot;
  commit_t                commit_value;

  // stage R
  logic [NUM_SOURCES-1:0] index_onehot;
  entry_t                 read_r;
  entry_t                 snap_q;
  logic [NUM_SOURCES-1:0] w_onehot_q;
  logic                   release_before_q;
  logic                   skip_before_q;

  // stage W
  logic                   w_active;
  logic                   cfg_write_w;
  logic                   do_skip;
  logic                   hole_in_window_q;
  logic                   hole_at_marker_q;
  logic [3:0]             shift_skip_q;
  logic                   release_late;
  logic                   release_late_ready;
  logic [15:0]            offset_q;
  logic [15:0]            offset_marker_q;
  logic [15:0]            marker_distance_q;
  logic                   marker_later_q;
  logic [2:0]             case_accept;
  logic [2:0]             case_duplicate;
  logic [2:0]             case_beyond;
  logic [2:0]             case_head;
  logic [2:0]             case_fresh_clear;
  entry_t [2:0]           case_corrected;
  entry_t [2:0]           case_value;
  logic [1:0]             case_select;
  logic                   accept;
  logic                   duplicate;
  logic                   beyond;
  logic                   head_filled;
  logic                   fresh_cleared;
  entry_t                 w_value;
  logic                   w_restart;
  logic [NUM_SOURCES-1:0] w_select;
  logic [NUM_SOURCES-1:0] cfg_block;
  logic [NUM_SOURCES-1:0] skip_busy;
  logic [NUM_SOURCES-1:0] restart_q;

  // tracker events
  // Grants, commits and W cycles are the only sources of the in-flight state
  // and the pulses of this unit, and event_q lets a pulse clear one cycle
  // later.
  assign event_active = rd_req | skip_grant | held_q | skip_valid_q | w_active;
  assign event_enable = event_active | event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 1'b0;
    end else if (event_enable) begin
      event_q <= event_active;
    end
  end

  // in-flight release
  // The arbiter grants at most once in two cycles and the buffer slips a read
  // by at most one cycle, so at most one release is ever outstanding.
  assign pending_valid = rd_req | held_q;
  assign pending_onehot = (rd_req ? grant_onehot : '0) | held_onehot_q;
  assign pending_source = rd_req ? rd_source : held_source_q;
  assign release_commit = rd_fire & pending_valid & ~kill_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      held_onehot_q <= '0;
      held_source_q <= '0;
      kill_q <= 1'b0;
    end else if (event_enable) begin
      held_q <= pending_valid & ~rd_fire;
      held_onehot_q <= rd_fire ? '0 : pending_onehot;
      held_source_q <= pending_source;
      kill_q <= ~rd_fire & (kill_q | (cfg_write_w & |(pending_onehot & w_onehot_q)));
    end
  end

  // shared read port
  assign read_onehot = grant_onehot | held_onehot_q;

  always_comb begin
    read_entry = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      read_entry = read_entry | (view_t'(entry_q[s][$bits(view_t)-1:0]) & {$bits(view_t){read_onehot[s]}});
    end
  end

  // A settled marker lies 16 to 2^15 - 1 ahead of the head, so a release can
  // only bring it to the last window position, where it is cleared.
  // Each entry forms its own next head and marker test from its flops, so
  // that no adder or comparator sits behind the read multiplexer.
  always_comb begin
    release_expected = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      release_expected = release_expected | (release_next_expected[s] & {16{read_onehot[s]}});
    end
  end

  always_comb begin
    release_value.expected = release_expected;
    release_value.bitmap = {1'b0, read_entry.bitmap[15:1]};
    release_value.marker_valid = |(release_keeps_marker & read_onehot);
    release_value.clear_fresh = 1'b0;
  end

  // skip pipeline
  assign skip_absorb = skip_grant & w_active & (rd_source == hdr_index);
  assign skip_here = skip_valid_q & (skip_source_q == hdr_index);

  // A head move, head fill, TRACKER write or fresh clear of the source at the
  // grant edge cleared its lost flag, so the skip is void. An absorbed skip
  // cannot meet one, because W cycles are two apart.
  assign skip_void = |(grant_onehot & restart_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_valid_q <= 1'b0;
    end else if (event_enable) begin
      skip_valid_q <= skip_grant & ~skip_absorb & ~skip_void;
    end
  end

  // The skip's shift and marker distance are formed in the grant cycle, so
  // that its commit cycle only applies them. Everything below is read only
  // while skip_valid_q is set.
  always_ff @(posedge clk) begin
    if (skip_grant) begin
      skip_onehot_q <= grant_onehot;
      skip_source_q <= rd_source;
      skip_entry_q <= read_entry;
      skip_distance_q <= first_present(read_entry.bitmap);
      skip_marker_distance_q <= read_entry.marker - read_entry.expected;
    end
  end

  always_comb begin
    logic [3:0]  distance;
    logic [15:0] marker_distance;
    logic        window_case;
    logic        marker_case;
    skip_value.expected = skip_entry_q.expected;
    skip_value.bitmap = skip_entry_q.bitmap;
    skip_value.marker_valid = skip_entry_q.marker_valid;
    skip_lost = 16'd0;
    marker_distance = skip_marker_distance_q;
    distance = skip_distance_q;
    window_case = !skip_entry_q.bitmap[0] && skip_entry_q.bitmap != 16'd0;
    marker_case = skip_entry_q.bitmap == 16'd0 && skip_entry_q.marker_valid;
    if (window_case) begin
      skip_value.expected = advance(skip_entry_q.expected, distance);
      skip_value.bitmap = skip_entry_q.bitmap >> distance;
      skip_value.marker_valid = skip_entry_q.marker_valid & ~behind(marker_distance, distance) & ~window_hit(marker_distance, distance);
      skip_lost = {12'd0, distance};
    end else if (marker_case) begin
      skip_value.expected = skip_entry_q.marker + 16'd1;
      skip_value.marker_valid = 1'b0;
      skip_lost = marker_distance + 16'd1;
    end
    skip_value.clear_fresh = marker_case;
    skip_moves = window_case | marker_case;
  end

  // commit bus
  // A release and a skip never commit at one edge, because both follow grants
  // at least two cycles apart and a skip is not requested while a release of
  // its source is outstanding.
  assign commit_onehot = (pending_onehot & {NUM_SOURCES{release_commit}}) | (skip_onehot_q & {NUM_SOURCES{skip_valid_q}});
  assign commit_value = skip_valid_q ? skip_value : release_value;

  // stage R
  always_comb begin
    index_onehot = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      index_onehot[s] = hdr_index == 6'(s);
    end
  end

  always_comb begin
    read_r = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      read_r = read_r | (entry_q[s] & {$bits(entry_t){index_onehot[s]}});
    end
  end

  // The differences against the sequence number and the first present cell
  // are formed here in R, where the read leaves time, and not in W.
  // Stage R registers load while the ingress waits for beat 1, so their last
  // load is at the R edge. W reads them only with arr_valid or trk_cfg_valid.
  always_ff @(posedge clk) begin
    if (beat1_wait) begin
      snap_q <= read_r;
      offset_q <= subtract(hdr_seq, read_r.expected, 1'b0);
      offset_marker_q <= subtract(hdr_seq, read_r.marker, 1'b1);
      marker_distance_q <= subtract(read_r.marker, read_r.expected, 1'b0);
      marker_later_q <= ~behind(subtract(hdr_seq, read_r.marker, 1'b0), 4'd0);
      hole_in_window_q <= ~read_r.bitmap[0] & (read_r.bitmap[15:1] != 15'd0);
      hole_at_marker_q <= (read_r.bitmap == 16'd0) & read_r.marker_valid;
      shift_skip_q <= first_present(read_r.bitmap);
      w_onehot_q <= index_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_before_q <= 1'b0;
      skip_before_q <= 1'b0;
    end else if (beat1_wait) begin
      release_before_q <= release_late;
      skip_before_q <= skip_here;
    end
  end

  // stage W corrections
  // The snapshot was read before the R edge. A release or skip of this source
  // at the R edge or at the W edge is applied here first, then the cell.
  assign w_active = arr_valid | trk_cfg_valid;
  assign cfg_write_w = trk_cfg_valid & trk_cfg_write;
  assign do_skip = skip_before_q | skip_here | skip_absorb;

  // W is worked out for three cases: no skip and no release at the W edge, a
  // release at the W edge, and a skip. rd_fire from the cell buffer and the
  // skip grant arrive late, so they only pick the case at the end.
  for (genvar choice = 0; choice < 3; choice++) begin : g_case
    logic [3:0] shift;
    logic       marker_mode;
    logic       in_window;
    logic       bit_present;
    logic       offset_old;
    logic       accept_here;
    logic       fresh_before;
    logic       fresh_next;
    logic       marker_settled;
    logic       marker_kept;
    logic [3:0] slot;

    assign shift = choice == 2 ? (hole_in_window_q ? shift_skip_q : 4'd0) : {3'd0, release_before_q} + 4'(choice);
    assign marker_mode = choice == 2 && hole_at_marker_q;

    // The resync skip clears the fresh flag before the cell is classed.
    assign fresh_before = snap_q.fresh & ~marker_mode;

    // classification
    always_comb begin
      if (marker_mode) begin
        in_window = offset_marker_q[15:4] == 12'd0;
        bit_present = 1'b0;
        offset_old = offset_marker_q[15];
        slot = offset_marker_q[3:0];
      end else begin
        in_window = window_hit(offset_q, shift);
        bit_present = offset_q[15:4] == 12'd0 && |(snap_q.bitmap & (16'd1 << offset_q[3:0]));
        offset_old = behind(offset_q, shift);
        slot = offset_q[3:0] - shift;
      end
    end

    assign accept_here = arr_valid & in_window & ~bit_present;
    assign case_accept[choice] = accept_here;
    assign case_duplicate[choice] = (in_window & bit_present) | (~in_window & ~fresh_before & offset_old);
    assign case_beyond[choice] = ~in_window & (fresh_before | ~offset_old);
    assign case_head[choice] = accept_here & (slot == 4'd0);
    assign case_fresh_clear[choice] = accept_here & fresh_before;
    assign fresh_next = fresh_before & ~accept_here;

    // marker still 16 to 2^15 - 1 ahead of the moved head
    assign marker_settled = ~behind(marker_distance_q, shift) & ~window_hit(marker_distance_q, shift);

    // Marker left by the corrections alone. A dropped cell leaves the fresh
    // flag as it is, so its marker test need not wait for the classification.
    assign marker_kept = snap_q.marker_valid & ~marker_mode & (fresh_before | marker_settled);

    // corrected entry and write value
    always_comb begin
      case_corrected[choice] = snap_q;
      if (marker_mode) begin
        case_corrected[choice].expected = snap_q.marker + 16'd1;
        case_corrected[choice].bitmap = 16'd0;
        case_corrected[choice].marker_valid = 1'b0;
      end else begin
        case_corrected[choice].expected = advance(snap_q.expected, shift);
        case_corrected[choice].bitmap = snap_q.bitmap >> shift;
        case_corrected[choice].marker_valid = snap_q.marker_valid & (fresh_next | marker_settled);
      end
    end

    always_comb begin
      case_value[choice] = case_corrected[choice];
      case_value[choice].fresh = fresh_next;
      if (cfg_write_w) begin
        case_value[choice].expected = trk_cfg_wdata;
        case_value[choice].bitmap = 16'd0;
        case_value[choice].marker_valid = 1'b0;
        case_value[choice].fresh = 1'b0;
      end else if (accept_here) begin
        case_value[choice].bitmap = case_value[choice].bitmap | (16'd1 << slot);
      end else if (arr_valid && case_beyond[choice]) begin
        if (!marker_kept || fresh_before || marker_later_q) begin
          case_value[choice].marker = hdr_seq;
          case_value[choice].marker_valid = 1'b1;
        end
      end
    end
  end

  // A release and a skip of one source never meet in W, so the skip case
  // carries no release term.
  assign release_late_ready = pending_valid & ~kill_q & (pending_source == hdr_index);
  assign release_late = rd_fire & release_late_ready;
  assign case_select = do_skip ? 2'd2 : {1'b0, release_late};
  assign accept = case_accept[case_select];
  assign duplicate = case_duplicate[case_select];
  assign beyond = case_beyond[case_select];
  assign head_filled = case_head[case_select];
  assign fresh_cleared = case_fresh_clear[case_select];
  assign w_value = case_value[case_select];

  // The buffer write enable leaves out the release at the W edge. A release
  // of this source at the W edge (case 1) moves the window by one, which
  // changes the accept only for a cell at offset 0 or 16 of the entry after
  // the edge-0 correction. Offset 0 is the head being released, so it is
  // present and not accepted in case 0 either. Offset 16 has the slot, and
  // so the bank, of that head: its read is a new grant (a held read never
  // falls in a W cycle, since W cycles are two apart), and the buffer slips
  // a new grant that meets an arrival in W on its bank, so there is no
  // release at this edge. Cases 0 and 1 therefore accept alike, and the
  // write enable need not wait for rd_fire, which comes late from the
  // arbiter through the cell buffer. ap_accept_early checks this in every
  // cycle of simulation.
  assign wr_en = do_skip ? case_accept[2] : case_accept[0];

  assign trk_cfg_rdata = {case_corrected[case_select].bitmap, case_corrected[case_select].expected};
  assign w_restart = cfg_write_w | skip_absorb | head_filled | fresh_cleared;
  assign w_select = w_onehot_q & {NUM_SOURCES{w_active}};

  // The gates see the reset one cycle late, from a register of their own,
  // so that their enables do not wait for the reset tree. The reset lasts
  // far longer than one cycle.
  always_ff @(posedge clk) begin
    gate_reset_q <= ~rst_n;
  end

  // entries
  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_entry
    assign entry_enable[s] = w_select[s] | pending_onehot[s] | (skip_onehot_q[s] & skip_valid_q) | gate_reset_q;

    rob_icg u_gate (
      .clk(clk),
      .enable(entry_enable[s]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[s])
    );

    // The marker changes only in W, so the commit bus carries its valid bit alone.
    entry_t state_q;
    entry_t state_next;

    // The entry resets from gate_reset_q, as its gate does, not from rst_n.
    // Synthesis gives the fields that only W or a commit changes clock gates
    // of their own, below the entry's gate; with rst_n in their enables,
    // those enables waited for the reset tree. The entry enters reset one
    // cycle after the rest of the design and leaves it one cycle later; in
    // that last cycle the rest has just left reset, so no arrival,
    // configuration write or commit is in flight.
    always_comb begin
      state_next = state_q;
      if (gate_reset_q) begin
        state_next = ENTRY_RESET;
      end else if (w_select[s]) begin
        state_next = w_value;
      end else if (commit_onehot[s]) begin
        state_next.expected = commit_value.expected;
        state_next.bitmap = commit_value.bitmap;
        state_next.marker_valid = commit_value.marker_valid;
        state_next.fresh = state_q.fresh & ~commit_value.clear_fresh;
      end
    end

    always_ff @(posedge entry_clk[s]) begin
      state_q <= state_next;
    end

    assign entry_q[s] = state_q;

    // head and marker after a release of this entry
    assign release_next_expected[s] = advance(state_q.expected, 4'd1);
    assign release_keeps_marker[s] = state_q.marker_valid & (state_q.marker != state_q.expected)
                                   & (state_q.marker != state_q.expected + 16'd16);

    // requests
    assign hole_open[s] = ~state_q.bitmap[0] & ((state_q.bitmap[15:1] != 15'd0) | state_q.marker_valid);
    assign release_request[s] = (pending_onehot[s] ? state_q.bitmap[1] : state_q.bitmap[0]) & ~cfg_block[s] & ~skip_busy[s];
    assign release_slot[s] = state_q.expected[3:0] + {3'd0, pending_onehot[s]};
    assign skip_request[s] = hole_lost[s] & hole_open[s] & ~pending_onehot[s] & ~skip_busy[s] & ~restart_q[s] & ~cfg_block[s];
  end

  // No grant is taken from an entry while a TRACKER request of that source is
  // in W, because a write there replaces the state the request was formed from.
  assign cfg_block = w_onehot_q & {NUM_SOURCES{trk_cfg_valid}};
  assign skip_busy = (grant_onehot & {NUM_SOURCES{skip_grant}}) | (skip_onehot_q & {NUM_SOURCES{skip_valid_q}});

  // hole watch restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_q <= '0;
    end else if (event_enable) begin
      restart_q <= commit_onehot | (w_select & {NUM_SOURCES{w_restart}});
    end
  end

  assign hole_restart = restart_q;

  // statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_accept <= 1'b0;
      stat_duplicate <= 1'b0;
      stat_window <= 1'b0;
      stat_lost <= 1'b0;
      stat_lost_count <= '0;
    end else if (event_enable) begin
      stat_accept <= wr_en;
      stat_duplicate <= arr_valid & duplicate;
      stat_window <= arr_valid & beyond;
      if (skip_valid_q) begin
        stat_lost <= skip_moves;
        stat_lost_count <= {1'b0, skip_lost};
      end else if (skip_absorb) begin
        stat_lost <= hole_in_window_q | hole_at_marker_q;
        stat_lost_count <= hole_at_marker_q ? {1'b0, marker_distance_q + 16'd1} : {13'd0, shift_skip_q & {4{hole_in_window_q}}};
      end else begin
        stat_lost <= 1'b0;
        stat_lost_count <= '0;
      end
    end
  end

`ifndef SYNTHESIS
  // hazards
  // Simulation starts from random register values, and rst_n itself leaves a
  // synchronizer that starts random. The flag is set only by a reset edge that
  // also reaches the gated entries (gate_reset_q already high), and the
  // first edge of every reset clears it.
  logic reset_done_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done_q <= gate_reset_q;
    end
  end

  ap_one_outstanding: assert property (@(posedge clk) disable iff (!rst_n || !reset_done_q) !(rd_req && held_q));
  ap_fire_has_request: assert property (@(posedge clk) disable iff (!rst_n || !reset_done_q) !rd_fire || pending_valid);
  ap_held_fires: assert property (@(posedge clk) disable iff (!rst_n || !reset_done_q) !held_q || rd_fire);
  ap_commit_exclusive: assert property (@(posedge clk) disable iff (!rst_n || !reset_done_q) !(release_commit && skip_valid_q));
  ap_skip_not_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_done_q) !(skip_grant && held_q));
  ap_one_w: assert property (@(posedge clk) disable iff (!rst_n || !reset_done_q) !(arr_valid && trk_cfg_valid));
  ap_accept_early: assert property (@(posedge clk) disable iff (!rst_n || !reset_done_q) wr_en == accept);
  ap_no_release_skip_mix: assert property (@(posedge clk) disable iff (!rst_n || !reset_done_q) !(w_active && do_skip && (release_before_q || release_late)));
`endif

endmodule
