# Floorplan and scan check

# Usage: openroad -exit -no_splash scripts/check_floorplan.tcl
# with LEVEL (tre_slice or tre_top) and ODB in the environment, and
# optionally START_ODB, the database before placement, for the starting
# utilization.

set level $::env(LEVEL)
set ::env(DESIGN) $level
source flow/settings.tcl
if {$level eq "tre_top"} {
  source flow/top/settings.tcl
  set max_route_layer $top_route_layer
}
set failures 0

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# read the kit and the database
read_lef $tech_lef
foreach path $cell_lefs {
  read_lef $path
}
foreach path $macro_lefs {
  read_lef $path
}
if {$level eq "tre_top"} {
  read_lef $slice_lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts "check_floorplan: $level die $die_width x $die_height um from $::env(ODB)"

# Return the edge of the die that a port's pin lies on.
proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] \
    east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set best ""
  set best_distance ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}

# Check that every port matching a pattern sits on one edge.
proc check_pin_side {pattern edge} {
  set count 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong "[$bterm getName] unplaced"
    } elseif {[pin_edge $bterm] ne $edge} {
      lappend wrong "[$bterm getName] on [pin_edge $bterm]"
    }
  }
  if {$count == 0} {
    fail "no port matches $pattern"
  } elseif {[llength $wrong]} {
    fail "$pattern: [llength $wrong] of $count ports off the $edge edge, first [lindex $wrong 0]"
  } else {
    pass "$count ports $pattern on the $edge edge"
  }
}

# Return the x centre of a port's pin in microns.
proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# macro orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    fail "macro [$inst getName] is turned by 90 degrees ($orient)"
  }
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
}

# routing layers of the flow's settings
if {$level eq "tre_slice"} {
  set expected_top M6
} else {
  set expected_top M7
}
if {$min_route_layer ne "M2" || $max_route_layer ne $expected_top} {
  fail "routing layers $min_route_layer to $max_route_layer, expected M2 to $expected_top"
} else {
  pass "routing layers M2 to $expected_top"
}

if {$level eq "tre_slice"} {

  # way SRAMs: west stack MY, east stack R0, pins toward the centre
  set ways {}
  set others {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend ways $inst
    } else {
      lappend others $inst
    }
  }
  if {[llength $ways] != 4} {
    fail "[llength $ways] session-way SRAMs, expected 4"
  }
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst $ways {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {$x < $centre ? "west" : "east"}]
    set wanted [expr {$side eq "west" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      fail "[$inst getName] on the $side side is [$inst getOrient], expected $wanted"
    } else {
      pass "[$inst getName] on the $side side, $wanted"
    }
  }

  # template SRAM at the far end from the pins
  foreach inst $others {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < [$die yMax] - 20 * $dbu} {
      fail "template SRAM [$inst getName] is not at the north end"
    } else {
      pass "template SRAM at the north end"
    }
  }

  # pins on the spine edge: header in west, header out east
  check_pin_side hin_* south
  check_pin_side hout_* south
  check_pin_side upd_* south
  set misplaced 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
      continue
    }
    set x [pin_x $bterm]
    if {[string match hin_* $name] && $x > $die_width / 2} {
      incr misplaced
    }
    if {[string match hout_* $name] && $x < $die_width / 2} {
      incr misplaced
    }
  }
  if {$misplaced} {
    fail "$misplaced link pins in the wrong half of the south edge"
  } else {
    pass "hin_* in the west half, hout_* in the east half"
  }

  # starting utilization, from the database before placement
  if {[info exists ::env(START_ODB)]} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(START_ODB)
    set start_block [[$start_db getChip] getBlock]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$start_block getInsts] {
      set master [$inst getMaster]
      set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set row_area 0.0
    foreach row [$start_block getRows] {
      set box [$row getBBox]
      set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
    }
    set utilization [expr {100.0 * $cell_area / $row_area}]
    if {abs($utilization - 52.0) > 2.0} {
      fail [format "starting utilization %.1f%% of the rows, not 52%% within 2 points" $utilization]
    } else {
      pass [format "starting utilization %.1f%% of the rows (cells %.0f um2, rows %.0f um2, macros %.0f um2)" \
        $utilization $cell_area $row_area $macro_area]
    }
  } else {
    fail "START_ODB not given, starting utilization not checked"
  }

} else {

  # slices: upper row R0, lower row MX, 6 um channels
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "tre_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 8} {
    fail "[llength $slices] slices, expected 8"
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows {upper {} lower {}}
  foreach inst $slices {
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
      set row upper
      set wanted R0
    } else {
      set row lower
      set wanted MX
    }
    dict lappend rows $row [list [$box xMin] [$box xMax] [$inst getName]]
    if {[$inst getOrient] ne $wanted} {
      fail "[$inst getName] in the $row row is [$inst getOrient], expected $wanted"
    }
  }
  foreach row {upper lower} {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {([lindex $sorted $i 0] - [lindex $sorted [expr {$i - 1}] 1]) / double($dbu)}]
      if {$gap > 12.0 || $gap < 0.0} {
        fail "channel of $gap um between [lindex $sorted [expr {$i - 1}] 2] and [lindex $sorted $i 2]"
      } else {
        pass "channel of $gap um in the $row row"
      }
    }
  }

  # keep-out at the northeast corner
  set keepout_x [expr {[$die xMax] - 25 * $dbu}]
  set keepout_y [expr {[$die yMax] - 25 * $dbu}]
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y \
        && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set placement_blocked 1
    }
  }
  if {$placement_blocked} {
    pass "placement blockage covers the 25 x 25 um keep-out"
  } else {
    fail "no placement blockage covers the 25 x 25 um keep-out"
  }
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y \
        && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked_layers} {
      fail "no routing obstruction on $layer over the keep-out"
    }
  }
  if {[llength [lsort -unique $blocked_layers]] >= 7} {
    pass "routing obstructions on M1 to M7 over the keep-out"
  }
  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders instances inside the keep-out"
  } else {
    pass "no instance inside the keep-out"
  }

  # pin sides
  check_pin_side ing_* west
  check_pin_side scan_* west
  check_pin_side core_clk west
  check_pin_side egr_* east
  check_pin_side ahb_* south
  check_pin_side fab_clk south
}

# Find the next chain element after a net: a scan flop's SI pin or a scan
# output, searched through buffers and the hold repair's delay cells only,
# since the flop's own inverters feed the function.
proc chain_next {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        return [list flop $inst]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return {}
}

# scan chains: follow each scan_in port through SI and QN to its scan_out
set chain_count 0
set longest 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  set last_flop ""
  set visited {}
  while {$net ne "NULL"} {
    set found [chain_next $net]
    if {[llength $found] == 0} {
      break
    }
    lassign $found kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $visited [$item getName]]} {
      break
    }
    dict set visited [$item getName] 1
    incr length
    set last_flop [$item getName]
    set net [[$item findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr chain_count
  set longest [expr {max($longest, $length)}]
  if {$end eq ""} {
    fail "chain from scan_in\[$bit\] ends after $length flops without reaching a scan output"
  } elseif {[string match *stage1* $last_flop]} {
    fail "chain from scan_in\[$bit\] ends on synchronizer first stage $last_flop"
  } else {
    puts "check_floorplan:      chain scan_in\[$bit\] -> $end, $length flops"
  }
  if {$length > 3000} {
    fail "chain from scan_in\[$bit\] holds $length flops, more than 3000"
  }
}
set expected_chains [tcl::mathop::+ {*}[dict values $scan_chains]]
if {$chain_count != $expected_chains} {
  fail "$chain_count chains traced, expected $expected_chains"
} else {
  pass "$chain_count chains traced, the longest $longest flops"
}

if {$failures} {
  puts "check_floorplan: $level FAIL, $failures problems"
  exit 1
}
puts "check_floorplan: $level PASS"
