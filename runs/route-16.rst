place-19 to route-16: the F1 change, lighter gates on tight enables, a global route without overflow
====================================================================================================

place-19, cts-24 and route-16 are commit c1d5959 from synthesis to the
routing stage's global step, from an empty build at eight threads (ten for
routing). cts-23 is c1d5959's tree on place-18 and cts-25 a trial tree on
place-19, both at four threads from scratch builds.

Write enable without the late release
-------------------------------------

On route-15 the worst path ran from the arbiter's ``rd_req`` through the
cell buffer's slip test, the tracker's release at the W edge and its accept
back to the buffer macros' ``ce_in`` (-91.2 ps on global-route parasitics).
Commit 4694cc7 forms ``wr_en`` from case 0's accept (or the skip case's),
which equals the full accept in every reachable state (the argument is in
the tracker's source and in the design review, F1; the assertion
``ap_accept_early`` checks it in every bench cycle and fires on a bad
enable). The first attempt, a write register at the banks, moved the edge
at which a release meets the next W and failed the bench in single_source
and holes, so it was dropped.

::

   place-18  u_cell_buffer   -18.3  11  rd_req$_SDFFE_PN0P_/QN ...g_bank[1].g_slice[3].u_ram.u_macro/ce_in
   place-19  u_cell_buffer    12.4   0  trk_cfg_valid$_SDFFE_PN0P_/QN ...g_bank[0].g_slice[3].u_ram.u_macro/ce_in
   place-19  top               9.3   0  m_axis_tready m_axis_tdata[63]$_DFFE_PP_/D
   place-19  u_config (by start)  -1.3  2  u_config.head_q[1]$_SDFFE_PN0P_/QN _78007_/ENA

Gate cells for tight enables
----------------------------

route-15's third worst path ended at an ``ICGx8DC`` (a gate copy of the
``m_axis_tdata`` registers), whose enable setup at SS is 80 to 95 ps against
45 to 55 ps for ``ICGx1`` to ``ICGx5``. From c1d5959 a gate with less than
40 ps of enable slack after the trunks keep to the smaller cells and gets a
buffer below it where they cannot drive its loads. On place-18 (cts-23
against cts-22) 268 gates took that rule, the worst gate enable went from
-59.8 to -20.3 ps and ``ICGx8DC`` from 131 to 96 of 737 gates.

cts-25 tried one step more: gates with less than 150 ps of enable slack on
ideal clocks (29 of them) copied down to groups of twelve loads, so that
each copy drives its registers itself. The copies' clocks came 60 ps later
(345 against 285 ps at SS), but the enable nets grew by as much (arrival
1,586 against 1,529 ps), and the worst path got worse (-112.4 against
-101.3 ps). It was not kept. That path is a round trip across the die: the
configuration queue's head pointer (west region) makes ``resp_valid``, the
egress (east edge) turns it into ``resp_take``, and the take comes back to
the queue's entry gates, through twelve wire buffers. Taking the pop from a
register in the egress would cut it to one crossing; that is an RTL change
not made yet.

Global route
------------

With 30 extra global-route iterations allowed in place of 3 (commit
0fa8667), the first global route, the route after repair and the last one
all ended without overflow. Repair on global-route parasitics took setup
from -173.1 to -38.2 ps on its own estimate (1,172 buffers, 79 cells
resized), and the stage ended at:

::

   ss setup_wns_ps -56.7 setup_tns_ps -1191.1 hold_worst_ps 23.8
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps -7.7
   global_route_overflow 0
   Total wirelength: 1184339 um

==================================  ============  ============
Figure                              route-15      route-16
==================================  ============  ============
placement, setup WNS ideal (ps)     -20.7         -1.3
placement, setup TNS ideal (ps)     -2,199        -1.6
cells placed (without taps)         50,374        50,307
tree, setup WNS at SS (ps)          -133.9        -101.3
tree, setup TNS at SS (ps)          -24,607       -1,573
clk_core skew at SS, tree (ps)      68.0          53.0
clk_core insertion mean, SS (ps)    432.3         410.4
hold buffers at the tree (share)    390 (0.29%)   432 (0.35%)
global-route overflow               112           0
wirelength (m)                      1.172         1.184
setup WNS at SS, global route       -91.2         -56.7
setup TNS at SS, global route       -23,471       -1,191
hold at FF, global route            +3.5          -7.7
==================================  ============  ============

The worst setup paths on global-route parasitics are now the arbiter's
64-way select, from a tracker entry to ``rd_slot[2]`` (-56.7 ps) and
``rd_source[2]`` (-47.5 ps), and tracker entry-to-entry paths (-45.5 ps),
then ``grant_onehot`` into the entries (-37.8 ps). The two hold misses at
FF (-7.7 and -7.5 ps) are tracker entry-to-entry paths, left to the ECO
stage. Detailed routing was started from this global route, since it has
no overflow and its setup TNS is small.

Detailed route
--------------

Eight iterations at ten threads took 1 hour 57 minutes with extraction (peak
33.9 GB). The violations fell from 23,453 after the first iteration to 7,264,
7,524, 1,961, 1,286, 1,023, 825, 702 and 667 after the last. The router
was still removing about 15% an iteration when the cap stopped it.

::

   ss setup_wns_ps -163.2 setup_tns_ps -61743.5 hold_worst_ps 15.4
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps -14.4
   drc_markers 667

542 of the 667 markers lie in one box of 5.5 x 10 um (x 80.2 to 85.7,
y 70.0 to 80.0 um), and all but 42 of the others around it (x 70 to 90,
y 60 to 90 um): the east edge of the west region, beside the south macro
row's west end and below the band's west mouth. They are end-of-line
keep-outs, shorts and spacing on M2 to M4 between many nets. The routed
database's standard-cell area per 5 um bin (fill and taps left out) shows
why: the bins against the region's east edge are packed.

::

   y \ x   60    65    70    75    80    85    90
   75      54%   57%   46%   60%   99%   33%    0%
   70      52%   47%   63%   58%   95%   33%    0%
   65      55%   39%   47%   53%   89%   37%    0%
   60      50%   40%   43%   42%   78%   36%    0%

The global route showed no overflow there, since it counts tracks between
gcells and not the pin access inside one. A cap on the density of the west
region's last few microns (a partial blockage that stays during global
placement) is the fix to try next.

Setup on the extracted parasitics is 106 ps worse than on the global
route's, and 1,165 pins break the slew limit at SS (worst 538 ps against
320), most of them behind ``SDFHx1`` tracker entries whose nets came out
longer than their global routes (``u_tracker.entry_q[2492]`` drives 32.9
fF at 508 ps of slew on the worst path). The global route's repair had
sized these drivers for shorter nets.

ECO round
---------

The ECO stage as committed at 54ea2c0 repairs setup and hold only, so
commit 387b284 adds ``repair_design`` ahead of them. Its round on route-16
then found 267 slew and 1 capacitance violations (264 buffers, 113 cells
resized), took setup from -151.1 to -71.5 ps on its own estimate (1,697
failing endpoints down to 225) and inserted 25 hold buffers, without
RSZ-0074. Its detailed route, though, reworked far more than the touched
nets: the first iteration stood at 21,940 violations at 60% after 18
minutes, which three iterations could not bring back, so the round was
stopped by hand. The finishing stage then ran on the routed database
unchanged, as the ECO stage's own no-edit path does. A likely cause is
the ECO stage's full global route, which gives every net new guides
before the incremental one (added against RSZ-0074 in route-7 and route-9);
this was not traced.

Layout
------

.. image:: route-16.png

The finishing stage's picture of route-16 (the routed database with fill),
reduced with ``magick rob.png -resize 640x -colors 48 -strip
PNG8:route-16.png``. It was made from the database that the ECO stage
passed on unchanged, so it shows the 667 markers' layout.

Sign-off on route-16
--------------------

``make signoff`` ran on the scratch build of route-16 at commit 54ea2c0
with 387b284's ECO script, after the finishing stage, from the routed
database that the stopped ECO stage had passed on. It is not a clean run
from a checkout, so its figures were not recorded (``record`` fails
against route-9's). SIGNOFF FAIL with 20 items passed, ``record`` failed,
and these open:

=============  ==================================================  ==================
Item           route-16                                            route-9
=============  ==================================================  ==================
slack          setup SS -163.3 ps (1,498 endpoints), hold FF       -345.6 ps, hold
               -14.4 ps (5 endpoints), both modes                  -65.1 ps
electrical     1,165 slew pins at SS (worst 538 ps), 32 at TT,     1,257 at SS
               23 at FF, one 23.12 fF output (limit 23.04)
clocks         clock slew at TT 253.8 ps, 402 of 8,930 pins over   288.5 ps, 917 pins;
               60 ps; port skew passes                             port skew 92.6 ps
ir             VDD 2.65%, VSS 2.80% (limit 2.5%), worst at the     2.92%, 2.93%
               flow-table SRAMs on the east edge (x 294 um)
drc            41 judged markers (M4.S.2 34, V4.S 4, M5.S.2 2,     21 markers
               V5.S 1), all at x 79 to 85 um, y 67 to 78 um
lvs            58 shorts between nets, in that cluster             45 shorts
routing        the 667 router markers, in that cluster             901 markers
=============  ==================================================  ==================

Port skew, crossings, equivalence, gate-level simulation, placement, the
grid, power, corners, parasitics, macros and the constraint checks pass.
The 402 clock pins over the limit lie in the west region (x 0 to 60 um,
y 60 to 120 um, at least 334 of them), on the tracker's tap nets of 19 to 25 loads
and gates of 33 to 40 loads, whose routed wires, like the signal nets
there, came out longer than the tree stage's estimate.

The project's own checks on the same layout: no_slvt passes (152 cell
types, 176 GDS cells), hold buffers 0.63% of the cell area (745), the RTL
four-state run passes, and the scan-shift flush passes on all 16 chains
(after d6c9d18; before it the simulation cells had no model of ICGx8DC and
the scan, four-state and power checks stopped on an unknown module), the
netlist four-state run passes, and the power ratio misses by a tenth of a
point: idle 2.110 mW against full load 14.004 mW, 15.1% (limit 15%), with
8,887 of 8,930 flops behind gates (route-9, before the gated RTL: 20.1%). The
self-tests of no_slvt, hold buffers, clock slew and four-state failed as
expected; those of scan shift and power ratio stopped on the same missing
model, which is not the failure they look for.
