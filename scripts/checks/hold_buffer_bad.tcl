# Bad input for the hold_buffer_share check: the final database with extra
# buffers named as hold repair names them, to one fifth of the cell area.
#   openroad -exit scripts/checks/hold_buffer_bad.tcl   (CHECK_DB in, BAD_DB out)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  }
}
set count [expr {int(ceil(0.25 * $cell_area / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master hold_selftest_$index
}
puts "hold_buffer_bad: $count buffers added"
write_db $::env(BAD_DB)
