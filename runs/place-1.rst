place-1: first placement of the full-size design
================================================

The whole RTL at ``NUM_SOURCES = 64`` was synthesized (37,585 cells, 8,862 flops,
93.6% of them behind clock gates) and placed on the planned 297.6 x 199.8 um die
at 52% starting utilization, with the scan flops swapped in and the chains
stitched.

The placed design had 44,547 cells and missed setup at SS by 58.3 ps, with
1,468 failing endpoints, nearly all of them tracker entries. The report of the
worst path per unit read::

   top           -58.3     49 skip_grant$_SDFF_PN0_/D
   u_tracker     -46.0   1468 u_tracker.snap_q[18]$_DFF_P_/D
   u_config      -34.8     44 u_config.entry_data_q[1][18]$_DFFE_PP_/D
   u_cell_buffer -12.2      8 .../u_ram.u_macro/we_in

The worst paths run from a tracker entry through the release request and the
64-way arbiter into the registered grant, and from the header index through the
64-entry read into stage R. Both are logic depth at RVT drive strength, not
wire, since the picture shows the tracker packed west of the buffer rows.

Fix for the next run: a second ``repair_timing`` pass from the legalized
placement with threshold-voltage swap allowed (RVT to LVT), and the tracker's
subtractors moved from stage W into stage R in the RTL.

This run is within the 5% of the period asked of the trial placement, so the
size was kept: the cell count is the nearest to the planned 50,000 that the
range of 48 to 64 sources allows, and the clock tree and hold buffers are still
to come.
