route-22: the closing run's routing stage
=========================================

route-22 is the routing stage of a `make signoff` in a clean checkout
(floorplan rule of c861eaf, routing stage of 14f1647), on place-24 and its
tree cts-32. The tree stage met setup on estimated parasitics (0.0 ps, TNS
0) and hold (+10.1 ps at FF), where cts-30 on the old floorplan read -50.1
ps.

Clock pins on the tree
----------------------

A plain global route of cts-32's database, read in a session of TT alone
(a probe, not the flow), put no register or clock gate pin over
sign-off's 60 ps:

==========  =====  ==========  ============
Pins        Count  Worst (ps)  Over 60 ps
==========  =====  ==========  ============
register    8,930  50.0        0
gate        732    47.3        0
macro       19     32.0        0
buffer      5,322  125.8       4
==========  =====  ==========  ============

The four buffer inputs over 60 ps are three balancing delay cells and one
trunk buffer. Sign-off's clock slew item counted 8,930 pins on route-20,
the register count, so it does not read them, and they are far inside the
320 ps limit that the electrical check applies.

The last global route
---------------------

Every global route after a repair moved the repaired nets by 45 to 100 ps
(route-20), so the rounds of the routing stage never settled and their
last figure was the draw of the last route. We routed route-20's final
global routing database again without any netlist change, in probe
sessions of one thread:

=====================================================  =======  ========  =======  ========
Router options                                         WNS      TNS       Hold FF  Time
=====================================================  =======  ========  =======  ========
plain (as the flow)                                    -49.0    -258      4.3      9 min
``-resistance_aware -critical_nets_percentage 10``     -2.7     -3        5.5      20 min
``-use_cugr``                                          -675.7   -906,599  -400.7   1.5 min
=====================================================  =======  ========  =======  ========

The same netlist thus reads 46 ps better when the worst tenth of the nets
by slack is routed resistance-aware, and at eight threads that route ended
with no overflow and 1,213,165 um of wire in 16 minutes. The CUGR router
is not usable here. The first attempt of this run put the options on every
global route of the stage. Its first slew repair then had not ended after
40 minutes, and a stack sample found it inside the router's update of a new
buffer's nets (``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::run``),
so it was stopped. Since 14f1647 the repairs work on plain routes, and one
resistance-aware route follows the last round.

That stop was a misjudgement. With plain routes the same first slew
repair took 28 minutes (global route written at 22:44, the repair's final
line at about 23:12), against the 25 minutes after which the first attempt
was stopped, so resistance-aware routes were not shown to slow the repairs.
The comment in flow/route.tcl that gives 40 minutes and the stack sample as
the reason is wrong on both counts and is corrected with the stage's next
change. The arrangement stays because a resistance-aware route takes about
twice as long as a plain one (18.6 against 8.6 minutes on place-24's tree).

The global step
---------------

The step took 2 h 28 min at ten threads (4.0 GB). Its first repairs on
the first global route took setup to -27.7 ps (route-20: -34.1 ps), with
the worst endpoint at a cell-buffer macro's ``ce_in``. Each round then
found setup back near -90 ps after its route and repaired it to just above
zero:

==========  =====================  ==============================  ================
Round       After the route (ps)   After setup repair (ps)         Setup repairs
==========  =====================  ==============================  ================
1           -85.2                  +0.01                           208 resized, 17 buffers
2           -89.0                  +0.05                           67 resized, 3 buffers
3           -94.8                  +0.19                           60 resized, 2 buffers
==========  =====================  ==============================  ================

Figures after the route are with CRPR off, as the stage prints them. The
last, resistance-aware route (18 min 18 s) then gave, on its own global
routes:

::

   ss setup_wns_ps -0.2 setup_tns_ps -0.2 hold_worst_ps 10.2
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps -0.2
   global_route_overflow 0

The plain routes of the rounds kept the spread of route-20 (85 to 95 ps
each time), and the last route took it back, as in the probe. It put more
of the wire on M6 (31.9% of the layer's resources against 23.5% on
route-20's final route) and ended with 1,384,339 um of wire on 66,328 nets
and no overflow. Hold at FF is 0.2 ps short on the global routes, which is
left to the ECO stage's threshold swaps.

Detailed route
--------------

The detailed route took 2 h 11 min (35.5 GB at ten threads) and ended
with 879 markers after nine iterations (route-20: 2,818):

==========  ======  ======  ======  =====  =====  =====  =====  =====  =====
Iteration   0       1       2       3      4      5      6      7      8
==========  ======  ======  ======  =====  =====  =====  =====  =====  =====
route-22    27,696  10,692  10,463  1,889  1,368  1,205  1,084  972    879
route-20    24,808  8,497   8,199   3,638  3,229  3,065  2,923  2,831  2,818
==========  ======  ======  ======  =====  =====  =====  =====  =====  =====

The band's west mouth routes now, and the markers sit in two new clusters
(counted from drc.rpt with a probe script): 386 at x 30 to 50 um, y 90 to
110 um inside the west region (end-of-line keep-out and shorts on M2 to
M4) and 488 at x 80 to 110 um, y 10 to 50 um over the west end of the
south row's first macro, most of them M6 shorts and keep-outs (350 of all
markers are on M6). On the routing stage's own extraction:

::

   ss setup_wns_ps -97.0 setup_tns_ps -34426.1 hold_worst_ps 18.3
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 4.6
   drc_markers 879

Setup thus lost 96.8 ps from the global route to the detailed route, about
as much as route-20 lost (91.2 ps), so the resistance-aware last route did
not carry into the detailed routes. The worst paths and the M6 cluster's
nets were not read yet. The closing run was stopped once the routing stage
had written its database, before the ECO stage, which had no time to
finish. HPWL at placement is 1,002,445 um against place-23's 890,685 um
(a probe): the gates that c861eaf moves west include gates that band
registers feed too, and u_cell_buffer's nets grew from 10,363 to 58,135
um.
