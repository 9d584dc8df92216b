# Timing view of the placed slice at one corner, for the top's early
# check. Without a slice view the early check leaves out the paths into
# and out of the slices, unconstrained endpoints and unclocked registers;
# with this view it judges them before the slice is routed. Clocks are
# ideal and there are no parasitics, so the view's arcs are estimates and
# stand in for no sign-off figure.
#
#   DESIGN=tre_slice BUILD_DIR=build/tre_slice VIEW_CORNER=SS \
#     openroad -no_init -exit scripts/early_slice_view.tcl

set stage_name early_view
source flow/common.tcl
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set view_dir $build_dir/early_views
file mkdir $view_dir

# one corner a session, as for the routed slice's views
source flow/corner_kit.tcl
read_kit_corner $corner
read_db $build_dir/place.odb
puts "early_view: read $build_dir/place.odb at $corner"

set skip_driving_cell 1
read_constraints func
set lib_name ${design}_[string tolower $corner]
write_timing_model -library_name $lib_name -cell_name $design $view_dir/$lib_name.lib
if {![file exists $view_dir/$lib_name.lib] || [file size $view_dir/$lib_name.lib] == 0} {
  error "early_view: no timing model written to $view_dir/$lib_name.lib"
}
puts "early_view: wrote $view_dir/$lib_name.lib"
