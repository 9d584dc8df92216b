# Global routing

set stage_name grt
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
puts "grt: read $build_dir/cts.odb at SS and FF"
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
  puts [format "grt: %s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps" $step \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

# Take the double-spacing rule off the tree's nets. Global routing gave
# it up net by net, fifty iterations each, in this crowded column.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route globally, resistance-aware. Without it the router took the upper
# nets of the gated clock trees on detours (clknet_0 of way 3's entry tree
# 25.0 fF of wire against 8.7 fF), and setup read -357.1 ps at SS before
# repair, against -45.6 ps with it (run slice-r9).
puts "grt: global route"
global_route -resistance_aware -congestion_report_file $report_dir/route_congestion.rpt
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

# Repair at global route. Hold waits for the extracted wires: on global
# routes a few short clock nets to the SRAMs read 50 fF, and hold read
# -68.8 ps against -1.4 ps after the tree.
#
# Wires longer than max_wire_length (um) get repeaters. The resizer's own
# limit is 151 um here, so the buffers that the tree stage put beside
# their drivers kept wires of 120 to 145 um across the slice to the
# template stage registers (place5759 on stage_data[29] among them); after
# the detailed route of run slice-r10 such a net read 1,207 ps of slew and
# carried the worst path.
set max_wire_length 80
repair_design_free func -max_wire_length $max_wire_length
detailed_placement -max_displacement $hold_displacement
repair_timing -setup -setup_margin $setup_margin -max_passes 10
foreach inst $tree_cells {
  $inst setDoNotTouch 0
}

# Legalize and route globally again, in full. An incremental route after
# repair had not ended after 30 minutes; the full one takes three.
detailed_placement -max_displacement $hold_displacement
puts "grt: global route after repair"
global_route -resistance_aware -congestion_report_file $report_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "after repair"
write_db $build_dir/grt.odb

