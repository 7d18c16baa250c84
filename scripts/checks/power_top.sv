// Activity dump of the bench around the rob netlist, between two times
// given as plusargs. Verilator ignores $dumpoff, so the run ends at the
// window's end.
`timescale 1ns/1ps
module power_top;

  rob_tb bench ();

  initial begin
    real from_ns;
    real to_ns;
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile("power.vcd");
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("POWER window %0.1f to %0.1f ns dumped", from_ns, to_ns);
      $finish;
    end
  end

endmodule
