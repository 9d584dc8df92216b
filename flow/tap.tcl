# Well taps

set stage_name tap
source flow/common.tcl
load_stage floorplan
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_cell]
set tap_width [$master getWidth]
set reach [ord::microns_to_dbu $tap_distance]

# Place end and checkerboard taps, with the floorplan's halo. With its own
# default, tapcell cut the rows round the macros again and took 600 um2.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# collect taps by row
set taps_by_y {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    dict lappend taps_by_y [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}

# Make sure that every row, the short ones beside macros too, has a tap at
# both ends and no two taps more than two reaches apart. No cell is then
# further than one reach from a tap in its own row.
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set first [$box xMin]
  set last [expr {[$box xMax] - $tap_width}]
  if {$last < $first} {
    continue
  }
  set row_taps {}
  if {[dict exists $taps_by_y [$box yMin]]} {
    foreach x [dict get $taps_by_y [$box yMin]] {
      if {$x >= $first && $x <= $last} {
        lappend row_taps $x
      }
    }
  }
  set wanted {}
  if {$first ni $row_taps} {
    lappend wanted $first
  }
  if {$last ni $row_taps} {
    lappend wanted $last
  }
  set points [lsort -integer -unique [concat $row_taps $wanted]]
  set site_width [[$row getSite] getWidth]
  for {set i 1} {$i < [llength $points]} {incr i} {
    set left [lindex $points [expr {$i - 1}]]
    set gap [expr {[lindex $points $i] - $left}]
    set step [expr {int(ceil($gap / (2.0 * $reach)))}]
    for {set k 1} {$k < $step} {incr k} {
      set x [expr {$left + $k * $gap / $step}]
      lappend wanted [expr {$first + ($x - $first) / $site_width * $site_width}]
    }
  }
  foreach x $wanted {
    set inst [odb::dbInst_create $block $master TAP_ROW_[incr added]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
  }
}
puts "tap: added $added taps at row ends and in long gaps"

# count taps
set count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    incr count
  }
}
puts "tap: [llength [$block getRows]] rows, $count taps"

write_db $build_dir/tap.odb
puts "tap: wrote $build_dir/tap.odb"
