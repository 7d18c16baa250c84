// Round-robin release arbiter. Requests are picked in two levels, eight groups
// of eight, starting after the last released source. A grant is registered and blocks
// the next cycle, and that idle cycle is used to build the priority mask for
// the following pick, so the pick itself starts from a registered mask.
module rob_arbiter #(
  parameter int NUM_SOURCES = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NUM_SOURCES-1:0]        release_request,
  input  logic [NUM_SOURCES-1:0][3:0]   release_slot,
  input  logic [NUM_SOURCES-1:0]        skip_request,
  input  logic                          egress_credit,
  input  logic                          record_credit,

  output logic                          rd_req,
  output logic [5:0]                    rd_source,
  output logic [3:0]                    rd_slot,
  output logic [NUM_SOURCES-1:0]        grant_onehot,
  output logic                          skip_grant
);

  localparam int GROUPS = (NUM_SOURCES + 7) / 8;
  localparam int PADDED = GROUPS * 8;

  function automatic logic [7:0] first_of_eight(input logic [7:0] request);
    first_of_eight = request & ~{request[6:0], 1'b0} & ~{request[5:0], 2'b0} & ~{request[4:0], 3'b0}
                   & ~{request[3:0], 4'b0} & ~{request[2:0], 5'b0} & ~{request[1:0], 6'b0} & ~{request[0], 7'b0};
  endfunction

  logic                         credit;
  logic                         blocked;
  logic                         grant_enable;
  logic [PADDED-1:0]            request;
  logic [PADDED-1:0]            skip_padded;
  logic [PADDED-1:0][3:0]       slot_padded;
  logic [PADDED-1:0]            mask_q;
  logic [PADDED-1:0]            masked;
  logic [GROUPS-1:0]            group_masked;
  logic [GROUPS-1:0]            group_any;
  logic [7:0]                   group_vector;
  logic [7:0]                   group_first;
  logic                         use_masked;
  logic [GROUPS-1:0][7:0]       local_masked;
  logic [GROUPS-1:0][7:0]       local_any;
  logic [PADDED-1:0]            winner;
  logic                         winner_skip;
  logic [5:0]                   winner_source;
  logic [3:0]                   winner_slot;
  logic [PADDED-1:0]            grant_padded;
  logic [PADDED-1:0]            mask_next;

  // requests
  assign credit = egress_credit & record_credit;
  assign blocked = rd_req | skip_grant;

  always_comb begin
    request = '0;
    skip_padded = '0;
    slot_padded = '0;
    request[NUM_SOURCES-1:0] = skip_request | (release_request & {NUM_SOURCES{credit}});
    skip_padded[NUM_SOURCES-1:0] = skip_request;
    slot_padded[NUM_SOURCES-1:0] = release_slot;
  end

  assign masked = request & mask_q;

  // two-level pick
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_masked[g] = |masked[8 * g +: 8];
      group_any[g] = |request[8 * g +: 8];
      local_masked[g] = first_of_eight(masked[8 * g +: 8]);
      local_any[g] = first_of_eight(request[8 * g +: 8]);
    end
  end

  assign use_masked = |group_masked;

  always_comb begin
    group_vector = '0;
    group_vector[GROUPS-1:0] = use_masked ? group_masked : group_any;
  end

  assign group_first = first_of_eight(group_vector);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      winner[8 * g +: 8] = {8{group_first[g]}} & (use_masked ? local_masked[g] : local_any[g]);
    end
  end

  // winner source and slot
  // Each group's own pick gives its slot, skip flag and index within the
  // group while the group itself is being chosen; the chosen group then
  // selects one of eight. A single 64-way select after the winner vector put
  // seven OR levels behind the group choice, the worst path of the tree
  // stage (cts-27: record_credit to rd_slot, -75.6 ps). The winner is one-hot
  // or zero, so both give the same values.
  logic [GROUPS-1:0][7:0]       local_pick;
  logic [GROUPS-1:0][3:0]       local_slot;
  logic [GROUPS-1:0][2:0]       local_index;
  logic [GROUPS-1:0]            local_skip;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      local_pick[g] = use_masked ? local_masked[g] : local_any[g];
      local_slot[g] = '0;
      local_index[g] = '0;
      local_skip[g] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        local_slot[g] = local_slot[g] | (slot_padded[8 * g + i] & {4{local_pick[g][i]}});
        local_index[g] = local_index[g] | (3'(i) & {3{local_pick[g][i]}});
        local_skip[g] = local_skip[g] | (skip_padded[8 * g + i] & local_pick[g][i]);
      end
    end
  end

  always_comb begin
    winner_source = '0;
    winner_slot = '0;
    winner_skip = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      winner_source = winner_source | ({3'(g), local_index[g]} & {6{group_first[g]}});
      winner_slot = winner_slot | (local_slot[g] & {4{group_first[g]}});
      winner_skip = winner_skip | (local_skip[g] & group_first[g]);
    end
  end

  // The grant registers are idle with no request and no grant.
  assign grant_enable = blocked | (|request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      skip_grant <= 1'b0;
      grant_padded <= '0;
      rd_source <= '0;
      rd_slot <= '0;
    end else if (grant_enable) begin
      rd_req <= ~blocked & (|request) & ~winner_skip;
      skip_grant <= ~blocked & winner_skip;
      grant_padded <= blocked ? '0 : winner;
      rd_source <= winner_source;
      rd_slot <= winner_slot;
    end
  end

  assign grant_onehot = grant_padded[NUM_SOURCES-1:0];

  // Priority mask for the next pick: every source above the last release.
  // A skip grant leaves the turn where it is, or a source that skips while
  // the credits are low would take the turn from every releasing source
  // between the last release and itself.
  always_comb begin
    for (int s = 0; s < PADDED; s++) begin
      mask_next[s] = 6'(s) > rd_source;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '1;
    end else if (rd_req) begin
      mask_q <= mask_next;
    end
  end

`ifndef SYNTHESIS
  // invariants
  // Simulation starts from random register values, and rst_n itself leaves a
  // synchronizer that starts random, so the checks wait for a first reset.
  logic reset_done_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done_q <= 1'b1;
    end
  end

  ap_one_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_done_q) (grant_padded & (grant_padded - 1'b1)) == '0);
  ap_grant_kind: assert property (@(posedge clk) disable iff (!rst_n || !reset_done_q) !(rd_req && skip_grant));
`endif

endmodule
