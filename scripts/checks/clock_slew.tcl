# Slew at every pin of the clock trees against the SDC's clock-path limit
# (set_max_transition -clock_path), for one mode at one corner.
#   CHECK_DB=.. CHECK_SPEF=.. CHECK_CORNER=ss|tt|ff CHECK_SDC=.. [CHECK_TECH=build/tech]
#   openroad -exit scripts/checks/clock_slew.tcl
# Pins are those of the nets from each clock port down through buffers,
# inverters and clock gates: drivers, gates, macro and register clock pins.

proc fail {message} {
  puts "clock_slew: FAIL: $message"
  exit 1
}

foreach name {CHECK_DB CHECK_SPEF CHECK_CORNER CHECK_SDC} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set tech_dir [expr {[info exists ::env(CHECK_TECH)] ? $::env(CHECK_TECH) : "build/tech"}]
foreach path [list $::env(CHECK_DB) $::env(CHECK_SPEF) $::env(CHECK_SDC) $tech_dir/tech.tcl] {
  if {![file exists $path]} { fail "missing $path" }
}
source $tech_dir/tech.tcl
set corner $::env(CHECK_CORNER)
if {![info exists tech(libs_$corner)]} { fail "no Liberty set for corner $corner" }

# the limit, from the SDC text
set handle [open $::env(CHECK_SDC) r]
set sdc_text [read $handle]
close $handle
set limit ""
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_max_transition\M} $line] && [string match *-clock_path* $line]} {
    regexp {\s(\d+(?:\.\d+)?)(?:\s|$)} $line -> limit
  }
}
if {$limit eq ""} {
  puts "clock_slew: N/A: $::env(CHECK_SDC) sets no clock-path transition limit"
  exit 0
}

foreach lib $tech(libs_$corner) {
  read_liberty $lib
}
suppress_message STA 1212
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} { fail "cannot read $::env(CHECK_SDC): $message" }
set_propagated_clock [all_clocks]
# set_load in the SDC reaches the reduced nets once the SPEF is read again
read_spef $::env(CHECK_SPEF)

set block [ord::get_db_block]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
  }
}
if {![llength $nets]} { fail "no clock reaches a port" }
set seen {}
set pins {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    lappend pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}

set worst 0.0
set worst_pin ""
set over 0
foreach name [lsort -unique $pins] {
  set pin [get_pins $name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} { puts [format "clock_slew: %s %.1f ps over %s" $name $slew $limit] }
  }
}
set line [format "%s at %s: %d clock pins, worst %.1f ps at %s, limit %s ps" \
  [file tail $::env(CHECK_SDC)] $corner [llength [lsort -unique $pins]] $worst $worst_pin $limit]
if {$over} { fail "$over pins over; $line" }
puts "clock_slew: PASS: $line"
