# Top repair on global routes

set stage_name repair
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# read the global-route stage
read_corners
read_db $build_dir/grt.odb
puts "repair: read $build_dir/grt.odb at SS and FF"
set block [ord::get_db_block]

# wire models and layers
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$top_route_layer -clock $clock_min_route_layer-$top_route_layer
set_dont_use $dont_use

# Time on the global routes. The resistance-aware router weighs nets by
# their slack, so the constraints are read before it: routed without them,
# the same placement read -27.7 ps (TNS -957.5 ps) against the global-route
# stage's -21.6 ps (TNS -189.0 ps), which it gives with them (run top-r8).
read_mode func
route_globally $report_dir/repair_congestion_before.rpt
estimate_parasitics -global_routing
read_mode func
report_corners "global route" func

# Keep the tree buffers out of repair. The clock gates stay free, since
# repair may buffer their enables.
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      lappend tree_cells [$iterm getInst]
    }
  }
}
puts "repair: [llength $tree_cells] tree buffers held"

# repair slew with scan_en free, then setup
puts "repair: repair design"
repair_design_free func
puts "repair: repair setup"
repair_timing -setup -setup_margin $setup_margin -max_passes 10
report_corners "after setup repair" func

# Repair hold with the kit's delay cells in both modes, then setup once
# more for the cells that hold repair slowed.
unset_dont_use [get_lib_cells */$hold_cells]
puts "repair: repair hold"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
read_mode shift
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_mode func
repair_timing -setup -setup_margin $setup_margin -max_passes 10
set_dont_use [get_lib_cells */$hold_cells]
report_corners "after hold repair" func
foreach inst $tree_cells {
  $inst setDoNotTouch 0
}

# legalize
detailed_placement -max_displacement $hold_displacement
optimize_mirroring
check_placement
global_connect
check_supply

# route globally again, in full
set overflow [route_globally $report_dir/repair_congestion.rpt]
estimate_parasitics -global_routing
foreach mode {func shift} {
  read_mode $mode
  report_corners "repaired" $mode
}
read_mode func
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/repair_func.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/repair_func.hold.rpt
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report_dir/repair_func.setup.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report_dir/repair_func.hold.rpt

# A route with overflow is kept apart for study and stops the flow.
if {$overflow > 0} {
  write_db $build_dir/repair_congested.odb
  error "repair: $overflow overflow after repair, wrote $build_dir/repair_congested.odb"
}
write_db $build_dir/repair.odb
puts "repair: wrote $build_dir/repair.odb"
