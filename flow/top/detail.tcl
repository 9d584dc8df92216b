# Top detailed route

set stage_name route
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# read the repaired stage
read_corners
read_db $build_dir/repair.odb
puts "route: read $build_dir/repair.odb at SS and FF"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wire models and layers
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$top_route_layer -clock $clock_min_route_layer-$top_route_layer

# Route globally again for the router's guides. The repair stage left the
# same placement, so this gives its routes, with the constraints read
# first as there, since the router weighs nets by their slack.
read_mode func
set overflow [route_globally $report_dir/route_congestion.rpt]
if {$overflow > 0} {
  error "route: $overflow overflow on the repaired placement"
}

# Fill the rows before detailed routing. The decap cells carry M1 shapes,
# which wires routed first could come too close to.
filler_placement $fill_cells
check_placement
global_connect
check_supply

# Route in detail, at most 6 passes. In each of run top-r10's three
# routes the router stood at about 105 violations after six passes, and
# from there each pass ran on one thread for 12 to 40 minutes (75 after
# eight, 14 after nine, 13 to 14 from the fourteenth on). The routed
# repair takes the wires off the nets that the remaining violations name
# and routes them again. The violations are written after every pass, to
# show where they lie.
set route_passes 6
puts "route: detailed route on $min_route_layer to $top_route_layer, $threads threads, at most $route_passes passes"
detailed_route -droute_end_iter $route_passes -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 -verbose 1
set handle [open $report_dir/route_drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "route: $violations router violations"
check_placement
global_connect
check_supply

# Write the database, then extract, since extraction drops the router's
# patches. Each corner reads the SPEF of its own, as one read left hold at
# FF 6 ps off.
write_db $build_dir/route.odb
puts "route: wrote $build_dir/route.odb"
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/route.spef
}
puts "route: wrote $build_dir/route.spef"

# report both modes at both corners
set summary {}
foreach mode {func shift} {
  read_mode $mode
  set prefix $report_dir/route_$mode
  report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $prefix.setup.rpt
  report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $prefix.setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $prefix.hold.rpt
  report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1 >> $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  foreach scene {ss ff} {
    set corner [sta::find_scene $scene]
    lappend summary [format "reports: route %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode [string toupper $scene] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
    puts [lindex $summary end]
  }
}

# Count the router's violations. The router's log gives the wire length,
# since dbWire getLength returns no number in this OpenROAD.
lappend summary [format "reports: route %d router violations" $violations]
puts [lindex $summary end]

# count the top's own cells and measure utilization
set counts {hold 0 clock 0 fill 0 other 0}
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
    continue
  }
  if {[string match HB* $name] || [string match hold* [$inst getName]]} {
    dict incr counts hold
  } elseif {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    dict incr counts clock
  } else {
    dict incr counts other
  }
  set std_area [expr {$std_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cells [expr {[dict get $counts hold] + [dict get $counts clock] + [dict get $counts other]}]
lappend summary [format "reports: route %d cells, %d clock buffers, %d hold cells, %d fill, cell area %.0f um2, %.1f%% of the rows" \
  $cells [dict get $counts clock] [dict get $counts hold] [dict get $counts fill] $std_area [expr {100.0 * $std_area / $row_area}]]
puts [lindex $summary end]
set handle [open $report_dir/route.txt w]
puts $handle [join $summary \n]
close $handle
