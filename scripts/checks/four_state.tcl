#!/usr/bin/env tclsh
# Four-state simulation of rob in Icarus: no control output unknown after reset.
#   tclsh scripts/checks/four_state.tcl rtl OUT_DIR
#   tclsh scripts/checks/four_state.tcl netlist OUT_DIR NETLIST CELL_MODELS
#   tclsh scripts/checks/four_state.tcl files OUT_DIR FILE...      (a stand-in design)
# Icarus cannot read every construct of the RTL (unpacked array parameters),
# so the RTL is first elaborated by Yosys with its own front end and written
# back as plain Verilog, with no mapping to cells.

package require json

proc fail {message} {
  puts "four_state: FAIL: $message"
  exit 1
}

set kind [lindex $argv 0]
set out [lindex $argv 1]
if {$kind ni {rtl netlist files} || $out eq ""} { fail "usage: four_state.tcl rtl|netlist|files OUT_DIR ..." }
file mkdir $out
foreach tool {yosys iverilog vvp} {
  if {[auto_execok $tool] eq ""} { fail "$tool is not installed" }
}

set handle [open design.json r]
set design [json::json2dict [read $handle]]
close $handle
set macro_models [glob rtl/macro_models/*.v]

if {$kind eq "rtl"} {
  set script {}
  foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib] {
    lappend script "read_liberty -lib $lib"
  }
  lappend script "read_verilog -lib tb/cells/ICGx2_ASAP7_75t_R.v"
  lappend script "read_slang --top [dict get $design top] --ignore-assertions [join [dict get $design files] { }]"
  lappend script "hierarchy -check -top [dict get $design top]"
  lappend script "proc"
  lappend script "opt_clean"
  lappend script "write_verilog -noattr $out/rob_elaborated.v"
  if {[catch {exec yosys -q -l $out/elaborate.log -p [join $script "; "]} message]} {
    fail "yosys could not elaborate the RTL: [lindex [split $message \n] end]"
  }
  set sources [list $out/rob_elaborated.v {*}$macro_models tb/cells/ICGx2_ASAP7_75t_R.v]
} elseif {$kind eq "netlist"} {
  lassign [lrange $argv 2 3] netlist cells
  if {![file exists $netlist] || ![file exists $cells]} { fail "missing netlist or cell models" }
  if {[catch {exec tclsh scripts/checks/netlist_wrapper.tcl $netlist $out/rob_netlist.v} message]} { fail $message }
  set sources [list $out/rob_netlist.v $cells {*}[glob [file dirname $cells]/macro_models/*.v]]
} else {
  set sources [lrange $argv 2 end]
}

if {[catch {exec iverilog -g2012 -gno-assertions -o $out/four_state.vvp -s four_state_tb \
    scripts/checks/four_state_tb.sv {*}$sources 2>@1} message]} {
  fail "iverilog: [string range $message 0 400]"
}
if {[catch {exec timeout 1800 vvp -n $out/four_state.vvp > $out/four_state.log 2>@1} message]} {
  fail "vvp: $message"
}
set handle [open $out/four_state.log r]
set log [read $handle]
close $handle
puts [string trim [join [regexp -all -inline -line {^FOUR_STATE.*$} $log] "\n"]]
if {![regexp -line {^FOUR_STATE PASS} $log]} { fail "$kind: see $out/four_state.log" }
puts "four_state: PASS ($kind)"
