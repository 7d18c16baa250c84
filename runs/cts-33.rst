cts-33: m_axis_tready crosses the die twice after the RTL mends
================================================================

cts-33 is the clock tree of place-26 in the closing run's clean checkout
(RTL of 67e2111, flow of 4563278). cts-32 on place-24 (RTL of bbaa006) met
setup. This one did not:

::

   ss setup_wns_ps -118.6 setup_tns_ps -27606.1 hold_worst_ps 14.8
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 10.0

   Iter  | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
      0* | ... | -222.115 |   -44011.6 |  -104707.9 |   2192 | _78785_/ENA
   final | ... | -118.600 |   -28984.8 |   -33815.9 |    778 | m_axis_tdata\[47\]$_DFFE_PP_/D

Every one of the five worst paths starts at ``m_axis_tready`` and ends at an
``m_axis_tdata`` register or at the clock gate ``clkgate_clone_56`` of the
output registers, all in the east region beside the port. The path of
-118.6 ps takes 609 ps from the port to the register and runs west and back:

=================  =================  =========  =========
Cell               Master             x (um)     y (um)
=================  =================  =========  =========
``input21300``     BUFx12f            301.8      64.8
``_49873_``        AO21x2             278.3      107.5
``wire23298``      BUFx6f             230.4      112.9
``wire23297``      BUFx12f            149.0      112.9
``_51666_``        AND3x4             85.7       106.9
``wire22529``      BUFx6f             129.7      103.4
``wire22528``      BUFx12f            219.5      103.4
``_51882_``        OA211x2            271.4      103.1
=================  =================  =========  =========

In the netlist of the mended RTL the AND3 ``_51666_`` joins the output's
state (``m_axis_tvalid``, ``m_axis_tlast``) and ``m_axis_tready`` with the
configuration queue's head flags (``entry_valid_q``, ``entry_done_q`` and
``head_q`` of ``u_config``, no access type any more), and it drives the
select of the ``m_axis_tdata`` registers (60 register and gate loads, read
off the floorplan database). It is one of the 101 gates that feed both side
regions, and the floorplan step gives such a gate to the side of most of its
feeding registers and ports. The ten queue registers of the west region
outvote the port and two registers of the east, so the gate went west, and
the port's path, which has about 570 ps of the cycle after its 530 ps
budget, crossed the die twice. Why the netlist of bbaa006 did not do the
same was not examined, since cts-32's build is gone. The routing stage's
first setup repair on route-23's plain global route could not mend it
either:

::

   0*    | ... | -373.386 |  -306791.2 |  -152983.7 |   2934 | rd_slot\[0\]$_SDFFE_PN0P_/D
   final | ... | -167.299 |  -103315.6 |   -35955.7 |    519 | clkgate_clone_56/ENA

The fix is in the floorplan (flow/floorplan.tcl): a gate fed by an input
port of one of its sides stays on that side. A crossing for the port's
paths to the other side's registers is needed wherever the gate stands, so
the rule leaves those paths as they were and takes the detour off the
port's own side. In place-26's netlist 10 of the 101 gates that feed both
side regions change side, ``_51666_`` among them (west to east). The
closing run went on with cts-33, so that its detailed route shows what the
strict rule for the band's input gates does to the routing markers.

The tree itself: 8,927 clock_core registers at 474.6 to 546.6 ps of
insertion at SS (skew 72.0 ps), 2,426 delay cells, 25 min 33 s at eight
threads.

place-27 and cts-34
-------------------

place-27 and cts-34 are the rule of d2e79a6 on the same RTL in a second
clean checkout (eight threads, flow otherwise as place-26):

=================================  ================  ================
Figure                             place-26, cts-33  place-27, cts-34
=================================  ================  ================
HPWL after detailed placement      926,811 um        921,721 um
setup at placement (ideal clocks)  -14.1 / -906      0.0 / 0
setup after the tree               -118.6 / -27,606  -15.1 / -44.4
hold after the tree (SS / FF)      +14.8 / +10.0     +10.7 / +10.0
clk_core skew at SS                72.0 ps           50.9 ps
tree stage's repair, first pass    -222.1 ps         -149.4 ps
=================================  ================  ================

The worst path after cts-34 is the arbiter's ``record_credit`` into
``rd_slot`` (-15.1 ps, five endpoints), as on cts-27 before the arbiter's
per-group select. The mouth's bins are as on place-26 (63% and 47%).
cts-34 went on to its routing stage's global step (route-24).
