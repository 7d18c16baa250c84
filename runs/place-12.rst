place-12, cts-14 and route-8: routability-driven placement
==========================================================

The seventh full run, in a clean clone at commit 1c012d1, took synthesis,
floorplan and grid from route-6's build folder (same hashes) and placed
again with `-routability_driven` and the routing stage's layer adjustments
(flow/layer_adjustments.tcl). Global placement reverted, as in probe e of
place-11, to its lowest routing congestion (1.09 at a target density of
0.468).

::

   place-12  55,211 placed cells without taps (53,392 in place-10), cell area 8,541.6 um2, 54.5%
   place-12  WNS 0.0 ps at SS (ideal clocks), hold -2.2 ps at FF
   cts-14    ss setup_wns_ps -12.6 setup_tns_ps -18.6, hold 10.1 ps at SS, 6.5 ps at FF
   cts-14    1,148 hold buffers (1.02% of cell area), cell area 9,210.7 um2
   cts-14    clk_core skew 113.8 ps at SS (insertion 455.0 to 568.8 ps; cts-13: 75.1 ps)

Global placement took 15 minutes, repair and legalization 28 (16 in
place-10) and the tree 32. The wirelength is longer: the tree's skew rose
and setup misses by 12.6 ps after the tree.

The routing stage (the clone brought to ca961bf first) left 4,719
overflow after its first global-route pass with three extra iterations
(route-7: 8,822), in the same stripe at x 60 to 140 um but with half the
overflow; M2 1,177, M4 1,699, M6 1,784. The probe's 2 came from a global
placement without the tree, repair buffers and pin access. That stage of
ca961bf started an incremental global route ahead of `repair_design`, and
repair then printed no step for over 40 minutes, so the run was stopped.
The routing stage now routes every net globally after repair (7edd2dd).

The routing stage of commit 7edd2dd (full global route after repair) was
then run by hand on cts-14 up to the start of detailed routing and stopped
there for time: repair_design took 13 minutes (507 buffers, 148 resized),
364 delay cells went on scan inputs, and the global route after repair
left 3,780 overflow (route-7: 5,691).
