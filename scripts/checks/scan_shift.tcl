#!/usr/bin/env tclsh
# Scan shift simulation of the final rob netlist through every chain, in Icarus.
#   tclsh scripts/checks/scan_shift.tcl OUT_DIR NETLIST CELL_MODELS CHAIN_REPORT
# The chain report is the one that flow/scan.tcl writes: lengths and whether
# each chain inverts.

proc fail {message} {
  puts "scan_shift: FAIL: $message"
  exit 1
}

lassign $argv out netlist cells report
if {$report eq ""} { fail "usage: scan_shift.tcl OUT_DIR NETLIST CELL_MODELS CHAIN_REPORT" }
foreach path [list $netlist $cells $report] {
  if {![file exists $path]} { fail "missing $path" }
}
foreach tool {iverilog vvp} {
  if {[auto_execok $tool] eq ""} { fail "$tool is not installed" }
}
file mkdir $out
if {[catch {exec tclsh scripts/checks/netlist_wrapper.tcl $netlist $out/rob_netlist.v} message]} { fail $message }

# chain lines: chain length inverting first_flop last_flop
set plusargs {}
set chains 0
set handle [open $report r]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^#\s*order} $line]} break
  if {[regexp {^(\d+)\s+(\d+)\s+(yes|no)\s} $line -> chain length inverting]} {
    lappend plusargs +length$chain=$length +inverting$chain=[expr {$inverting eq "yes"}]
    if {($length % 2) != ($inverting eq "yes")} { fail "chain $chain: length $length but inverting $inverting" }
    incr chains
  }
}
close $handle
if {$chains != 16} { fail "$report lists $chains chains, not 16" }

if {[catch {exec iverilog -g2012 -o $out/scan_shift.vvp -s scan_shift_tb \
    scripts/checks/scan_shift_tb.sv $out/rob_netlist.v $cells {*}[glob [file dirname $cells]/macro_models/*.v] 2>@1} message]} {
  fail "iverilog: [string range $message 0 400]"
}
if {[catch {exec timeout 1800 vvp -n $out/scan_shift.vvp {*}$plusargs > $out/scan_shift.log 2>@1} message]} {
  fail "vvp: $message"
}
set handle [open $out/scan_shift.log r]
set log [read $handle]
close $handle
puts [string trim [join [regexp -all -inline -line {^SCAN_SHIFT.*$} $log] "\n"]]
if {![regexp -line {^SCAN_SHIFT PASS} $log]} { fail "see $out/scan_shift.log" }
puts "scan_shift: PASS"
