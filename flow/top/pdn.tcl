# Top power grid

set stage_name pdn
source flow/common.tcl
source flow/top/settings.tcl
load_stage floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5, M6 straps as in the slice, where the top has cells. The
# slices' own shapes on M1 to M6 keep them out of the slice area.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 straps over the whole block, landing on the spine's M6 straps and the
# slices' M6 supply pins, under an M8 and M9 mesh. The straps come every
# slice strap pitch, not every two: at 10.8 um the ends of a slice's M6 pins
# lay up to 10 um from the nearest via, and that run of pin carried most of
# the top's drop.
set landing_pitch $strap_pitch
set top_strap_spacing [expr {$landing_pitch / 2 - $top_strap_width}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M7 -width $top_strap_width -spacing $top_strap_spacing -pitch $landing_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Leave the spine's M5 straps out of its east end, where every wire into
# the strip crosses. pdngen cuts its straps at obstructions, so an M5
# obstruction stands there while the grid is built and is taken out after.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_boxes [$inst getBBox]
  }
}
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[$box yMax] < $middle ? [$box yMax] : [continue]}}]]
set spine_top [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[$box yMin] > $middle ? [$box yMin] : [continue]}}]]
set strip_west [expr {[$die xMax] - round($strip_width * $dbu)}]
set gap_box [list [expr {$strip_west - round($spine_strap_gap * $dbu)}] $spine_bottom $strip_west $spine_top]
set gap [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M5] {*}$gap_box]
puts "pdn: no spine M5 straps in [lmap value $gap_box {expr {$value / double($dbu)}}] um"

# join the slices' M6 supply pins to the M7 straps
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen
odb::dbObstruction_destroy $gap
check_supply

write_db $build_dir/pdn.odb
puts "pdn: wrote $build_dir/pdn.odb"

# find the mesh straps of each net
foreach net {VDD VSS} {
  set rows_m8($net) {}
  set columns_m9($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M8"} {
        lappend rows_m8($net) [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      } elseif {$layer eq "M9"} {
        lappend columns_m9($net) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}

# Model the chip's bumps as feed points. Each rail has a bump every 50 um,
# the VSS array set half a pitch off in both directions, and a bump feeds
# every crossing of its net's M8 and M9 straps under its 16 um pad.
set die [$block getDieArea]
set half [expr {round($bump_pitch * $dbu / 2)}]
set reach [expr {round($pad_size * $dbu / 2)}]
set columns [expr {[$die dx] / $half}]
set rows [expr {[$die dy] / $half}]
set x0 [expr {([$die dx] - ($columns - 1) * $half) / 2}]
set y0 [expr {([$die dy] - ($rows - 1) * $half) / 2}]
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {$column % 2 != $row % 2} {
      continue
    }
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $half}]
    set y [expr {$y0 + $row * $half}]
    set points 0
    foreach vertical $columns_m9($net) {
      lassign $vertical strap_x bottom top
      if {abs($strap_x - $x) > $reach || $y < $bottom || $y > $top} {
        continue
      }
      foreach horizontal $rows_m8($net) {
        lassign $horizontal strap_y left right
        if {abs($strap_y - $y) > $reach || $strap_x < $left || $strap_x > $right} {
          continue
        }
        dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {$strap_x / double($dbu)}] [expr {$strap_y / double($dbu)}]]
        incr points
      }
    }
    if {$points == 0} {
      error "pdn: the $net bump at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um meets no strap of its net"
    }
    dict incr bumps $net
  }
}

# write the feed points
set handle [open $build_dir/power_sources.toml w]
puts $handle "\[power\]"
foreach net {VDD VSS} {
  puts $handle "sources.$net = \[[join [dict get $sources $net] {, }]\]"
  puts "pdn: $net [dict get $bumps $net] bumps, [llength [dict get $sources $net]] feed points"
}
close $handle
puts "pdn: wrote $build_dir/power_sources.toml"
