# Stage reports

set stage_name reports
source flow/common.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set report_dir $build_dir/reports
file mkdir $report_dir
load_stage $stage
read_constraints $mode
check_constraints $mode

# report timing at SS
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
estimate_parasitics -placement
set prefix $report_dir/${stage}_$mode
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts [format "reports: %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $mode \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]

# count cells in func mode only
if {$mode ne "func"} {
  exit
}

# count cells by flavour
set block [ord::get_db_block]
set counts {}
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    dict incr counts tap
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr counts $flavour
  set std_area [expr {$std_area + $area}]
}
set cells 0
foreach flavour $vt_flavours {
  if {[dict exists $counts $flavour]} {
    incr cells [dict get $counts $flavour]
  }
}
set share {}
foreach flavour $vt_flavours {
  set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
  dict set share $flavour [expr {100.0 * $count / $cells}]
  puts [format "reports: %-4s %6d cells, %5.1f%%" [dict get $vt_lib_tags $flavour] $count [dict get $share $flavour]]
}

# measure utilization of core and rows
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "reports: %d cells, %d taps, cell area %.0f um2, macro area %.0f um2" $cells [dict get $counts tap] $std_area $macro_area]
puts [format "reports: utilization %.1f%% of the core without macros, %.1f%% of the rows" \
  [expr {100.0 * $std_area / ($core_area - $macro_area)}] [expr {100.0 * $std_area / $row_area}]]

# hold SLVT under its cap
if {[dict get $share SL] > $slvt_limit_pct} {
  error [format "reports: SLVT is %.1f%% of the cells, above %.0f%%" [dict get $share SL] $slvt_limit_pct]
}
