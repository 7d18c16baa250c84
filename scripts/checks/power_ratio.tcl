#!/usr/bin/env tclsh
# Idle against full-load standard-cell power of the final rob netlist, and the
# share of flops behind clock gates.
#   tclsh scripts/checks/power_ratio.tcl OUT_DIR NETLIST CELL_MODELS ODB SPEF [IDLE_TEST FULL_TEST]
# Each bench run goes twice through Verilator on the netlist: once to learn
# the window that the run prints (FIGURE NAME_from_ns and NAME_to_ns), then
# with the activity of that window dumped. OpenSTA turns each dump into power
# at the typical corner; the macros' own power is left out.

package require json

proc fail {message} {
  puts "power_ratio: FAIL: $message"
  exit 1
}

lassign $argv out netlist cells odb spef idle_test full_test
if {$spef eq ""} { fail "usage: power_ratio.tcl OUT_DIR NETLIST CELL_MODELS ODB SPEF \[IDLE_TEST FULL_TEST\]" }
if {$idle_test eq ""} { set idle_test idle }
if {$full_test eq ""} { set full_test workload }
foreach path [list $netlist $cells $odb $spef] {
  if {![file exists $path]} { fail "missing $path" }
}
foreach tool {verilator openroad} {
  if {[auto_execok $tool] eq ""} { fail "$tool is not installed" }
}
file mkdir $out

set handle [open design.json r]
set design [json::json2dict [read $handle]]
close $handle
set bench [dict get $design bench]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

if {[catch {exec tclsh scripts/checks/netlist_wrapper.tcl $netlist $out/rob_netlist.v} message]} { fail $message }
set includes [lmap dir [dict get $bench inc] { string cat -I $dir }]
if {[catch {exec verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module power_top {*}$includes $out/rob_netlist.v $cells {*}[glob [file dirname $cells]/macro_models/*.v] \
    {*}[dict get $bench files] scripts/checks/power_top.sv -Mdir $out/obj -j 8 > $out/build.log 2>@1} message]} {
  fail "verilator build failed, see $out/build.log"
}

# two runs of each test: window, then activity
set windows {}
foreach test [list $idle_test $full_test] {
  set log $out/$test.log
  catch {exec timeout 1200 $out/obj/Vpower_top +test=$test +period_ns=$period > $log 2>@1}
  set handle [open $log r]
  set text [read $handle]
  close $handle
  if {![regexp -line {^BENCH PASS} $text]} { fail "+test=$test does not pass on the netlist, see $log" }
  if {![regexp -line {^FIGURE \w+_from_ns ([0-9.]+)} $text -> from] || ![regexp -line {^FIGURE \w+_to_ns ([0-9.]+)} $text -> to]} {
    fail "+test=$test prints no window"
  }
  set here [pwd]
  cd $out
  catch {exec timeout 1200 ./obj/Vpower_top +test=$test +period_ns=$period +dump_from_ns=$from +dump_to_ns=$to > $test.dump.log 2>@1}
  cd $here
  if {![file exists $out/power.vcd]} { fail "+test=$test left no activity dump" }
  file rename -force $out/power.vcd $out/$test.vcd
  dict set windows $test [list $from $to]
}

# power and gating in OpenSTA
set ::env(POWER_ODB) $odb
set ::env(POWER_SPEF) $spef
set ::env(POWER_VCDS) [list $out/$idle_test.vcd $out/$full_test.vcd]
set ::env(POWER_OUT) $out/power.txt
if {[catch {exec openroad -no_init -exit scripts/checks/power_ratio_sta.tcl > $out/sta.log 2>@1} message]} {
  fail "power analysis failed, see $out/sta.log"
}
set handle [open $out/power.txt r]
set result [read $handle]
close $handle
if {![regexp {idle_mw (\S+) full_mw (\S+) flops (\d+) gated (\d+)} $result -> idle full flops gated]} {
  fail "no result in $out/power.txt"
}
set ratio [expr {100.0 * $idle / $full}]
set share [expr {100.0 * $gated / $flops}]
set line [format "idle %.3f mW (%s), full load %.3f mW (%s), ratio %.1f%% (limit 15%%); %d of %d flops gated, %.1f%% (at least 90%%)" \
  $idle $idle_test $full $full_test $ratio $gated $flops $share]
if {$ratio > 15.0 || $share < 90.0} { fail $line }
puts "power_ratio: PASS: $line"
