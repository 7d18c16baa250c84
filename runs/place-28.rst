place-28: the band's input gates by eight times as many side feeders
====================================================================

route-24's detailed route left 440 of its 476 markers in one 5 um bin at the
band's west mouth (x 85 to 90, y 110 to 115 um; runs/route-24.rst). Of the
409 cells around it (x 85 to 95, y 105 to 118 um) 240 were in the band's
placement group. A probe on the floorplan of d2e79a6 walked back from each of
the band's input gates as the floorplan does and counted, for several rules,
the gates that go to a side region and the signal nets whose pins then lie in
the west region and the band alone:

===========================================  ==========  ==========  =====
Rule for a band input gate                   gates west  gates east  nets
===========================================  ==========  ==========  =====
no band register or macro feeds it (strict)  888         18          1,379
side feeders at least 8 x band feeders       1,109       18          869
side feeders at least 4, 16 or 32 x          1,106-1112  18          868-875
majority of the feeders (place-24, -25)      1,624       24          1,796
===========================================  ==========  ==========  =====

The gates that the ratio adds join some 270 west registers with one band
register, such as the arbiter's `skip_grant`. The majority rule also moves
gates with many macro inputs, whose read data then cross. Since 64b9319 the
floorplan uses the eightfold rule and reports the crossing nets; of the 240
band cells around route-24's hot bin, 66 stay in the band under it.

place-28 is that floorplan (RTL of 67e2111) in a third clean checkout, at
eight threads, in part beside route-24's ECO stage. Figures from
build/place/reports and from a probe that sums net bounding boxes and the
cell area whose centre lies in each 5 um bin, divided by the bin's area
outside macros:

================================  ============  ============
Figure                            place-27      place-28
================================  ============  ============
HPWL after detailed placement     921,721 um    919,744 um
setup WNS / TNS at SS (ideal)     0.0 / 0       0.0 / 0
hold at FF                        -5.9          -8.3
placed cells                      50,495        50,390
cell area                         8,023.5       7,986.5
bin x 85, y 110 (mouth, west)     63%           48%
bin x 90, y 110 (mouth, band)     47%           13%
bin x 85, y 105                   28%           37%
fullest bin (x 155, y 70)         90%           91%
global / detailed placement       51 / 13 min   60 / 11 min
================================  ============  ============

The mouth's band bin falls to about place-25's figure (10%) with the wire of
the strict rule.

cts-35 and route-25
-------------------

The same checkout's tree, cts-35 (21 min), reads 0.0 ps of setup at SS
(TNS 0) and +10.0 ps of hold at FF on estimated parasitics, with clk_core
insertion from 475.8 to 561.2 ps at SS and 85.4 ps of skew (cts-34: 50.9
ps). Its global step, route-25 (1 h 59 min, beside route-24's ECO and
sign-off and a CI run), from build/route/reports/global_timing.txt and the
stage's log:

::

   route: final round 1: setup -138.7 ps (CRPR off), hold 5.4 ps
   route: final round 2: setup -65.8 ps (CRPR off), hold 3.4 ps
   route: final round 3: setup -46.9 ps (CRPR off), hold 6.9 ps
   ss setup_wns_ps -6.8 setup_tns_ps -7.7 hold_worst_ps 13.9
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 7.2
   global_route_overflow 0

No overflow, 1,235,754 um of wire on the last route (route-24: 1,217,502),
M6 at 21.7%.

route-25's detailed route
-------------------------

The detailed route (14 threads, 1 h 29 min, 36.9 GB peak, alone on the
machine) ended with 61 markers in the router's own check after nine
iterations (28,906, 11,936, 12,457, 1,518, 513, 336, 150, 92, 61), and its
extraction read, from build/route/reports/timing.txt:

::

   ss setup_wns_ps -107.3 setup_tns_ps -50018.6 hold_worst_ps 9.1
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 1.7
   drc_markers 61

route-24 left 476 markers, 440 of them in the mouth's 5 um bin (x 85, y
110 um). route-25 leaves none at the mouth. Its 61 markers lie west of
it, in 5 um bins at x 45, y 90 (29) and x 45, y 85 (12), x 20, y 75 to 80
(12) and a few others: 38 on M2, 14 on M3, 5 on M5, 3 on V4 and 1 on M4
(27 end-of-line keep-outs, 18 shorts, 8 end-of-line spacings, 5 metal
spacings, 3 cut spacings). 1,112,685 um of wire. Setup at extraction is
about 100 ps below the global step's figure, as on route-24, now with
1,492 failing endpoints (route-24: TNS -28,078 ps); the worst start at the
tracker's `held_onehot_q` and end at `entry_q`.

eco-3: the ECO stage on route-25
--------------------------------

The ECO stage of 9b03ae6 (threshold swaps, sizing, and the new slew step)
on route-25's routed database, 14 threads, from build/eco/reports/timing.txt:

::

   before: ss setup_wns_ps -107.3 setup_tns_ps -50018.6 hold_worst_ps 9.1; ff ... hold_worst_ps 1.7
   setup round 1: 671 cells to LVT, 696 endpoints still failing
   ...
   setup round 6: 36 cells to LVT, 526 endpoints still failing
   slew: 12 pins over the limit at ss, 106 over 288 ps
   slew: 27 drivers upsized, 0 pins over the limit at ss
   sizing: 441 cells resized, 160 moved by legalization (at most 2.38 um)
   after sizing, on the routed parasitics: ss setup_wns_ps -7.1 setup_tns_ps -28.5 ...
   incremental global route: 2833 nets without wires, 0 of them without guides
   detailed route: 2833 nets routed again, 477 markers after 9 iterations
   after routing, extracted: ss setup_wns_ps -149.6 setup_tns_ps -32005.3 hold_worst_ps 9.1; ff ... hold_worst_ps 1.8
   slew: 22 pins over the limit at ss after the stage

The route of the changed nets undid the repair and added markers: 477
against the 61 it started from (router's iterations 33,984, 8,501, 6,556,
2,610, 1,390, 1,101, 807, 621, 477), most of them in the west region at x 35
to 45, y 90 to 110 um. The worst path after it runs from `grant_onehot[46]`
through the four-level buffer tree that spreads a grant to the tracker's
entries. The sizing made those buffers larger (BUFx3 to BUFx12f, BUFx4f to
BUFx16f); their routed nets came back more resistive, with 52 to 85 ps of
wire delay to the next buffer and 159 to 256 ps of slew at its input
against 32 to 51 ps and 162 ps on route-25's own wires, so the path went
from -96.9 ps (route-25) to -149.6 ps. Every net of a resized cell is
routed again, and a resized gate on a broadcast net takes that whole net
with it. Threshold swaps alone (probe on route-25's database, ten rounds)
reach -89.2 ps.

The sign-off run of eco-3 was stopped in its first checks; eco-3 is not
signed off.
