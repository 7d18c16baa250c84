# Routing of rob, in two steps (from the project root):
#   ROUTE_STEP=global openroad -exit flow/route.tcl   global route, repair, route/global.odb
#   ROUTE_STEP=detail openroad -exit flow/route.tcl   detailed route, extraction, route/rob.odb

source flow/config.tcl
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
source $build/tech/tech.tcl
set_thread_count $flow(route_threads)
set out $build/route
file mkdir $out/reports
set route_step $::env(ROUTE_STEP)
if {$route_step ni {global detail}} { error "route: step must be global or detail, not '$route_step'" }

# slow and fast corners
define_corners ss ff
foreach lib $tech(libs_ss) {
  read_liberty -corner ss $lib
}
foreach lib $tech(libs_ff) {
  read_liberty -corner ff $lib
}
suppress_message STA 1212
read_db [expr {$route_step eq "global" ? "$build/cts/$flow(top).odb" : "$out/global.odb"}]
set block [ord::get_db_block]

set ::flow_scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/rob_func.sdc
# Both sign-off modes hold scan_en by case analysis, so its paths from the
# port to the flops are never timed there. Left free, they would draw hold
# buffers onto every scan flop.
set_false_path -from [get_ports scan_en]
source $tech(rc_script)
set_wire_rc -clock -layer M5
source flow/legalize.tcl
foreach pattern $tech(dont_use) {
  set barred [get_lib_cells -quiet */$pattern]
  if {[llength $barred]} { set_dont_use $barred }
}

# layers
# Signals route on M2 to M7 (M1 holds only the cells' own pins) and the
# clock on M4 to M7. M8 and M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock $flow(clock_layers)

source flow/layer_adjustments.tcl

# The tree's root nets carry a double-spacing rule. In congestion the global
# router drops it from a few nets at a time and routes everything again,
# which ran for over 50 minutes, so the tree is routed at normal spacing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# Kept here rather than in flow/config.tcl, so that a change to it does not
# redo placement.
set flow(route_congestion_iterations) 30
# Slew and capacitance margins (%) of the repairs on global-route
# parasitics. route-16 repaired with none: its detailed routes came out
# longer than the global routes in the west region, and 1,165 pins went over
# the slew limit at ss (worst 538 ps against 320, behind SDFHx1 tracker
# flops driving 33 fF), which also made its worst setup paths (-163.2 ps).
# The detailed route cannot be mended afterwards without routing the whole
# design again: the ECO stage's detailed route after a repair of 1,600 cells
# reworked every net (21,940 violations at 70% of its first iteration, more
# than the full route's 11,393, route-16's ECO with and without a global
# route of its own), so the margin goes in here.
set flow(route_slew_margin) 30
set flow(route_cap_margin) 20
# rounds of slew repair, hold and setup repair and routing after the first
# timing repair
set flow(route_final_rounds) 3
# setup slack that a hold buffer of the final rounds must leave on its path
set flow(route_hold_setup_margin) 20

if {$route_step eq "global"} {
  # global route
  # The router's extra iterations were capped at 3 when the overflow ran to
  # thousands (ten took 40 minutes on the first full run). route-15 then kept
  # 112 overflow in the west region, at the M5 straps' via stacks (x 36 um),
  # and the same database routed with 50 allowed took 7 of them and 3.5
  # minutes to reach 0. The cap is now flow(route_congestion_iterations).
  pin_access
  tee -file $out/reports/global_route.txt "global_route -congestion_iterations $flow(route_congestion_iterations) -allow_congestion \
    -congestion_report_file $out/reports/congestion.rpt -verbose"
  estimate_parasitics -global_routing

  # Repair at global-route parasitics: slew and capacitance, with the delay
  # cells kept for hold, then delay cells on the scan inputs that the routes
  # left short.
  set hold_margin 10
  set frozen_cells [placed_cells]
  set delay_cells [get_lib_cells */HB*]
  set_dont_use $delay_cells
  repair_design -slew_margin $flow(route_slew_margin) -cap_margin $flow(route_cap_margin)
  unset_dont_use $delay_cells

  # Routed wires leave 1,700 scan inputs short of hold again. They get their
  # delay cells in bulk, as in the tree stage, before repair_timing takes the
  # rest: it times the whole design after every buffer.
  set scan_inputs {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_inputs [string map {\\ ""} "[$inst getName]/SI"]
    }
  }
  # The scan inputs keep more margin than repair_timing's: route-16 ended
  # its global route at -7.7 ps of hold at FF and its detailed route at
  # -14.4 ps, on five scan inputs, whose paths hold no gate that the ECO
  # stage's threshold swaps could slow.
  set scan_hold_margin 30
  set hold_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
  set hold_step_ps 12.0
  set scan_fixes 0
  foreach pass {1 2 3} {
    set short {}
    foreach name $scan_inputs {
      set slack [get_property [get_pins $name] slack_min]
      if {$slack < $scan_hold_margin} { lappend short [list $name $slack] }
    }
    if {![llength $short]} break
    # On global-route parasitics every insert_buffer routes its nets again
    # at once, over 3 s each: the global step on place-21's tree spent more
    # than 50 minutes in this loop at the 30 ps margin and was stopped. On
    # placement estimates 200 took under a second, and the one global-route
    # update after them 16 s (a probe on route-17's database). Slacks are
    # still taken on the global routes.
    estimate_parasitics -placement
    foreach entry $short {
      lassign $entry name slack
      set count [expr {max(1, int(ceil(($scan_hold_margin - $slack) / $hold_step_ps / $pass)))}]
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $name] \
          -buffer_name hold_route_$scan_fixes -net_name hold_route_net_$scan_fixes
        incr scan_fixes
      }
    }
    estimate_parasitics -global_routing
  }
  puts "route: $scan_fixes delay cells on scan inputs"
  # Nets made on placement estimates are not in the global router's own
  # tables, and the setup repair after this stopped with a segmentation
  # fault when it resized a cell on one (place-21's tree, second attempt of
  # its global step), so everything is routed again first.
  if {$scan_fixes > 0} {
    legalize_added 0
    global_route -congestion_iterations $flow(route_congestion_iterations) -allow_congestion
    estimate_parasitics -global_routing
  }

  # Setup and hold are repaired here on the global route's parasitics, so
  # that detailed routing starts from a design that meets timing. Iterations
  # are capped for time.
  # CRPR is off for setup repair, as in placement and the tree stage.
  set sta_crpr_enabled 0
  repair_timing -setup -setup_margin 0 -max_iterations $flow(route_repair_iterations)
  set sta_crpr_enabled 1
  legalize_added 0
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin -max_iterations $flow(route_repair_iterations)
  legalize_added 0
  estimate_parasitics -global_routing

  # After repair and legalization every net is routed globally again. An
  # incremental route started after repair (up to route-7) rerouted only the
  # nets that legalization moved, so nets that repair had changed kept their
  # old guides. The ECO stage's repair on route-7 stopped on a net whose
  # guides reached one of its ten pins (RSZ-0074), which we take to be one of
  # them (not traced). Started before repair_design, the incremental route
  # held repair for over 40 minutes without a step (route-8).
  legalize_added 0
  tee -file $out/reports/global_route_repair.txt "global_route -congestion_iterations $flow(route_congestion_iterations) -allow_congestion \
    -congestion_report_file $out/reports/congestion_repair.rpt -verbose"
  estimate_parasitics -global_routing

  # The routes after repair differ from the first ones, and on route-12 a
  # tracker register drove 34.9 fF through them unbuffered (550 ps of slew,
  # the worst setup path). Slew and capacitance are repaired again on these
  # routes, and if that changed the netlist everything is routed once more.
  # Each new route moves some nets again: on route-17 one such round left
  # `hole_lost[47]` (an SDFHx1) driving 22.6 fF at 360 ps of slew, the
  # worst path (-231.7 ps). On route-17's database a second round took the
  # slew and capacitance violators from 64 to 18 and setup from -195.8 to
  # -163.6 ps (a probe, not this script), so the round repeats up to
  # flow(route_final_rounds) times while repair still changes something.
  # On route-19 the rounds' hold repair was the last repair before the last
  # route: setup repair had reached -34.1 ps, and after three rounds it read
  # -159.9 ps, with a hold buffer of 186.5 ps (HB4xp67, ten loads) on the
  # worst path. repair_timing -hold backs a buffer out only when it makes the
  # design's worst setup slack worse, so with setup already missed a buffer
  # may take another path down to that worst, and it is timed on the routes
  # of before its own. So in each round hold is repaired first, with a setup
  # margin, the new nets are routed, setup is repaired on those routes, and
  # the round repeats while any repair still finds something.
  set delay_cells [get_lib_cells */HB*]
  for {set round 1} {$round <= $flow(route_final_rounds)} {incr round} {
    set before_cells [llength [$block getInsts]]
    set_dont_use $delay_cells
    tee -variable second_repair "repair_design -slew_margin $flow(route_slew_margin) -cap_margin $flow(route_cap_margin)"
    unset_dont_use $delay_cells
    set design_changed [expr {[llength [$block getInsts]] != $before_cells || [regexp {(Resized|Inserted) [1-9]} $second_repair]}]
    if {$design_changed} {
      puts "route: final round $round: slew and capacitance repair changed the netlist, routing again"
      legalize_added 0
      global_route -congestion_iterations $flow(route_congestion_iterations) -allow_congestion
      estimate_parasitics -global_routing
    }
    set hold_wns [worst_slack -min]
    set sta_crpr_enabled 0
    set setup_wns [worst_slack -corner ss -max]
    set sta_crpr_enabled 1
    puts [format "route: final round %d: setup %.1f ps (CRPR off), hold %.1f ps" $round $setup_wns $hold_wns]
    if {!$design_changed && $setup_wns >= 0 && $hold_wns >= 0} break
    if {$hold_wns < 0} {
      # On route-14 the new routes left hold at FF at -49.3 ps on tracker
      # paths.
      repair_timing -hold -hold_margin $hold_margin -setup_margin $flow(route_hold_setup_margin) \
        -max_iterations $flow(route_repair_iterations)
      legalize_added 0
      global_route -congestion_iterations $flow(route_congestion_iterations) -allow_congestion
      estimate_parasitics -global_routing
    }
    set sta_crpr_enabled 0
    if {[worst_slack -corner ss -max] < 0} {
      repair_timing -setup -setup_margin 0 -max_iterations $flow(route_repair_iterations)
    }
    set sta_crpr_enabled 1
    legalize_added 0
    tee -file $out/reports/global_route_repair.txt "global_route -congestion_iterations $flow(route_congestion_iterations) -allow_congestion \
      -congestion_report_file $out/reports/congestion_repair.rpt -verbose"
    estimate_parasitics -global_routing
  }

  # last route
  # The route that detailed routing follows takes the worst tenth of the
  # nets by slack onto the low-resistance layers. Routed again without a
  # netlist change, route-20's final global route read -49.0 ps (TNS -258
  # ps) in plain routing and -2.7 ps (TNS -3 ps) this way, with no overflow
  # (probes). The repairs above stay on plain routes, because a
  # resistance-aware route takes about twice as long (18.6 against 8.6
  # minutes on place-24's tree). A run with every route resistance-aware
  # was stopped 25 minutes into its first slew repair, which took 28
  # minutes on a plain route, so it gave no figure of its own.
  tee -file $out/reports/global_route_repair.txt "global_route -congestion_iterations $flow(route_congestion_iterations) -allow_congestion \
    -resistance_aware -critical_nets_percentage 10 -congestion_report_file $out/reports/congestion_repair.rpt -verbose"
  estimate_parasitics -global_routing

  # Antennas. The technology LEF of ASAP7 has no antenna rules, so this is a
  # check that stays at zero; a diode-free repair runs if it ever is not.
  if {[check_antennas -report_file $out/reports/antenna_global.txt]} {
    repair_antennas -jumper_only -iterations 5
    check_placement
  }

  # Total overflow is the last column of the last Total line that global
  # routing printed.
  set overflow ""
  set handle [open $out/reports/global_route_repair.txt r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} { set overflow $total }
  }
  close $handle
  if {$overflow eq ""} { error "route: no overflow total in global_route_repair.txt" }

  # timing on global-route parasitics, against which the routed timing is judged
  set handle [open $out/reports/global_timing.txt w]
  puts $handle "# Generated by flow/route.tcl (global-route parasitics, ps)"
  foreach corner {ss ff} {
    set wns [expr {min(0.0, [worst_slack -corner $corner -max])}]
    set tns [total_negative_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts $handle [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $corner $wns $tns $hold]
  }
  puts $handle "global_route_overflow $overflow"
  close $handle
  report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/global_paths_ss.txt
  report_checks -corner ff -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/global_hold_ff.txt

  write_db $out/global.odb
  exit
}

# Detailed routing does not start from an overflowing global route: the
# overflow only moves into detailed-routing violations, in hours.
set handle [open $out/reports/global_timing.txt r]
if {![regexp {global_route_overflow (\d+)} [read $handle] -> overflow]} { error "route: no overflow in global_timing.txt" }
close $handle
if {$overflow > $flow(route_overflow_limit)} {
  puts "route: global route overflow $overflow over the limit of $flow(route_overflow_limit), no detailed routing"
  exit 1
}

# detailed route, on the layers of set_routing_layers; the markers are
# written after every iteration as well (one file each beside drc.rpt)
# Eight iterations keep a full run inside one working day: route-6 took
# 105 minutes for the first five (35,233 down to 3,167 violations) and
# about 10 minutes for each one after. What is left goes to the ECO stage
# and to the sign-off's routing check.
detailed_route -output_drc $out/reports/drc.rpt -output_maze $out/maze.log -droute_end_iter 8 \
  -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $out/reports/antenna.txt

# The database goes out before extraction, which drops the router's patches.
write_db $out/$flow(top).odb

# extraction, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $out/$flow(top).spef
read_spef -corner ss $out/$flow(top).spef
read_spef -corner ff $out/$flow(top).spef

# reports
set drc_count 0
if {[file exists $out/reports/drc.rpt]} {
  set handle [open $out/reports/drc.rpt r]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $out/reports/timing.txt w]
puts $handle "# Generated by flow/route.tcl (extracted parasitics, ps)"
foreach corner {ss ff} {
  set wns [expr {min(0.0, [worst_slack -corner $corner -max])}]
  set tns [total_negative_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  puts $handle [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $corner $wns $tns $hold]
}
puts $handle "drc_markers $drc_count"
puts $handle "global_route_overflow $overflow"
close $handle
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/paths_ss.txt
report_checks -corner ff -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.txt
