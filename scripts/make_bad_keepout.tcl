# Bad top for the keep-out check

# Draw one M3 wire of a signal net into the middle of the keep-out, in a
# copy of the database given as ODB, and write it as BAD_ODB.
set ::env(DESIGN) tre_top
source flow/settings.tcl
source flow/top/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# take the first routed signal net, or the first signal net at all
set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  if {$chosen eq ""} {
    set chosen $net
  }
  if {[$net getWire] ne "NULL"} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  error "make_bad_keepout: no signal net in $::env(ODB)"
}

# draw the wire, appended to the net's own routing
set x [expr {[$die xMax] - round($keepout_size * $dbu / 2)}]
set y0 [expr {[$die yMax] - round($keepout_size * $dbu * 0.75)}]
set y1 [expr {[$die yMax] - round($keepout_size * $dbu * 0.25)}]
set wire [$chosen getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $chosen]
  $encoder begin $wire
} else {
  $encoder append $wire
}
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y0
$encoder addPoint $x $y1
$encoder end
puts [format "make_bad_keepout: drew M3 of net %s from %.3f %.3f to %.3f %.3f um" [$chosen getName] \
  [expr {$x / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y1 / double($dbu)}]]

file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
puts "make_bad_keepout: wrote $::env(BAD_ODB)"
