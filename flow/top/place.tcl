# Top placement

set stage_name place
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
load_stage scan
set block [ord::get_db_block]

# Read the slice's timing model where one exists. Without it, paths into
# and out of the slices are not timed, so the constraint check is left out.
set slice_timed [file exists $slice_lib]
if {$slice_timed} {
  read_liberty $slice_lib
  puts "place: slice timing from $slice_lib"
} else {
  puts "place: no slice timing model at $slice_lib, paths through the slices are not timed"
}
read_constraints func

# wire models and layers
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$top_route_layer -clock $min_route_layer-$top_route_layer
set_global_routing_layer_adjustment $min_route_layer-$top_route_layer $layer_adjustment
set_dont_use $dont_use

# split tie fanout
repair_tie_fanout -separation 1.0 [join $tie_low /]
repair_tie_fanout -separation 1.0 [join $tie_high /]

# global placement
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $top_place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

# stitch scan chains by place
source flow/stitch.tcl
if {$slice_timed} {
  check_top_constraints func
} else {
  puts "place: constraint check left out, since the slices have no timing model"
}

# buffer scan_en by place
source flow/fanout.tcl
buffer_tree scan_en
buffer_logic_inputs scan_en

# Repair slew, capacitance and wire length with scan_en free, so that the
# trunk from its port buffer across the die gets repeaters for its length.
puts "place: repair design"
estimate_parasitics -placement
repair_design_free func
puts "place: repair timing"
repair_timing -setup -max_passes 10

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply

# count the top's own cells
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "place: %d cells of the top, %.0f um2, %.1f%% of %.0f um2 of rows" $cells $area [expr {100 * $area / $row_area}] $row_area]

# timing after placement at SS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_db $build_dir/place.odb
puts "place: wrote $build_dir/place.odb"
