# Bad database for the macro check

# Move the first macro of the database given as ODB one site to the east,
# and write the copy as BAD_ODB.
read_db $::env(ODB)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    $inst setPlacementStatus $status
    puts "make_bad_macros: moved [$inst getName] by one site"
    break
  }
}
file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
puts "make_bad_macros: wrote $::env(BAD_ODB)"
