# DEF of a stage database

# Usage: openroad -exit scripts/write_def.tcl with ODB, DEF and LEVEL set.
set ::env(DESIGN) $::env(LEVEL)
source flow/settings.tcl
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
  read_lef $path
}
if {$::env(LEVEL) eq "tre_top"} {
  source flow/top/settings.tcl
  read_lef $slice_lef
}
read_db $::env(ODB)
write_def $::env(DEF)
puts "write_def: wrote $::env(DEF)"
