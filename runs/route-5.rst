place-9, cts-12 and route-5: without the fractional-strength cells
==================================================================

The fourth full run (`make signoff SIGNOFF_ARGS=--record` in a clean clone
with an empty build folder) of commit 500f171, whose synthesis and flow no
longer use the fractional-strength cells (xp33, xp5, xp67 and x1p
drives; the delay cells and fillers stay). Placement (place-9) and the
tree (cts-12) are of that commit; the clone was brought to cc8f923 (the ECO
stage only) before routing began. Routing (route-5) was stopped in its
second detailed-routing iteration, so no later stage ran.

::

   synthesis  45,333 cells (44,483 with the fractional cells, route-3's netlist)
   place-9    die 249.696 x 249.480 um, core 60,156 um2, 51.9% at floorplan, 53.7% placed
   place-9    52,129 placed cells without taps, 9,827 taps, WNS 0.0 ps at SS (ideal clocks)
   cts-12     ss setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 24.3
   cts-12     ff hold_worst_ps 9.4  hold_buffers 1022 hold_share_pct 0.95  cell area 8,740.9 um2
   cts-12     clk_core ss insertion 444.4 to 512.6 ps, skew 68.1 ps
   route-5    global route, 3 extra iterations   M2 100  M4 87  M6 50  total 254
   route-5    after repair and legalization     total 227, 181 delay cells on scan inputs

Setup repair on the tree found 122 endpoints short (worst -174.0 ps, a
clock gate's enable) and met them all. Detailed routing, with ten threads::

   route-5  iteration 0  end            115,254 violations  42 min  30 GB
   route-5  iteration 1  30% of design  114,145 violations  15 min  34 GB

   route-5 iteration 0 by type   M2      M3      M4      M5     M6
   eolKeepOut                    21,282   9,880  12,202  3,130    978
   Short                         18,725   5,679   8,375  1,213  1,650
   EOL                            5,180   3,016   2,092    561    177
   Metal Spacing                  3,700   3,233   1,744    498    244

Without the fractional cells the first iteration left 28% fewer violations
than route-4 (160,572), but the second iteration removed about 1% in its
first third, so the run could not finish and was stopped.

What the violations are
-----------------------

Scratch runs on route-5's global-route database, cut to one window (every
standard cell outside it removed, the macros and the grid kept), routed
globally again and detailed-routed with four threads:

======================================  =========  ======  ===========  ===========
Window                                  Adjustmt.  Cells   Iteration 0  Iteration 1
======================================  =========  ======  ===========  ===========
band, x 70-110, y 110-150 um            flow's     8,540   4,664        1,422
band, same window                       higher     8,540   1,690        301
band edge, x 50-130, y 78-92 um         flow's     1,388   566          n/a
======================================  =========  ======  ===========  ===========

The flow's adjustments on M2 to M7 were 0.15, 0.25, 0, 0.15, 0 and 0.15;
the higher set was 0.5, 0.4 and 0.4 on M2 to M4 and 0.25 on M5 to M7. Of the 1,422 markers
left after iteration 1 of the first window, 1,241 were between two signal
nets, 65 between a net and a pin and 106 with a supply net: the detailed
router runs out of room between wires, which the global router, with
capacity left on M5 to M7 (M7 8% used), did not foresee. Cell area in 10
um bins of route-5's global-route database was 55 to 87% of the free area
in the band between the macro rows and under 40% nearly everywhere else.
With the higher adjustments on the whole design, a first global-route pass
with three extra iterations overflowed by 79,512 (M2 28,345, M4 23,133, M6
19,834), so placement density and adjustments were changed together in the
next commit (b5d9bbc).
