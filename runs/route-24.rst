route-23 and route-24: global steps of the mended RTL
=====================================================

route-23 is the global step of the closing run on cts-33 (flow of 4563278),
route-24 the same step on cts-34 (floorplan of d2e79a6) in the second clean
checkout. Both ran at 14 threads, side by side with other runs, so their
times are not comparable with earlier records. The figures come from
build/route/reports/global_timing.txt and the stage's log:

::

   route-23  route: final round 1: setup -161.4 ps (CRPR off), hold -11.8 ps
             route: final round 2: setup -151.7 ps (CRPR off), hold -16.9 ps
             route: final round 3: setup -129.0 ps (CRPR off), hold -16.8 ps
             ss setup_wns_ps -67.0 setup_tns_ps -5835.1 hold_worst_ps -20.8
             ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps -19.9
   route-24  route: final round 1: setup -64.1 ps (CRPR off), hold -3.0 ps
             route: final round 2: setup -74.7 ps (CRPR off), hold -4.5 ps
             route: final round 3: setup -30.7 ps (CRPR off), hold 5.1 ps
             ss setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 15.8
             ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 5.1

==========================  ==============  ================  ================
Figure                      route-22        route-23          route-24
==========================  ==============  ================  ================
RTL                         bbaa006         67e2111           67e2111
tree                        cts-32          cts-33            cts-34
setup at SS (last route)    -0.2 / -0.2     -67.0 / -5,835    0.0 / 0
hold at FF                  -0.2            -19.9             +5.1
overflow                    0               0                 0
wire (last route)           n/a             1,234,991 um      1,217,502 um
M6 usage                    31.9%           24.6%             24.6%
stage time                  2 h 28 min      2 h 56 min        1 h 57 min
==========================  ==============  ================  ================

route-23 keeps the detour of ``m_axis_tready`` that cts-33 showed
(runs/cts-33.rst); its last setup repair stopped at ``clkgate_clone_56``,
the output registers' clock gate. route-24 meets setup and hold on its
last global route, and that resistance-aware route did not lose what the
rounds had repaired. Its
worst hold path at FF is the arbiter's grant into the tracker's skip
one-hot (+5.1 ps). Whether the detailed route keeps it is not known: the
detailed route of route-22 lost 96.8 ps against its last global route.

route-23's detailed route was started after its global step, since the
two runs together would not fit in memory with a second detailed route
(34 GB in use at its third iteration). route-24 has not been routed in
detail.

route-23's detailed route
-------------------------

The closing run's detailed route on route-23 took 1 h 40 min at 14 threads
(36.5 GB peak) and left 794 markers after eight iterations (27,076 after
the first, 9,200, 9,677, then 900 and 794 after the seventh and eighth).
Counted in 20 um bins from build/route/reports/drc.rpt:

===================================  =======
Bin (lower left, um)                 Markers
===================================  =======
x 80, y 100 (the band's west mouth)  662
x 40, y 100 (west region)            83
x 40, y 80 (west region)             49
===================================  =======

By layer M2 315, M4 195, M3 171, M5 37; by type end-of-line keep-out 389,
shorts 196. route-22's cluster on M6 over the south row's first macro is
gone, and the mouth's cluster is back: place-26's strict rule filled the
mouth's bins to 62% and 47% again, and 662 markers sit there (route-20:
2,814 at 82%). place-27 has the same mouth bins (63% and 47%), so
route-24's detailed route can be expected to meet the same cluster. On
the routing stage's extraction route-23 reads -161.3 ps of setup (TNS
-45,470 ps) and -10.5 ps of hold at FF. Its ECO was stopped at its start.

route-24's detailed route
-------------------------

The detailed route of route-24 (second clean checkout, flow of d2e79a6)
took 1 h 23 min at 14 threads (36.2 GB peak) and left 476 markers after
eight iterations (8,706 after the first, 616, 546, 522 and 476 after the
fifth to eighth). Counted from build/route/reports/drc.rpt:

===================================  =======
Bin (lower left, um)                 Markers
===================================  =======
x 80, y 100 (20 um, band's mouth)    455
x 85, y 110 (5 um)                   440
x 40, y 100 (20 um, west region)     20
===================================  =======

By layer M2 161, M3 136, M4 112; by type end-of-line keep-out 219, shorts
140. The 5 um bin at x 85, y 110 holds 137 cells (17.6 um2 of 25) with 551
signal pins, mostly AO221, AO22, AO32 and AO33 gates and hold buffers, at
the band region's west edge below the north row's first macro. Of the 409
cells within x 85 to 95, y 105 to 118 um, 240 belong to the band's
placement group and 64 to the west one (105 were added later by repair).

On the routing stage's extraction route-24 reads -103.2 ps of setup at SS
(TNS -28,078 ps) and +5.0 ps of hold at FF, against 0.0 and +5.1 at its
last global route. The worst path runs from the tracker's `entry_q` into
`rd_slot` through gates in that bin, and its launch clock arrives 91 ps
after its capture clock (538 against 447 ps).

eco-2: the ECO stage, finish, views and sign-off
------------------------------------------------

The ECO stage on route-24's routed database (14 threads, 1 h 14 min,
39.1 GB peak) read from build/eco/reports:

::

   before: ss setup_wns_ps -103.2 setup_tns_ps -28078.3 hold_worst_ps 19.8; ff ... hold_worst_ps 5.0
   setup round 1: 820 cells to LVT, 312 endpoints still failing
   ...
   setup round 6: 16 cells to LVT, 134 endpoints still failing
   sizing: 339 cells resized, 103 moved by legalization (at most 2.97 um)
   after sizing, on the routed parasitics: ss setup_wns_ps -3.7 setup_tns_ps -3.7 ...
   incremental global route: 2332 nets without wires, 0 of them without guides
   detailed route: 2332 nets routed again, 276 markers after 9 iterations
   after routing, extracted: ss setup_wns_ps -42.2 setup_tns_ps -210.6 hold_worst_ps 19.9; ff ... hold_worst_ps 5.1

Of the 276 markers, 241 lie in the 5 um bin at x 85, y 110 um and 14 in the
one east of it. The finish, the views and `signoff run` followed in the same
checkout (`make signoff SIGNOFF_ARGS=--record`, flow of d2e79a6, RTL of
67e2111):

::

   SIGNOFF FAIL rob (not signed off): 21 passed; failed: clocks; open: routing, drc, lvs, slack, electrical

The failed check is the pending row for the clock slew: that check now
passes, so the row goes. Open, each at the band's west mouth but the
slew pins: routing (276 markers in the router's own check), drc (20
markers in 4 judged rules at x 88 to 90, y 111 to 114 um), lvs (28 shorts
between nets), slack (setup -42.2 ps at SS, 17 of 21,021 endpoints, from
the tracker's `entry_q` to `rd_slot`, with the launch clock 97 ps after
the capture clock through two levels of clock gates; hold met, +5.1 ps)
and electrical (13 pins over the slew limit at SS, worst 388.8 ps at a
`cell_data` register input, limit 320 ps). Sign-off's figures are in
runs/signoff.csv; the layout picture is runs/eco-2.png.
