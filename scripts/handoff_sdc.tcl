# Constraints of one mode for the hand-off

# Usage: openroad -exit scripts/handoff_sdc.tcl with DESIGN, BUILD_DIR,
# ODB, SPEF, MODE and SDC_OUT set; SLICE_LEF and SLICE_LIB for the top.
set stage_name handoff
source flow/common.tcl

# read kit views at SS, the database and its wires
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
  read_lef $path
}
foreach path [concat [kit_liberty SS $vt_flavours] $macro_libs] {
  read_liberty $path
}
if {$design eq "tre_top"} {
  source flow/top/settings.tcl
  read_lef $slice_lef
  read_liberty $slice_lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
puts "handoff: read $::env(ODB) and $::env(SPEF)"

# Write the mode's constraints as the timer holds them, with the port
# budgets counted from the built tree.
set ::clock_tree_built 1
read_constraints $::env(MODE)
write_sdc $::env(SDC_OUT)
puts "handoff: wrote $::env(SDC_OUT)"
