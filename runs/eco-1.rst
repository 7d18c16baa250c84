eco-1: sizing and a reroute of the changed nets on route-20's database
=======================================================================

eco-1 is the ECO stage of 1e4b6f6 on route-20's routed database and
extraction, in a scratch build that holds only the technology set-up and
those two files. The script that ran differs from that commit's in
comments only. It ran at four threads (``FLOW_THREADS=4``, ``-threads
4``) rather than the stage's ten. The scratch build has no earlier stages,
so plain ``make eco`` would have started again from synthesis. The stage
was run as ``make -o build/route/rob.odb eco``, which runs the recipe of
backend.mk with the routed database taken as up to date.

Cause
-----

The threshold swaps alone took route-20 from -122.7 to -102.7 ps at SS,
with 504 endpoints still failing, and they stop there because no RVT cell
is left on those paths. The worst of them end in the tracker and run
through buffer trees of ten loads a stage, which sizing can still speed up
without adding a net.

Fix
---

After the threshold rounds, ``repair_timing -setup`` runs on the routed
parasitics with threshold swaps, sizing and pin swaps only, CRPR off and
the delay cells barred, as in the routing stage. Only the changed cells are
legalized, with every other cell locked. The wires of every net on a
resized or moved cell come off, the incremental global route that was open
through the edits routes those whose pins moved to other global-route cells,
and the detailed route routes every net without wires:

::

   [INFO RSZ-0051] Resized 1372 instances: 689 up, 0 up match, 0 down, 683 VT
   [INFO RSZ-0043] Swapped pins on 109 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.

Legalization moved 181 of the 971 unlocked cells, by at most 7.2 um. 503
cells came out with another size, and the rest of the repair's moves changed
thresholds only.

Two things went wrong on the way, and the script was changed for each:

* A repair run before the incremental global route was opened stopped on
  its first threshold swap, inside the global router's callback:

  ::

     Signal 11 received
      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
      3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
      4# odb::dbInst::swapMaster(odb::dbMaster*)

  So the repair runs inside that route. When the route ends it takes the
  wires off every net of a cell whose master changed. That includes the
  repair's threshold swaps, so 2,758 nets went to the detailed route,
  against 1,383 on resized or moved cells or with swapped pins (counted by
  a first run of the same steps that stopped before detailed routing).

* Extraction rewrites the wires that it reads. On route-20's database,
  before and after ``extract_parasitics``, the wires held 3,877,467 and
  721,156 entries (a probe). A database written after extraction would
  not keep the router's wires, so the stage writes the routed database,
  extracts it in a separate openroad run (``ECO_STEP=extract``) and runs
  the hold rounds on that extraction.

Detailed route
--------------

The router checks the whole die in its first three iterations but routes
only the nets without wires there. From the fourth it works on every
marker, and most of them lie in the cluster at the band's west mouth. The
iterations were capped at five (``-droute_end_iter 4``). Pin access took
13 minutes before the first one, and the route itself 2 h 22 min, with a
peak of 32.9 GB:

==========  ======  =====  =====  =====  =====
Iteration   0       1      2      3      4
==========  ======  =====  =====  =====  =====
Violations  27,895  6,632  5,500  3,533  3,211
Minutes     50      46     16     19     11
==========  ======  =====  =====  =====  =====

We counted the final 3,211 markers by their nets and places (a script on
drc.rpt). 3,187 lie in the window at x 80 to 100 um, y 90 to 120 um, and
885 of those involve a rerouted net. 24 lie outside it, 9 of them on
rerouted nets. route-20 had 2,814 markers in that window and 4 outside. No
pin without an access point (DRT-1231) stopped the route.

Figures
-------

Setup at SS and hold at FF on each step's own extraction, in ps. The
middle column is the stage before 1e4b6f6 on the same database (route-20's
ECO).

==========================  ==========  =================  ===========
Step                        route-20    threshold swaps    eco-1
                            routed      (route-20's ECO)
==========================  ==========  =================  ===========
Setup WNS                   -122.7      -102.7             -65.5
Setup TNS                   -46,225     -16,218            -4,868
Failing endpoints           1,267       504                221
Hold worst at FF            4.4         4.4                2.9
Cells to LVT (rounds)       n/a         584                584
Cells resized               n/a         0                  503
Cells moved                 n/a         0                  181
Nets routed again           n/a         0                  2,758
Router markers              2,818       2,818              3,211
==========================  ==========  =================  ===========

The lines of build/eco/reports/timing.txt:

::

   after sizing, on the routed parasitics: ss setup_wns_ps -68.4 setup_tns_ps -1313.0 ...
   detailed route: 2758 nets routed again, 3211 markers after 5 iterations
   after routing, extracted: ss setup_wns_ps -65.5 setup_tns_ps -4868.2 hold_worst_ps 32.2; ff ... hold_worst_ps 2.9

The new routes moved WNS from -68.4 to -65.5 ps but TNS from -1,313 to
-4,868 ps. Hold at FF stayed met with no swap back to RVT. 41 pins are over
the 320 ps slew limit at SS before and after, the worst still a tracker
scan input (417.0 ps before, 417.4 ps after). The worst path after the ECO
runs from ``grant_onehot[51]`` to ``u_tracker.entry_q[2953]``, through a
``BUFx2``, ``BUFx4f``, ``BUFx6f`` chain that drives 18.0, 42.7 and 39.0 fF
and a ``BUFx12f`` of 145.2 ps. A separate openroad run on the written
database and SPEF read the same -65.5 ps and 215 failing endpoints, 209 of
them in the tracker (the stage counts 221).

The stage took 9,908 s (2 h 45 min) with a peak of 33.7 GB.

What was not run
----------------

Finish, the views, the project's checks and the sign-off were not run on
this database, so the markers above are the router's own and no DRC deck
has judged them. The stage did not run at its ten threads, and a detailed
route of more than five iterations was not tried. The worst path left is a
buffer tree, which this stage cannot rebuild. The other failing paths were
not looked at one by one.
