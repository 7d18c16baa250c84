# Power of two activity dumps of rob at the typical corner, macros apart, and
# the flops behind clock gates. Called by scripts/checks/power_ratio.tcl.

set tech_dir [expr {[info exists ::env(CHECK_TECH)] ? $::env(CHECK_TECH) : "build/tech"}]
source $tech_dir/tech.tcl
foreach lib $tech(libs_tt) {
  read_liberty $lib
}
suppress_message STA 1212
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc constraints/rob_func.sdc
set_propagated_clock [all_clocks]
# set_load in the SDC reaches the reduced nets once the SPEF is read again
read_spef $::env(POWER_SPEF)

set block [ord::get_db_block]

# design_power gives {internal switching leakage total} for the design, then
# for the sequential, combinational, clock, macro and pad groups.
proc cell_power {} {
  set power [sta::design_power [lindex [sta::scenes] 0]]
  return [expr {([lindex $power 3] - [lindex $power 19]) * 1e3}]
}

set results {}
foreach vcd $::env(POWER_VCDS) {
  read_vcd -scope power_top/bench/dut/u_flat $vcd
  report_power > [file rootname $vcd].power.txt
  lappend results [cell_power]
}

# A flop is gated when its clock net traces back to a clock gate.
set flops 0
set gated 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![[$inst getMaster] isSequential]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  incr flops
  set net [$clock getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      incr gated
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
}

set handle [open $::env(POWER_OUT) w]
puts $handle [format "idle_mw %.6f full_mw %.6f flops %d gated %d" {*}$results $flops $gated]
close $handle
