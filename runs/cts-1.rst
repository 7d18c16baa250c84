cts-1: first clock tree on the placed design
============================================

``make cts`` on the place-2 database built the clk_core and clk_ts trees and
hung the 19 macro clock pins on the register tree. Before timing repair, the
macros sat 44 to 66 ps early at SS and 20 to 48 ps early at FF against the mean
arrival at the registers that drive them, close to the planned 60 ps and 30 ps::

   u_cell_buffer.g_bank\[0\].g_slice\[0\]...  ss 489.4 vs 432.5 (56.9 early)  ff 298.8 vs 258.8 (40.0 early)
   u_flow_table.g_ram\[0\]...                  ss 480.4 vs 444.7 (35.7 early)  ff 286.8 vs 266.5 (20.2 early)

The run then stopped in the step that adds delay buffers ahead of clock gates::

   [ERROR STA-0116] -buffer_cell must be a single lib cell.
   Error: cts.tcl, 213 STA-0116

The delay buffer was looked up with ``get_lib_cells */BUFx4_ASAP7_75t_L``, which
matches that cell once in each loaded corner's library. The script now takes the
first match. No timing after the tree exists yet, so hold repair, routing and the
whole sign-off run are still to be done.
