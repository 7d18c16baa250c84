// Scan shift harness of the rob netlist: a random pattern flushed through
// every chain at once, both clocks from the tester in phase. SDFH has only
// QN, so a chain of odd length returns the pattern inverted.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rob dut (
    .clk_core(clk), .rst_core_n(1'b1), .clk_ts(clk), .rst_ts_n(1'b1), .ts_slot_gray(32'd0),
    .s_axis_tdata(256'd0), .s_axis_tvalid(1'b0), .s_axis_tready(), .s_axis_tlast(1'b0),
    .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tready(1'b0), .m_axis_tlast(),
    .cmp_data(), .cmp_valid(), .cmp_ready(1'b0),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int length [CHAINS];
  int inverting [CHAINS];
  int longest = 0;
  localparam int MOST = 8192;
  bit pattern [CHAINS][MOST];
  int errors [CHAINS];
  int compared [CHAINS];

  always #5 clk = ~clk;

  initial begin
    int seed;
    int failed;
    int value;
    int draw;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN_SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      name = $sformatf("inverting%0d=%%d", chain);
      if ($value$plusargs(name, value)) inverting[chain] = value;
      else inverting[chain] = length[chain] % 2;
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest + 64 > MOST) begin
      $display("SCAN_SHIFT FAIL: a chain of %0d flops is longer than the harness holds", longest);
      $finish;
    end

    // Cycle n drives bit n at the falling edge; it leaves the chain after
    // length rising edges, so the falling edge n + length samples it.
    for (int cycle = 0; cycle < longest + 64; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverting[chain][0])) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("SCAN_SHIFT chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ inverting[chain][0]);
            end
          end
        end
        draw = $urandom(seed);
        pattern[chain][cycle] = draw[0];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("SCAN_SHIFT chain %0d length %0d inverting %0d: %0d bits compared, %0d wrong",
                 chain, length[chain], inverting[chain], compared[chain], errors[chain]);
        if (errors[chain] != 0 || compared[chain] < 64) failed++;
      end
      if (failed) $display("SCAN_SHIFT FAIL: %0d chains", failed);
      else $display("SCAN_SHIFT PASS: %0d chains flushed", CHAINS);
    end
    $finish;
  end

endmodule
