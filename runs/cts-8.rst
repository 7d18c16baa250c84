cts-8 to cts-10: legalizing each step of the tree stage in place
=================================================================

cts-8 is the tree stage of the second full run (a clean clone of 794ebf6,
placement place-7 at aspect 1.2, eight threads). cts-9 and cts-10 ran the
changed tree script on the same placement, beside the full run, with four
and three threads, so their figures can differ by a few ps from an
eight-thread run of the committed script.

::

   cts-8   ss setup_wns_ps -200.1 setup_tns_ps -6363.1 hold_worst_ps 16.0
   cts-8   ff hold_worst_ps 6.7   hold_buffers 766 hold_share_pct 0.69
   cts-9   ss setup_wns_ps -182.5 setup_tns_ps -1285.7 hold_worst_ps 16.4
   cts-9   ff hold_worst_ps 10.0  hold_buffers 900 hold_share_pct 0.82
   cts-10  ss setup_wns_ps -7.1   setup_tns_ps -10.2   hold_worst_ps 16.4
   cts-10  ff hold_worst_ps 10.0  hold_buffers 902 hold_share_pct 0.83

The cause was found on cts-7 (place-6). Its worst tracker path, from a
release head to an entry, was 30 ps short on the tree database before
repair and 191 ps short at the end of the stage. Its cells had moved 4 to
7 um: the single ``detailed_placement`` at the end of the stage legalized
some 3,000 added cells (tree, balancing and hold buffers) by pushing the
placed logic aside, and a NAND3xp33 then drove 20 um of wire. A trial with
every placed cell locked for that one legalization took the path to
-26.6 ps, but the tree's own buffers then moved up to 30 um and some
registers came 100 ps late.

The tree script now legalizes after every step (tree, each balancing pass,
macro clock buffers, repair, each hold pass) with the cells that the step
did not add or resize locked, and measures the next step on legal places
(cts-9). ``repair_design`` no longer takes the HB delay cells as repeaters;
cts-7 had five HB1xp67 in a row on a clock gate's enable. With only 55
endpoints short after that, setup repair on the tree became cheap: 200
iterations in six minutes at three threads (cts-10). The same locking is
used for the legalization in the routing stage.

======================  =======  =======  =======
Figure                  cts-8    cts-9    cts-10
======================  =======  =======  =======
WNS at SS (ps)          -200.1   -182.5   -7.1
TNS at SS (ps)          -6,363   -1,286   -10
Hold at FF (ps)         6.7      10.0     10.0
clk_core skew at SS     56.5     59.7     59.7
Delay buffers (tree)    1,619    1,799    1,799
Hold buffers            766      900      902
Cell area (um2)         8,373    8,395    8,396
======================  =======  =======  =======

The worst path of cts-8 is a clock gate's enable: a flop launched at
509 ps, through 13 cells, to a gate whose clock pin is at 290 ps, 200 ps
short. The worst of cts-10 is also a gating check, from ``m_axis_tready``
(530 ps input budget) to a gate clocked at 363 ps, 7.1 ps short. Clock
gates sit 100 to 180 ps ahead of their registers, which is what the gating
checks lose. Estimated parasitics only; cts-10 has not been routed in a
full run.
