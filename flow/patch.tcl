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
proc keep_unrouted_guides {} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      set guides {}
      foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
          [$guide isConnectedToTerm] [$guide isJumper]]
      }
      dict set ::saved_guides [$net getName] $guides
      $net clearGuides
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
set violations [route_detail $report_dir/patch_drc.rpt 19 reguide 6]
puts "patch: $violations router violations"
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
