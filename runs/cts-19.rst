cts-19 and route-12: the planned tree with gate copies on place-16
===================================================================

Commit 9b91e33's tree stage on place-16 at eight threads (30 minutes), then
the routing stage's global step at ten (29 minutes), both run from the
working build with the stage scripts called directly.

::

   cts: 23 clock gates with widely spread loads get 29 copies
   cts: clk_core registers at ss 161.1 to 457.5 ps before balancing,
        target 386.3, 356.8 to 450.5 ps after
   cts: 1476 delay cells
   cts: macro pass 1: up to 139.3 ps ahead of the target, 6 chains added
   cts: macro pass 2: up to 94.1 ps ahead of the target, 18 chains added
   cts: macro pass 3: up to 40.0 ps ahead of the target, 16 chains added
   cts: macro pass 4: up to 22.5 ps ahead of the target, 4 chains added
   clk_core ss 8893 356.8 385.4 450.6 93.8    (insertion min mean max, skew)
   clk_core ff 8893 213.2 234.1 273.2 60.0
   ss setup_wns_ps -122.7 setup_tns_ps -75695.4 hold_worst_ps 34.0
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 10.0
   hold_buffers 112 hold_buffer_area_um2 7.1 cell_area_um2 8067.9 hold_share_pct 0.09

==============================  ============  ============  ============
Figure                          cts-17        cts-18        cts-19
==============================  ============  ============  ============
placement                       place-15      place-15      place-16
setup WNS at SS, tree (ps)      -188.8        -145.5        -122.7
setup TNS at SS, tree (ps)      -161,524      -159,361      -75,695
hold buffers (share)            0.60%         0.29%         0.09%
clk_core insertion mean, SS     564.5         429.1         385.4
clk_core skew at SS (ps)        71.3          161.0         93.8
macro clocks early at SS (ps)   n/a           57 to 101     52 to 72
tree cells                      5,550         3,342         2,720
global-route overflow           0             0             1,014
setup WNS at SS, global route   -195.3        -148.2        -150.9
setup TNS at SS, global route   -189,883      -148,950      -33,508
hold at FF, global route        -0.8          +4.0          -18.3
==============================  ============  ============  ============

The gate copies and the further macro passes did what they were for: the
tail above the balancing target shrank from 100 to 64 ps and the macro
clocks came within 12 ps of their target. The worst paths after the tree
are ``m_axis_tready`` into the ``m_axis_tdata`` registers (-122.7 ps),
which place-16 still left in the band (runs/place-16.rst), and the
arbiter's ``rd_req`` into the buffer macros' ``ce_in`` (-115.2 ps). On the
second, ``rd_req``'s clock arrives 37 ps after the mean and the macro's
137 ps before ``rd_req``'s: the macro is set 60 ps ahead of the mean of
all its driving registers, and ``rd_req`` is one of the late ones.

The clock gate enable checks fail on 15 gates, the worst the
``m_axis_tdata`` gate (-100.3 ps) and the egress gates whose enables come
from ``m_axis_tready``, then four configuration gates (-34 to -41 ps); the
tracker's gates of the entry halves are down to one at -15.9 ps (cts-18:
-36.0) with the entries' reset from ``gate_reset_q``.

route-12's global route overflowed by 1,049 in its first pass and 1,014
after repair, at the two mouths of the band (runs/place-16.rst), so
detailed routing was not started. Its worst setup path on global-route
parasitics (-150.9 ps) is a tracker register driving 34.9 fF unbuffered,
with 550 ps of slew at its output: the repair of slew and capacitance ran
on the first pass's routes and the routes after repair differed. The
routing stage now repairs slew and capacitance again on the final routes
and routes once more when that changed anything (flow/route.tcl after
ee843b1).

The gate copies are widened for the next run: a gate with more than 40
loads is split as well, in halves along the wider side of its loads, so
that no copy needs a tree of its own below it (43 gates and 135 copies on
place-16); the largest gates' registers were the latest in cts-19.

cts-20: the widened gate copies on place-17, not valid
-------------------------------------------------------

The tree stage with the widened copies (36 gates, 128 copies) ran on
place-17 in 23 minutes: setup -133.0 ps, TNS -59,473 ps, hold buffers
0.24%, registers at SS 374.5 to 455.0 ps after balancing (target 403.7),
macro clocks 14.4 ps at most ahead of their target after four passes. Its
worst paths were ``rd_req`` into the buffer macros' ``ce_in``, and the gate
enable checks failed on 11 gates, the worst -32.0 ps.

The run is not valid: its clock report counted 8,730 registers against
8,893. The tree builder had left the clock pins of 5 gate copies
unconnected when it built the trees of their taps, and the 163 registers
behind them had no clock. Its global route (route-13, first pass overflow
385, all at the band's west mouth, x 80 to 100 um) was stopped. Two changes
follow in flow/cts.tcl: every load that the builder leaves unconnected goes
back on its tap net, and the stage fails when any register, gate or macro
clock pin has no clock. That check, run on cts-20's database, fails with
168 pins (the 163 registers and the 5 gates) and passes on cts-19's.

cts-21 and route-14: the tree of 378dae8 on place-17
-----------------------------------------------------

The tree stage of commit 378dae8 on place-17 (22 minutes), then the routing
stage's global step of the same commit (39 minutes), both at the flow's
thread counts beside a placement run.

::

   cts: 36 clock gates get 128 copies
   cts: 5 loads that the tree builder left unconnected go back on their tap nets
   cts: clk_core registers at ss 171.4 to 465.0 ps before balancing,
        target 403.1, 374.4 to 455.2 ps after
   cts: macro pass 4: up to 14.4 ps ahead of the target
   clk_core ss 8893 374.7 401.7 455.2 80.5
   clk_core ff 8893 227.9 244.0 285.3 57.4
   ss setup_wns_ps -126.6 setup_tns_ps -77902.0 hold_worst_ps 19.3
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 10.0
   hold_buffers 415 hold_buffer_area_um2 25.9 cell_area_um2 8007.3 hold_share_pct 0.32
   route-14, first pass:   overflow 310
   route-14, after repair: overflow 340, wirelength 1,296,551 um
   ss setup_wns_ps -111.9 setup_tns_ps -36354.5 hold_worst_ps 13.1
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps -49.3

With no gate above 40 loads, the builder's own cells fell from 487 (cts-19)
to 34; the tree holds 729 trunk buffers, 1,613 delay cells and 19 macro
buffers beside 722 gates. The macro clocks are 38 to 71 ps early against
the 60 planned.

The worst paths after the tree and on global-route parasitics are the
arbiter's ``rd_req`` into the buffer macros' ``ce_in`` (-126.6 and
-111.9 ps), then ``grant_onehot`` into tracker entries and tracker entries
into ``rd_slot`` (-100 to -105 ps at global route). Setup repair at global
route started from -236.1 ps on the first pass's parasitics and ended at
-132.3 ps, both with CRPR off; the report after the last route reads
-111.9 ps with CRPR. So the tree stage's -126.6 ps (with CRPR) does not
predict the global route before its repair; only the repaired global
route is near it.

The stage's new second slew repair on the final routes found 53 nets over
the limit. After its reroute, hold at FF was -49.3 ps on tracker entry to
entry paths, against +10.0 ps after the hold repair before it; the stage
now repairs hold again after that reroute (commit d8f60a0).

The overflow lies at the band's west mouth (x 80 to 100 um, y 80 to
120 um, 140 of 340), where every net between the west units and the band
crosses within the 27 um between the macro rows. Detailed routing was not
started.

cts-22 and route-15: the same tree on place-18
-----------------------------------------------

The tree stage and the routing stage's global step of commit d8f60a0 (the
second hold repair included) on place-18, the full-height regions
(runs/place-16.rst), at the flow's thread counts (25 and 38 minutes).

::

   cts: 50 clock gates get 142 copies
   cts: 8 loads that the tree builder left unconnected go back on their tap nets
   cts: clk_core registers at ss 150.6 to 475.9 ps before balancing,
        target 427.6, 392.9 to 458.9 ps after
   clk_core ss 8893 402.6 432.3 470.7 68.0
   clk_core ff 8893 235.5 261.7 298.1 62.5
   ss setup_wns_ps -133.9 setup_tns_ps -24606.8 hold_worst_ps 15.6
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 10.0
   hold_buffers 390 hold_buffer_area_um2 23.4 cell_area_um2 8098.0 hold_share_pct 0.29
   route-15, first pass:   overflow 191
   route-15, after repair: overflow 112, wirelength 1,171,985 um
   ss setup_wns_ps -91.2 setup_tns_ps -23470.8 hold_worst_ps 11.7
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 3.5

==============================  ============  ============
Figure                          route-14      route-15
==============================  ============  ============
placement                       place-17      place-18
clk_core skew at SS, tree       80.5          68.0
setup TNS at SS, tree (ps)      -77,902       -24,607
overflow after repair           340           112
where                           band's west   west region,
                                mouth         x 20 to 60 um
wirelength (m)                  1.297         1.172
setup WNS at SS, global route   -111.9        -91.2
setup TNS at SS, global route   -36,355       -23,471
hold at FF, global route        -49.3         +3.5
==============================  ============  ============

The full-height regions route with a third of the overflow, none of it at
the band's mouths, on 10% less wire, and with less negative slack; the
second hold repair brings hold at FF back to +3.5 ps. The worst paths are
still ``rd_req`` into the buffer macros' ``ce_in`` (-91.2 ps), then
``record_credit`` into ``rd_slot`` (-83.5 ps) and a configuration register
into a gate copy's enable (-75.2 ps). The tree put 2,426 buffers and delay
cells beside 736 gates, with the macro clocks 45 to 73 ps early. Detailed
routing was not started: overflow 112 and -91.2 ps.
