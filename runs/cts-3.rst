cts-3: balanced tree and chains by clock group
==============================================

The RTL here differs from place-3 in one point. A release's marker test
(marker against the head and the head plus 16) was formed behind the tracker's
64-way read multiplexer, on the path from ``grant_onehot`` back into the
entries, and cts-2 had its worst path there (-248 ps). Each entry now forms
the test from its own flops, so only one bit passes the multiplexer. Synthesis
grew from 37,790 to 41,640 cells and placement (place-4) met setup with ideal
clocks at 50,049 cells (54.7% utilization).

Two flow changes went in with it. Scan chains are cut into strips by clock
group (the gate that clocks a flop) rather than by flop, so that chain
neighbours share a branch of the tree. After the tree, every leaf net whose
registers are early against the 90th percentile of arrivals gets delay
buffers in front of its driver, or in front of its own register pins where the
net also feeds tree buffers.

::

   cts-2  ss setup_wns_ps -248.3 setup_tns_ps -245254.1 hold_worst_ps 13.6
   cts-3  ss setup_wns_ps -298.0 setup_tns_ps -196145.6 hold_worst_ps 2.7
   cts-2  hold_buffers 9567 hold_share_pct 7.30   scan delay cells 9159
   cts-3  hold_buffers  870 hold_share_pct 0.82   scan delay cells  532
   cts-3  registers at ss 404.0 to 553.3 ps before balancing, 461.2 to 559.7 after

==========================  ======  ======
Figure                      cts-2   cts-3
==========================  ======  ======
clk_core skew at SS (ps)    188.1   121.3
clk_core mean at SS (ps)    478.0   511.1
Hold buffers                9,567   870
Delay buffers in the tree   47      3,561
WNS at SS (ps)              -248.3  -298.0
==========================  ======  ======

Grouping the chains removed nine tenths of the hold buffers. Setup got worse
in a new place: the 64 tracker entry gates sit 260 ps into the tree and their
registers 250 ps below them, partly from the leaf delays, while the enable
carries the synchronized reset through its whole fan-out tree (-298 ps at the
gating check). Most other misses, about 100 ps on the tracker's W-stage
writes, are the insertion delay that placement, repaired to exactly zero, had
no room for. 3,431 endpoints fail. A setup repair on this database with
propagated clocks had not finished its first pass after 15 minutes and was
stopped.

Next: the gate enables take the reset from a register of their own, delays
for a gate go in front of its clock pin, and placement repairs with 80 ps of
margin. Estimated parasitics only; nothing here is routed.
