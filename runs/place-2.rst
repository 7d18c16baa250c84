place-2: placement after the second repair pass
===============================================

Same floorplan and settings as place-1 but with the second repair pass and the
tracker with its subtractors in stage R. Setup at SS is now -0.3 ps on one
output path, and hold at FF -1.2 ps before any hold repair, which belongs to the
clock tree stage.

==================  =========  =========
Figure              place-1    place-2
==================  =========  =========
WNS at SS (ps)      -58.3      -0.3
TNS at SS (ps)      -26,450    -0.3
Placed cells        44,547     45,216
Cell area (um2)     6,742      6,896
Utilization         54.0%      54.3%
==================  =========  =========

The worst path per unit after the run::

   top            -0.3   m_axis_tready -> m_axis_tdata[30]$_DFFE_PP_/D
   u_tracker       0.3   grant_onehot[9] -> u_tracker.entry_q[3198]/D
   u_flow_table    0.9   macro rd_out[0] -> macro wd_in[30]
   u_cell_buffer   0.6   read_bank_q[0] -> cell_out[156]/D

The -0.3 ps path is the output register's load enable from ``m_axis_tready``,
which comes 530 ps into the cycle. ``signoff run --early`` on this database's
global placement passed lock, placement (taps), constrained, exceptions and sdc
in every mode.

The picture ``rob_placed.png`` is this run's placement density over the
floorplan. The buffer macros stand in two rows with the channels between facing
pairs, and logic fills the central band and the west and east regions.

Not checked in this run: clock tree, hold repair, routing and any extracted
timing.
