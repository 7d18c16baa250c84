# Landing checks of one mode on a placed rob database; exits 1 on a miss.
#   CHECK_MODE=func openroad -exit scripts/check_flow.tcl

source flow/config.tcl
source build/tech/tech.tcl
set db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/place/global.odb"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set misses 0
proc miss {text} {
  puts "MISS: $text"
  incr ::misses
}

suppress_message STA 1212
foreach lib $tech(libs_ss) {
  read_liberty $lib
}
read_db $db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints as sign-off reads them
# The body runs in a scope of its own, so the file name goes in as a word.
set sdc_file constraints/rob_$mode.sdc
with_output_to_variable sdc_log [list read_sdc $sdc_file]
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) |^Error} $line]} { miss "$sdc_file: $line" }
}
if {[llength [all_clocks]] != 2} { miss "$sdc_file: [llength [all_clocks]] clocks after reading, expected 2" }

# In shift every clock gate has SE held at 1, and OpenSTA then passes no
# edge through it, so only the functional mode is held to this.
if {$mode eq "func"} {
  with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks
  }
  foreach line [split [string trim $setup_log] "\n"] {
    if {[string trim $line] ne ""} { miss "check_setup: $line" }
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} { miss "macro $name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} { miss "macro $name turned to [$inst getOrient]" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      miss "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 19} { miss "[llength $macros] macros, expected 19" }

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 5} { miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
    }
  }
}
if {$unconnected > 5} { miss "$unconnected supply pins unconnected in all" }
# Off-row cells from global placement touch no rail, so the grid itself is
# judged on a legalized database only (the pdn stage judges it without cells).
if {[catch {check_placement} message]} {
  puts "note: cells not legalized yet, grid connectivity left to the pdn stage"
} else {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { miss "grid of $net: $message" }
  }
}

if {$misses} {
  puts "check_flow: $misses misses on $db ($mode)"
  exit 1
}
puts "check_flow: $db clean ($mode)"
