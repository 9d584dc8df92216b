# Top final database

# The repaired top's database, DEF, netlist and parasitics, written from
# the routed repair's database before extraction drops the router's
# patches.

set stage_name final
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# read the repaired top and its extracted wires at each corner
read_corners
read_db $build_dir/eco.odb
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/eco.spef
}
puts "final: read $build_dir/eco.odb and eco.spef at SS and FF"
set block [ord::get_db_block]
set_dont_use $dont_use
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$top_route_layer -clock $clock_min_route_layer-$top_route_layer

# Write the database, DEF and the netlist without fill and taps, then
# extract, since extraction drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}
puts "final: wrote $build_dir/final.odb, final.def, final.v and final.spef"

# report both modes at both corners
set summary {}
foreach mode {func shift} {
  read_mode $mode
  report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $report_dir/final_$mode.setup.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $report_dir/final_$mode.hold.rpt
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    lappend summary [format "reports: final %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode [string toupper $corner] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts [lindex $summary end]
  }
}
lappend summary "reports: final [sta::max_slew_violation_count] pins over the slew limit"
puts [lindex $summary end]
set handle [open $report_dir/final.txt w]
puts $handle [join $summary \n]
close $handle
