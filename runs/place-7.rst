place-7: a taller core for the band between the macro rows
==========================================================

The frozen RTL (commit 25d4b00) on a core of aspect 1.2 (width over height)
in place of 1.5, at the same 52% target utilization. The two rows of buffer
macros stay flush with the bottom and top edges, so the band between them,
where most of the logic and every macro pin channel meet, grows from about
23 um to about 48 um.

.. image:: place-7.png

Both placements were routed globally with the same settings (M2 to M7 kept
back by 0.15, 0.25, 0, 0.15, 0 and 0.15) and no extra iterations, which is a
first pass only::

   place-6  M2 163235  M4 56717  M6 30133  total overflow 250200  wirelength 1387088 um
   place-7  M2  42424  M4 18287  M6  8632  total overflow  70968  wirelength 1154758 um

==========================  ==============  ==============
Figure                      place-6         place-7
==========================  ==============  ==============
Die (um)                    300.7 x 202.0   269.1 x 225.7
Core area (um2)             58,571          58,630
Utilization, floorplan      51.9%           51.8%
Utilization, placed         55.0%           54.5%
Placed cells                56,812          54,549
WNS at SS, ideal clocks     -28.8 ps        0.0 ps
First-pass overflow         250,200         70,968
==========================  ==============  ==============

The taller core cut the first-pass overflow to less than a third and the
wire length by 17%, and placement met setup with ideal clocks with 2,263
fewer cells. The flow takes aspect 1.2 from here. Not run on this
placement: the clock tree, routing and everything after.
