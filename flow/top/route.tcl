# Top global route

set stage_name grt
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# read kit views at SS and FF
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
  read_lef $path
}
read_lef $slice_lef
define_corners ss ff
foreach corner {ss ff} {
  foreach path [concat [kit_liberty [string toupper $corner] $vt_flavours] $macro_libs] {
    read_liberty -corner $corner $path
  }
}
set slice_timed [expr {[file exists $slice_lib] && [file exists $slice_lib_ff]}]
if {$slice_timed} {
  read_liberty -corner ss $slice_lib
  read_liberty -corner ff $slice_lib_ff
}
read_db $build_dir/cts.odb
puts "grt: read $build_dir/cts.odb at SS and FF"
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wire models and layers
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$top_route_layer -clock $clock_min_route_layer-$top_route_layer
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "grt: layer adjustments $top_layer_adjustments"

# global route
puts "grt: global route on $min_route_layer to $top_route_layer"
set congestion_file $report_dir/grt_congestion.rpt
file delete $congestion_file
tee -variable route_log "global_route -resistance_aware -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $congestion_file -allow_congestion -verbose"

# overflow per layer
set total_overflow 0
foreach line [split $route_log \n] {
  if {[regexp {^\s*(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage horizontal vertical overflow]} {
    if {$resource == 0} {
      continue
    }
    puts [format "grt: %s usage %5.1f%%, overflow %d" $layer $usage $overflow]
    incr total_overflow $overflow
  }
}
puts "grt: total overflow $total_overflow"

# find the regions
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    dict set slice_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set slice_names [lsort -dictionary [dict keys $slice_boxes]]
set columns [expr {[llength $slice_names] / 2}]
set upper [lrange $slice_names 0 [expr {$columns - 1}]]
set lower [lrange $slice_names $columns end]
set die [$block getDieArea]
set spine_bottom [lindex [dict get $slice_boxes [lindex $lower 0]] 3]
set spine_top [lindex [dict get $slice_boxes [lindex $upper 0]] 1]
set row_east [lindex [dict get $slice_boxes [lindex $upper end]] 2]
set keepout_bottom [expr {[$die yMax] - round($keepout_size * $dbu)}]
set regions [list spine [list [$die xMin] $spine_bottom $row_east $spine_top]]
foreach row [list $upper $lower] {
  for {set index 0} {$index < $columns - 1} {incr index} {
    set left [dict get $slice_boxes [lindex $row $index]]
    set right [dict get $slice_boxes [lindex $row [expr {$index + 1}]]]
    lappend regions "channel [lindex $row $index]" [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
  }
}
lappend regions "strip south" [list $row_east [$die yMin] [$die xMax] $spine_bottom]
lappend regions "strip spine" [list $row_east $spine_bottom [$die xMax] $spine_top]
lappend regions "strip north" [list $row_east $spine_top [$die xMax] $keepout_bottom]
dict for {name box} $slice_boxes {
  lappend regions "over $name" $box
}

# region of a point, in DBU
proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return other
}

# Read the congested GCells by region and layer. The report holds one
# entry for each GCell whose demand passed its capacity.
set hot {}
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
      set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
      dict incr hot "[region_of $x $y] $layer"
    }
  }
  close $handle
}
if {$total_overflow > 0 && ![dict size $hot]} {
  error "grt: $total_overflow overflow, but no congested GCell read from $congestion_file"
}
foreach key [lsort [dict keys $hot]] {
  puts "grt: congested GCells [lrange $key 0 end-1] on [lindex $key end]: [dict get $hot $key]"
}

# Sum the router's usage and capacity by region and layer, from the GCell
# grid that it leaves in the database. Usage there counts blocked tracks and
# the layer adjustment too, so a GCell over a slice reads as full and an
# empty channel as about a quarter used.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set route_layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend route_layers [[ord::get_db_tech] findLayer $name]
}
set usage {}
for {set column 0} {$column < [llength $grid_x] - 1} {incr column} {
  set x [expr {([lindex $grid_x $column] + [lindex $grid_x [expr {$column + 1}]]) / 2}]
  for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
    set name [region_of $x [expr {([lindex $grid_y $row] + [lindex $grid_y [expr {$row + 1}]]) / 2}]]
    foreach layer $route_layers {
      set capacity [$grid getCapacity $layer $column $row]
      set used [$grid getUsage $layer $column $row]
      set key "$name [$layer getName]"
      if {![dict exists $usage $key]} {
        dict set usage $key {0 0 0.0 0}
      }
      lassign [dict get $usage $key] capacity_sum used_sum peak full
      if {$capacity > 0} {
        set peak [expr {max($peak, double($used) / $capacity)}]
        if {$used >= $capacity} {
          incr full
        }
      }
      dict set usage $key [list [expr {$capacity_sum + $capacity}] [expr {$used_sum + $used}] $peak $full]
    }
  }
}
foreach {name box} [concat $regions {other {}}] {
  if {[string match over* $name]} {
    continue
  }
  set line {}
  foreach layer $route_layers {
    set key "$name [$layer getName]"
    if {![dict exists $usage $key]} {
      continue
    }
    lassign [dict get $usage $key] capacity_sum used_sum peak full
    set mean [expr {$capacity_sum ? 100.0 * $used_sum / $capacity_sum : 0.0}]
    lappend line [format "%s %.0f/%.0f%%%s" [$layer getName] $mean [expr {100 * $peak}] [expr {$full ? " ($full full)" : ""}]]
  }
  if {[llength $line]} {
    puts "grt: usage mean/peak $name: [join $line {, }]"
  }
}

# timing on the global routes
estimate_parasitics -global_routing
foreach mode {func shift} {
  read_mode $mode
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "grt: %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# A route with overflow is kept apart for study and stops the flow.
if {$total_overflow > 0} {
  write_db $build_dir/grt_congested.odb
  error "grt: $total_overflow overflow left, wrote $build_dir/grt_congested.odb"
}
write_db $build_dir/grt.odb
puts "grt: wrote $build_dir/grt.odb"
