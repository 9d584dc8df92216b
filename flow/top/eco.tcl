# Top routed repair

set stage_name eco
source flow/common.tcl
source flow/top/settings.tcl
# The shared ECO steps first: the top's corner procs then replace their
# one-mode report_corners with the top's own.
source flow/eco_steps.tcl
source flow/eco_checks.tcl
source flow/top/corners.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# read the routed top and its extracted wires at each corner
read_corners
read_db $build_dir/route.odb
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/route.spef
}
puts "eco: read $build_dir/route.odb and route.spef at SS and FF"
set block [ord::get_db_block]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$top_route_layer -clock $clock_min_route_layer-$top_route_layer
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use
read_mode func
report_corners "routed" func
puts "eco: routed, [sta::max_slew_violation_count] pins over the slew limit"

# take out the fill, and hold the tree buffers
remove_fillers
set before [net_pins]
set masters [hold_tree]
puts "eco: [llength $::tree_cells] tree buffers held"

# Repair slew with margin, since the new wires of buffered nets are only
# estimated here. Setup aims at the slice's routed-repair margin, since the
# route of the changed nets moves the wires that it was made on (run
# top-r5: +11.6 ps after repair, -121.4 ps after the route). Then setup at
# SS, hold at SS and FF in both modes with the kit's delay cells, slew again
# for the delay cells, and setup once more.
set slew_margin 20
set cap_margin 20
global_route -start_incremental
puts "eco: repair design"
repair_design_free func -slew_margin $slew_margin -cap_margin $cap_margin
report_corners "slew repaired" func
puts "eco: slew repaired, [sta::max_slew_violation_count] pins over the slew limit"
puts "eco: repair setup"
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
report_corners "setup repaired" func
puts "eco: repair hold"
repair_hold_both_modes read_mode
report_corners "hold repaired" func
repair_design_free func -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
report_corners "setup repaired again" func

# The last setup round undid part of the hold repair (-7.9 ps at FF in run
# top-r5). A last hold round keeps the setup margin.
puts "eco: repair hold"
repair_hold_both_modes read_mode
report_corners "repaired" func
puts "eco: repaired, [sta::max_slew_violation_count] pins over the slew limit"

# Legalize only new and resized cells; the others keep their place and wires.
legalize_changed $masters

# take the wires off the nets whose pins changed or moved, and route them globally
set after [net_pins]
set rerouted [take_off_changed $before $after]
# The route stage stops after a fixed number of passes: take the wires
# off the nets that its violations name too.
set handle [open $report_dir/route_drc.rpt]
set text [read $handle]
close $handle
set offending {}
foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the route stage's violation names net $name, which does not exist"
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  lappend offending $name
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $rerouted nets to route again, [llength [lsort -unique $offending]] of them named by the route stage's violations"
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/eco_congestion.rpt
guide_bare_nets $report_dir/eco_congestion_bare.rpt
keep_unrouted_guides

# fill
filler_placement $fill_cells
check_placement
global_connect
check_supply

# Route the changed nets in detail. The router can stop on a pin that has
# no access point (DRT-1231), on a net that the repair did not touch (three
# times in run top-r11); the wires of every net of that pin's cell then
# come off, those nets get their kept guides back, and it runs again.
set violations [route_changed $report_dir/eco_drc.rpt 8 2]
puts "eco: $violations router violations"
check_routed $build_dir/eco_open.odb
check_placement
global_connect
check_supply

# Write the databases and the netlist without fill and taps before
# extracting, since extraction drops the router's patches.
write_db $build_dir/eco.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v
puts "eco: wrote $build_dir/eco.odb, final.odb, final.def and final.v"
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}
puts "eco: wrote $build_dir/final.spef"

# report both modes at both corners with the new parasitics
set summary {}
foreach mode {func shift} {
  read_mode $mode
  set prefix $report_dir/eco_$mode
  report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $prefix.setup.rpt
  report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $prefix.hold.rpt
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    lappend summary [format "reports: eco %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode [string toupper $corner] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts [lindex $summary end]
  }
}
lappend summary "reports: eco [sta::max_slew_violation_count] pins over the slew limit"
lappend summary "reports: eco $violations router violations"
puts [join [lrange $summary end-1 end] \n]
set handle [open $report_dir/eco.txt w]
puts $handle [join $summary \n]
close $handle
