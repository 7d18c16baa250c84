# Floorplan of rob: openroad -exit flow/floorplan.tcl (from the project root)

source flow/config.tcl
source build/tech/tech.tcl
set_thread_count $flow(threads)
set out build/floorplan
file mkdir $out/reports

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
  read_lef $lef
}
read_verilog build/synth/$flow(top).v
link_design $flow(top)
set block [ord::get_db_block]

# Scan flops go in before the core is sized, so the outline holds them.
set scan_step swap
source flow/scan.tcl

# core size from cell and macro area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $flow(utilization)}]

# Width is a multiple of 0.432 um (site, M3 and M4 pitches). Height is
# 2.16 um times j plus 1.08 um, which puts the top core edge half an M4
# pitch off the bottom one, so the flipped macros flush with the top edge
# have their pins on M4 tracks.
set margin 2.16
set core_width [expr {0.432 * ceil(sqrt($core_area * $flow(aspect)) / 0.432)}]
set core_height [expr {2.16 * round(($core_area / $core_width - 1.08) / 2.16) + 1.08}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tech(tracks_script)

# macros by master and instance path
set buffer_macros {}
set flow_macros {}
set schedule_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master_name eq $flow(buffer_macro)} {
    if {![regexp $flow(buffer_name_pattern) $name -> first second]} {
      error "floorplan: no bank and slice in $name"
    }
    set index [dict create [lindex $flow(buffer_name_order) 0] $first [lindex $flow(buffer_name_order) 1] $second]
    dict set buffer_macros [dict get $index bank],[dict get $index slice] $inst
  } elseif {$master_name eq $flow(flow_macro)} {
    if {![regexp $flow(flow_name_pattern) $name -> half]} { error "floorplan: no index in $name" }
    dict set flow_macros $half $inst
  } elseif {$master_name eq $flow(schedule_macro)} {
    lappend schedule_macros $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: unexpected macro $name ($master_name)"
  }
}
if {[dict size $buffer_macros] != 16 || [dict size $flow_macros] != 2 || [llength $schedule_macros] != 1} {
  error "floorplan: expected 16 buffer, 2 flow and 1 schedule macro"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The place is the lower-left corner of the placed outline.
proc put_macro {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Cell buffer. Slice m is one column of two facing pairs: bank 0 (MY) and
# bank 1 (R0) on the south edge, bank 2 (R180) and bank 3 (MX) on the north
# edge, with one pin channel per pair.
lassign [macro_size [dict get $buffer_macros 0,0]] buffer_width buffer_height
set column_width [expr {0.054 * ceil($buffer_width / 0.054)}]
set pair_width [expr {2 * $column_width + $flow(channel_width)}]
set row_width [expr {4 * $pair_width}]
if {$flow(east_region_width) eq ""} {
  set row_x0 [expr {$core_x0 + 0.054 * round(($core_width - $row_width) / 2 / 0.054)}]
} else {
  set row_x0 [expr {$core_x0 + 0.054 * round(($core_width - $row_width - $flow(east_region_width)) / 0.054)}]
}
set channels {}
for {set slice 0} {$slice < 4} {incr slice} {
  set left [expr {$row_x0 + $slice * $pair_width}]
  set right [expr {$left + $column_width + $flow(channel_width)}]
  put_macro [dict get $buffer_macros 0,$slice] $left $core_y0 MY
  put_macro [dict get $buffer_macros 1,$slice] $right $core_y0 R0
  put_macro [dict get $buffer_macros 2,$slice] $left [expr {$core_y1 - $buffer_height}] R180
  put_macro [dict get $buffer_macros 3,$slice] $right [expr {$core_y1 - $buffer_height}] MX
  set channel_x0 [expr {$left + $buffer_width + $flow(macro_halo)}]
  set channel_x1 [expr {$right - $flow(macro_halo)}]
  lappend channels [list $channel_x0 $core_y0 $channel_x1 [expr {$core_y0 + $buffer_height}]]
  lappend channels [list $channel_x0 [expr {$core_y1 - $buffer_height}] $channel_x1 $core_y1]
}

# schedule macro in the north-west corner, pins east
set schedule [lindex $schedule_macros 0]
lassign [macro_size $schedule] schedule_width schedule_height
put_macro $schedule $core_x0 [expr {$core_y1 - $schedule_height}] R180

# flow-table macros on the east edge, pins west; half 1 north-east
lassign [macro_size [dict get $flow_macros 0]] flow_width flow_height
put_macro [dict get $flow_macros 0] [expr {$core_x1 - $flow_width}] $core_y0 R0
put_macro [dict get $flow_macros 1] [expr {$core_x1 - $flow_width}] [expr {$core_y1 - $flow_height}] MX

# Rows are cut around every macro by its halo, and taps go in the rows that
# remain. Row ends get a tap too, so short rows beside macros keep one.
tapcell -distance $flow(tap_distance) \
  -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
  -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

# Each pin channel keeps room for about one hold buffer per macro input and
# no other logic: a partial blockage whose free share is that buffer area.
set buffer_master [[ord::get_db] findMaster $tech(hold_buffer)]
set hold_buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight] / $dbu / $dbu}]
set macro_inputs 0
foreach mterm [[[dict get $buffer_macros 0,0] getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr macro_inputs }
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set free_pct [expr {100.0 * 2 * $macro_inputs * $hold_buffer_area / (($x1 - $x0) * ($y1 - $y0))}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity [expr {max(5.0, ceil($free_pct))}]
}

# Placement regions
# Three regions side by side hold every cell during global placement: west
# and east beside the macro rows at full height, and between them the band
# region with the rows, their channels and the band. A unit's registers
# join its region, and so does every gate found walking back from their
# inputs through gates only, which brings the unit's next-state logic and
# its clock gates. A register that drives an output port of the west or
# east edge joins that edge's region. Other registers named at the top
# level (a unit's output registers) and the logic that feeds them join the
# band with the buffer's write and read logic.
proc unit_side {inst} {
  global flow
  set head [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
  if {$head in $flow(west_units)} { return west }
  if {$head in $flow(east_units)} { return east }
  return band
}
set driver_of [dict create]
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set driver_of $net [$iterm getInst] }
  }
}
set side_of [dict create]
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || ![dict exists $driver_of $net]} continue
  if {[string match m_axis_* $name] || [string match cmp_* $name]} {
    set side east
  } elseif {[string match s_axis_* $name]} {
    set side west
  } else {
    continue
  }
  # The scan flops have only QN, so an inverter or buffer can stand between
  # the register and its port. The register joins the region too: on
  # place-15 and place-16 the m_axis_tdata registers went to the band, 60 to
  # 110 um from their pins and m_axis_tready.
  set inst [dict get $driver_of $net]
  while 1 {
    dict set side_of $inst $side
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} break
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$input eq "" || [$input getNet] eq "NULL" || ![dict exists $driver_of [$input getNet]]} break
    set inst [dict get $driver_of [$input getNet]]
  }
}
set queue [dict keys $side_of]
set top_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF)} [$master getName]] || [dict exists $side_of $inst]} continue
  dict set side_of $inst [unit_side $inst]
  if {[dict get $side_of $inst] ne "band"} {
    lappend queue $inst
  } else {
    lappend top_registers $inst
  }
}

# Top-level registers
# A register named at the top level stays in the band only when its output
# reaches a macro through gates. The others go with the registers and input
# ports that feed them, by count. With all of them in the band, the band's
# west end held 1,389 cells at up to 96% of a 5 um bin on place-22, around
# the arbiter's and the hole timer's registers at the top (grant_onehot,
# hole_restart), and route-20's detailed route left 2,814 of its 2,818
# markers there. With this rule the 5 um bin above the south macro there
# fell from 96% to 0% (place-23); the one below the north macro stayed at
# 82%, behind gates that feed band registers from the west.
proc reaches_macro {inst driver_of} {
  set seen [dict create $inst 1]
  set walk [list $inst]
  for {set step 0} {$step < [llength $walk] && $step < 2000} {incr step} {
    foreach iterm [[lindex $walk $step] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        set target [$load getInst]
        if {[dict exists $seen $target]} continue
        dict set seen $target 1
        if {[[$target getMaster] isBlock]} { return 1 }
        if {![regexp {^(DFF|SDF)} [[$target getMaster] getName]]} { lappend walk $target }
      }
    }
  }
  return 0
}
proc feeding_votes {inst driver_of side_of} {
  set votes [dict create]
  set seen [dict create $inst 1]
  set walk [list $inst]
  for {set step 0} {$step < [llength $walk] && $step < 400} {incr step} {
    foreach iterm [[lindex $walk $step] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        set side [port_side $bterm]
        if {$side ne ""} { dict incr votes $side }
      }
      if {![dict exists $driver_of $net]} continue
      set source [dict get $driver_of $net]
      if {[dict exists $seen $source] || [[$source getMaster] isBlock]} continue
      dict set seen $source 1
      if {[regexp {^(DFF|SDF)} [[$source getMaster] getName]]} {
        if {[dict exists $side_of $source] && [dict get $side_of $source] ne "band"} {
          dict incr votes [dict get $side_of $source]
        }
      } else {
        lappend walk $source
      }
    }
  }
  return $votes
}
# the side of an input port, or "" for a port on no side
proc port_side {bterm} {
  set name [string map {\\ ""} [$bterm getName]]
  if {[string match s_axis_* $name]} { return west }
  if {[string match m_axis_* $name] || [string match cmp_* $name]} { return east }
  return ""
}
set moved [dict create west 0 east 0]
foreach inst $top_registers {
  if {[reaches_macro $inst $driver_of]} continue
  set votes [feeding_votes $inst $driver_of $side_of]
  set best band
  set most 0
  dict for {side count} $votes {
    if {$count > $most} { set best $side; set most $count }
  }
  if {$best eq "band"} continue
  dict set side_of $inst $best
  dict incr moved $best
  lappend queue $inst
}
puts "floorplan: [llength $top_registers] top-level registers, [dict get $moved west] of them west and [dict get $moved east] east"
# Each gate is walked back from every side whose registers it feeds. A gate
# that feeds only one side joins it. A gate that feeds more than one goes
# with the registers and ports that feed it, by count, since its output
# then crosses once: taken by the first side to reach it (up to place-20),
# the configuration queue's head decode, which feeds both the queue's own
# clock gate enables and the egress, went east while its queue stayed west,
# and an enable path crossed the die six times (cts-26: -162.2 ps, 1,120 ps
# of it in the data path).
set reached [dict create]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set sides [expr {[dict exists $side_of $inst] ? [list [dict get $side_of $inst]] : [dict get $reached $inst]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $driver_of $net]} continue
    set source [dict get $driver_of $net]
    if {[dict exists $side_of $source] || [[$source getMaster] isBlock]} continue
    set known [expr {[dict exists $reached $source] ? [dict get $reached $source] : {}}]
    set grown [lsort -unique [concat $known $sides]]
    if {$grown ne $known} {
      dict set reached $source $grown
      lappend queue $source
    }
  }
}
set shared 0
set port_kept 0
dict for {inst sides} $reached {
  if {[llength $sides] == 1} {
    dict set side_of $inst [lindex $sides 0]
    continue
  }
  incr shared
  # registers and input ports feeding the gate, walked back through gates
  set votes [dict create]
  set port_votes [dict create]
  set seen [dict create $inst 1]
  set walk [list $inst]
  for {set step 0} {$step < [llength $walk] && $step < 400} {incr step} {
    foreach iterm [[lindex $walk $step] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        set side [port_side $bterm]
        if {$side ne ""} {
          dict incr votes $side
          dict incr port_votes $side
        }
      }
      if {![dict exists $driver_of $net]} continue
      set source [dict get $driver_of $net]
      if {[dict exists $seen $source] || [[$source getMaster] isBlock]} continue
      dict set seen $source 1
      if {[regexp {^(DFF|SDF)} [[$source getMaster] getName]]} {
        if {[dict exists $side_of $source]} { dict incr votes [dict get $side_of $source] }
      } else {
        lappend walk $source
      }
    }
  }

  # A gate that an input port of one of its sides feeds stays on that side.
  # The port's budget leaves about 570 ps of the cycle, too little for a
  # crossing there and back: on cts-33 the gate that joins m_axis_tready
  # with the configuration queue's head flags went west by count, and
  # m_axis_tready reached the east region's m_axis_tdata registers over
  # 380 um of wire (-118.6 ps after the tree).
  set best band
  set most 0
  foreach side $sides {
    if {[dict exists $port_votes $side] && [dict get $port_votes $side] > $most} {
      set best $side
      set most [dict get $port_votes $side]
    }
  }
  if {$best ne "band"} {
    incr port_kept
    dict set side_of $inst $best
    continue
  }
  foreach side $sides {
    if {[dict exists $votes $side] && [dict get $votes $side] > $most} {
      set best $side
      set most [dict get $votes $side]
    }
  }
  dict set side_of $inst $best
}
puts "floorplan: [dict size $reached] gates walked back from registers, $shared of them feed more than one side, $port_kept of them kept on the side of an input port that feeds them"

# Gates of the band's input logic
# A gate that no side region's register reaches joins the band (it feeds
# only band registers and macros), unless the registers and input ports of
# one side region that feed it, walked back through gates, are at least
# eight times as many as the band registers and macros among its feeders.
# It then goes to that side, so that its output crosses into the band
# rather than its inputs. Gates that drive a macro pin stay in the band, and
# clock gates stay with their registers.
#
# On the RTL of 67e2111 and this floorplan, with nets counted whose pins
# lie in the west region and the band and nowhere else (a macro pin counts
# as the band, a port as its edge's side):
#
#   rule                                  gates west  gates east  nets
#   no band register or macro feeds it           888          18  1,379
#   eight times as many side feeders           1,109          18    869
#   majority of the feeders                    1,624          24  1,796
#
# The majority rule (place-24, place-25) also moved gates with many
# macro inputs, whose read data then crossed, and its placed wire grew by
# 8 to 12.5%. The strict rule (place-26, place-27) kept in the band gates
# whose cones hold some 270 west registers and one band register (the
# arbiter's skip_grant, for one); the band's west mouth, below the north row's
# first macro, then filled to 62% and 47% of two 5 um bins, and route-23's
# detailed route left 662 of its 794 markers there. The report lists the
# crossing count of the rule in use.
proc drives_macro {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { return 1 }
    }
  }
  return 0
}
set band_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [dict exists $side_of $inst]} continue
  if {[regexp {^(DFF|SDF|ICG)} [$master getName]] || [drives_macro $inst]} continue
  lappend band_gates $inst
}
set input_moves [dict create]
foreach inst $band_gates {
  set votes [dict create]
  set seen [dict create $inst 1]
  set walk [list $inst]
  for {set step 0} {$step < [llength $walk] && $step < 400} {incr step} {
    foreach iterm [[lindex $walk $step] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        set side [port_side $bterm]
        if {$side ne ""} { dict incr votes $side }
      }
      if {![dict exists $driver_of $net]} continue
      set source [dict get $driver_of $net]
      if {[dict exists $seen $source]} continue
      dict set seen $source 1
      if {[[$source getMaster] isBlock]} {
        dict incr votes band
      } elseif {[regexp {^(DFF|SDF)} [[$source getMaster] getName]]} {
        if {[dict exists $side_of $source]} { dict incr votes [dict get $side_of $source] }
      } else {
        lappend walk $source
      }
    }
  }
  set best band
  set most 0
  foreach side {west east} {
    if {[dict exists $votes $side] && [dict get $votes $side] > $most} {
      set best $side
      set most [dict get $votes $side]
    }
  }
  set band_feeders [expr {[dict exists $votes band] ? [dict get $votes band] : 0}]
  if {$best ne "band" && $most >= 8 * $band_feeders} { dict set input_moves $inst $best }
}
set input_counts [dict create west 0 east 0]
dict for {inst side} $input_moves {
  dict set side_of $inst $side
  dict incr input_counts $side
}
puts "floorplan: [llength $band_gates] gates feed only band registers, [dict get $input_counts west] of them west and [dict get $input_counts east] east by their inputs"
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ne "CORE_WELLTAP" && ![dict exists $side_of $inst]} {
    dict set side_of $inst band
  }
}
# signal nets with pins in more than one region (a macro pin counts as the
# band, a port as its edge's side)
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set sides [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict set sides band 1
    } elseif {[dict exists $side_of $inst]} {
      dict set sides [dict get $side_of $inst] 1
    }
  }
  foreach bterm [$net getBTerms] {
    set side [port_side $bterm]
    if {$side ne ""} { dict set sides $side 1 }
  }
  if {[dict size $sides] > 1} { dict incr crossing [join [lsort [dict keys $sides]] +] }
}
puts "floorplan: nets crossing between regions: $crossing"

# The placer places each region on its own and the cells outside every
# region as one more. With the band's cells outside the regions, that
# last placement overflowed and diverged (GPL-0305) as soon as the first
# region had converged, in each of four trials (place-14), so every cell
# has a region. A strip of four sites between the regions stays outside
# all three, because the placer refuses regions that cover the whole core
# (GPL-0301).
#
# The regions reach the core's full height. Cut to the height between the
# flow-table macros (east) and to the band between the macro rows (band),
# they overflowed the global route at the band's mouths, where every net
# between the band and a side region then crossed within 27 um (route-12:
# 1,014, route-14: 340); at full height the band's cells also use the halo
# columns beside the rows (route-15: 112, none at the mouths). The
# channels' partial blockages are taken off for global placement
# (flow/place.tcl), since the placer counts them into every region's fixed
# area (4,183 um2), which with the output registers in the east region
# left it less room than its cells (GPL-0305).
set strip 1.08
set band_x0 [expr {$row_x0 - $flow(macro_halo)}]
set band_x1 [expr {$row_x0 + $row_width + $flow(macro_halo)}]
set region_boxes [dict create \
  west [list $core_x0 $core_y0 [expr {$band_x0 - $strip}] $core_y1] \
  band [list $band_x0 $core_y0 $band_x1 $core_y1] \
  east [list [expr {$band_x1 + $strip}] $core_y0 $core_x1 $core_y1]]
set groups [dict create]
set region_area [dict create]
dict for {side box} $region_boxes {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block ${side}_units]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  dict set groups $side [odb::dbGroup_create $region ${side}_units]
  dict set region_area $side 0.0
}
dict for {inst side} $side_of {
  set master [$inst getMaster]
  [dict get $groups $side] addInst $inst
  dict set region_area $side [expr {[dict get $region_area $side] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# pins
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {[string match $pattern $name]} { lappend names $name }
  }
  return $names
}
set north_west_x0 [expr {$core_x0 + $schedule_width + 2.0}]
set north_west_x1 [expr {$row_x0 - 2.0}]
# The clock and reset pins go over the body of the north buffer macro
# nearest to the middle of the edge. At the middle itself they fell into a
# pin channel, whose 405 nets the clock would have crossed for 88 um.
set center_x [expr {($core_x0 + $core_x1) / 2}]
set clock_x $center_x
set nearest 1e12
foreach bank {2 3} {
  for {set slice 0} {$slice < 4} {incr slice} {
    set box [[dict get $buffer_macros $bank,$slice] getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {abs($middle - $center_x) < $nearest} {
      set nearest [expr {abs($middle - $center_x)}]
      set clock_x $middle
    }
  }
}
set north_east_x0 [expr {$row_x0 + $row_width + 2.0}]
set north_east_x1 [expr {$core_x1 - $flow_width - 2.0}]
set east_y0 [expr {$core_y0 + $flow_height + 2.0}]
set east_y1 [expr {$core_y1 - $flow_height - 2.0}]
set_io_pin_constraint -pin_names [port_names s_axis_*] -region left:*
set_io_pin_constraint -pin_names [concat [port_names m_axis_*] [port_names cmp_*]] \
  -region right:[format %.3f $east_y0]-[format %.3f $east_y1]
set_io_pin_constraint -pin_names [concat clk_ts rst_ts_n [port_names ts_slot_gray*]] \
  -region top:[format %.3f $north_west_x0]-[format %.3f $north_west_x1]
set_io_pin_constraint -pin_names {clk_core rst_core_n} \
  -region top:[format %.3f [expr {$clock_x - 4.0}]]-[format %.3f [expr {$clock_x + 4.0}]]
set_io_pin_constraint -pin_names [port_names scan_*] \
  -region top:[format %.3f $north_east_x0]-[format %.3f $north_east_x1]
place_pins -hor_layers $flow(pin_layer_horizontal) -ver_layers $flow(pin_layer_vertical) \
  -min_distance 0.2 -corner_avoidance 2.0

# reports
set core_area_um [expr {$core_width * $core_height}]
set handle [open $out/reports/floorplan.txt w]
puts $handle "# Generated by flow/floorplan.tcl"
puts $handle [format "die_um %.3f %.3f" [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]
puts $handle [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $handle [format "core_area_um2 %.1f" $core_area_um]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area_um}]]
dict for {sides count} $crossing {
  puts $handle "crossing_nets $sides $count"
}
dict for {side box} $region_boxes {
  lassign $box x0 y0 x1 y1
  puts $handle [format "region %s %.3f %.3f %.3f %.3f cell_area_um2 %.1f" $side $x0 $y0 $x1 $y1 [dict get $region_area $side]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $handle [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $handle
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, cells [format %.0f $cell_area] um2"

write_db $out/$flow(top).odb
