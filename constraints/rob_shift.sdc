# rob, scan shift mode. Times in ps and loads in fF, as in the ASAP7 Liberty.

set shift_period 10000

# clocks, both from the tester at the shift rate and under their
# functional names
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_ts -period $shift_period [get_ports clk_ts]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Shift selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Scan mode passes the reset pins straight to the flops.
set_case_analysis 1 [get_ports scan_mode]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ts_outside [at_mean_arrival clk_ts]
set port_budget [expr {0.4 * $shift_period}]

# Scan chain 15 holds the clk_ts flops; every other port is on clk_core.
set ts_inputs [get_ports {ts_slot_gray* rst_ts_n scan_in[15]}]
set ts_outputs [get_ports {scan_out[15]}]
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready cmp_ready rst_core_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast cmp_data* cmp_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# clk_core ports
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# clk_ts ports
set_input_delay {*}$ts_outside -max $port_budget $ts_inputs
set_input_delay {*}$ts_outside -min 0 $ts_inputs
set_output_delay {*}$ts_outside -max $port_budget $ts_outputs
set_output_delay {*}$ts_outside -min 0 $ts_outputs

# clk_ts to clk_core crossing
# The slot count synchronizers stay a crossing in shift: the tester clocks
# have no fixed phase. One shift period bounds the path.
set sync_first_stages [get_pins {*.meta*/D}]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_ts] -to $sync_first_stages
# A synchronizer's first stage has no hold relation to the other clock.
set_false_path -hold -from [get_clocks clk_ts] -to $sync_first_stages
