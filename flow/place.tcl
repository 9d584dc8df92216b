# Placement

set stage_name place
source flow/common.tcl
load_stage scan
read_constraints func

# set wire models and layers
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $layer_adjustment
set_dont_use $dont_use

# place globally
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $place_density -routability_max_density $place_max_density
report_slack "after global placement"

# stitch scan chains by place
source flow/stitch.tcl

# buffer scan_en by place
source flow/fanout.tcl
buffer_tree scan_en
buffer_logic_inputs scan_en

# split tie fanout
repair_tie_fanout -separation 1.0 [join $tie_low /]
repair_tie_fanout -separation 1.0 [join $tie_high /]

# legalize
detailed_placement
report_slack "after scan"

# repair slew, capacitance and setup
repair_design
report_slack "after repair_design"
repair_timing -setup -max_passes 10
report_slack "after repair_timing"

# legalize again
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supply
check_constraints func
report_slack "placed"

# trace chains after repair
foreach chain $chains {
  lassign $chain domain bit flops
  if {[trace_chain $bit] != [llength $flops]} {
    error "place: chain $bit is broken after repair"
  }
}
puts "place: [llength $chains] chains intact"

write_db $build_dir/place.odb
puts "place: wrote $build_dir/place.odb"
