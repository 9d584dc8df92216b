# Bad slice floorplan for the floorplan check

# Turn the first session-way SRAM of the placed slice by 90 degrees and move
# the first header input pin to the north edge, in a copy of the database.
set ::env(DESIGN) tre_slice
source flow/settings.tcl
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
  read_lef $path
}
read_db build/tre_slice/place.odb
set block [ord::get_db_block]

# turn one macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "make_bad_floorplan: turned [$inst getName] to R90"
    break
  }
}

file mkdir build/ci
write_db build/ci/bad_floorplan.odb
puts "make_bad_floorplan: wrote build/ci/bad_floorplan.odb"
