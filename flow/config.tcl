# Flow settings of rob, by stage. Every stage script sources this file.

set flow(top) rob
set flow(design_json) design.json
set flow(threads) 8
# Detailed routing is the longest step and runs alone: routing and ECO
# stages take more threads. Results repeat at a fixed count.
set flow(route_threads) 14

# design size
set flow(num_sources) 64
if {[info exists ::env(NUM_SOURCES)] && $::env(NUM_SOURCES) ne ""} {
  set flow(num_sources) $::env(NUM_SOURCES)
}

# clocks (ps)
set flow(core_period) 1176
set flow(ts_period) 3200

# synthesis
set flow(icg_cell) ICGx1_ASAP7_75t_R
set flow(scan_enable_port) scan_en
set flow(abc_load_ff) 3.9
set flow(abc_driver) BUFx4_ASAP7_75t_R

# floorplan
set flow(utilization) 0.52
set flow(max_utilization) 0.70
# Width over height, about 3:2 as the specification asks. The two 84 um
# buffer macro rows then leave a band of about 28 um between them, which
# holds only the buffer's own logic: the units that move no cell data are
# kept in full-height regions west and east of the rows during global
# placement (flow(west_units), flow(east_units)).
set flow(aspect) 1.5

# Rows stop one halo short of every macro, so its pins stay reachable. The
# shared pin channel of a facing pair holds about one hold buffer per macro
# input.
set flow(macro_halo) 2.16
set flow(channel_width) 10.8
set flow(buffer_macro) fakeram_256x128
set flow(flow_macro) fakeram_256x64
set flow(schedule_macro) fakeram7_256x32

# Units by placement region (flow/floorplan.tcl); every other cell goes in
# the band between them.
set flow(west_units) {u_ingress u_tracker u_arbiter u_hole_timer u_config u_ts_reset}
set flow(east_units) {u_egress u_flow_table}
# Width of the east region. The east units are about a fifth of the west
# units' area, so the rows sit east of the middle. Empty centres the rows.
set flow(east_region_width) 36

# Bank and slice of a buffer macro, from its instance path. The first group
# is the bank and the second the slice.
set flow(buffer_name_pattern) {bank\[(\d)\].*slice\[(\d)\]}
set flow(buffer_name_order) {bank slice}

# flow-table macro: flow ID bit 8, from the instance path
set flow(flow_name_pattern) {(\d)\]?[^0-9]*$}

set flow(pin_layer_horizontal) M4
set flow(pin_layer_vertical) M5
set flow(signal_layers) M1-M7
set flow(clock_layers) M4-M7
set flow(tap_distance) 25

# power grid
set flow(supply_layers) {M8 M9}

# scan
set flow(scan_chains) 16
set flow(ts_chain) 15
set flow(ts_clock_port) clk_ts
set flow(sync_first_stage) [list {*.meta\[*} {*.meta$*} {*.stage\[0\]*}]

# placement
# Target density of global placement. At 0.62 the band between the macro
# rows was 55 to 87% full in 10 um bins after the tree (route-5), while the
# rest of the free area stayed under 40%, and the global route could not be
# given the layer adjustments that detailed routing needs there (79,512
# overflow with them). 0.45 spreads the band's logic.
set flow(place_density) 0.45
# Setup repair after the tree is too slow here, so placement repairs with
# the margin that the tree takes back (about 100 ps on the tracker in cts-3).
set flow(setup_margin) 80
set flow(repair_sequence) "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"

# routing
# Detailed routing starts only from a global route without overflow.
set flow(route_overflow_limit) 0
set flow(route_repair_iterations) 1000
