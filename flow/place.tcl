# Placement of rob, in two steps (from the project root):
#   PLACE_STEP=global openroad -exit flow/place.tcl   global placement, scan chains
#   PLACE_STEP=detail openroad -exit flow/place.tcl   repair, legalization, reports

source flow/config.tcl
source build/tech/tech.tcl
set_thread_count $flow(threads)
set place_step $::env(PLACE_STEP)
set out build/place
file mkdir $out/reports

# slow and fast corners
suppress_message STA 1212
define_corners ss ff
foreach lib $tech(libs_ss) {
  read_liberty -corner ss $lib
}
foreach lib $tech(libs_ff) {
  read_liberty -corner ff $lib
}

if {$place_step eq "global"} {
  read_db build/pdn/$flow(top).odb
} elseif {$place_step eq "detail"} {
  read_db $out/global.odb
} else {
  error "place: step must be global or detail, not '$place_step'"
}

# The scan enable stays free, so that repair sees the shift paths too.
set ::flow_scan_enable_free 1
read_sdc constraints/rob_func.sdc
source $tech(rc_script)
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
foreach pattern $tech(dont_use) {
  set barred [get_lib_cells -quiet */$pattern]
  if {[llength $barred]} { set_dont_use $barred }
}

if {$place_step eq "global"} {

  # The placer's routability mode works on the cells outside every region
  # alone, and with the regions there are none, so it is not used. Timing-
  # driven placement weights nets from a trial repair whose buffers it
  # would otherwise keep. Those buffers join no region and went among the
  # free cells in the first 3:2 trials (place-14), so the trial repair is
  # kept virtual: the weights stay and the buffers go. Without the
  # weights (PLACE_TIMING_DRIVEN=0, CI only) placement took 1 minute in
  # place of 42 and missed setup by 291 ps in place of 96 (place-15).
  set placement_options [list -density $flow(place_density)]
  if {![info exists ::env(PLACE_TIMING_DRIVEN)] || $::env(PLACE_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven -keep_resize_below_overflow 0
  }
  # The placer counts every partial blockage into the fixed area of every
  # region, which left the east region less room than its cells (GPL-0305),
  # so the channels' blockages are taken off for global placement and put
  # back as they were. Without them the timing-driven placement put 171
  # cells (24.7 um2) in the channels (place-18; place-15 with them: 42).
  set channel_blockages {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
      set box [$blockage getBBox]
      lappend channel_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
      odb::dbBlockage_destroy $blockage
    }
  }
  global_placement {*}$placement_options
  foreach entry $channel_blockages {
    lassign $entry x0 y0 x1 y1 density
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $density
  }

  # supply pins of every cell
  global_connect

  # chains by location, once every flop has its place
  set scan_step stitch
  set flow(scan_report) $out/reports/scan_chains.txt
  source flow/scan.tcl

  write_db $out/global.odb
  exit
}

# The regions held the units during global placement only. The band's
# region reaches over the macro rows, which have no rows of sites, and
# global placement left band cells against its west edge there, over the
# halo beside the first slice (place-19). Legalized after the regions were
# gone, they went into the west region's last rows: 78 to 99% of cell area
# in 5 um bins at x 80 to 86 um, y 55 to 80 um, against about 40% around,
# and route-16's detailed route left 542 of its 667 markers there. The
# first legalization therefore keeps the regions, so that band cells go to
# the band's own rows (on place-19's global placement: 1,799 cells moved
# more than 5 um, at most 25 um, wire length +4%, and no 5 um bin of the
# west region's edge over 53%).
detailed_placement
# Buffers that repair and the tree add join no group, and the legalizer
# would push them out of the regions, away from the nets they serve.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# The channel blockages kept logic out during global placement. Made soft,
# they leave the channels to the legalizer for repair and hold buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} { $blockage setSoft }
}

# port buffers; buffer_ports skips inputs held by case analysis
buffer_ports -inputs -outputs -buffer_cell $tech(port_buffer)
set scan_mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
set loads [get_pins -quiet -of_objects [get_nets [$scan_mode_net getName]] -filter "direction == input"]
if {[llength $loads]} {
  insert_buffer -buffer_cell $tech(port_buffer) -net [get_nets [$scan_mode_net getName]] -load_pins $loads \
    -buffer_name scan_mode_buffer
}

# Scan enable tree
# scan_en reaches every scan flop and clock gate (9,529 pins). With no
# buffer on it from global placement, repair_design built a Steiner tree
# over all of its pins at every step and had not finished after 25 minutes
# (place-14). Its loads get one buffer for each 25 um square first, and
# repair_design then buffers the squares' nets and the trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match input* [$inst getName]]} {
    set scan_enable_net [[$inst findITerm Y] getNet]
  }
}
set squares [dict create]
foreach iterm [$scan_enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  dict lappend squares "[expr {$x / (25 * $dbu)}],[expr {$y / (25 * $dbu)}]" $iterm
}
set index 0
dict for {square iterms} $squares {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lappend pins [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
  insert_buffer -buffer_cell $tech(port_buffer) -net [get_nets [string map {\\ ""} [$scan_enable_net getName]]] \
    -load_pins $pins -location $location -buffer_name scan_enable_$index -net_name scan_enable_net_$index
  incr index
}
puts "place: $index scan enable buffers"

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# Setup repair runs with CRPR off, against slacks that are never above the
# real ones. With CRPR on, the timer keeps one arrival for each clock branch
# that launches into the tracker's state read (2,801 on one pin of it, 4
# without), and every pass of the repair updates them all: on the gated RTL
# a pass took up to 21 s (cts-16b). Hold repair and the reports time with
# CRPR.
set sta_crpr_enabled 0
repair_timing -setup -setup_margin $flow(setup_margin)
detailed_placement
estimate_parasitics -placement

# A second pass from the legalized placement recovers most of what is left,
# largely by moving gates on the worst paths to LVT.
repair_timing -setup -setup_margin $flow(setup_margin) -sequence $flow(repair_sequence)
set sta_crpr_enabled 1

# Sizing for setup can leave a few slews over the Liberty limit.
repair_design
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out/$flow(top).odb

# reports
set report $out/reports/timing.txt
set handle [open $report w]
puts $handle "# Generated by flow/place.tcl (ideal clocks, estimated parasitics)"
foreach corner {ss ff} {
  set wns [expr {min(0.0, [worst_slack -corner $corner -max])}]
  set tns [total_negative_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  puts $handle [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $corner $wns $tns $hold]
}
close $handle
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/paths_ss.txt
report_checks -corner ff -path_delay max -group_path_count 5 -digits 1 > $out/reports/paths_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.txt

# Worst path per RTL unit. Gates mapped by ABC lose their module path, and
# a register that drives a unit's output port takes the top-level net name,
# so a path goes by its endpoint's unit, else its startpoint's, else "top".
proc path_unit {name} {
  set head [lindex [split $name ./] 0]
  expr {[string match u_* $head] ? $head : ""}
}
set units {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -corner ss] {
  set end_pin [get_full_name [$path pin]]
  set start [get_full_name [[[$path path] start_path] pin]]
  set unit [path_unit $end_pin]
  if {$unit eq ""} {
    set unit [path_unit $start]
    set unit [expr {$unit eq "" ? "top" : "${unit} (by start)"}]
  }
  set slack [$path slack]
  if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
    dict set units $unit [list $slack $start $end_pin]
  }
  if {$slack < 0} { dict incr failing $unit }
}
set handle [open $out/reports/units.txt w]
puts $handle "# Generated by flow/place.tcl: worst setup path per unit at ss (ps)"
puts $handle "# unit slack failing_endpoints startpoint endpoint"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] slack start end_pin
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts $handle [format "%-18s %8.1f %6d %s %s" $unit [expr {$slack * 1e12}] $count $start $end_pin]
}
close $handle

# size and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set handle [open $out/reports/size.txt w]
puts $handle "# Generated by flow/place.tcl"
puts $handle "placed_cells $cells"
puts $handle "taps $taps"
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle

# Layout picture with the placement density, since single cells are below
# a pixel. It needs a Qt platform plugin; offscreen serves.
set picture_options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true}]
if {[catch {save_image -width 900 {*}$picture_options [file normalize $out/$flow(top).png]} message]} {
  puts "place: no layout picture: $message"
}
