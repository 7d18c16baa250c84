# Legalization of added cells, for the stages after placement
#
# Legalizing once at the end of the tree stage moved the placed logic aside
# for some 3,000 new cells (cts-7): a tracker path that was 30 ps short with
# the tree went to 191 ps short, its gates 4 to 7 um from where placement put
# them. Each step after placement legalizes what it added or resized, with
# every other cell locked, so that the next step measures on legal places.

# {name {master location}} of every movable placed cell
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  return $cells
}

# Cells unchanged since the last call (or since frozen_cells was set) are
# locked while the others are legalized. Parasitics are then estimated from
# the placement unless told otherwise.
proc legalize_added {{estimate 1}} {
  global frozen_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen_cells $name]
        && [dict get $frozen_cells $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set frozen_cells [placed_cells]
  if {$estimate} { estimate_parasitics -placement }
}
