place-25 and place-26: how many of the band's input gates go west
=================================================================

place-24 moved every gate that feeds only band registers to the side of the
registers and ports that feed it, by a majority of them. Its placed wire was
12.5% longer than place-23's (1,002,445 against 890,685 um of half-perimeter),
most of it on the cell buffer's nets, and route-22 lost 96.8 ps between its
last global route and the detailed route. Many of the moved gates also draw
inputs from band registers or macros, and placed in the west region they pull
those nets across the south row.

Since 4563278 such a gate goes to a side region only when no band register or
macro is among its feeders. Both rules were placed side by side from the RTL of
67e2111 (the mended configuration queue, arbiter and hole timer) with the
routing threads raised to 14 (c2bc33b), eight threads each. place-25 keeps the
majority rule, place-26 has the strict one:

::

   place-25  floorplan: 3785 gates feed only band registers, 1624 of them west and 24 east by their inputs
   place-26  floorplan: 3785 gates feed only band registers, 888 of them west and 18 east by their inputs

Figures from build/place/reports and from a probe that sums net bounding boxes
(signal nets, clock nets left out) and the cell area whose centre lies in each
5 um bin, divided by the bin's area outside macros:

================================  ============  ============
Figure                            place-25      place-26
================================  ============  ============
HPWL after global placement       966,879 um    881,237 um
HPWL after detailed placement     1,003,971     926,811
setup WNS / TNS at SS (ideal)     -18.3 / -562  -14.1 / -906
hold at FF                        -7.5          -1.4
placed cells                      50,724        50,391
cell area                         8,029.6       7,997.6
bin x 85, y 110 (mouth, west)     47%           62%
bin x 90, y 110 (mouth, band)     10%           47%
bin x 85, y 105                   37%           32%
fullest bin (x 155, y 70)         88%           90%
global / detailed placement       63 / 15 min   61 / 15 min
================================  ============  ============

The strict rule keeps 7.7% of the wire, and the mouth fills again, but to 62%
and 47% against place-23's 62% and 82%, the pair that left 2,814 routing
markers there on route-20. The fullest bin in both is the pin channel beside
the south row's second slice (x 155, y 70). The setup misses at placement are
the `m_axis_tready` select into `m_axis_tdata` (-14.1 ps) and paths from
the core reset synchronizer, which the clock tree stage buffers. place-26
carries on to the clock tree and routing as the closing run. place-25 was
stopped at the clock tree.

Not checked: routing of place-25, so the wire and mouth figures are the only
grounds for the choice, and whether 47% in the mouth's band bin routes clean
is known only after the detailed route.
