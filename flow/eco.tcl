# Routed timing repair

set stage_name eco
source flow/common.tcl

# read kit views at SS and FF, the routed slice and its extracted wires
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
  read_lef $path
}
define_corners ss ff
foreach corner {ss ff} {
  foreach path [concat [kit_liberty [string toupper $corner] $vt_flavours] $macro_libs] {
    read_liberty -corner $corner $path
  }
}
read_db $build_dir/route.odb
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/route.spef
}
puts "eco: read $build_dir/route.odb and route.spef at SS and FF"
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment
set_dont_use $dont_use

# print slack at SS and FF and the slew misses
proc report_corners {step} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  puts [format "eco: %s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS, %d pins over the slew limit" $step \
    [sta::time_sta_ui [sta::worst_slack_scene $ss max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $ff min]] [sta::time_sta_ui [sta::worst_slack_scene $ss min]] \
    [sta::max_slew_violation_count]]
}
report_corners "routed"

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

# take out the fill, and hold the tree buffers
remove_fillers
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      lappend tree_cells [$iterm getInst]
    }
  }
}

# Size up the drivers of the pins over the slew limit first, one step
# each, while the wires are freshly extracted. repair_design leaves scan
# flops alone, since they are closed to it, and a net that it buffers keeps
# its old wire until extraction, so it then sees misses that are gone. A
# second step in a row put a BUFx24 on a net of 77 loads, whose input then
# slowed its own driver.
global_route -start_incremental
puts "eco: [size_slew_drivers] slew drivers sized up"
report_corners "drivers sized"

# Repair slew with margin, since the new wires of buffered nets are only
# estimated here. Then setup, hold in both modes with the kit's delay
# cells, slew again for the delay cells, and setup once more. Shift mode
# holds scan_en high, so only there do the scan paths get their hold
# buffers.
set slew_margin 20
set cap_margin 20
# repeaters on long wires, as at the global-route stage
set max_wire_length 80
# The routed repair aims higher than the stages before it (settings).
set hold_margin $eco_hold_margin
repair_design_free func -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
report_corners "slew repaired"
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
report_corners "setup repaired"
repair_hold_both_modes
report_corners "hold repaired"
repair_design_free func -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
report_corners "setup repaired again"

# The last setup round undid part of the hold repair (-51.6 ps at FF in
# run slice-r8). A last hold round keeps the setup margin.
repair_hold_both_modes
report_corners "repaired"

# Legalize only new and resized cells; the others are locked, so that
# their wires stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $hold_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $tree_cells {
  $inst setDoNotTouch 0
}
check_placement

# Route globally again the nets whose pins changed or moved. Then take the
# wires off every net and route them all in detail from the guides. This
# router routes every net that has a guide afresh, kept wire or not, so
# with only the changed nets' wires taken off the old wires stayed beside
# the new routes, and 3,114 violations remained after 20 passes.
set after [net_pins]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $rerouted nets changed"
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/eco_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route every net globally afresh. On the incremental guides, where the
# changed nets take what the old guides leave, the detailed route of run
# slice-r9 stalled near 2,900 violations after nine passes; the first
# route of the same placement, from fresh guides, ended at one.
puts "eco: global route of every net"
global_route -resistance_aware -congestion_report_file $report_dir/eco_congestion_full.rpt
estimate_parasitics -global_routing
report_corners "routed globally again"

# Repair once more on the fresh global routes, which the detailed route
# follows, and route again globally only the nets that this round
# changes. In run slice-r10 the fresh routes took one net of a placement
# buffer 120 um from its loads (place5759, 70 fF) onto wires that read
# -313.5 ps, after the repair had met +50.0 ps on the extracted ones, and
# the detailed route left -372.6 ps.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
repair_hold_both_modes
detailed_placement -max_displacement $hold_displacement
check_placement
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/eco_congestion_again.rpt
estimate_parasitics -global_routing
report_corners "repaired on the fresh global routes"

# fill and route in detail
filler_placement $fill_cells
check_placement
global_connect
check_supply
set detail_route_iterations 19
puts "eco: detailed route on $threads threads"
detailed_route -droute_end_iter $detail_route_iterations -output_drc $report_dir/eco_drc.rpt -verbose 1
set handle [open $report_dir/eco_drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "eco: $violations router violations"
check_placement
global_connect
check_supply
check_constraints func

write_db $build_dir/eco.odb
puts "eco: wrote $build_dir/eco.odb"

# extract and report as after routing
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/eco.spef
}
report_corners "routed again"
set report_stage eco
source flow/route_reports.tcl
