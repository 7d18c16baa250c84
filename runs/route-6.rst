place-10, cts-13 and route-6: the band spread, higher layer adjustments
======================================================================

The fifth full run (`make signoff SIGNOFF_ARGS=--record`), in the clone of
the fourth with its build folder, at commit b5d9bbc: placement density 0.45
in place of 0.62. Every stage from synthesis on was redone, since the flow
settings changed. The clone was brought to 9071876, which changes the
routing stage's layer adjustments only, before routing began.

::

   place-10   53,392 placed cells without taps, 9,827 taps, 54.0% placed, WNS 0.0 ps at SS (ideal clocks)
   cts-13     ss setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 20.5
   cts-13     ff hold_worst_ps 9.9  hold_buffers 691 hold_share_pct 0.60  cell area 8,881.7 um2
   cts-13     clk_core ss insertion 428.3 to 503.4 ps, skew 75.1 ps

Cell area in 10 um bins of the band between the macro rows after placement
was 40 to 52% of the free area (55 to 87% in route-5 after the tree); the
logic spilled into the free column west of the first macro column.

Global routing with 0.40, 0.35, 0.20, 0.20, 0 and 0.20 on M2 to M7::

   route-6  3 extra iterations            M2 2301  M4 3162  M6 3189  total 8822
   route-6  after repair and legalization total 5691, 290 delay cells on scan inputs

The overflow lies in a stripe at x 70 to 130 um, across the band and both
macro rows, nearly all of it horizontal; the nets in it are mostly repair
buffers' nets and plain logic. Detailed routing, ten threads::

   route-5  iteration 0  115,254 violations  42 min
   route-6  iteration 0   35,233 violations  27 min  31 GB
   route-6  iteration 1   16,866 violations  28 min  35 GB
   route-6  iteration 2   17,116 violations  23 min  36 GB (peak)
   route-6  iteration 3    4,747 violations  17 min
   route-6  iteration 4    3,167 violations  10 min

   route-6 iteration 0 by type   M2     M3     M4     M5     M6
   eolKeepOut                    7,839  1,521  3,036  1,162    756
   Short                         2,725    779  1,747    526  2,251
   EOL                           1,591    458    585    201    124
   Metal Spacing                   791    687    831    207    239

The same 40 x 40 um window of the band as in route-5 (x 70-110, y 110-150),
cut out of route-6's global-route database and routed with the same
adjustments and four threads, held 6,975 cells and had 1,267, 196 and 95
violations after iterations 0, 1 and 2 (route-5's window: 8,540 cells,
4,664 and 1,422 after iterations 0 and 1).

The first iteration left a third of route-5's violations, the second
halved them, the third did not reduce them (M4 end-of-line keep-outs 3,107
and shorts 1,134, M2 2,376 and 1,152, M3 1,099 and 566, M6 shorts 908), and
the fourth and fifth cut them to 4,747 and 3,167 (after the fifth: M6
shorts 659, M4 end-of-line keep-outs 287, M2 270). The run was stopped for
time in its sixth iteration (3,038 at 30% of the
design), after about 1 hour 53 minutes of detailed routing, so no routed
database was written. The M6 shorts held at about 650 from the fourth
iteration on; where they lie was not looked at. The cut window of the band converged within three iterations where the
whole design stalled in its third, which points at traffic that passes through rather than at the
window's own wiring, as does the global route's overflow stripe at x 70 to
130 um; this has not been traced further.

A detailed route resumes from a written database: the window above, routed
for two iterations (196 violations) and written, was read into a new
OpenROAD process whose `detailed_route` began from those wires and ended its first
iteration with 183 violations in 4 minutes.
