# Frozen wires under the release's rules

set stage_name kit_frozen
source flow/common.tcl
source $::env(KIT_DIR)/kit.tcl

# read the copy of the frozen database
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
  read_lef $path
}
if {$design eq "tre_top"} {
  source flow/top/settings.tcl
  read_lef $slice_lef
}
read_db $build_dir/frozen.odb
puts "kit_frozen: read $build_dir/frozen.odb"

# Extract in a session of its own. Extraction drops the router's patches,
# and the ECO must start from the routed wires as they are.
extract_parasitics -ext_model_file $kit_rules
write_spef $build_dir/frozen.spef
puts "kit_frozen: wrote $build_dir/frozen.spef with $kit_rules"
