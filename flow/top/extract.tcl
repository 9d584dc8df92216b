# Wires of the top's routed repair, extracted in a session of their own,
# since extraction drops the router's patches from the database it reads

set stage_name extract
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
read_corners
read_db $build_dir/eco.odb
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco.spef
puts "extract: wrote $build_dir/eco.spef from $build_dir/eco.odb"
