# Bad input for the floorplan check: the placed database with one buffer
# macro turned from its planned orientation, in build/check/turned.odb.

set source_db [expr {[info exists ::env(TURN_DB)] ? $::env(TURN_DB) : "build/place/global.odb"}]
read_db $source_db

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set orientation [$inst getOrient]
  set turned [dict get {R0 MY MY R0 R180 MX MX R180} $orientation]
  $inst setPlacementStatus PLACED
  $inst setOrient $turned
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "turn_macro: [$inst getName] from $orientation to $turned"
  break
}

file mkdir build/check
write_db build/check/turned.odb
