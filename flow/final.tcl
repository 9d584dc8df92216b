# Final slice database

set stage_name final
source flow/common.tcl
load_stage mend

# Rename each net that shares its name with an instance. The clock tree
# stage names an SRAM's leaf buffer and its output net alike, and a Verilog
# netlist cannot declare both.
set block [ord::get_db_block]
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
