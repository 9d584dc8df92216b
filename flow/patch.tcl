# Patch on the routed slice: the last misses, mended on its extracted
# wires with a route of the changed nets only

set stage_name patch
source flow/common.tcl
source flow/eco_steps.tcl

read_routed eco
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
report_corners "routed"

# The routed repair reroutes every net after its last repair, and that
# route moved the wires under it: in run slice-r11 it met +47.1 ps setup
# and +4.9 ps hold on global routes and left -5.6 ps and -4.1 ps. Here the
# wires of the nets that the patch leaves alone stay as they are, so the
# margins are small. Slew is sized first, then repaired with the test
# controls free, then setup and hold in both modes.
set patch_setup_margin 15
# Hold keeps the flow's margin. The route of the changed nets took 6.3 ps
# of hold from the repaired figure in run slice-r12 (+5.0 ps to -1.3 ps at
# FF), but a trial at twice the margin added 1,386 cells and changed 2,775
# nets, whose route stood at 338 violations after eleven passes.
set slew_margin 10
set cap_margin 10
set max_wire_length 80

remove_fillers
set before [net_pins]
set masters [hold_tree]
global_route -start_incremental
puts "patch: [size_slew_drivers] slew drivers sized up"
repair_design_free func -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
report_corners "slew repaired"

# Buffer each load still over the slew limit midway along its wire. Here
# repair_design sees no wire on a net that it has changed (EST-0027) and
# leaves some misses: in run slice-r12 four stayed after it, and one, an
# SRAM write data register's D at 377 ps behind an AO21x2 that has no
# stronger size, reached sign-off.
proc buffer_slew_loads {cell} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x1 y1
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x0 y0
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name patch_slew_$count -net_name patch_slew_net_$count \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    incr count
  }
  return $count
}
puts "patch: [buffer_slew_loads BUFx4_ASAP7_75t_R] loads over the slew limit buffered midway"
report_corners "slew loads buffered"
repair_timing -setup -setup_margin $patch_setup_margin -max_passes 10
report_corners "setup repaired"
repair_hold_both_modes
report_corners "repaired"
legalize_changed $masters

# Take the wires off the nets that changed, and off the nets that the
# routed repair's detailed route left in violation, so that the global
# router routes these alone again.
set changed [take_off_changed $before [net_pins]]
set handle [open $report_dir/eco_drc.rpt]
set text [read $handle]
close $handle
set offending {}
foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch: the routed repair's violation names net $name, which does not exist"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend offending $name
}
set offending [lsort -unique $offending]
puts "patch: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $changed nets changed, [llength $offending] nets in violation ([join $offending {, }])"
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/patch_congestion.rpt

# Route every net again in detail on its guides: the routed repair's
# global routes for the nets that the patch left alone, and new ones for
# the changed nets. A route of the changed nets alone, with the other
# wires fixed, stalled at 13 violations in run slice-r12, and taking the
# wires off the nets near those, among the fixed wires of all others,
# made it worse (run slice-r13: 15 violations became 663). With every
# wire off, the router may move everything, and the guides keep the new
# wires near the old ones. A net without a guide keeps its wires.
set routed 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [$net getGuides]]} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  } else {
    incr kept
  }
}
puts "patch: wires taken off $routed nets to route on their guides, $kept without a guide keep theirs"

filler_placement $fill_cells
check_placement
global_connect
check_supply
set violations [route_detail $report_dir/patch_drc.rpt 19]
puts "patch: $violations router violations"
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "patch: $open nets with pins have no wire after the detailed route"
}
check_placement
global_connect
check_supply
check_constraints func

write_db $build_dir/patch.odb
puts "patch: wrote $build_dir/patch.odb"

# extract, read the constraints again on the new wires, and report
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/patch.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/patch.spef
}
read_constraints func
report_corners "routed again"
set report_stage patch
source flow/route_reports.tcl
