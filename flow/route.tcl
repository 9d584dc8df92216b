# Detailed routing

set stage_name route
source flow/common.tcl

# read kit views at SS and FF and the globally routed slice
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
read_db $build_dir/grt.odb
puts "route: read $build_dir/grt.odb at SS and FF"
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_route_layer-$max_route_layer

# Fill the rows before detailed routing. The decap cells carry M1 shapes,
# which wires routed first could come too close to.
filler_placement $fill_cells
check_placement
global_connect
check_supply

# Route in detail, on the layers that set_routing_layers gave (this
# OpenROAD refuses -bottom_routing_layer here, DRT-0509). The router's
# iterations are bounded, since on rows at 82% they fell from 24,697
# violations to about 600 in 24 iterations and then stalled at 5 to 10
# minutes each.
set detail_route_iterations 19
puts "route: detailed route on $threads threads, [expr {$detail_route_iterations + 1}] iterations at most"
detailed_route -droute_end_iter $detail_route_iterations -output_drc $report_dir/route_drc.rpt -verbose 1
set handle [open $report_dir/route_drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "route: $violations router violations"
check_placement
global_connect
check_supply
check_constraints func

write_db $build_dir/route.odb
puts "route: wrote $build_dir/route.odb"

# Extract after writing, since extraction drops the router's patches. Each
# corner reads the SPEF of its own, as one read left hold at FF 6 ps off.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/route.spef
}

# report both modes, clock arrival, wire and cells
set report_stage route
source flow/route_reports.tcl
