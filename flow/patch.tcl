# Patch on the routed slice: the last misses, mended on its extracted
# wires with a route of the changed nets only

set stage_name patch
source flow/common.tcl
source flow/eco_steps.tcl

read_routed eco
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
report_corners "routed"

# The routed repair reroutes every net after its last repair, and that
# route moved the wires under it: in run slice-r11 it met +47.1 ps setup
# and +4.9 ps hold on global routes and left -5.6 ps and -4.1 ps. Here the
# wires of the nets that the patch leaves alone stay as they are, so the
# margins are small. Slew is sized first, then repaired with the test
# controls free, then setup and hold in both modes.
set patch_setup_margin 15
# Hold keeps the flow's margin. The route of the changed nets took 6.3 ps
# of hold from the repaired figure in run slice-r12 (+5.0 ps to -1.3 ps at
# FF), but a trial at twice the margin added 1,386 cells and changed 2,775
# nets, whose route stood at 338 violations after eleven passes.
set slew_margin 10
set cap_margin 10
set max_wire_length 80

remove_fillers
set before [net_pins]
set masters [hold_tree]
global_route -start_incremental
puts "patch: [size_slew_drivers] slew drivers sized up"
repair_design_free func -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
report_corners "slew repaired"

# Buffer each load still over the slew limit midway along its wire. Here
# repair_design sees no wire on a net that it has changed (EST-0027) and
# leaves some misses: in run slice-r12 four stayed after it, and one, an
# SRAM write data register's D at 377 ps behind an AO21x2 that has no
# stronger size, reached sign-off.
proc buffer_slew_loads {cell} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x1 y1
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x0 y0
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name patch_slew_$count -net_name patch_slew_net_$count \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    incr count
  }
  return $count
}
puts "patch: [buffer_slew_loads BUFx4_ASAP7_75t_R] loads over the slew limit buffered midway"
report_corners "slew loads buffered"
repair_timing -setup -setup_margin $patch_setup_margin -max_passes 10
report_corners "setup repaired"
repair_hold_both_modes
report_corners "repaired"
legalize_changed $masters

# Take the wires off the nets that changed, and off the nets that the
# routed repair's detailed route left in violation, so that these alone
# are routed again.
set changed [take_off_changed $before [net_pins]]
set handle [open $report_dir/eco_drc.rpt]
set text [read $handle]
close $handle
set offending {}
foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch: the routed repair's violation names net $name, which does not exist"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend offending $name
}
set offending [lsort -unique $offending]
puts "patch: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $changed nets changed, [llength $offending] nets in violation ([join $offending {, }])"
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/patch_congestion.rpt

# Keep the guides of the nets without wires only: the detailed router
# routes every net that has a guide afresh. The guides taken off are kept
# here, for a net whose wires must go later.
set saved_guides {}
proc save_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set ::saved_guides [$net getName] $guides
  $net clearGuides
}
proc keep_unrouted_guides {} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      save_guides $net
    } elseif {[llength [$net getGuides]]} {
      incr routed
    }
  }
  puts "patch: $routed nets to route in detail"
}
keep_unrouted_guides

# Give nets whose wires were taken off after the global route their kept
# guides back.
proc reguide {nets} {
  set restored 0
  foreach net $nets {
    if {[llength [$net getGuides]]} {
      continue
    }
    if {![dict exists $::saved_guides [$net getName]] || ![llength [dict get $::saved_guides [$net getName]]]} {
      error "patch: net [$net getName] lost its wires and has no kept guides"
    }
    foreach entry [dict get $::saved_guides [$net getName]] {
      lassign $entry layer via_layer box congested term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
    incr restored
  }
  puts "patch: kept guides given back to $restored nets"
}

filler_placement $fill_cells
check_placement
global_connect
check_supply
# The router cannot move a kept wire, so a conflict between a kept wire
# and a new one can only be mended on the new net's side: in run
# slice-r12 the route stalled at 13 violations in one patch, where the
# routed repair's full route had left 2. After each route with
# violations left, the nets near them are routed again together: the
# nets that a violation names, and every net whose guide, kept or live,
# meets a violation's box, grown by $grow um, on its layer or the next
# one up or down. Every other net keeps its wires and loses its guides.
proc violation_sites {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set sites {}
  set pattern {violation type: [^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
  foreach {- sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    lappend sites [list $sources $x0 $y0 $x1 $y1 $layer]
  }
  if {[llength $sites] != [regexp -all {violation type:} $text]} {
    error "patch: [regexp -all {violation type:} $text] violations in $report, [llength $sites] parsed"
  }
  return $sites
}

proc reroute_near {report grow} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set boxes {}
  set near {}
  foreach site [violation_sites $report] {
    lassign $site sources x0 y0 x1 y1 layer_name
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "patch: violation on unknown layer $layer_name"
    }
    lappend boxes [list [$layer getRoutingLevel] \
      [expr {round(($x0 - $grow) * $dbu)}] [expr {round(($y0 - $grow) * $dbu)}] \
      [expr {round(($x1 + $grow) * $dbu)}] [expr {round(($y1 + $grow) * $dbu)}]]
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set near $name 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $near [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox]]
    }
    if {![llength $guides] && [dict exists $::saved_guides [$net getName]]} {
      set guides [dict get $::saved_guides [$net getName]]
    }
    foreach guide $guides {
      set level [[lindex $guide 0] getRoutingLevel]
      set rect [lindex $guide 2]
      foreach box $boxes {
        lassign $box box_level bx0 by0 bx1 by1
        if {abs($level - $box_level) <= 1 && [$rect xMin] <= $bx1 && [$rect xMax] >= $bx0
            && [$rect yMin] <= $by1 && [$rect yMax] >= $by0} {
          dict set near [$net getName] 1
          break
        }
      }
      if {[dict exists $near [$net getName]]} {
        break
      }
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[dict exists $near [$net getName]]} {
      if {![llength [$net getGuides]] && ![dict exists $::saved_guides [$net getName]]} {
        puts "patch: [$net getName] has no guides and keeps its wires"
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets $net
    } elseif {[llength [$net getGuides]]} {
      save_guides $net
    }
  }
  reguide $nets
  return [llength $nets]
}

set violations [route_detail $report_dir/patch_drc.rpt 12 reguide 6]
puts "patch: $violations router violations"
set grow 1.0
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  set count [reroute_near $report_dir/patch_drc.rpt $grow]
  puts "patch: round $round, $count nets within $grow um of the violations routed again"
  set violations [route_detail $report_dir/patch_drc.rpt 12 reguide 6]
  puts "patch: round $round, $violations router violations"
  set grow [expr {2 * $grow}]
}
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "patch: $open nets with pins have no wire after the detailed route"
}
check_placement
global_connect
check_supply
check_constraints func

write_db $build_dir/patch.odb
puts "patch: wrote $build_dir/patch.odb"

# extract, read the constraints again on the new wires, and report
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/patch.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/patch.spef
}
read_constraints func
report_corners "routed again"
set report_stage patch
source flow/route_reports.tcl
