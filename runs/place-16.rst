place-16 and place-17: the east region between the flow macros, and the output registers by their pins
=========================================================================================================

Both are the RTL of b8fd96a (tracker entries reset from ``gate_reset_q``)
on the 3:2 outline, placed at eight threads with timing-driven global
placement.

place-16 is commit fa7e23f: the east region spans only the height between
the flow-table macros (y 46.44 to 157.68 um), the band region only the band
between the macro rows' halos (y 88.56 to 115.56 um), the channels' partial
blockages are taken off for global placement and put back after it, and
the M8 and M9 straps run every 36 um. The first trial of the shorter east
region kept the blockages and diverged (GPL-0305): the placer counted the
channels' blockages (4,183 um2) into the fixed area of every region, also
of the east region (3,646 um2), which so had less than no room.

place-17 is place-16 with one change to the region assignment
(commit ee843b1). The scan flops have only
``QN``, so an inverter stands between an output register and its port,
and the assignment gave the inverter to the east region but not the
register: on place-15 and place-16 the 256 ``m_axis_tdata`` registers were
band cells, 60 to 110 um from their pins (place-15's band region reached
the full height, which is why they spread from y 10 to 194 um there). The
walk now goes back through inverters and buffers to the register.

==============================  ===========  ===========  ===========
Figure                          place-15     place-16     place-17
==============================  ===========  ===========  ===========
cells in the east region (um2)  974          974          1,329
cells in the band region (um2)  1,370        1,385        1,031
global placement (minutes)      33           39           70 ¹
placed cells (no taps)          50,536       49,533       49,911
cell area (um2)                 8,035        7,861        7,892
setup WNS, ideal clocks (ps)    -95.9        -55.3        -17.9
setup TNS (ps)                  -36,374      -24,279      -1,427
worst path                      m_axis       m_axis       rd_req to
                                _tready      _tready      rd_slot,
                                                          macro ce_in
tracker endpoints failing       n/a          1,061        205
==============================  ===========  ===========  ===========

¹ beside two other runs of eight and ten threads.

place-17 is the best placement so far on this outline: the ready input now
has 39.9 ps to spare into the egress, and what is left are the arbiter's
``rd_req`` paths into the read slot, the tracker entries and the buffer
macros' ``ce_in`` (-17.9 ps), the schedule macro's write data (-11.9 ps)
and one configuration counter path.

place-16's tree and global route are cts-19 and route-12
(runs/cts-19.rst): its global route overflowed by 1,049 in the first pass,
at the two mouths of the band (x 260 to 280 um and 80 to 100 um, y 80 to
120 um), on M2, M4 and M6. With the band region cut to the 27 um between
the rows, every net between the band and the east or west region crosses
within that height; place-15's full-height band region let cells sit in
the halo columns beside the rows and routed without overflow.

place-18 keeps the output register walk and returns the band and east
regions to full height (as place-15), with the channel blockages still off
during global placement, from a scratch checkout of d8f60a0 with that
change to flow/floorplan.tcl. With the blockages on, the full-height east
region would again have had less room than the placer's fixed area. A
placement without timing weights first put 127 cells (13.7 um2) in the
channels that way, against 42 on place-15 with the blockages; the timing
-driven one put 171 (24.7 um2) there.

==============================  ===========  ===========
Figure                          place-17     place-18
==============================  ===========  ===========
global placement (minutes)      70 ¹         57 ¹
placed cells (no taps)          49,911       50,374
cell area (um2)                 7,892        7,948
setup WNS, ideal clocks (ps)    -17.9        -20.7
setup TNS (ps)                  -1,427       -2,199
hold at FF (ps)                 +5.5         -7.3
tracker endpoints failing       205          355
==============================  ===========  ===========

place-18's tree and global route are cts-22 and route-15
(runs/cts-19.rst): overflow 112 after repair, none at the band's mouths
(route-14 on place-17: 340, at the west mouth), setup -91.2 ps on
global-route parasitics. The next commit takes place-18's region boxes
into flow/floorplan.tcl; it drops the two unused height calculations of
the shorter regions and rewrites the comments, with the same boxes.

The picture of place-17's density is runs/place-17.png.
