`timescale 1ns/1ps
// Unit testbench of rob_hole_timer: slot starts seen through the count crossing

module rob_hole_timer_tb;

  localparam int NUM_SOURCES = 64;
  localparam int WATCHED = 3;
  localparam int SETTLE_CYCLES = 40;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   clk_ts = 1'b0;
  logic                   ts_rst_n = 1'b0;
  logic [31:0]            ts_slot_gray = '0;
  logic [7:0]             margin = '0;
  logic                   sched_req = 1'b0;
  logic                   sched_write = 1'b0;
  logic [7:0]             sched_addr = '0;
  logic [31:0]            sched_wdata = '0;
  logic                   sched_ack;
  logic [31:0]            sched_rdata;
  logic                   sched_init_done;
  logic                   ts_alive;
  logic                   hole_any;
  logic [NUM_SOURCES-1:0] hole_open = '0;
  logic [NUM_SOURCES-1:0] hole_restart = '0;
  logic [NUM_SOURCES-1:0] hole_lost;

  rob_hole_timer #(
    .NUM_SOURCES(NUM_SOURCES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .clk_ts(clk_ts),
    .ts_rst_n(ts_rst_n),
    .ts_slot_gray(ts_slot_gray),
    .margin(margin),
    .sched_req(sched_req),
    .sched_write(sched_write),
    .sched_addr(sched_addr),
    .sched_wdata(sched_wdata),
    .sched_ack(sched_ack),
    .sched_rdata(sched_rdata),
    .sched_init_done(sched_init_done),
    .ts_alive(ts_alive),
    .hole_any(hole_any),
    .hole_open(hole_open),
    .hole_restart(hole_restart),
    .hole_lost(hole_lost)
  );

  real period_ns = 1.176;
  int  errors = 0;

  // Clocks, clk_ts offset so that its edges drift across clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #1.6 clk_ts = ~clk_ts;
  end

  // Schedule reads by the timer
  int reads [256];
  int read_total = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_schedule.enable && !dut.u_schedule.write) begin
      reads[dut.u_schedule.address]++;
      read_total++;
    end
  end

  // Count as it leaves the synchronizer
  logic [31:0] synced_gray [$];

  always @(posedge clk) begin
    #0.05;
    if (synced_gray.size() == 0 || synced_gray[$] != dut.u_count_sync.data_out) begin
      synced_gray.push_back(dut.u_count_sync.data_out);
    end
  end

  function automatic logic [31:0] gray(int unsigned value);
    return value ^ (value >> 1);
  endfunction

  function void fail(string text);
    errors++;
    $display("BENCH ERROR at %0t ns: %s", $realtime, text);
  endfunction

  function void clear_reads();
    foreach (reads[i]) reads[i] = 0;
    read_total = 0;
  endfunction

  task wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Count driven by the time-sync block
  task set_count(int unsigned value);
    @(posedge clk_ts);
    ts_slot_gray <= gray(value);
  endtask

  task schedule_write(int address, int source);
    @(negedge clk);
    sched_req = 1'b1;
    sched_write = 1'b1;
    sched_addr = address[7:0];
    sched_wdata = {18'h0, source[5:0], 2'b0, source[5:0]};
    do @(negedge clk); while (!sched_ack);
    sched_req = 1'b0;
    sched_write = 1'b0;
  endtask

  task restart_watch();
    @(negedge clk);
    hole_restart[WATCHED] = 1'b1;
    @(negedge clk);
    hole_restart[WATCHED] = 1'b0;
    wait_cycles(2);
    if (hole_lost[WATCHED]) fail("lost flag still set after the watch restarted");
  endtask

  // A new baseline of the count, taken well before the case starts
  task baseline(int unsigned value);
    set_count(value);
    wait_cycles(SETTLE_CYCLES);
    restart_watch();
    clear_reads();
  endtask

  task expect_reads(int total, int address, int count, string label);
    if (read_total != total || reads[address] != count) begin
      fail($sformatf("%s: %0d schedule reads, %0d of entry %0d; expected %0d, %0d of entry %0d",
                     label, read_total, reads[address], address, total, count, address));
    end
  endtask

  task expect_lost(bit value, string label);
    if (hole_lost[WATCHED] != value) begin
      fail($sformatf("%s: lost flag of source %0d is %0d, expected %0d", label, WATCHED, hole_lost[WATCHED], value));
    end
  endtask

  // Jump of the count whose bit late_bit reaches the first synchronizer stage
  // one core edge after the others. The whole first stage is forced after the
  // edge that took the new count, with that bit at its old value, and released
  // before the next edge, which then samples the input again.
  task skewed_jump(int unsigned from, int unsigned to, int late_bit);
    logic [31:0] old_gray;
    logic [31:0] new_gray;
    logic [31:0] skewed;
    old_gray = gray(from);
    new_gray = gray(to);
    skewed = new_gray;
    skewed[late_bit] = old_gray[late_bit];
    synced_gray.delete();
    set_count(to);
    do begin
      @(posedge clk);
      #0.05;
    end while (dut.u_count_sync.meta == old_gray);
    if (dut.u_count_sync.meta != new_gray) begin
      fail($sformatf("bench: first stage holds %h after the jump, expected %h", dut.u_count_sync.meta, new_gray));
    end
    force dut.u_count_sync.meta = skewed;
    @(negedge clk);
    release dut.u_count_sync.meta;
    wait_cycles(4);
    if (synced_gray.size() != 3 || synced_gray[0] != old_gray || synced_gray[1] != skewed || synced_gray[2] != new_gray) begin
      string seen;
      seen = "";
      foreach (synced_gray[i]) seen = {seen, $sformatf(" %h", synced_gray[i])};
      fail($sformatf("bench: synchronizer gave%s, expected %h %h %h", seen, old_gray, skewed, new_gray));
    end
  endtask

  initial begin
    $timeformat(-9, 1, "", 0);
    fork
      begin
        #100us;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets and the schedule walk
    ts_slot_gray = gray(100);
    repeat (10) @(posedge clk_ts);
    ts_rst_n <= 1'b1;
    wait_cycles(20);
    rst_n = 1'b1;
    while (!sched_init_done) wait_cycles(1);
    wait_cycles(4);
    if (!ts_alive) fail("slot counter not alive after the resets");

    // Entry 6 names the watched source both ways, every other entry source 0
    schedule_write(6, WATCHED);
    margin = 8'd0;
    hole_open[WATCHED] = 1'b1;
    wait_cycles(SETTLE_CYCLES);

    // Clean rise 5 to 6 starts one slot and arms the watch; 6 to 7 ends it
    baseline(5);
    set_count(6);
    wait_cycles(SETTLE_CYCLES);
    expect_reads(1, 6, 1, "rise from 5 to 6");
    expect_lost(0, "rise from 5 to 6");
    set_count(7);
    wait_cycles(SETTLE_CYCLES);
    expect_reads(2, 7, 1, "rise from 6 to 7");
    expect_lost(1, "rise from 6 to 7");
    $display("rise by one: %0d schedule reads, lost flag %0d", read_total, hole_lost[WATCHED]);

    // Clean jump 5 to 9 starts no slot; the rise to 10 still does
    baseline(5);
    set_count(9);
    wait_cycles(SETTLE_CYCLES);
    expect_reads(0, 6, 0, "jump from 5 to 9");
    set_count(10);
    wait_cycles(SETTLE_CYCLES);
    expect_reads(1, 10, 1, "rise from 9 to 10 after the jump");
    expect_lost(0, "rise from 9 to 10 after the jump");
    $display("clean jump: %0d schedule reads, lost flag %0d", read_total, hole_lost[WATCHED]);

    // Jump 5 to 9 (Gray 7 to D) with bit 3 one edge late: the first stage
    // holds Gray 5, which is 6, for one edge
    baseline(5);
    skewed_jump(5, 9, 3);
    wait_cycles(SETTLE_CYCLES);
    expect_reads(0, 6, 0, "jump from 5 to 9, bit 3 late");
    set_count(10);
    wait_cycles(SETTLE_CYCLES);
    expect_reads(1, 10, 1, "rise from 9 to 10 after the skewed jump");
    expect_lost(0, "rise from 9 to 10 after the skewed jump");
    $display("skewed jump: %0d schedule reads, %0d of entry 6, lost flag %0d", read_total, reads[6], hole_lost[WATCHED]);

    if (errors == 0) begin
      $display("hole_timer: 3 cases");
      $display("BENCH PASS");
    end else begin
      $display("hole_timer: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
