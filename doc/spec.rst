Receive reorder engine: specification and plan
===============================================

``rob`` is the receive reorder engine of one port of a circuit-fabric SmartNIC.
Senders spray 64-byte cells to us over the direct circuit and over two-hop relay
paths, so the cells of one source arrive out of order. The engine puts each
source's cells back into sequence order before the transport engine sees them,
drops duplicates, declares a missing cell lost once the fabric can no longer
deliver it, and reports a completion record when the last cell of a flow has
left. It is one flat block on ASAP7 (RVT and LVT, no SLVT) at 850 MHz with 19
SRAM macros and an estimated 50,000 placed standard cells.

Everything seen at the ports, the header fields, the register map, the records
and the resets are in *Interface of the receive reorder engine*. The units,
the pipeline edges and the signals between units are in *Microarchitecture*.
This document explains how the pieces fit, derives the sizes and budgets, and
records what the protocol models found.

Normal operation
----------------

A cell is two 256-bit beats on ``s_axis``. Beat 0 carries the header (type,
path, source, flow, sequence number, first and last flags). ``rob_ingress``
assembles the 512-bit cell and hands the header to ``rob_tracker``, which holds
for every source an expected sequence number ``E`` (the head), a 16-bit
presence bitmap and the hole state, all in flops. The tracker classes the cell
against the window (accept, duplicate, beyond the window). An accepted cell is
written into the cell buffer at slot (source, seq[3:0]), so every source owns
16 slots and no free list is needed.

When the head cell of a source is present, the source asks the round-robin
arbiter for a release. The grant reads the cell from the buffer, ``E`` moves
on by one, and ``rob_egress`` sends the cell as two beats on ``m_axis``. The
output cell is the input cell unchanged. When the last output beat of a data
cell moves, ``rob_flow_table`` counts the cell for its flow, and the last cell
of a flow emits a 64-bit record on ``cmp``.

For example, source 5 sends cells 100 to 103 and they arrive as 101, 100, 103,
102. Cell 101 sets bit 1 and waits. Cell 100 fills the head, so 100 and 101
leave on consecutive grants. Cell 103 sets bit 1 again (``E`` is now 102), and
102 fills the head, so 102 and 103 leave. Nothing is counted as lost.

Configuration cells (types 2 and 3) pass the tracker untouched, read or write
one register, and are answered by one response cell on ``m_axis``.

Clocks, modes and resets
------------------------

=============  ============  ==========================================================
Clock          Period        Contents
=============  ============  ==========================================================
``clk_core``   1.176 ns      everything except the slot counter capture
``clk_ts``     3.2 ns        capture register of ``ts_slot_gray``, alive flag, its
                             reset synchronizer
=============  ============  ==========================================================

The two clocks are asynchronous. The only crossing is the 32-bit Gray slot
count, which is registered in ``clk_ts``, synchronized bit by bit into
``clk_core`` by two-flop synchronizers (``rob_sync``) and converted to binary.
The bits of one change can reach ``clk_core`` one edge apart, so a single
sample can mix the old and the new count (a jump from 5 to 9 can read as 6). The
count is therefore taken only when two consecutive samples agree, which a mixed
sample never does, because the skew between bits is bounded by one ``clk_core``
period and the count changes at most once in two ``clk_ts`` cycles (5.4
``clk_core`` cycles). A slot starts only when the taken count rises by exactly
one. Any other change takes a new baseline and starts no slot.

There are two modes. In ``func`` both clocks run at their periods above. In
``shift`` both clock ports run at 10 ns (100 MHz) and keep their names,
``scan_en`` opens every clock gate and the macros are held disabled. Setup and
hold uncertainty are 35 ps and 10 ps in both modes.

Both resets are synchronous and active low, and each enters its own domain
through a two-flop reset synchronizer (``rob_rst_sync``). The minimum low times
are given in the reset table of the interface document (16 ``clk_core``
cycles, 8 ``clk_ts`` cycles). They are derived as follows.

===================================================  ==============  ============
Step                                                 ``rst_core_n``  ``rst_ts_n``
===================================================  ==============  ============
pin sampled by the first edge                        1               1
two-flop reset synchronizer                          2               2
clock gates see the forced enable (ICG latch)        1               1
a read issued before the reset reaches its register  1
slot-count synchronizer flushed (two stages)         2
alive flag falls one cycle before the capture                        1
core sees the alive flag low (3 core cycles)                         2
**needed**                                           **7**           **7**
**specified**                                        **16**          **8**
===================================================  ==============  ============

The core reset is specified at more than twice what it needs, so that a reset
generator running from a slower clock still meets it. The 256-cycle walk that
clears the flow table and the schedule follows the reset and is not part of its
length. ``s_axis_tready``, ``m_axis_tvalid`` and ``cmp_valid`` are low from the
edge at which the reset takes effect until ``STATUS[0]`` is set, so no port
takes a transfer while the logic behind it is in reset.

A core reset alone clears every core register, makes every source fresh with
``E = 0``, returns ``MARGIN`` to 8 and walks the two SRAMs. The ``clk_ts``
capture keeps running. The first count seen after the reset is a baseline,
never a slot start. Cells in the fabric from before the reset are treated like
cells of a sender that was not reset (see the fresh flag below).

A ``clk_ts`` reset alone drops the alive flag and clears the capture register.
Cells, holes and records are kept. The hole timer is frozen (no slot starts and
no hole expires) until the flag has risen again and the captured count has been
seen unchanged in two consecutive core cycles. The count is then a new baseline.
A hole therefore expires late by the length of the ``clk_ts`` reset plus a few
cycles, never early.

Both resets together behave as a core reset with a frozen timer until the alive
flag rises.

Clock tree
~~~~~~~~~~

The clk_core tree is planned from its sinks on the 3:2 floorplan. Synthesis
of the gated RTL gives 8,930 flops, of which 8,887 sit behind 594 clock
gates (``ICGx1``, enable ``ENA``, test enable ``SE`` on ``scan_en``), 6
clk_core flops are ungated and 37 are clocked by clk_ts. The 19 macro clock pins
(25 fF each) join the register tree after it is built.

=========================  =====  =======  ====================================
Gates by registers below   Gates  Flops    Examples
=========================  =====  =======  ====================================
1                          139    139      per-source lost flags and arm bits
2 to 4                     81     170      hole timer state
5 to 16                    138    1,682    countdowns, tracker entry halves
17 to 64                   95     3,436    tracker entries, counters, records
65 to 512                  12     3,460    egress cell slots, cell registers
=========================  =====  =======  ====================================

Each tracker entry has a gate whose output feeds the two gates of the entry's
halves (34 and 16 registers), so the state table's gates form a second level
below their entry gate.

=======  ===============================================  ==============  ============
Level    Cells and load                                   Fanout          Slew at SS
=======  ===============================================  ==============  ============
trunk    ``BUFx16f`` at the pin (x 142 um, north edge),   3               under 40 ps
         ``BUFx12f`` every 70 um on M6 and M7 to the
         centres of the west region, the band and the
         east region (100 and 145 um)
leaf     ``BUFx8`` or ``BUFx12f`` in each region driving  20 to 30 gate   under 40 ps
         gate clock pins (2.1 fF) and ungated flops       pins
gate     the gate itself drives up to 16 registers,       up to 16        under 60 ps
         sized ``ICGx1`` to ``ICGx8DC`` by its load
subtree  ``BUFx8`` links in 30 um tiles below a gate      up to 12        under 40 ps
         with more than 16 registers, a tree-builder
         tree for a tile of more than 12
=======  ===============================================  ==============  ============

The target insertion delay is about 300 ps at SS, with 40 ps of skew among
the registers, so that the port registers on the west and east edges stay
within the 58.8 ps of the mean arrival that the port budgets allow. The gates
sit one level above their registers, so a gate's clock arrives about one
gate delay (50 to 70 ps at SS) before its registers' and its enable loses
that much of the cycle; the tracker's gate enables are registered one-hot
values, so they settle early in the cycle (requirement 7). No gated net gets
a root buffer of its own and no dummy loads are added. The macro clock pins
hang on the register tree about 60 ps early at SS, each through a
``BUFx6f`` beside the macro, for their 50 ps of hold. Clock nets are routed
with double spacing on M5 to M7, so that they keep to the straight routes
that the slew budget assumes.

The flow's tree script (flow/cts.tcl) builds the plan in these steps:

* Gate copies: a gate whose loads span more than 90 um gets a copy for each
  60 um tile holding 8 of its loads or more, at their centre, on the same
  clock, enable and test enable. Placement puts a gate by its enable logic,
  and the read registers' gate sat at one end of the 180 um band (cts-18).
* Trunk: from a ``BUFx16f`` at the pin, ``BUFx12f`` links split the port
  net's loads (gate clock pins and ungated registers) in quarters down to
  30 um tiles, with a repeater at least every 40 um. A tile of more than 12
  loads gets a tree from the tree builder (``BUFx8`` to ``BUFx16f``, clusters
  of 12 within 30 um, no dummy loads, no insertion-delay buffers).
* Gates: a gate of at most 16 registers gets the smallest of ``ICGx1`` to
  ``ICGx8DC`` that keeps the slew at its loads within 70 ps at SS. A larger
  gate, or one that no cell can drive, gets a planned tree of ``BUFx8``
  links in 30 um tiles, built like the trunk.

* Buffers whose loads see more than 65 ps at SS are sized up, from the root
  down.
* Balancing: registers are brought up to the 95% point of their arrivals at
  SS by delay cells (``HB4xp67``, then ``HB1xp67`` last where the pin at the
  chain's end has at most 2.5 fF, else ``BUFx2``) placed as high in the tree
  as they can go, so a delay in front of a gate also gives its enable that
  time. Chains in front of gates run in idle as well: on route-16 they drew
  0.78 of the 2.11 mW of idle cell power with ``BUFx2`` last, which takes
  about 2.3 times the energy of ``HB1xp67`` per cycle.
* Macros: each clock pin gets a ``BUFx6f`` beside it on the nearest trunk or
  tap net, and delay cells ahead of it to 60 ps before the mean arrival of
  its driving registers at SS, in passes until none is a ``BUFx2`` step
  early.

The leaves are this small because the global router routes a clock net that
drives registers as a signal net, on M2 and M3 (46 and 36 ohm/um), while
the tree is sized on placement estimates at 32 ohm/um. With 40 and 60 um
tiles, taps of 24 loads and gates of up to 40 registers, 349 clock pins were
over the 60 ps sign-off bar at TT on global routes (route-19). With the
settings above, 3 of 8,930 register pins and 2 trunk buffer inputs were
(cts-30, runs/cts-29.rst).

The routing stage routes the tree without the double-spacing rule for now
(flow/route.tcl says why). Run records cts-17 (route-9's script) and cts-18
(this script before the gate copies) compare the two.

Reorder rules and hole timing
-----------------------------

The window check, the drop marker, the fresh flag, the hole definition, the
loss rule and the outcomes where requests meet are given in the sections
Sequence window, Release, Holes and loss, and Where requests meet of the
interface document. Three points need a word of explanation.

The window is 16 and the sequence space 2^16. An offset ``k = q - E`` of 2^15
or more is behind the head and is a duplicate. An offset from 16 to 2^15 - 1 is
ahead of the window, is dropped and moves the drop marker ``D`` forward. With
an empty bitmap a valid marker is a hole by itself, so a source that lost every
cell of a window and kept sending still recovers: on expiry ``E`` becomes
``D + 1``.

After a core reset every source is fresh with ``E = 0``. A sender that was not
reset continues wherever its numbers are (40000, say). Every cell outside the
window is then taken as beyond the window, so the marker follows the sender and
the first expiry resynchronizes ``E`` to ``D + 1``. The count of that first
skip is measured from 0 and is not meaningful. A remote sender that restarts its
own numbering is not detected by the protocol. Software must write
``TRACKER[s]`` for it.

A hole is lost once both a slot with the source as direct source and a slot with
it as relay source have started since the hole opened (the last predicted
arrival), and ``MARGIN`` further slots have started. The watch starts again
whenever ``E`` moves, the hole closes, or the fresh flag clears. The protocol
models showed that the last trigger and a further rule for the drop marker are
needed so that no cell is declared lost before the fabric's deadline. Both are
listed under Model results.

Pipeline and release loop
-------------------------

Edges are counted from the edge that takes beat 1 of a cell (edge 0).

=====  ==================================================================
Edge   Event
=====  ==================================================================
< 0    beat 0 taken, header register loaded
0      beat 1 taken, tracker entry of the source registered (stage R)
1      stage W: entry corrected for a release or skip of the same source
       at edge 0 or 1, cell classed, bitmap and buffer written
2      arbiter registers the grant (``rd_req`` in the next cycle)
3      macro read of the head cell (``rd_fire``), release committed
4      bank read mux registered (``cell_valid``)
5      first output beat valid, moves at edge 6 with ``m_axis_tready``
=====  ==================================================================

The release commits on the macro read edge, never at the grant, so a cell 16
ahead of the head is still checked against the old ``E`` and dropped until the
head cell has actually been read. If a data cell is in W for the same bank in
the ``rd_req`` cycle, the write goes first and the read slips by one cycle. W
cycles are at least two cycles apart, so a read slips at most once.

The arbiter grants at most once in any two cycles. One source streaming alone
must still get a grant every two cycles, although its previous release may not
have committed yet when the next grant is due (after a slip). The source
therefore also requests on ``B[1]`` while one release of it is in flight, and the
grant carries ``E + 1`` as its slot. ``E`` still moves only at the read edge. The
models confirm that a third request (on ``B[2]``) is never needed.

A configuration write to ``TRACKER[s]`` is applied in its own W cycle, so it
never overlaps an arrival in R or W. The arbiter does not grant source ``s`` in
that cycle (see Model results, case 7). Reads granted before it still happen and
their cells are sent, but they do not advance the written entry.

Throughput and latency
----------------------

The block carries one 64-byte cell every two cycles in and out:
512 bit x 850 MHz / 2 = 217.6 Gb/s. The input side is limited by the two beats
of a cell and the tracker finishes R and W within them. The output side needs a
grant every two cycles, one macro read per cell per bank port, and enough egress
cell slots. A slot is reserved at the grant (edge 2) and freed on the registered
handshake of the cell's last beat (edge 8 without back-pressure), a loop of six
cycles, or eight with a bank slip. Four slots, counting the bank read register,
cover eight cycles at one cell every two cycles. A FLOW response takes up to
eight cycles of ``m_axis``, six of them idle, a SCHEDULE response up to five
with three idle, and any other response two. Configuration traffic takes that
time from the data rate.

The 12-cycle bound runs from the handshake of the last input beat of an
uncontended in-order head cell to the handshake of its first output beat.

================================================  ======
Step                                              Cycles
================================================  ======
W: bitmap and buffer write (edge 0 to 1)          1
grant registered (edge 2)                         1
macro read (edge 3)                               1
bank mux register (edge 4)                        1
egress beat register, first beat valid (edge 5)   1
handshake (edge 6)                                1
**nominal**                                       **6**
bank slip                                         1
left for stages added in timing closure           5
**bound**                                         **12**
================================================  ======

Memories
--------

====================  =====  ==============  =================================
Macro                 Count  Size (um)       Use
====================  =====  ==============  =================================
``fakeram_256x128``   16     16.72 x 84.0    cell buffer, four banks of four
``fakeram_256x64``    2      16.72 x 42.0    flow table, flow ID bit 8 selects
``fakeram7_256x32``   1      8.36 x 42.0     schedule, one entry per slot
====================  =====  ==============  =================================

Slot (source, seq) lives in bank seq[1:0] at row {source, seq[3:2]}, and bank b
slice m holds cell bits [128m+127:128m]. Consecutive cells of a source alternate
banks, and every macro is used at any ``NUM_SOURCES``.

The macros come with a typical view only. We time them with a 10% derate at
every corner, with a clock-to-output of 218 ps and setup and hold of 50 ps.
The derate is not a bound. The kit's logic is 1.37 to 1.42 times slower at SS
than at TT, so a macro that scaled like it would have about 305 ps of
clock-to-output and 70 ps of setup at SS. The bank read path (about 455 ps
then) and the W-stage enable (a 963 ps budget then) would still fit. All
their pins are on the left edge on M4, control pins at the top of an unflipped
macro, and M1 to M4 are blocked over them. Every figure below that depends on
these views (read path, macro hold, macro power) is an estimate until a
characterized view exists.

Floorplan
---------

The outline is a rectangle of 3:2, wider than tall, with the width over the
height within 0.05 of 1.5. The flow sizes the core from the synthesized cell
area and the macro area at 52% utilization.

================================  ==========  =========  ==================
Item                              Each (um2)  Count      Area (um2)
================================  ==========  =========  ==================
``fakeram_256x128``               1,404.5     16         22,471.7
``fakeram_256x64``                702.2       2          1,404.5
``fakeram7_256x32``               351.1       1          351.1
**macros**                                               **24,227**
standard cells after the scan                 44,631     6,969
swap (synthesis of 17b7658)
**core at 52%**                                          **59,988**
================================  ==========  =========  ==================

The flop count is 4,032 in the tracker (64 sources of 63 bits: ``E``,
bitmap, marker, valid, fresh, two seen bits, armed, 9-bit countdown, lost flag),
about 4,100 in the data path (cell, write data and bank read registers, three
egress cell slots, output beat register) and about 900 in the record FIFO,
counters, timer and crossing. The core is 300.67 x 199.80 um (aspect 1.505),
and with a 2.16 um margin the die is 304.99 x 204.12 um (62,255 um2).

The floorplan follows the data flow from west to east. Cells enter on the
west edge, are written across the buffer, and leave on the east edge, while
the per-source state that decides the order exchanges only addresses and
control with the buffer.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Region
     - Place (um)
     - Contents
   * - west
     - x 2.16 to 86.02, full height
     - ingress by the west pins, tracker, arbiter, configuration and hole
       timer; the schedule macro flush in the north-west corner, pins facing
       east
   * - cell buffer rows
     - x 89.26 to 266.38 in the band region (x 87.10 to 268.54), flush with
       the south and north edges
     - 16 ``fakeram_256x128`` in two rows of four facing pairs
   * - band
     - between the rows, y 88.32 to 115.80 inside the halos
     - write data registers and their fan-out, bank read mux and read
       registers of each slice at the mouths of its channels, pin escape
   * - east
     - x 269.62 to 302.40, full height
     - egress, output registers and their beat muxes by the east pins, flow
       table and record FIFO; the two flow
       macros flush with the east edge in the north-east and south-east
       corners, pins facing west

* Cell buffer: each row of eight is four facing pairs with a shared pin
  channel. The south row is ``MY`` and ``R0``, the north row ``R180`` and
  ``MX``, so every pin column faces its channel and the control pins face the
  band. The four banks of slice m sit in one x column (banks 0 and 1 south, 2
  and 3 north). A row is 4 x (2 x 16.74 + 10.8) = 177.1 um.
* The rows sit east of the middle. At synthesis the west units hold
  4,625 um2 of cells and the east units 974 um2 (1,329 with the output
  registers), so the east region is kept to 32.8 um and the west region gets
  the rest. The band between the macro rows
  is 199.80 - 2 x 84 = 31.8 um (27.5 um of rows inside the halos).
* The registers that drive the east and west pins join that edge's region,
  through the inverter that follows each scan flop's ``QN``. Left in the
  band (place-15, place-16), the 256 ``m_axis_tdata`` registers sat 60 to
  110 um from their pins, and ``m_axis_tready``, which selects every
  register's next beat, took 649 ps to reach them against its 559 ps
  (cts-17). A shorter east region (between the flow macros) and band region
  (between the rows) were tried in place-16 and place-17: every net between
  the band and a side region then crossed within the band's 27 um, and the
  global route overflowed at the band's mouths (route-14: 340; at full
  height, route-15: 112, none there).

=======  ===================  ================  ==========  ================
Region   Rows (um2)           Cells at          Full at     Full at +30%
                              synthesis (um2)   synthesis
=======  ===================  ================  ==========  ================
west     16,291               4,625             28%         37%
band     4,867 (the band)     1,031             21%         28%
east     4,882                1,329             27%         35%
=======  ===================  ================  ==========  ================

The region rows leave out the macros and their halos (the schedule macro's
10.52 x 44.16 um and each flow macro's 18.88 x 44.16 um). Cells at synthesis
count the output registers in their edge's region. The band region's cells
also use the pin channels, whose partial blockages are put on only after
global placement (the placer counts them into every region's fixed area).

* Corner macros: the south-east flow macro is ``R0`` and the north-east one
  ``MX``, so both face west, and the schedule macro in the north-west corner is
  ``R180``, facing east. With these orientations the first pin of each lies
  on an M4 track (the pins start 0.060 um from the macro's edge). ``MY`` or
  ``R0`` at the north edge would put every pin half a track off.

Global placement keeps the units apart with three placement regions side by
side: west, the band region (x 87.10 to 268.54, the rows with their channels
and the band) and east. The registers of a west or east unit join its region,
and so does every gate found walking back from their inputs through gates
only, which brings the unit's next-state logic and its clock gates. Every
other cell joins the band region: the buffer's write and read logic, and the
registers whose outputs reach a macro (the cell and read registers). Two
rules keep the band's input logic out of its west mouth, where the placer
otherwise packs it against the region boundary beside the first slice. A
register named at the top level whose output reaches no macro goes with the
registers and input ports that feed it, by count (244 west and 35 east). A
gate that only band registers reach goes the same way unless it drives a
macro pin itself (1,517 west and 24 east), so that its output crosses into
the band rather than its inputs. Clock gates stay with their registers. The
regions hold during global placement only. Repair, tree and hold buffers
belong to no region, so the regions are removed before repair and
legalization.

A channel serves two macros with 2 x 266 signal pins (138 inputs and 128
outputs each). At its mouth every one of these nets is in the channel's cross
section. The vertical layers M3, M5 and M7 give 27.8 + 20.8 + 15.6 = 64 tracks
per um, so at half of them usable the nets need 532 / 32 = 17 um. The flow
takes a 10.8 um channel with a partial placement blockage that leaves room
for one hold buffer per macro input (276 x ``HB1xp67``, 16 um2), and relies
on M5 and M7 over the macros for the rest.

The long buses run east to west. Write data (512 bits) leaves the ingress at
the west edge and reaches slice m's channel at 106 + 44.3 m um, up to 240 um
away. Read data leaves each slice's mux at its channel mouth and reaches the
egress at 268.5 um, 163 um from slice 0. Tracker addresses and enables reach
every channel, up to 180 um from the west region's edge. At a cut through the
rows the horizontal layers give 1,713 tracks in the band (M2 712, M4 572,
M6 429) and 1,312 M6 tracks over each macro row, whose blockage ends at M4,
against about 700 nets across the cut between slices 1 and 2 (256 write data,
256 read data, and addresses and control).

=======  =========================================================  ====  ======  =======
Edge     Pins                                                       Pins  Length  Pitch
=======  =========================================================  ====  ======  =======
west     ``s_axis_*``                                               259   204 um  0.79 um
east     ``m_axis_*``, ``cmp_*`` between the flow macros            325   112 um  0.34 um
north    ``clk_ts``, ``rst_ts_n``, ``ts_slot_gray`` (between the    70    305 um
         schedule macro and the rows), ``clk_core``,
         ``rst_core_n`` (over the middle of the north macro
         nearest to the centre), scan ports (between the rows and
         the flow macro)
south    none                                                       0
=======  =========================================================  ====  ======  =======

West and east pins are on M4 (horizontal), north pins on M5 (vertical). At
0.34 um the densest edge uses one M4 track in seven. The clock and reset pins
sit over slice 1's north ``R180`` macro (x 137.9 to 145.9 um), not at the
middle of the edge, which falls in slice 1's pin channel. Their nets come down
over the macro on M5 and M7, outside the channel's 405 nets. Signals route on M1 to
M7. M8 and M9 carry the power grid, and its M9 straps are the block's supply
pins. The macros get their own grid from M5 down to their M4 pins.

Earlier outlines are in the run records. A square core (place-13, route-9)
left the tracker in a 69 um band between the rows, where routing failed. At
aspect 1.5 and 1.2 without regions (place-6, place-7) the placer filled the
narrower band with the tracker, and the first global-route pass overflowed by
250,200 and 70,968 there.

Timing budgets
--------------

Port budgets are counted from the mean clock arrival at the port registers,
as sign-off counts them, so the tree's insertion delay moves both ends alike
and only the spread of the port registers around that mean (58.8 ps at most)
counts against them. Each figure below takes off 35 ps of setup uncertainty,
the capture flop's setup (24 ps at SS) where the block captures, and 5% OCV.

=====================================  ===========  ===========================
Path                                   External     Left inside the block
=====================================  ===========  ===========================
``s_axis_tdata/tvalid/tlast`` in       530 ps       559 ps to the capture flop
``m_axis_tready``, ``cmp_ready`` in    530 ps       559 ps, never to a macro
                                                    enable in the same cycle
``s_axis_tready``, ``m_axis_*`` out    470 ps       639 ps from the flop
``cmp_*`` out                          590 ps       525 ps from the flop
``ts_slot_gray`` in (``clk_ts``)       1,600 ps     1,468 ps to the capture flop
scan ports (``shift``)                 4,000 ps     5,681 ps
=====================================  ===========  ===========================

Every port is registered on the block side, so these leave wide margins. The
internal risks are the 64-entry state read and the arbiter (450 to 530 ps), the
W stage (600 to 950 ps) and the bank read mux after the macro (240 ps derated
clock-to-output plus about 450 ps). A path that ends at a flop has
(1,176 - 35 - 24) / 1.05 = 1,064 ps. The W stage's write enable (``wr_en``)
ends at the macros' enable and write pins instead. With 55 ps of derated macro
setup and the macro clock 60 ps early at SS, it has
(1,176 - 35 - 55 - 60) / 1.05 = 977 ps, less about 12 ps of OCV on the clock
branches that the two ends do not share. The enable leaves the tracker in the
west region and crosses up to 180 um of band to slice 3, about 175 ps
buffered, so the W stage's logic must stay near the west region's east edge.
The placement and routed timing reports show this path by its endpoint
(``we_in`` and ``ce_in`` of the buffer macros).

Hold at the macro inputs is the main hold risk. A macro needs 50 ps of hold
(55 ps derated) plus 10 ps uncertainty, while a flop at FF launches in 34 to
42 ps. The macro clock pins are therefore hung on the register tree about 30 ps
early at FF (about 60 ps at SS) against the registers that drive them. The paths
into the macros (write data, address, enables, the W-stage write enable first)
are timed with 60 ps taken off, and the paths out of them gain the same. What
hold delay remains sits on the 512 write data trunk nets ahead of the buffer
that drives each trunk's four-bank fan-out, not on the 2,048 macro pins. A
trunk carries four 5 fF macro pins and about 106 um of wire, 38.5 fF, so it
needs a ``BUFx4`` or larger; a hold cell (``HB1xp67``, 23 fF at most) cannot
drive it. A flop driving the trunk through a ``BUFx4`` gives about 79 ps at FF
against the 45 ps of data delay that the macro hold needs, so few hold cells
are expected. With shift-mode fixes we expect 2 to 4% of the cell area against
the limit of 10%. These are estimates on the typical-only views.

Power
-----

=========================================  ==========================
Item                                       Figure
=========================================  ==========================
idle standard-cell power                   at most 15% of full load
flops behind clock gates                   at least 90%
static IR drop                             at most 2.5% per rail
macro power for the drop analysis          3.0, 1.5, 1.0 mW per
                                           256x128, 256x64, 256x32
=========================================  ==========================

Each tracker entry and each hole countdown has its own clock gate with a
registered one-hot enable, so the enables settle early and the gates can sit
near the clock root. The data path registers are gated by their valid or load
enables. Only control state, arbiter pointer, synchronizers and reset
synchronizers stay ungated, about 500 of 9,000 flops, which gives about 94%
gated (estimate).

Idle means no traffic with the slot counter running. The slot-count synchronizer
is gated while no source has a hole, waiting or armed, and the hole comparators
see no change, so idle power is the clock root and trunk up to the gates, the
ungated flops, the ``clk_ts`` capture at 312.5 MHz and leakage. Our estimate is
10 to 13% of full load. Full load is the activity of the workload run and idle
that of the idle run.

The grid: M1 and M2 rails on every row; M5 straps of 0.12 um and M6 straps
of 0.288 um every 10.8 um; M7 straps of 0.544 um every 21.6 um; M8 and M9
straps of 1.6 um every 18 um from 4 um inside the core, each a VDD and VSS
pair 1.92 um apart. M8 and M9 carry no signal, so their pitch costs no
routing. The M9 straps are the block's supply pins, 17 pairs at x 6.2 to
296.1 um, so no cell or macro lies more than 9 um across from one, and an M8
pair crosses every macro at most 9 um from its middle. The outermost pair
runs over the east flow-table macros in the die's corners. At 36 um (route-16)
the drop was 2.65% on VDD and 2.80% on VSS, worst at those macros, whose
current came down one M7 strap over each macro from M8 straps up to 17 um
from its middle; with only the grid rebuilt at 18 um, the same layout dropped
1.82% (run irtest). Each macro has M5
straps every 2.16 um over its M4 supply pins, joined to the core grid on M6.

The macros draw 16 x 3.0 + 2 x 1.5 + 1.0 = 52 mW for the drop analysis. With
the standard cells at an estimated 20 to 30 mW the block draws about 110 mA at
0.7 V, and 2.5% of 0.7 V is 17.5 mV per rail, so the grid must stay below about
0.16 ohm from the M9 pins to the worst cell. The macro figures are estimates on
typical views.

Scan and test
-------------

Full scan replaces every flop with ``SDFHx*`` (the chains invert) in about 16
chains. The ``clk_ts`` flops (about 36) form a chain of their own, and the 15
core chains hold about 600 flops each, 6 us of shift per pattern at 100 MHz. No
chain ends on the first stage of a synchronizer. In shift mode ``scan_en``
enables every clock gate, the macros are disabled, and the reset synchronizers
are bypassed by ``scan_mode``. Until scan is inserted the scan ports are in the
RTL and ``scan_out`` is tied low.

Verification plan
-----------------

A SystemVerilog reference model and a self-checking testbench ``rob_tb`` are
written from this specification and the interface document by someone other
than the RTL's author. Its runs are selected by ``+test=``.

===============  ==============================================================
Run              Content
===============  ==============================================================
workload         sustained out-of-order spray over both paths, figures
                 ``in_cycles_per_cell`` and ``out_cycles_per_cell`` (at most 2.0),
                 full-load activity
latency          uncontended in-order heads, figure ``head_latency_cycles``
                 (at most 12)
single_source    one source alone at 2.0 cycles per cell, head then seq + 16 with
                 a forced bank collision
window           offsets 15, 16 and 2^15, wrap, duplicates, whole window lost,
                 resync after overrun with cells 18 then 17
holes            schedule and margin, margin 0, direct later than relay, a single
                 loss on a quiet fabric, lost last cell then a new flow,
                 releases and loss skips of every source at heads written to a
                 random value, its complement and just below the wrap
config           every register, schedule and flow access, tracker writes and
                 reads with data of the same source around them, responses
                 against data cells that wait on a blocked output, a
                 ``SCHEDULE`` write behind two reads that must change its entry
                 before the entry's slot starts
backpressure     random back-pressure on both outputs, ``cmp_ready`` held low,
                 records after their flow's last beat, flow-table bank slips,
                 round robin while one source's loss skips are granted and the
                 record places are taken
malformed        one-beat and three-beat packets, invalid types and sources
reset_core       core reset alone, mid-cell, at minimum length, first access,
                 sender continuing at 40000
reset_ts         ``clk_ts`` reset alone with an armed hole, in each cycle of a
                 transfer, at minimum length
reset_both       both resets from a random state at minimum length, then traffic
idle             no traffic, slot counter running
===============  ==============================================================

The bench holds at most twelve runs, so later cases join the run that is
closest to them. The hole timer also has a unit testbench (``make sim-unit``,
in CI). It holds one bit of the slot-count synchronizer's first stage back by
one core edge during a jump of the count, a skew that a two-state simulation
of the whole block never produces.

The ordering protocol is model-checked in Murphi (``make model``, outside CI).
``make model-mutants`` builds variants of both models with one rule broken each
and fails unless every variant is caught.

Model results
-------------

Two models are checked with rumur, compiled with ``-O2 -mcx16`` and run on three
threads. Idle fields (the marker when not valid, the countdown when not armed,
empty fabric entries, buffer laps of empty slots, the snapshot outside W) are
undefined so that they do not split states.

==================  =======================================  ==========  ========
Model               Size                                     States      Time
==================  =======================================  ==========  ========
``rob_messages``    window 4, sequence space 16, one source  1,603,092   32 s
                    with traffic and one other node in the
                    schedule, 2 cells in the fabric, margin
                    0 and 1, one core reset
``rob_pipeline``    window 4, sequence space 8, 2 banks,     232,225     161 s
                    2 sources, cycle by cycle
==================  =======================================  ==========  ========

The message model was also run once with 3 cells in the fabric (18,592,055
states, 631 s, no error). That size is not part of ``make model``
because it takes longer than five minutes.

**rob_messages** models the sender, a fabric that reorders, duplicates and loses
cells on the direct and relay paths, the tracker entry, the hole watch with
abstract slot starts (any schedule entry at any slot), the arbiter's release and
skip grants with up to two releases in flight, and a core reset. The fabric
delivers an original cell before the start of the ``MARGIN + 1``-th slot after
the first slot of its path and source that starts after it was sent. A copy has
no deadline. It checks that the head never moves backwards once in step, that
no released or skipped cell is accepted again, that the sender stays within half
the sequence space of the head, that no cell is declared lost while its
original is still on time in the fabric, that the watch state matches the hole,
and that from every state the head can catch up with the sender (liveness). It
assumes that every copy in the fabric is within 4 of the newest cell (in the
design, fabric delay is far below 2^15 cells), that the sender stays within
half the space of the head while in step, and that the fabric loses at most two
cells in a row before one is accepted.

It does not model a second source with traffic, configuration writes, counters,
the flow table, egress back-pressure, the slot-count crossing and ``clk_ts``
reset, a margin above 1, or a reset of the remote sender.

**rob_pipeline** models the header register, stages R and W with the snapshot and
its correction, the grant register, the held read after a bank slip, the commit
at the read edge, the request on ``B[1]``, skip grants, loss declarations at any
cycle, ``TRACKER`` writes in their own W cycle, the tracker entries, every buffer
slot with the lap of the cell in it, and credit as a free input. It checks that
the corrected snapshot equals the table entry, that a read returns the cell
written for that sequence number, that the released number is the head, that no
unread slot is overwritten, that a bank is never read and written at one edge,
that a source whose next cell is present always requests, and that every head
drains (liveness). It does not model the marker, the fresh flag, the hole timer
internals, the flow table, egress slots, configuration reads, malformed cells,
the core reset, the serial-number rule (its space is 8), more than two sources
or an added request stage.

Decisions
~~~~~~~~~

The models were first run on the rules as the interface and the
microarchitecture documents stated them. Each counterexample led to one of these
decisions.

1. A skip that commits after its hole has closed is void. The timer can declare
   a hole lost and the arbiter grant the skip just before the head cell is
   written. The skip commits only if the lost flag is still set at its commit
   edge (a skip commits at the end of its grant cycle), and the head is then
   released as usual. A head cell written at the commit edge itself comes too
   late to void it: it is checked against the head after the skip and dropped
   as a duplicate, and the skip is counted in ``CELLS_LOST`` (the interface
   description, Where requests meet).
2. The drop marker is cleared when the head comes within the window of it
   (``(D - E) mod 2^16 < 16``) as well as when the head passes it. A marker
   inside the window no longer bounds the cells that the watch covers, so
   either a later drop moved it forward or a later cell was accepted beyond it,
   and the skip then passed a cell that was still on time. The cost is that a
   source which overran the window by a few cells and then went quiet waits for
   its next cell before those cells are counted lost, as with a lost last cell.
3. When the fresh flag clears on the first accepted cell, the hole watch starts
   again and the marker rule of decision 2 is applied. Slots watched for a
   marker set by a cell from before the reset say nothing about the sender's
   new cells.
4. The resync skip (empty bitmap, valid marker, fresh flag set) clears the fresh
   flag. Otherwise a late cell from before the reset sets the marker behind the
   head, a second resync moves the head backwards and about 2^16 numbers are
   counted lost.
5. The arbiter does not grant a source while a ``TRACKER`` write of that source
   is in W. A grant made at the write's edge was computed from the old entry,
   and its commit would advance the written ``E``.

The pipeline variants with the release committing at the grant, without the W
correction, without the ``B[1]`` request, and without the bank slip each fail
(unread slot overwritten, corrected entry differs from the table, next cell
present without a request, bank read and written at one edge), which confirms
the plan's existing rules. Two further points were decided while writing the
models: a skip commits at the end of its grant cycle with no bank access, and a
loss declared at an edge that also moves the head is dropped.

Cases for the testbench
~~~~~~~~~~~~~~~~~~~~~~~

Each case is given at full size for source 5 with ``MARGIN = 0`` and a schedule
in which every slot has source 5 as both direct and relay source. A hole that
opens between slot starts k and k + 1 is then lost at the start of slot k + 2.
"Slot k" below means "wait for a slot start". Unless stated, ``E = 0`` at the
start and cells are data cells of one-cell flows.

===  ==============  ================================================  ================================================
#    Run             Cell sequence                                     Expected
===  ==============  ================================================  ================================================
1    holes           1; slot; slot (hole lost, skip granted); 0 with   0 sent before the skip commits: 0 then 1 leave,
                     its last beat swept over the 8 cycles around      ``CELLS_LOST`` 0. 0 sent after it: only 1
                     the loss                                          leaves, ``CELLS_LOST`` 1, ``DROP_DUPLICATE`` 1.
                                                                       Never 1 before 0
2    holes           1, 16, 0; wait until 0 and 1 have left;           0, 1, 17 leave. ``CELLS_LOST`` 15 (2 to 16),
                     slot k; 18; slot k + 1; 17; slot k + 2;           ``DROP_WINDOW`` 2, ``DROP_DUPLICATE`` 0. After
                     slot k + 3; 19; three slots                       19: ``CELLS_LOST`` 16 and 19 leaves
3    holes           1, 2, 16, 0; wait until 0 to 2 have left;         0, 1, 2, 17, 18 leave. ``CELLS_LOST`` 14 (3 to
                     slot k; 18; slot k + 1; 17; three slots           16), ``DROP_WINDOW`` 1, ``DROP_DUPLICATE`` 0
4    reset_core      sender of source 5 at 65535 across a core         0 and 1 leave in order. ``CELLS_LOST`` 0,
                     reset; after the walk: 65535; slot k; 1;          ``DROP_WINDOW`` 1
                     slot k + 1; 0; three slots
5    reset_core      sender at 40000 across a core reset; after the    40002 counts in ``DROP_DUPLICATE``.
                     walk: 40004; three slots (resync to 40005);       ``CELLS_LOST`` stays at 40005 after the resync.
                     40002; three slots; 40005                         40005 leaves
6    holes           1 to 15, 16, 17; no 0; three slots; then four     1 to 15 leave, ``CELLS_LOST`` 1,
                     more slots; 18; three slots                       ``DROP_WINDOW`` 2, no change in the four quiet
                                                                       slots (``STATUS[2]`` 0). After 18:
                                                                       ``CELLS_LOST`` 3 and 18 leaves
7    config          0 waiting with ``m_axis_tready`` low and the      Either 0 leaves before the write takes effect
                     egress full; ``TRACKER[5]`` write ``E`` = 100;    or it never leaves. ``TRACKER[5]`` read after
                     ``m_axis_tready`` raised in each of the 7         the write returns ``E`` 100, ``B`` 0 in every
                     cycles around the write's beat 1 (one run         run. 100 is then accepted and leaves. Cell 0
                     each); ``TRACKER[5]`` read; 100                   never leaves twice
8    single_source   0; 16 with its W in the read cycle of 0 (same     0 leaves, 16 counts in ``DROP_WINDOW``, slot 0
                     bank, forced slip)                                is not overwritten
9    single_source   0 to 31 back to back, each arriving while the     0 to 31 leave in order at 2.0 cycles per cell,
                     release of the one before commits at its edge 0   nothing dropped
                     or edge 1
10   single_source   0 to 63 at full rate with bank slips forced on    2.0 cycles per cell out, in order
                     every other read
11   backpressure    two sources alternating at full rate with         every cell leaves once and in order per source
                     forced same-bank write and read in one cycle
===  ==============  ================================================  ================================================

Cases 1 to 7 come from the counterexamples of decisions 1 to 5 (case 6 shows
the cost of decision 2). Cases 8 to 11 come from the pipeline variants and
cover the plan's existing rules.
