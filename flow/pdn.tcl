# Power grid of rob: openroad -exit flow/pdn.tcl (from the project root)

source flow/config.tcl
source build/tech/tech.tcl
set_thread_count $flow(threads)
set out build/pdn
file mkdir $out/reports

read_db build/floorplan/$flow(top).odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. M8 and M9 carry the supply and the M9 straps are the
# block's pins. Rows hang on M1 and M2 rails. The M5 straps tie the rails
# and the macro grids together, and M6 and M7 straps step the current up to
# M8, because a via stack from M5 straight to M8 breaks the V6 and V7
# spacing of the deck.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 3.0
# M8 and M9 straps every 18 um from 4 um inside the core. They carry no
# signal, so the pitch costs no routing. At 36 um, route-16 dropped 2.65% on
# VDD and 2.80% on VSS against 2.5%, worst at the flow-table macros on the
# east edge: the path from M9 to their M4 pins ran through one M7 strap over
# each macro and M8 straps up to 17 um from its middle. Its final database
# with the grid rebuilt at 18 um dropped 1.82% in sign-off's ir check (run
# irtest, the rest of the layout unchanged). The outermost M9 pair lies over
# the east flow-table macros (x 285.7 to 302.4 um).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.32 -pitch 18.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.32 -pitch 18.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and more room between V8 cuts than
# pdngen's default arrays leave.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: M5 straps over each macro land on its M4 supply pins and
# join the core grid on M6.
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_cells [[$inst getMaster] getName] }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_cells] \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# every supply pin on the grid, and the grid in one piece
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/reports/$net.grid.rpt} message]} {
    puts "pdn: $net grid check failed: $message"
    set failed 1
  }
}
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  puts "pdn: [llength $unconnected] supply pins unconnected, first: [lrange $unconnected 0 4]"
  set failed 1
}
if {$failed} { exit 1 }

write_db $out/$flow(top).odb
