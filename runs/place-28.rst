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
M6 at 21.7%. Its detailed route had started when this record was written;
whether the mouth routes clean is known only from it.
