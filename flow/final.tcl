# Final slice database

set stage_name final
source flow/common.tcl

# read kit views at SS and FF, the repaired slice and its extracted wires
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
read_db $build_dir/eco.odb
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/eco.spef
}
puts "final: read $build_dir/eco.odb and eco.spef at SS and FF"
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set_dont_use $dont_use
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_route_layer-$max_route_layer

# flavour swaps on the routed wires, aiming at the stages' setup margin
source flow/flavours.tcl
swap_flavours read_constraints $setup_margin

# Rename each net that shares its name with an instance. The clock tree
# stage names an SRAM's leaf buffer and its output net alike, and a Verilog
# netlist cannot declare both.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: renamed $renamed nets named like an instance"

# write the database, DEF and parasitics for stream-out and views
write_db $build_dir/final.odb
write_def $build_dir/final.def
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
puts "final: wrote $build_dir/final.odb, final.def and final.spef"
