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
# detailed route after it moves the wires that it was made on (run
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

# Legalize only new and resized cells; the others keep their place.
legalize_changed $masters

# take the wires off the nets whose pins changed or moved, and route them globally
set after [net_pins]
set changed [take_off_changed $before $after]
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $changed nets changed"
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/eco_congestion.rpt
guide_bare_nets $report_dir/eco_congestion_bare.rpt

# Route every net again in detail on its guides: the route stage's global
# routes for the nets that the repair left alone, new ones for the changed
# nets. In run top-r11 the router, started again on the routed top with
# the other nets' wires kept, stopped on pins without an access point
# (DRT-1231) of nets whose wires it kept, whatever it was asked to route;
# with every wire off it starts as the route stage does, and the guides
# keep the new wires near the old ones. A net without a guide keeps its
# wires.
set taken 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [$net getGuides]]} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  } else {
    incr kept
  }
}
puts "eco: wires taken off $taken nets to route on their guides, $kept without a guide keep theirs"

# fill
filler_placement $fill_cells
check_placement
global_connect
check_supply

# Route in detail until no violation is left, at most 19 passes.
set violations [route_detail $report_dir/eco_drc.rpt 19]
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
