# Keep-out check

# Usage: openroad -no_init -exit scripts/check_keepout.tcl, with ODB the
# routed top database in the environment.

set ::env(DESIGN) tre_top
source flow/settings.tcl
source flow/top/settings.tcl
set failures 0
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}

proc fail {message} {
  puts "check_keepout: FAIL $message"
  incr ::failures
}

# read the database
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "check_keepout: FAIL no database to read (ODB=[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}])"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout [list [expr {[$die xMax] - round($keepout_size * $dbu)}] [expr {[$die yMax] - round($keepout_size * $dbu)}] \
  [$die xMax] [$die yMax]]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
puts [format "check_keepout: keep-out %.3f %.3f %.3f %.3f um in %s" \
  {*}[lmap value $keepout {expr {$value / double($dbu)}}] $::env(ODB)]

# Report a box that reaches into the keep-out. Touching its edge is allowed.
proc inside {x0 y0 x1 y1} {
  expr {$x0 < $::keep_x1 && $x1 > $::keep_x0 && $y0 < $::keep_y1 && $y1 > $::keep_y0}
}

proc um_box {x0 y0 x1 y1} {
  format "(%.3f %.3f %.3f %.3f)" {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($::dbu)}}]
}

# Collect the boxes of a via on the blocked layers. Via shapes carry the
# bounding box of all their layers, so each layer is taken from the via
# definition, shifted to the via's origin.
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $::blocked_layers} {
      continue
    }
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# count what was looked at, so that an empty database cannot pass
set counts {instances 0 signal_shapes 0 special_shapes 0 pin_shapes 0 fill_shapes 0}
set hits {}

# instances
foreach inst [$block getInsts] {
  dict incr counts instances
  set box [$inst getBBox]
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend hits "instance [$inst getName] ([[$inst getMaster] getName]) [um_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
}

# signal and clock wires, segment by segment and via by via
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      dict incr counts signal_shapes
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set origin [$shape getViaXY]
        set boxes [via_boxes $via [lindex $origin 0] [lindex $origin 1]]
      } else {
        set layer [$shape getTechLayer]
        set boxes {}
        if {[$layer getName] in $blocked_layers} {
          set boxes [list [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
      }
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {[inside $x0 $y0 $x1 $y1]} {
          lappend hits "[string tolower [$net getSigType]] net [$net getName] $layer [um_box $x0 $y0 $x1 $y1]"
        }
      }
    }
  }
}

# special wires: rails, straps and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      dict incr counts special_shapes
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set origin [$box getViaXY]
        set boxes [via_boxes $via [lindex $origin 0] [lindex $origin 1]]
      } else {
        set layer [$box getTechLayer]
        set boxes {}
        if {[$layer getName] in $blocked_layers} {
          set boxes [list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
      foreach item $boxes {
        lassign $item layer x0 y0 x1 y1
        if {[inside $x0 $y0 $x1 $y1]} {
          lappend hits "special net [$net getName] $layer [um_box $x0 $y0 $x1 $y1]"
        }
      }
    }
  }
}

# port pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr counts pin_shapes
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $blocked_layers \
          && [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend hits "pin [$bterm getName] [$layer getName] [um_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      }
    }
  }
}

# metal fill
foreach fill [$block getFills] {
  dict incr counts fill_shapes
  set layer [$fill getTechLayer]
  set rect [$fill getRect]
  if {[$layer getName] in $blocked_layers && [inside [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
    lappend hits "fill [$layer getName] [um_box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]"
  }
}

puts "check_keepout: looked at [dict get $counts instances] instances, $routed_nets routed nets with\
  [dict get $counts signal_shapes] shapes, [dict get $counts special_shapes] special shapes,\
  [dict get $counts pin_shapes] pin shapes, [dict get $counts fill_shapes] fill shapes"

# The check is meant for a routed top: a database without signal wires
# would pass on instances alone.
if {[dict get $counts instances] == 0} {
  fail "the database holds no instance"
}
if {$routed_nets == 0} {
  fail "no signal net is routed, so wires were not checked"
}
if {[dict get $counts special_shapes] == 0} {
  fail "the database holds no supply wire"
}

# report what reaches in
if {[llength $hits]} {
  fail "[llength $hits] shapes or instances in the keep-out on M1 to M7"
  foreach hit [lrange $hits 0 19] {
    puts "check_keepout:      $hit"
  }
  if {[llength $hits] > 20} {
    puts "check_keepout:      and [expr {[llength $hits] - 20}] more"
  }
} else {
  puts "check_keepout: ok   no instance, wire, via or pin on M1 to M7 in the keep-out"
}

if {$failures} {
  puts "check_keepout: FAIL, $failures problems"
  exit 1
}
puts "check_keepout: PASS"
