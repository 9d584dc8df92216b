# Top floorplan

set stage_name floorplan
source flow/common.tcl
source flow/top/settings.tcl
puts "floorplan: $design from $netlist, slice view $slice_lef"

# read views and netlist
read_kit
read_lef $slice_lef
read_verilog $netlist
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Find the placement grid. A slice steps by whole sites and whole pitches
# of the layers of its signal pins, so that its pins land on the top's tracks.
set site_object [[$db findMaster $flop_cell] getSite]
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]
proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
set pin_layers {}
foreach mterm [[$db findMaster $slice_master] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      dict set pin_layers [[$shape getTechLayer] getName] 1
    }
  }
}
set step_x $site_width
foreach layer [dict keys $pin_layers] {
  set pitch [[$tech findLayer $layer] getPitch]
  set step_x [expr {$step_x * $pitch / [gcd $step_x $pitch]}]
}
puts "floorplan: slice pins on [join [dict keys $pin_layers] {, }], column step [expr {$step_x / double($dbu)}] um"

# round up to the grid, in DBU
proc grid_up {microns step} {
  set raw [expr {round($microns * $::dbu)}]
  return [expr {(($raw + $step - 1) / $step) * $step}]
}

# find the slices, sorted by name
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
set columns [expr {[llength $slices] / 2}]
if {[llength $slices] < 2 || [llength $slices] % 2} {
  error "floorplan: expected two equal rows of $slice_master, found [llength $slices]"
}
set master [$db findMaster $slice_master]
set slice_width [$master getWidth]
set slice_height [$master getHeight]
puts "floorplan: [llength $slices] slices of [expr {$slice_width / double($dbu)}] x [expr {$slice_height / double($dbu)}] um in two rows of $columns"

# Derive the outline from the slices. Across: edge clearance, the columns and
# their channels, the gap to the keep-out, then the keep-out on the die edge.
# Up: edge clearance, the lower row, the spine, the upper row, clearance.
set west [grid_up $edge_clearance $step_x]
set column_pitch [expr {round(($slice_width + $channel_width * $dbu) / double($step_x)) * $step_x}]
set row_east [expr {$west + ($columns - 1) * $column_pitch + $slice_width}]
set die_width [grid_up [expr {($row_east + 0.0) / $dbu + $keepout_gap + $keepout_size}] $site_width]
set lower_y [grid_up $edge_clearance $row_height]
set upper_y [grid_up [expr {($lower_y + $slice_height + 0.0) / $dbu + $spine_height}] $row_height]
set die_height [grid_up [expr {($upper_y + $slice_height + 0.0) / $dbu + $edge_clearance}] $row_height]
set margin [grid_up $top_die_margin $row_height]

# create the die and rows
set die_um [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
set core_um [list [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
  [expr {($die_width - $margin) / double($dbu)}] [expr {($die_height - $margin) / double($dbu)}]]
initialize_floorplan -die_area $die_um -core_area $core_um -site $site
source $kit_dir/openRoad/make_tracks.tcl
puts "floorplan: die $die_um"

# Place the upper row R0 and the lower row MX, so that every slice turns its
# pin edge to the spine.
set index 0
foreach name $slices {
  set column [expr {$index % $columns}]
  set x [expr {($west + $column * $column_pitch) / double($dbu)}]
  if {$index < $columns} {
    place_macro -macro_name $name -location [list $x [expr {$upper_y / double($dbu)}]] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x [expr {$lower_y / double($dbu)}]] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus LOCKED
  incr index
}
check_macros

# block the channels
for {set index 0} {$index < [llength $slices]} {incr index} {
  if {$index % $columns == $columns - 1} {
    continue
  }
  set left [[$block findInst [lindex $slices $index]] getBBox]
  set right [[$block findInst [lindex $slices [expr {$index + 1}]]] getBBox]
  set channel [list [expr {[$left xMax] / double($dbu)}] [expr {[$left yMin] / double($dbu)}] \
    [expr {[$right xMin] / double($dbu)}] [expr {[$left yMax] / double($dbu)}]]
  create_blockage -region $channel
  puts [format "floorplan: channel %s to %s %.3f um" [lindex $slices $index] [lindex $slices [expr {$index + 1}]] \
    [expr {[lindex $channel 2] - [lindex $channel 0]}]]
}

# Keep cells and wiring on M1 to M7 out of the northeast corner, which the
# die's process and thermal monitor takes. M8 and M9 may cross it.
set keepout [list [expr {$die_width - round($keepout_size * $dbu)}] [expr {$die_height - round($keepout_size * $dbu)}] $die_width $die_height]
create_blockage -region [list {*}[lmap value $keepout {expr {$value / double($dbu)}}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}
puts "floorplan: keep-out [lmap value $keepout {expr {$value / double($dbu)}}] on M1 to M7"

# spine and east strip
set lower_box [[$block findInst [lindex $slices end]] getBBox]
set upper_box [[$block findInst [lindex $slices [expr {$columns - 1}]]] getBBox]
set spine_bottom [expr {[$lower_box yMax] / double($dbu)}]
set spine_top [expr {[$upper_box yMin] / double($dbu)}]
set strip_west [expr {($die_width / double($dbu)) - $strip_width}]
set strip_east [expr {$die_width / double($dbu)}]
puts "floorplan: spine $spine_bottom to $spine_top um, east strip $strip_west to $strip_east um"

# cut rows around the slices
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# Remove every row that reaches into the keep-out, since cut_rows ignores
# placement blockages and would leave taps there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [lindex $keepout 0] && [$box yMax] > [lindex $keepout 1]} {
    odb::dbRow_destroy $row
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# ports by name
proc ports_matching {pattern} {
  set names {}
  foreach term [$::block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# spread ports along an edge
proc place_edge_pins {names edge low high layers} {
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [$::tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$::block findTrackGrid $layer]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set wanted [expr {round(($low + ($index + 0.5) * $step) * $::dbu)}]
    set track [expr {($first + round(($wanted - $first) / double($pitch)) * $pitch) / double($::dbu)}]
    set width [expr {[$layer getWidth] / double($::dbu)}]
    switch $edge {
      west {
        set location [list [expr {$::pin_length / 2}] $track]
        set size [list $::pin_length $width]
      }
      east {
        set location [list [expr {$::die_width / double($::dbu) - $::pin_length / 2}] $track]
        set size [list $::pin_length $width]
      }
      south {
        set location [list $track [expr {$::pin_length / 2}]]
        set size [list $width $::pin_length]
      }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# west edge pins
set spine_span [expr {$spine_top - $spine_bottom}]
set ingress_bottom [expr {$spine_bottom + 0.15 * $spine_span}]
set ingress_top [expr {$spine_bottom + 0.9 * $spine_span}]
place_edge_pins [ports_matching scan_*] west $spine_bottom $ingress_bottom $top_pin_layers_horizontal
place_edge_pins [ports_matching ing_*] west $ingress_bottom $ingress_top $top_pin_layers_horizontal
place_edge_pins {core_clk core_rst_n} west $ingress_top $spine_top $top_pin_layers_horizontal

# east edge pins
place_edge_pins [ports_matching egr_*] east $spine_bottom $spine_top $top_pin_layers_horizontal

# south edge pins, clear of the corner
place_edge_pins [concat fab_clk fab_rst_n [ports_matching ahb_*]] south $strip_west [expr {$strip_east - $edge_clearance}] $top_pin_layers_vertical

# report the pin sides
set sides {}
foreach term [$block getBTerms] {
  set box [$term getBBox]
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == $die_width} {
    set side east
  } elseif {[$box yMin] == 0} {
    set side south
  } else {
    set side north
  }
  set group [lindex [split [$term getName] _] 0]
  dict incr sides "$side $group"
}
dict for {key count} $sides {
  puts "floorplan: pins $key $count"
}

# report the slices
foreach name $slices {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts "floorplan: [llength [$block getRows]] rows"

write_db $build_dir/floorplan.odb
puts "floorplan: wrote $build_dir/floorplan.odb"
