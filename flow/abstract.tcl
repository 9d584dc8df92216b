# Floorplan abstract

set stage_name abstract
source flow/common.tcl
load_stage pdn

# write abstract, M1 to M6 blocked
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef

# check supply pins
set handle [open $abstract_dir/$design.lef]
set text [read $handle]
close $handle
foreach net {VDD VSS} {
  if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;\\s+PORT\\s+LAYER $max_route_layer ;" $text]} {
    error "abstract: $net has no $max_route_layer pin in $abstract_dir/$design.lef"
  }
}
puts "abstract: wrote $abstract_dir/$design.lef"
