cts-11 and route-4: the tree and routing on the square core
===========================================================

cts-11 and route-4 are the tree and routing stages of the flow of commit
ed73b4f on the place-8 placement, run in a clone of 9459c41 with the aspect
set to 1.0 and six threads. They are not a full run.

::

   cts-11  ss setup_wns_ps -1.9 setup_tns_ps -3.3 hold_worst_ps 24.3
   cts-11  ff hold_worst_ps 7.2  hold_buffers 951 hold_share_pct 0.87
   cts-11  clk_core ss insertion 454.0 to 556.6 ps, skew 102.5 ps

Setup repair on the tree found 193 endpoints short (worst -99.8 ps, a
clock gate's enable) and met them all; its legalization and the hold
passes then left -1.9 ps. The skew is wider than on the
aspect-1.2 tree (59.7 ps, cts-10), because the latest registers (541.9 ps
before balancing) are not moved by the balancing, which only delays early
leaves.

Global routing with the tree, against route-3 on the aspect-1.2 core::

   route-3  first pass, 3 extra iterations  total 12877
   route-3  after repair and legalization   M2 2160  M4 3833  M6 2211  total 8589
   route-4  first pass, 3 extra iterations  M2  322  M4  443  M6  338  total 1435
   route-4  after repair and legalization   M2  313  M4  407  M6  282  total 1342

The square core leaves a sixth of the overflow that route-3 took into
detailed routing, and the scan inputs needed 157 delay cells after global
routing against 691. Detailed routing did not follow the global route's
figures::

   route-3  iteration 0   50% of the design  59,455 violations  24 min  25 GB
   route-4  iteration 0   50% of the design  44,321 violations  29 min  24 GB
   route-4  iteration 0   80% of the design 121,382 violations  55 min  29 GB
   route-4  iteration 0   end               160,572 violations  72 min  30 GB

   route-4 iteration 0 by type   M2      M3      M4     M5     M6
   eolKeepOut                    28,890  13,586  17,284  5,462  1,801
   Short                         25,582   8,335  11,812  2,274  2,521
   EOL                            6,927   4,120   2,720    934    308
   Metal Spacing                  4,784   4,266   2,041    777    402

With a sixth of the overflow, route-4's first iteration still ended with
more violations than route-3 had halfway, so the global route's overflow is
not what limits detailed routing. One cause that fits is the layer
adjustment: M4 and M6 are given to the global router at their full track
count (adjustment 0, chosen on the aspect-1.2 map), which the detailed
router cannot use around pins and vias. This has not been tried. Most of
the violations are end-of-line keep-outs and shorts on M2 to M4, where the
cells' pins are reached. Iteration 1 had begun when this record was
written; extraction and the later stages were not reached.
