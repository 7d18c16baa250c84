# Hold buffers under 10% of standard-cell area on the routed design.
#   CHECK_DB=build/final/rob.odb openroad -exit scripts/checks/hold_buffer_share.tcl
# Hold buffers are the cells that hold repair inserted: repair_timing names
# them hold*, and so does the ECO stage. Cell area leaves out fill and taps.

set limit_pct 10.0

proc fail {message} {
  puts "hold_buffer_share: FAIL: $message"
  exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  fail "no database (CHECK_DB)"
}
if {[catch {read_db $::env(CHECK_DB)} message]} { fail "cannot read $::env(CHECK_DB): $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
if {$routed == 0} { fail "$::env(CHECK_DB) is not routed" }

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} { fail "[$inst getName] is named as a hold buffer but is a [$master getName]" }
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_area == 0} { fail "no standard cells" }
set share [expr {100.0 * $hold_area / $cell_area}]
set line [format "%d hold buffers, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.0f%%)" \
  $hold_count $hold_area $cell_area $share $limit_pct]
if {$share >= $limit_pct} { fail $line }
puts "hold_buffer_share: PASS: $line"
