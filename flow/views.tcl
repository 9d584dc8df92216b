# Slice views

set stage_name views
source flow/common.tcl
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set view_dir $build_dir/views
file mkdir $view_dir

source flow/corner_kit.tcl
read_kit_corner $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
puts "views: read $build_dir/final.odb and final.spef at $corner"

# read constraints without the driving cell
set skip_driving_cell 1
set ::clock_tree_built 1
read_constraints func
set lib_name ${design}_[string tolower $corner]
write_sdc $view_dir/$lib_name.sdc
set handle [open $view_dir/$lib_name.sdc]
set text [read $handle]
close $handle
if {[string match *set_driving_cell* $text]} {
  error "views: $sdc_file still sets a driving cell"
}

# write timing model
write_timing_model -library_name $lib_name -cell_name $design $view_dir/$lib_name.lib
puts "views: wrote $view_dir/$lib_name.lib"

# write abstract and netlist once, in the SS session
if {$corner ne "SS"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
set handle [open $view_dir/$design.lef]
set text [read $handle]
close $handle
foreach net {VDD VSS} {
  if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;\\s+PORT\\s+LAYER $max_route_layer ;" $text]} {
    error "views: $net has no $max_route_layer pin in $view_dir/$design.lef"
  }
}
puts "views: wrote $view_dir/$design.lef"
write_verilog -remove_cells [concat $fill_cells $tap_cell] $view_dir/$design.v
puts "views: wrote $view_dir/$design.v"
