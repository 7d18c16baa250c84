cts-5: frozen RTL, balancing target at the 97th percentile
==========================================================

The RTL of commit 25d4b00: every tracker entry forms its own next head, and
the skip's shift and marker distance are registered in the grant cycle.
Synthesis gave 44,483 cells. Placement (place-6, 80 ps margin) ended at
-28.8 ps with ideal clocks on the tracker's R-stage read (``hdr_index``
through the read multiplexer and the subtractor into ``offset_q``), with
56,812 placed cells and 9,421 taps at 55.0% utilization of a 298.5 x 199.8 um
core.

The balancing target went from the 90th to the 97th percentile of arrivals.

::

   cts-5  ss setup_wns_ps -260.4 setup_tns_ps -136088.8 hold_worst_ps 10.3
   cts-5  ff setup_wns_ps 0.0 hold_worst_ps 3.8
   cts-5  hold_buffers 1436 hold_share_pct 1.35
   cts-5  registers at ss 363.4 to 482.4 ps before balancing, target 470.2,
          5684 delay buffers (2571 at gates), 442.5 to 547.7 ps after

==========================  ======  ======
Figure                      cts-4   cts-5
==========================  ======  ======
clk_core skew at SS (ps)    84.8    113.2
Delay buffers in the tree   3,073   5,684
WNS at SS (ps)              -196.4  -260.4
==========================  ======  ======

The higher target nearly doubled the delay buffers and spread the arrivals
further, because chains of up to ten delay buffers land wherever the
legalizer finds room and pick up wire. The worst path (entry to entry, 681
endpoints) launches 108 ps after it captures, from a flop whose clock pin
sees 77 ps of slew. The target goes back to the 90th percentile for the full
run. Estimated parasitics only.
