// Hole timer. The Gray slot count crosses from clk_ts bit by bit and counts
// only once it has been seen unchanged at two consecutive core edges. A slot
// starts only when that count rises by exactly one, and any other change is
// a new baseline. Each slot start reads its schedule entry, marks the direct
// and relay sources as seen for every open hole, arms a countdown of MARGIN+1
// slots when a hole has seen both, and flags the hole lost when it runs out.
module rob_hole_timer #(
  parameter int NUM_SOURCES = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,

  // slot counter, clk_ts domain
  input  logic                          clk_ts,
  input  logic                          ts_rst_n,
  input  logic [31:0]                   ts_slot_gray,

  // configuration
  input  logic [7:0]                    margin,
  input  logic                          sched_req,
  input  logic                          sched_write,
  input  logic [7:0]                    sched_addr,
  input  logic [31:0]                   sched_wdata,
  output logic                          sched_ack,
  output logic [31:0]                   sched_rdata,
  output logic                          sched_init_done,
  output logic                          ts_alive,
  output logic                          hole_any,

  // tracker
  input  logic [NUM_SOURCES-1:0]        hole_open,
  input  logic [NUM_SOURCES-1:0]        hole_restart,
  output logic [NUM_SOURCES-1:0]        hole_lost
);

  localparam logic [1:0] DISCARD_SAMPLES = 2'd3;

  logic [31:0] capture_gray;
  logic        capture_alive;
  logic        alive_sync;
  logic        count_enable_q;
  logic        hole_open_any;
  logic        slot_enable;
  logic        count_clk;
  logic [31:0] count_gray;
  logic [31:0] count_binary;
  logic [31:0] previous_gray_q;
  logic        steady;
  logic [31:0] last_q;
  logic        running_q;
  logic [1:0]  discard_q;
  logic        sample_valid;
  logic        tick;
  logic        tick_q;
  logic [7:0]  tick_slot_q;

  logic        walk_active_q;
  logic [7:0]  walk_address_q;
  logic        cfg_grant;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic        slot_start_q;

  logic [5:0]  direct_source;
  logic [5:0]  relay_source;
  logic [8:0]  margin_load;
  logic        state_enable;
  logic        gate_reset_q;
  logic        state_clk;
  logic [NUM_SOURCES-1:0] seen_direct_q;
  logic [NUM_SOURCES-1:0] seen_relay_q;
  logic [NUM_SOURCES-1:0] armed_q;
  logic [NUM_SOURCES-1:0] lost_q;
  logic [NUM_SOURCES-1:0] countdown_clk;

  // slot count capture and crossing
  rob_ts_capture u_capture (
    .clk_ts(clk_ts),
    .ts_rst_n(ts_rst_n),
    .scan_mode(scan_mode),
    .ts_slot_gray(ts_slot_gray),
    .capture_gray(capture_gray),
    .capture_alive(capture_alive)
  );

  rob_sync #(
    .WIDTH(1)
  ) u_alive_sync (
    .clk(clk),
    .data_in(capture_alive),
    .data_out(alive_sync)
  );

  // The count crossing only runs while some hole is open. The slot and
  // schedule flags below rest while no hole is open and no schedule access
  // is pending.
  assign hole_open_any = |hole_open;
  assign slot_enable = hole_open_any | count_enable_q | tick_q | slot_start_q | sched_req | sched_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable_q <= 1'b0;
    end else if (slot_enable) begin
      count_enable_q <= hole_open_any;
    end
  end

  rob_icg u_count_gate (
    .clk(clk),
    .enable(count_enable_q),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  rob_sync #(
    .WIDTH(32)
  ) u_count_sync (
    .clk(count_clk),
    .data_in(capture_gray),
    .data_out(count_gray)
  );

  // Gray to binary as a five-level prefix XOR
  always_comb begin
    count_binary = count_gray;
    for (int level = 0; level < 5; level++) begin
      count_binary = count_binary ^ (count_binary >> (1 << level));
    end
  end

  // baseline and slot start
  // The bits of a count change can reach the core one edge apart, so a
  // single sample may be torn: a jump from 5 to 9 can read as 6 for one edge.
  // A count is taken only when two consecutive samples agree, which a torn
  // value never does, because the crossing skew is under one core period and
  // counts change at least five core cycles apart. After the gate opens the
  // synchronizer and the previous sample still hold three stale values.
  assign steady = (count_gray == previous_gray_q);
  assign sample_valid = count_enable_q & alive_sync & (discard_q == 2'd0);
  assign tick = sample_valid & running_q & steady & (count_binary == last_q + 32'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || !count_enable_q || !alive_sync) begin
      running_q <= 1'b0;
      discard_q <= DISCARD_SAMPLES;
    end else if (discard_q != 2'd0) begin
      discard_q <= discard_q - 2'd1;
    end else if (steady) begin
      running_q <= 1'b1;
    end
  end

  always_ff @(posedge count_clk) begin
    previous_gray_q <= count_gray;
    if (steady) begin
      last_q <= count_binary;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
      tick_slot_q <= '0;
    end else if (slot_enable) begin
      tick_q <= tick;
      tick_slot_q <= count_binary[7:0];
    end
  end

  // schedule memory
  // Slot reads go first, then the zero walk after reset, then configuration.
  assign cfg_grant = sched_req & ~tick_q & ~walk_active_q & ~sched_ack;
  assign ram_enable = rst_n & (tick_q | walk_active_q | cfg_grant);
  assign ram_write = ~tick_q & (walk_active_q | sched_write);
  assign ram_write_data = walk_active_q ? 32'd0 : sched_wdata;

  always_comb begin
    if (tick_q) begin
      ram_address = tick_slot_q;
    end else if (walk_active_q) begin
      ram_address = walk_address_q;
    end else begin
      ram_address = sched_addr;
    end
  end

  rob_sched_ram u_schedule (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active_q <= 1'b1;
      walk_address_q <= '0;
    end else if (walk_active_q && !tick_q) begin
      walk_address_q <= walk_address_q + 8'd1;
      walk_active_q <= walk_address_q != 8'hFF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_ack <= 1'b0;
      slot_start_q <= 1'b0;
    end else if (slot_enable) begin
      sched_ack <= cfg_grant;
      slot_start_q <= tick_q;
    end
  end

  assign sched_rdata = ram_read_data;
  assign sched_init_done = ~walk_active_q;

  // hole watch
  assign direct_source = ram_read_data[5:0];
  assign relay_source = ram_read_data[13:8];
  assign margin_load = {1'b0, margin} + 9'd1;
  // The gates see the reset one cycle late, from a register of their own,
  // so that their enables do not wait for the reset tree.
  always_ff @(posedge clk) begin
    gate_reset_q <= ~rst_n;
  end

  assign state_enable = slot_start_q | (|hole_restart) | gate_reset_q;

  rob_icg u_state_gate (
    .clk(clk),
    .enable(state_enable),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source
    logic direct_hit;
    logic relay_hit;
    logic seen_direct_next;
    logic seen_relay_next;
    logic expire;
    logic [8:0] countdown_q;

    assign direct_hit = direct_source == 6'(s);
    assign relay_hit = relay_source == 6'(s);
    assign seen_direct_next = seen_direct_q[s] | direct_hit;
    assign seen_relay_next = seen_relay_q[s] | relay_hit;
    assign expire = armed_q[s] & (countdown_q == 9'd1);

    always_ff @(posedge state_clk) begin
      if (!rst_n || hole_restart[s] || (slot_start_q && !hole_open[s])) begin
        seen_direct_q[s] <= 1'b0;
        seen_relay_q[s] <= 1'b0;
        armed_q[s] <= 1'b0;
        lost_q[s] <= 1'b0;
      end else if (slot_start_q) begin
        seen_direct_q[s] <= seen_direct_next;
        seen_relay_q[s] <= seen_relay_next;
        if (expire) begin
          armed_q[s] <= 1'b0;
          lost_q[s] <= 1'b1;
        end else if (!lost_q[s] && !(seen_direct_q[s] && seen_relay_q[s]) && seen_direct_next && seen_relay_next) begin
          armed_q[s] <= 1'b1;
        end
      end
    end

    // The countdown only clocks while armed. It is loaded in the cycle after
    // arming and returns to zero when disarmed, which keeps zero as the
    // not-yet-loaded mark. Slot starts are at least five cycles apart. The
    // gate stays open for one cycle after the reset, and the countdown is
    // held at zero there too, or it would load.
    rob_icg u_countdown_gate (
      .clk(clk),
      .enable(armed_q[s] | gate_reset_q),
      .test_enable(scan_en),
      .gated_clk(countdown_clk[s])
    );

    always_ff @(posedge countdown_clk[s]) begin
      if (!rst_n || gate_reset_q || hole_restart[s] || (slot_start_q && (!hole_open[s] || expire))) begin
        countdown_q <= 9'd0;
      end else if (countdown_q == 9'd0) begin
        countdown_q <= margin_load;
      end else if (slot_start_q) begin
        countdown_q <= countdown_q - 9'd1;
      end
    end
  end

  assign hole_lost = lost_q;

  // status
  assign hole_any = count_enable_q;
  assign ts_alive = alive_sync;

`ifndef SYNTHESIS
  // invariants
  // Simulation starts from random register values, and rst_n itself leaves a
  // synchronizer that starts random. The flag is set only by a reset edge that
  // also reaches the gated hole state (gate_reset_q already high), and the
  // first edge of every reset clears it.
  logic reset_done_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done_q <= gate_reset_q;
    end
  end

  // A countdown armed at one slot start is loaded before the next one.
  ap_slot_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_done_q) !(slot_start_q && tick_q));
`endif

endmodule
