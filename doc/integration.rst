Integration notes
=================

``rob`` is one flat hard block per 200G port of the NIC. This page lists what
the owner of the NIC top needs to place it, connect it, bring it out of reset
and configure it. The ports, registers and records themselves are specified in
*Interface of the receive reorder engine*. Figures marked *not yet measured*
are planned values and will be replaced by the results of the routed design.

Block outline and pins
----------------------

=======================  ==========================================================
Item                     Value
=======================  ==========================================================
outline                  304.99 x 204.12 um (62,255 um2), 3:2, wider than
                         tall, in R0 (floorplan of the flow; no clean
                         routed layout of it yet)
signal layers            M1 to M7
power                    M8 and M9 grid, supply pins are the M9 straps
                         (``VDD``, ``VSS``): 17 pairs of 1.6 um straps
                         every 18 um, VSS at x 6.16 + 18 k um and VDD
                         1.92 um east of it (k = 0 to 16), over the full
                         height (floorplan of the flow)
west edge                ``s_axis_*`` (259 pins, M4)
east edge                ``m_axis_*`` and ``cmp_*`` (325 pins, M4), between
                         y 46.2 and 158.0 um
north edge, west         ``clk_ts``, ``rst_ts_n``, ``ts_slot_gray[31:0]``
                         (M5, x 12.5 to 87.3 um)
north edge, centre       ``clk_core``, ``rst_core_n`` (M5)
north edge, east         ``scan_en``, ``scan_mode``, ``scan_in[15:0]``,
                         ``scan_out[15:0]`` (M5, x 268.4 to 283.7 um)
south edge               no pins
=======================  ==========================================================

The top should not route over the block on M1 to M9. Pin coordinates come with
the LEF abstract (build/views/rob.lef); route-7 wrote the first one, from a
layout that is not yet clean.

Clocks and timing at the ports
------------------------------

=============  =========================  =================================
Clock          Period                     Note
=============  =========================  =================================
``clk_core``   1.176 ns (850 MHz)         every port except the slot counter
``clk_ts``     3.2 ns (312.5 MHz)         from the time-sync block,
                                          asynchronous to ``clk_core``
both           10 ns in ``shift``         scan shift at 100 MHz
=============  =========================  =================================

The block is closed with these budgets, counted from the mean clock arrival at
the block's registers. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and every output to carry 10 fF.

=====================================================  ========================
Ports                                                  Budget outside the block
=====================================================  ========================
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``  530 ps input delay
``m_axis_tready``, ``cmp_ready``                       530 ps input delay
``s_axis_tready``, ``m_axis_*`` outputs                470 ps output delay
``cmp_data``, ``cmp_valid``                            590 ps output delay
``ts_slot_gray`` (``clk_ts``)                          1.6 ns input delay
scan ports in ``shift``                                4 ns
=====================================================  ========================

The top must declare ``clk_core`` and ``clk_ts`` asynchronous. The only crossing
is inside the block: ``ts_slot_gray`` is registered on ``clk_ts`` at the pins and
synchronized into ``clk_core`` by the block's own synchronizers. The top must
drive ``ts_slot_gray`` from a ``clk_ts`` register, Gray coded, changing by at
most one count at a time and at most once in any two ``clk_ts`` cycles. Any
other change (a jump of the time-sync block) is taken as a new baseline and
starts no slot, so holes expire late but never early.

Reset sequence
--------------

Both resets are synchronous, active low and synchronized inside the block, so
they may be driven from any register of their own clock domain and in any order.

==============  =========================  =======================================
Reset           Minimum low time           After it rises
==============  =========================  =======================================
``rst_core_n``  16 ``clk_core`` cycles     the block clears the flow table and
                                           the schedule (256 cycles) and then sets
                                           ``STATUS[0]``. ``s_axis_tready`` stays
                                           low until then
``rst_ts_n``    8 ``clk_ts`` cycles        the hole timer stays frozen until the
                                           slot count has been seen stable again
==============  =========================  =======================================

Both clocks must run during their resets. After a core reset, wait for
``s_axis_tready`` (or read ``STATUS`` until bit 0 is set) before sending cells.
A reset of one domain alone is allowed at any time, also in mid-traffic. Its
effect is given in the reset table of the interface document.

Configuration before traffic
----------------------------

Configuration travels as cells on ``s_axis`` and is answered on ``m_axis``, so
the NIC's own configuration path must be able to send and receive them. After
the core reset:

1. Program the 256 ``SCHEDULE`` entries with the fabric's slot rotation (the
   direct and relay source of every slot).
2. Program ``MARGIN`` (reset value 8 slots).
3. Only then start data traffic.

The hole timer reads the schedule entry of every slot that starts. A hole that
opens before the schedule is written is timed against the reset contents (all
zero, so only source 0 ever times out), which is why the schedule comes first.
An entry may be rewritten at any time and is used from the next slot that reads
it. Software must write ``TRACKER[s]`` when a remote sender restarts its
sequence numbers, because the protocol cannot detect that.

Hand-off views
--------------

=====================  ==================================================  ====================
View                   Content                                             Last built
=====================  ==================================================  ====================
GDS                    full layout of ``rob``                              route-20, not clean
LEF abstract           outline, pins on their edges and layers, M1 to M7   route-20, not clean
                       obstructions, M9 supply straps
Liberty timing models  ``func`` mode at SS, TT and FF, one session each,   route-20, not clean
                       a max and a min model per corner
netlist                Verilog, after scan insertion                       route-20, not clean
SPEF                   extracted parasitics of the routed block, one per   route-20, not clean
                       corner (one extraction rule set)
SDC                    ``func`` and ``shift`` constraints as timed on the  route-20
                       layout, reference pins and numbers resolved
technology set-up      script that builds the set-up without SLVT          scripts/make_tech.tcl
=====================  ==================================================  ====================

`make views` builds these views (build/views/) from the final database; the
latest were built so from route-20's scratch build. No routed layout is
clean yet (see the README), so the views serve trial integration only.

Using the timing models. Each corner has two models of the same cell:
``rob_ss.lib`` for max and ``rob_ss_min.lib`` for min analysis (likewise at
TT and FF), read for example as ``read_liberty -max rob_ss.lib`` and
``read_liberty -min rob_ss_min.lib``. They differ only in their clock to
output arcs, which follow the longest path in the max model and the shortest
in the min model. The arcs include the block's clock insertion and the
``BUFx4_ASAP7_75t_R`` that the budgets assume on every input. The models
also carry the insertion's range as minimum and maximum clock tree paths
(334 and 510 ps at SS on route-20, rising and falling at their extremes).
Time them with the clock propagated and
with the top's derates applied to them as to any cell. These derates reach
the clock to output arcs only. The setup and hold arcs carry the block's own
derates already (5%, and 10% on the SRAMs' own arcs), so the top must not
derate timing checks (``set_timing_derate -cell_check``).

The port budgets above count from the block's reference register, whose
clock arrives 459.8 ps (late) and 390.4 ps (early) after the ``clk_core``
pin at SS on route-20, so at the top an input budget of 530 ps is an input
delay of 459.8 + 530 ps from the clock at the pin and an output budget of
470 ps an output delay of 470 - 459.8 ps. These arrivals move with every
layout, and the views of each build give their own in
build/views/open/block.txt. Timed so in the wrapper of ``make
check-views``, route-20's models give every port group within 0.9 ps of
flat timing, setup and hold (route-16's earlier models read up to 82 ps
better than flat, runs/views-1.rst).

Because the arcs already contain a ``BUFx4_ASAP7_75t_R`` driving each
input, a top that times its own driver into a pin of the model counts that
driver's delay into the pin capacitance once more (about 8 ps at
``clk_core``, 1 to 3 ps at a data pin). The LEF's 656 pins match the GDS's
labels, pin shapes and wires. The SRAMs have typical views only, so every
arc through them is an estimate.

Power and IR drop
-----------------

The block's static IR drop is held to 2.5% per rail inside the block, taking
3.0 mW per ``fakeram_256x128``, 1.5 mW per ``fakeram_256x64`` and 1.0 mW per
``fakeram7_256x32``, 52 mW for the macros. The drops of the block and the top
add, so the top's own grid must hold its share beyond these 2.5%. The total
current is estimated at about 110 mA at 0.7 V (not yet measured). Idle power, with
no traffic and the slot counter running, is limited to 15% of the full-load
standard-cell power (not yet measured).

Scan
----

About 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted at
100 MHz with ``scan_en`` high and ``scan_mode`` high. The ``clk_ts`` flops form a
chain of their own. Chains 0 to 14 hold 573 to 624 flops each and chain 15 holds 37 (route-7). In functional mode
``scan_en`` and ``scan_mode`` must be 0.
