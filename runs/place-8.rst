place-8: a square core
======================

place-8 is the flow of commit 9459c41 with the core's aspect at 1.0 in
place of 1.2, at the same 52% target utilization and with six threads. The
buffer macro rows stay on the bottom and top edges, so the band between
them grows from about 48 to about 69 um.

.. image:: place-8.png

Both global placements were routed with the settings of the routing stage
and no extra iterations, a first pass only::

   place-7  M2 40322  M3  884  M4 15755  M5  418  M6 7961  M7  517  total 65857  wirelength 1130828 um
   place-8  M2  7103  M3 3851  M4  3262  M5 2087  M6 1780  M7 1565  total 19648  wirelength 1059546 um

==========================  ==============  ==============
Figure                      place-7         place-8
==========================  ==============  ==============
Die (um)                    269.1 x 225.7   246.2 x 245.2
Core area (um2)             58,630          58,264
Utilization, floorplan      51.8%           52.2%
Utilization, placed         54.5%           54.6%
Placed cells                54,549          53,585
Taps                        9,429           9,723
WNS at SS, ideal clocks     0.0 ps          0.0 ps
First-pass overflow         65,857          19,648
==========================  ==============  ==============

The horizontal layers lost four fifths of their overflow and the vertical
ones gained, so the vertical layers now carry over a third of it. The layer
adjustments were judged on the aspect-1.2 map and have not been judged
again here. The first-pass figures are from the global placement (the
70,968 of place-7 in its own record is from the legalized placement).
