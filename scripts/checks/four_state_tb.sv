// Four-state harness of rob for Icarus: after reset takes effect, no control
// output may be X or Z. Idle ports, then one configuration read and one data
// cell once the reset walk has ended.
`timescale 1ns/1ps
module four_state_tb;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_ts = 1'b0;
  logic         rst_ts_n = 1'b0;
  logic [31:0]  ts_slot_gray = 32'd0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [63:0]  cmp_data;
  logic         cmp_valid;
  logic         cmp_ready = 1'b1;
  logic [15:0]  scan_out;

  rob dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_ts(clk_ts), .rst_ts_n(rst_ts_n),
    .ts_slot_gray(ts_slot_gray),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .cmp_data(cmp_data), .cmp_valid(cmp_valid), .cmp_ready(cmp_ready),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #0.588 clk_core = ~clk_core;
  always #1.6 clk_ts = ~clk_ts;

  // slot counter in Gray code, one count every eight clk_ts cycles
  int unsigned slot = 0;
  int unsigned ts_cycle = 0;
  always @(posedge clk_ts) begin
    ts_cycle <= ts_cycle + 1;
    if (ts_cycle % 8 == 7) begin
      slot <= slot + 1;
      ts_slot_gray <= (slot + 1) ^ ((slot + 1) >> 1);
    end
  end

  int unsigned checked = 0;
  int unsigned unknown = 0;
  bit watching = 0;

  always @(negedge clk_core) begin
    if (watching) begin
      checked++;
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, cmp_valid}) === 1'bx) begin
        unknown++;
        if (unknown <= 10) begin
          $display("FOUR_STATE unknown at %0.3f ns: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b cmp_valid=%b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, cmp_valid);
        end
      end
    end
  end

  task automatic send_beat(input logic [255:0] data, input logic last);
    s_axis_tdata <= data;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    do @(posedge clk_core); while (s_axis_tready !== 1'b1);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  initial begin
    // Both resets at their minimum lengths and more; the core reset takes
    // effect within three cycles of the pin.
    repeat (3) @(posedge clk_core);
    watching = 1;
    repeat (20) @(posedge clk_core);
    rst_ts_n <= 1'b1;
    rst_core_n <= 1'b1;

    // the walk of the flow table and the schedule
    repeat (400) @(posedge clk_core);

    // configuration read of ID (type 3, tag 0x5A), then a data cell of
    // source 3, sequence 0, first and last of flow 7
    send_beat({192'd0, 32'd0, 16'h0000, 8'h5A, 8'h03}, 1'b0);
    send_beat(256'd0, 1'b1);
    send_beat({192'd0, 16'd0, 16'd0, 7'd0, 9'd7, 2'd0, 6'd3, 8'h61}, 1'b0);
    send_beat(256'd1, 1'b1);
    repeat (100) @(posedge clk_core);

    if (checked == 0) begin
      $display("FOUR_STATE FAIL: nothing checked");
    end else if (unknown != 0) begin
      $display("FOUR_STATE FAIL: %0d of %0d cycles with an unknown control output", unknown, checked);
    end else begin
      $display("FOUR_STATE PASS: %0d cycles, no unknown control output", checked);
    end
    $finish;
  end

endmodule
