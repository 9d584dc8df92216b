# Slice floorplan

set stage_name floorplan
source flow/common.tcl

# read netlist
read_kit
read_verilog $build_dir/synth.v
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]

# Price every flop at its scan twin, since the core is sized for the
# netlist after the scan swap.
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* [$master getName]]} {
      set twin [$db findMaster [string map [list $plain $scan] [$master getName]]]
      set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    }
  }
  set std_area [expr {$std_area + $area}]
}
puts [format "floorplan: macros %.0f um2, cells after scan swap %.0f um2" $macro_area $std_area]

# find where two grids meet, in database units
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

# find macros by master
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}
set ways [macros_of fakeram_256x128]
set regfiles [macros_of fakeregfile_128x64]
set templates [macros_of fakeram7_64x256]
if {[llength $ways] != 4 || [llength $regfiles] != 4 || [llength $templates] != 1} {
  error "floorplan: expected 4 ways, 4 regfiles and 1 template, found [llength $ways], [llength $regfiles], [llength $templates]"
}
set template [lindex $templates 0]

# measure sites and macros
set site_object [[$db findMaster $flop_cell] getSite]
set site_width [ord::dbu_to_microns [$site_object getWidth]]
set row_height [ord::dbu_to_microns [$site_object getHeight]]
set way_width [ord::dbu_to_microns [[[lindex $ways 0] getMaster] getWidth]]
set way_height [ord::dbu_to_microns [[[lindex $ways 0] getMaster] getHeight]]
set regfile_width [ord::dbu_to_microns [[[lindex $regfiles 0] getMaster] getWidth]]
set regfile_height [ord::dbu_to_microns [[[lindex $regfiles 0] getMaster] getHeight]]
set template_width [ord::dbu_to_microns [[$template getMaster] getWidth]]
set template_height [ord::dbu_to_microns [[$template getMaster] getHeight]]

# The core holds two ways stacked with two halos between them, in steps
# of 2.16 um, where rows (0.27 um) and M4 tracks (0.048 um) meet, so that
# both stacks sit on the tracks flush with the core.
set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set height_step [expr {[ord::dbu_to_microns [lcm [ord::microns_to_dbu $row_height] [ord::microns_to_dbu $track_pitch]]]}]
set core_height [expr {ceil((2 * $way_height + 2 * $macro_halo) / $height_step) * $height_step}]
set core_x $die_margin_x
set core_y $die_margin_y

# Snap a macro to the site grid, and in y also to the M4 track pitch,
# which brings its pins onto the tracks. Take the nearest such row that
# keeps the macro inside the core.
proc place_on_grid {inst x y orient} {
  set column [expr {int(floor(($x - $::core_x) / $::site_width + 1e-6))}]
  set x [expr {$::core_x + $column * $::site_width}]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set top_row [expr {int(floor(($::core_height - $height) / $::row_height + 1e-6))}]
  set wanted [expr {round(($y - $::core_y) / $::row_height)}]
  set best ""
  for {set row 0} {$row <= $top_row} {incr row} {
    if {[ord::microns_to_dbu [expr {$::core_y + $row * $::row_height}]] % [ord::microns_to_dbu $::track_pitch] == 0} {
      if {$best eq "" || abs($row - $wanted) < abs($best - $wanted)} {
        set best $row
      }
    }
  }
  set y [expr {$::core_y + $best * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  return [format "%-30s %-20s %-2s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

# Make the die and rows for a core width, place the macros and cut the rows
# under their halos. The ways stand in two stacks on the west and east
# edges, mirrored in the west, so that all their pins face the centre
# column. The template is centred at the north end, and the regfiles stand
# back to back under it, the west pair facing the west ways' logic and the
# east pair the east ways' logic. Returns the row area in um2.
proc build_floorplan {core_width} {
  global die_margin_x die_margin_y core_x core_y core_height macro_halo site kit_dir
  global ways regfiles template way_width way_height regfile_width regfile_height template_width template_height
  set die_width [expr {$core_width + 2 * $die_margin_x}]
  set die_height [expr {$core_height + 2 * $die_margin_y}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
  source $kit_dir/openRoad/make_tracks.tcl
  foreach inst [concat $ways $regfiles [list $template]] {
    $inst setPlacementStatus NONE
  }
  set ::placements {}
  set west_x $core_x
  set east_x [expr {$core_x + $core_width - $way_width}]
  set top_y [expr {$core_y + $core_height - $way_height}]
  lappend ::placements [place_on_grid [lindex $ways 0] $west_x $core_y MY]
  lappend ::placements [place_on_grid [lindex $ways 1] $west_x $top_y MY]
  lappend ::placements [place_on_grid [lindex $ways 2] $east_x $core_y R0]
  lappend ::placements [place_on_grid [lindex $ways 3] $east_x $top_y R0]
  set middle_x [expr {$core_x + $core_width / 2.0}]
  set template_y [expr {$core_y + $core_height - $template_height}]
  lappend ::placements [place_on_grid $template [expr {$middle_x - $template_width / 2.0}] $template_y R0]
  set regfile_top [expr {$template_y - 2 * $macro_halo}]
  set upper_y [expr {$regfile_top - $regfile_height}]
  set lower_y [expr {$upper_y - 2 * $macro_halo - $regfile_height}]
  set west_regfile_x [expr {$middle_x - $macro_halo - $regfile_width}]
  set east_regfile_x [expr {$middle_x + $macro_halo}]
  lappend ::placements [place_on_grid [lindex $regfiles 0] $west_regfile_x $lower_y R0]
  lappend ::placements [place_on_grid [lindex $regfiles 1] $west_regfile_x $upper_y R0]
  lappend ::placements [place_on_grid [lindex $regfiles 2] $east_regfile_x $lower_y MY]
  lappend ::placements [place_on_grid [lindex $regfiles 3] $east_regfile_x $upper_y MY]

  # Cut twice. Where the halos of the template and a regfile overlap, one
  # pass leaves row pieces under the template.
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
  set row_area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  return $row_area
}

# Keep the outline frozen at RTL freeze (run slice-r6, sized for 52% of
# the rows). The registered way writes and the TEID scrambler came later,
# so the cells now start higher on the same rows.
set core_width 95.256
set row_area [build_floorplan $core_width]
puts [format "floorplan: core width %.3f um, rows %.0f um2, cells %.1f%% of the rows" \
  $core_width $row_area [expr {100.0 * $std_area / $row_area}]]
foreach line $placements {
  puts "floorplan: $line"
}
set middle_x [expr {$core_x + $core_width / 2.0}]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% of the core less macros" $core_width $core_height \
  [expr {$core_width + 2 * $die_margin_x}] [expr {$core_height + 2 * $die_margin_y}] \
  [expr {100.0 * $std_area / ($core_area - $macro_area)}]]

# fix macros
foreach inst [concat $ways $regfiles $templates] {
  $inst setPlacementStatus FIRM
}
check_macros

# Put every pin on the south edge: links in on the west half, links out on
# the east half, updates, clock, reset and scan in the middle. Each group
# keeps bus order, with the clock at the middle of the edge.
set hin_names {}
set hout_names {}
set other_names {}
foreach name [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
  if {[string match hin_* $name]} {
    lappend hin_names $name
  } elseif {[string match hout_* $name]} {
    lappend hout_names $name
  } elseif {$name ne "core_clk"} {
    lappend other_names $name
  }
}
set other_names [linsert $other_names [expr {[llength $other_names] / 2}] core_clk]

# Give the middle group two M5 tracks a pin and a quarter to spare.
set m5_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set middle_half [expr {[llength $other_names] * 2 * $m5_pitch * 1.25 / 2}]
set edge_west $core_x
set edge_east [expr {$core_x + $core_width}]
set_io_pin_constraint -pin_names $hin_names -region [format "bottom:%.3f-%.3f" $edge_west [expr {$middle_x - $middle_half}]] -group -order
set_io_pin_constraint -pin_names $other_names -region [format "bottom:%.3f-%.3f" [expr {$middle_x - $middle_half}] [expr {$middle_x + $middle_half}]] -group -order
set_io_pin_constraint -pin_names $hout_names -region [format "bottom:%.3f-%.3f" [expr {$middle_x + $middle_half}] $edge_east] -group -order
place_pins -hor_layers [lindex $pin_layers_horizontal 0] -ver_layers $pin_layers_vertical
puts "floorplan: placed [llength [get_ports *]] pins"

write_db $build_dir/floorplan.odb
puts "floorplan: wrote $build_dir/floorplan.odb"
