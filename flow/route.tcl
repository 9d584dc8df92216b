# Routing

set stage_name route
source flow/common.tcl

# read kit views at SS and FF
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
  read_lef $path
}
define_corners ss ff
foreach corner {ss ff} {
  foreach path [concat [kit_liberty [string toupper $corner] $vt_flavours] $macro_libs] {
    read_liberty -corner $corner $path
  }
}
read_db $build_dir/cts.odb
puts "route: read $build_dir/cts.odb at SS and FF"
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# set wire models and layers
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment
set_dont_use $dont_use

# print slack at SS and FF
proc report_corners {step} {
  set setup [sta::worst_slack_scene [sta::find_scene ss] max]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]
  set hold [tcl::mathfunc::min [sta::worst_slack_scene [sta::find_scene ss] min] [sta::worst_slack_scene [sta::find_scene ff] min]]
  puts [format "route: %s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps" $step \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

# Take the double-spacing rule off the tree's nets. Global routing gave
# it up net by net, fifty iterations each, in this crowded column.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# route globally
puts "route: global route"
global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_corners "after global route"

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

# Repair at global route. Setup is repaired only by threshold-voltage
# swaps and same-footprint sizing: with buffers, clones and larger cells
# the rows, at 81% after the tree, spread by legalization (HPWL +16%), and
# the second global route overflowed by 24,431 at the column's foot.
repair_design
detailed_placement -max_displacement $hold_displacement
repair_timing -setup -sequence vt_swap,sizeup_match -setup_margin $setup_margin -max_passes 10
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells */$hold_cells]
foreach inst $tree_cells {
  $inst setDoNotTouch 0
}

# Legalize and route globally again, in full. An incremental route after
# repair had not ended after 30 minutes; the full one takes three.
detailed_placement -max_displacement $hold_displacement
puts "route: global route after repair"
global_route -congestion_report_file $report_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "after repair"
write_db $build_dir/grt.odb

# Fill the rows before detailed routing. The decap cells carry M1 shapes,
# which wires routed first could come too close to.
filler_placement $fill_cells
check_placement
global_connect
check_supply

# route in detail, on the layers that set_routing_layers gave (this
# OpenROAD refuses -bottom_routing_layer here, DRT-0509)
puts "route: detailed route on $threads threads"
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set handle [open $report_dir/route_drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "route: $violations router violations"
check_placement
global_connect
check_supply
check_constraints func

write_db $build_dir/route.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
puts "route: wrote $build_dir/route.odb, final.odb and final.def"

# Extract after writing, since extraction drops the router's patches. Each
# corner reads the SPEF of its own, as one read left hold at FF 6 ps off.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/final.spef
}

# Report both modes at both corners. Shift is read after func, which it
# overrides entirely; its port reference register may differ by a few ps
# from a session of its own.
set summary {}
foreach mode {func shift} {
  read_constraints $mode
  set prefix $report_dir/route_$mode
  report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded -digits 1 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  foreach scene {ss ff} {
    set corner [sta::find_scene $scene]
    lappend summary [format "reports: route %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode [string toupper $scene] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
    puts [lindex $summary end]
  }
}

# report register and SRAM clock arrival
report_clock_latency -scenes ss > $report_dir/route_clock.rpt
report_clock_latency -scenes ff >> $report_dir/route_clock.rpt
set arrivals {}
foreach {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  set kind [expr {[[[sta::sta_to_db_pin $pin] getInst] isBlock] ? "SRAM" : "register"}]
  dict for {corner time} $corners {
    dict lappend arrivals "$kind [string toupper $corner]" [sta::time_sta_ui $time]
  }
}
foreach key [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend summary [format "reports: route %s arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $key $low $high \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
  puts [lindex $summary end]
}

# measure signal wire
set wire_length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    incr wire_length [$wire getLength]
  }
}
lappend summary [format "reports: route %.0f um of signal wire, %d router violations" [ord::dbu_to_microns $wire_length] $violations]
puts [lindex $summary end]

# count cells and measure utilization
set counts {hold 0 clkbuf 0 delaybuf 0 fill 0 other 0}
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set prefix ""
  regexp {^([a-z]+)} [$inst getName] -> prefix
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    dict incr counts fill
    continue
  }
  dict incr counts [expr {$prefix in {hold clkbuf delaybuf} ? $prefix : "other"}]
  set std_area [expr {$std_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts fill]}]
lappend summary [format "reports: route %d cells, %d clock buffers, %d hold buffers, %d fill, cell area %.0f um2, %.1f%% of the rows" \
  $cells [expr {[dict get $counts clkbuf] + [dict get $counts delaybuf]}] [dict get $counts hold] [dict get $counts fill] \
  $std_area [expr {100.0 * $std_area / $row_area}]]
puts [lindex $summary end]
set handle [open $report_dir/route.txt w]
puts $handle [join $summary \n]
close $handle
