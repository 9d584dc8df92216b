# Steps shared by the slice's routed repair and its patch stage

# Read the kit at SS and FF, a routed stage of the slice and its extracted
# wires at both corners. The constraints are read after the wires, since
# the port budgets follow the clock arrivals at the time they are read.
proc read_routed {stage} {
  read_lef $::tech_lef
  foreach path [concat $::cell_lefs $::macro_lefs] {
    read_lef $path
  }
  define_corners ss ff
  foreach corner {ss ff} {
    foreach path [concat [kit_liberty [string toupper $corner] $::vt_flavours] $::macro_libs] {
      read_liberty -corner $corner $path
    }
  }
  read_db $::build_dir/$stage.odb
  foreach scene {ss ff} {
    read_spef -corner $scene $::build_dir/$stage.spef
  }
  puts "$::stage_name: read $::build_dir/$stage.odb and $stage.spef at SS and FF"
  set ::clock_tree_built 1
  read_constraints func
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $::clock_min_route_layer-$::max_route_layer
  set_global_routing_layer_adjustment $::min_route_layer-$::max_route_layer $::route_layer_adjustment
  set_dont_use $::dont_use
}

# print slack at SS and FF and the slew misses
proc report_corners {step} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  puts [format "$::stage_name: %s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS, %d pins over the slew limit" $step \
    [sta::time_sta_ui [sta::worst_slack_scene $ss max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $ff min]] [sta::time_sta_ui [sta::worst_slack_scene $ss min]] \
    [sta::max_slew_violation_count]]
}

# Note each net's pins and where they lie, to find the nets that repair
# and legalization touch.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [$inst getName]/[[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# Find the next stronger size of a cell in its own family and flavour.
proc stronger_master {master} {
  if {![regexp {^(.+)x(\d+)f?_(ASAP7_75t_\w+)$} [$master getName] -> family size flavour]} {
    return ""
  }
  foreach step {2 3 4 5 6 8 10 11 12 13 16 20 24} {
    if {$step <= $size} {
      continue
    }
    foreach name [list ${family}x${step}_$flavour ${family}x${step}f_$flavour] {
      set found [[ord::get_db] findMaster $name]
      if {$found ne "NULL" && [$found getWidth] > [$master getWidth]} {
        return $found
      }
    }
  }
  return ""
}

# Size up the drivers of the pins over the slew limit, one step each, and
# return how many were sized.
proc size_slew_drivers {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set sized {}
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      if {[dict exists $sized [$inst getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set master [stronger_master [$inst getMaster]]
      if {$master ne ""} {
        dict set sized [$inst getName] [$master getName]
        replace_cell [$inst getName] [$master getName]
      }
    }
  }
  return [dict size $sized]
}

# Note every cell's master, and hold the clock tree's buffers, which no
# repair may size or move. Returns the masters; the held buffers are in
# ::tree_cells.
proc hold_tree {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set ::tree_cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setDoNotTouch 1
        lappend ::tree_cells [$iterm getInst]
      }
    }
  }
  return $masters
}

# Legalize only new and resized cells; the others are locked, so that
# their wires stay. Then free the tree buffers again.
proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::hold_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $::tree_cells {
    $inst setDoNotTouch 0
  }
  check_placement
}

# Take the wires off the nets whose pins changed or moved, and return how
# many there were.
proc take_off_changed {before after} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

# Find the nets that a router message names, by net, pin or instance; for
# a pin, every signal net of its instance, so that its neighbourhood can
# be routed again.
proc named_nets {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regexp -all -inline {[^\s(),:;'"]+} $text] {
    set net [$block findNet $word]
    if {$net ne "NULL"} {
      lappend nets $net
      continue
    }
    set inst [$block findInst $word]
    if {$inst eq "NULL" && [regexp {^(.+)/[^/]+$} $word -> inst_name]} {
      set inst [$block findInst $inst_name]
    }
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# Route in detail, writing the violations to a report, and return their
# count. The router can stop on a pin that has no access point left
# (DRT-1231); the wires of the nets of the instances that it names are
# then taken off too, the command given as reguide is run on those nets,
# and the router runs again.
proc route_detail {report iterations {reguide ""} {attempts 4}} {
  for {set attempt 1} {1} {incr attempt} {
    puts "$::stage_name: detailed route, attempt $attempt, on $::threads threads"
    set log ""
    if {![catch {tee -variable log [list detailed_route -droute_end_iter $iterations -output_drc $report -verbose 1]} message]} {
      break
    }
    set lines [lsort -unique [regexp -all -inline -line {^.*DRT-1231.*$} $log]]
    set nets [named_nets [join $lines \n]]
    if {![llength $lines] || ![llength $nets] || $attempt == $attempts} {
      error "$::stage_name: detailed route failed on attempt $attempt ($message): [join $lines {; }]"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {$reguide ne ""} {
      {*}$reguide $nets
    }
    puts "$::stage_name: DRT-1231 on [llength $lines] pins, the wires of [llength $nets] nets taken off, first [[lindex $nets 0] getName]"
  }
  set handle [open $report]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
  return $violations
}
