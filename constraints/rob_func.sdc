# rob, functional mode. Times in ps and loads in fF, as in the ASAP7 Liberty.

set core_period 1176
set ts_period 3200

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_ts, asynchronous to clk_core; its only crossing is bounded below
create_clock -name clk_ts -period $ts_period [get_ports clk_ts]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Functional operation holds scan mode off, which selects the synchronized
# resets.
set_case_analysis 0 [get_ports scan_mode]
# The flow may leave the scan enable free (flow_scan_enable_free), so that
# its timing repair sees the shift paths too.
if {![info exists ::flow_scan_enable_free] || !$::flow_scan_enable_free} {
  # Functional operation holds scan shift off.
  set_case_analysis 0 [get_ports scan_en]
}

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

# input cell stream
set_input_delay {*}$core_outside -max 530 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core_outside -max 470 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# output cell stream
set_input_delay {*}$core_outside -max 530 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 470 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# completions
set_input_delay {*}$core_outside -max 530 [get_ports cmp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cmp_ready]
set_output_delay {*}$core_outside -max 590 [get_ports {cmp_data* cmp_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {cmp_data* cmp_valid}]

# core reset and scan control
set_input_delay {*}$core_outside -max 530 [get_ports {rst_core_n scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_core_n scan_en scan_mode}]
if {[info exists ::flow_scan_enable_free] && $::flow_scan_enable_free} {
  # Flow only: scan_en reaches the clk_ts flops in shift alone, where both
  # clocks come from the tester in phase, so its clk_core delay does not
  # hold there.
  set_false_path -from [get_ports scan_en] -to [get_clocks clk_ts]
  # Flow only: scan_en switches at the shift rate. Five core periods stand
  # for the 6 ns that the shift mode leaves it.
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}

# Scan chains 0 to 14 hold clk_core flops and chain 15 the clk_ts flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 530 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 470 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ts_outside -max 530 [get_ports {scan_in[15]}]
set_input_delay {*}$ts_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ts_outside -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$ts_outside -min 0 [get_ports {scan_out[15]}]

# slot counter
set_input_delay {*}$ts_outside -max [expr {0.5 * $ts_period}] [get_ports {ts_slot_gray*}]
set_input_delay {*}$ts_outside -min 0 [get_ports {ts_slot_gray*}]
set_input_delay {*}$ts_outside -max 530 [get_ports rst_ts_n]
set_input_delay {*}$ts_outside -min 0 [get_ports rst_ts_n]

# clk_ts to clk_core crossing
# The Gray slot count and the alive flag enter clk_core through two-flop
# synchronizers. One clk_core period bounds the skew between the bits of a
# Gray count, so that a sample torn between two counts is followed by a whole
# one at the next edge. The hole timer takes a count only when two
# consecutive samples agree, so a torn sample never starts a slot.
set sync_first_stages [get_pins {*.meta*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ts] -to $sync_first_stages
# A synchronizer's first stage has no hold relation to the other clock.
set_false_path -hold -from [get_clocks clk_ts] -to $sync_first_stages
