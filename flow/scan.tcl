# Scan insertion on the open database; scan_step is swap (before placement)
# or stitch (after global placement). OpenROAD's scan_replace fails on
# ASAP7, so both steps edit odb directly.

set scan_block [ord::get_db_block]
set scan_enable_net [[$scan_block findBTerm $flow(scan_enable_port)] getNet]
if {$scan_enable_net eq "NULL"} { error "scan: port $flow(scan_enable_port) has no net" }

if {$scan_step eq "swap"} {

  # DFFHQNxN_ASAP7_75t_V becomes SDFHxN_ASAP7_75t_V
  set swapped 0
  foreach inst [$scan_block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w)$} [$old_master getName] -> drive flavor]} continue
    set master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} { error "scan: no SDFH$drive in flavor $flavor" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $scan_block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
  }

  # nothing of another flop type may remain
  set left {}
  foreach inst [$scan_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] || [string match DLL* $master_name] || [string match DHL* $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
  }
  if {[llength $left]} { error "scan: flops without a scan twin: [lrange $left 0 9]" }
  puts "scan: $swapped flops swapped to SDFH"

} elseif {$scan_step eq "stitch"} {

  # The clock port behind a flop, through clock gates, buffers and inverters.
  proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      if {$net eq "NULL"} { return "" }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} { return "" }
      set gate [$driver getInst]
      set input [$gate findITerm CLK]
      if {$input eq "NULL"} { set input [$gate findITerm A] }
      if {$input eq "NULL"} { return "" }
      set net [$input getNet]
    }
    return ""
  }

  # The flop that a flop feeds straight through buffers and inverters.
  proc scan_next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set master_name [[$sink getMaster] getName]
        if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} { return $sink }
        if {[regexp {^(INV|BUF|HB)} $master_name]} {
          foreach out [$sink getITerms] {
            if {[$out isOutputSignal]} { lappend nets [$out getNet] }
          }
        }
      }
    }
    return ""
  }

  proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # The clock gate that drives a flop's clock pin, or the flop itself when
  # its clock comes from the port. Flops of one gate share one branch of the
  # tree, so chain neighbours in one group have no skew between them.
  proc scan_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && ![llength [$net getBTerms]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          return [[$iterm getInst] getName]
        }
      }
    }
    return [$inst getName]
  }

  # Units gathered into clock groups: {key x y units}, x and y the mean of
  # the units' first flops.
  proc scan_groups {units centers} {
    set members {}
    foreach unit $units {
      dict lappend members [scan_group [lindex $unit end]] $unit
    }
    # A large group is cut by place into parts of at most 64 units, so that
    # the strips can stay about equal.
    set parts {}
    dict for {key list} $members {
      if {[llength $list] <= 96} {
        dict set parts $key $list
        continue
      }
      set by_x [lsort -integer -index 1 [lmap unit $list { list $unit [lindex [dict get $centers [lindex $unit 0]] 0] }]]
      set count [expr {int(ceil([llength $list] / 64.0))}]
      set size [expr {int(ceil([llength $list] / double($count)))}]
      for {set part 0} {$part < $count} {incr part} {
        set slice [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        dict set parts "$key:$part" [lmap item $slice { lindex $item 0 }]
      }
    }
    set groups {}
    dict for {key list} $parts {
      set sx 0.0
      set sy 0.0
      foreach unit $list {
        lassign [dict get $centers [lindex $unit 0]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $list]
      lappend groups [list $key [expr {$sx / $n}] [expr {$sy / $n}] $list]
    }
    return $groups
  }

  # Order groups into a chain that starts and ends at the north edge: down
  # the west half of its strip and back up the east half. Inside a group the
  # units follow the same direction.
  proc scan_order {groups centers} {
    set by_x [lsort -real -index 1 $groups]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -increasing -index 2 [lrange $by_x $half end]]
    set order {}
    foreach group $west {
      set items [lmap unit [lindex $group 3] { list [lindex [dict get $centers [lindex $unit 0]] 1] $unit }]
      foreach item [lsort -integer -decreasing -index 0 $items] { lappend order [lindex $item 1] }
    }
    foreach group $east {
      set items [lmap unit [lindex $group 3] { list [lindex [dict get $centers [lindex $unit 0]] 1] $unit }]
      foreach item [lsort -integer -increasing -index 0 $items] { lappend order [lindex $item 1] }
    }
    return $order
  }

  # scan flops by clock domain
  set flops_by_root {}
  set centers {}
  foreach inst [$scan_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [scan_clock_root $inst]
    if {$root eq ""} { error "scan: no clock port found behind [$inst getName]" }
    dict lappend flops_by_root $root $inst
    dict set centers $inst [scan_center $inst]
  }
  foreach root [dict keys $flops_by_root] {
    if {$root ni [list $flow(ts_clock_port) clk_core]} { error "scan: flops on an unknown clock $root" }
  }

  # A synchronizer's first stage stays glued to the flop that it feeds, so
  # that no chain ends on it and its output feeds one flop only.
  set first_stages {}
  set glued {}
  foreach inst [dict keys $centers] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $flow(sync_first_stage) {
      if {[string match $pattern $name]} {
        set next [scan_next_stage $inst]
        if {$next eq ""} { error "scan: no second stage found behind $name" }
        lappend first_stages $inst
        dict set glued $next $inst
        break
      }
    }
  }
  puts "scan: [llength $first_stages] synchronizer first stages"

  proc scan_units {flops first_stages glued} {
    set units {}
    foreach inst $flops {
      if {$inst in $first_stages} continue
      if {[dict exists $glued $inst]} {
        lappend units [list [dict get $glued $inst] $inst]
      } else {
        lappend units [list $inst]
      }
    }
    return $units
  }

  # core flops into vertical strips of about equal size, one strip a chain,
  # each clock group whole in one strip
  set core_chains [expr {$flow(scan_chains) - 1}]
  set core_units [scan_units [dict get $flops_by_root clk_core] $first_stages $glued]
  set core_groups [lsort -real -index 1 [scan_groups $core_units $centers]]
  set core_flops [llength [concat {*}$core_units]]
  set chains {}
  set strip {}
  set placed 0
  set chain 0
  foreach group $core_groups {
    lappend strip $group
    foreach unit [lindex $group 3] { incr placed [llength $unit] }
    if {$placed >= round(($chain + 1) * double($core_flops) / $core_chains) && $chain < $core_chains - 1} {
      dict set chains $chain [scan_order $strip $centers]
      set strip {}
      incr chain
    }
  }
  dict set chains $chain [scan_order $strip $centers]
  set ts_units {}
  if {[dict exists $flops_by_root $flow(ts_clock_port)]} {
    set ts_units [scan_units [dict get $flops_by_root $flow(ts_clock_port)] $first_stages $glued]
  }
  dict set chains $flow(ts_chain) [scan_order [scan_groups $ts_units $centers] $centers]
  puts "scan: [llength $core_groups] clock groups of clk_core flops"

  # stitch
  # A vector port's bits are named name[bit], a bit-blasted port's name\[bit\].
  proc scan_port {block name bit} {
    foreach form [list "$name\[$bit\]" "$name\\\[$bit\\\]"] {
      set port [$block findBTerm $form]
      if {$port ne "NULL"} { return $port }
    }
    error "scan: no port $name\[$bit\]"
  }

  set report [open $flow(scan_report) w]
  puts $report "# Generated by flow/scan.tcl. SDFH has only QN, so every flop inverts."
  puts $report "# chain length inverting first_flop last_flop"
  set order_lines {}
  foreach chain [lsort -integer [dict keys $chains]] {
    set flops [concat {*}[dict get $chains $chain]]
    if {![llength $flops]} { error "scan: chain $chain is empty" }
    set port [scan_port $scan_block scan_in $chain]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $scan_block [$port getName]]
      $port connect $net
    }
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $scan_block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # The scan_out port was tied low in the RTL: drop its tie and drive it
    # from the chain's last flop.
    set port [scan_port $scan_block scan_out $chain]
    set old_net [$port getNet]
    $port disconnect
    $port connect $net
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
      }
      if {$loads > 0} break
      set next_net "NULL"
      if {$driver ne ""} {
        set input [$driver findITerm A]
        if {$input ne "NULL"} { set next_net [$input getNet] }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }

    set length [llength $flops]
    puts $report [format "%d %d %s %s %s" $chain $length [expr {$length % 2 ? "yes" : "no"}] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    foreach inst $flops {
      lappend order_lines "$chain [$inst getName]"
    }
  }
  puts $report "# order: chain flop, from scan_in to scan_out"
  foreach line $order_lines {
    puts $report $line
  }
  close $report
  puts "scan: [dict size $chains] chains stitched, report in $flow(scan_report)"

} else {
  error "scan: unknown step '$scan_step'"
}
