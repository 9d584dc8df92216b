# Mend on the routed slice: the few endpoints still short of hold and the
# loads still over the slew limit after the patch, each given its own cell
# beside it, with a detailed route of the changed nets alone

set stage_name mend
source flow/common.tcl
source flow/eco_steps.tcl

read_routed patch
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
report_corners "patched"

# In runs slice-r12 and slice-r14 the patch left one register-to-register
# hold miss of 1 to 2 ps at FF (a scan input fed straight from a flop's
# output, met by 5 ps on the repair's estimates) and seven loads of one
# 78-load net 1 to 3 ps over the slew limit at their far end. Another
# repair of the whole design changes hundreds of nets (run slice-r13).
# Here each miss gets a cell of its own, so that only a few nets change
# and the detailed route of those nets leaves every other wire in place.
set mend_hold_cell HB1xp67_ASAP7_75t_R
set mend_slew_cell BUFx4_ASAP7_75t_R
set mend_max_cells 40
# percent under the slew limit that counts as near it, as in the patch
set mend_slew_margin 10

# endpoints of the hold misses at FF and SS in one mode, with their slack
proc hold_misses {} {
  set misses {}
  foreach scene {ff ss} {
    tee -quiet -variable text [list report_checks -path_delay min -scenes $scene -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0 -format end -digits 3]
    foreach {- pin slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)} $text] {
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  return $misses
}

# worst hold slack of a pin at FF and SS, and its setup slack at SS
proc pin_slacks {pin} {
  set hold {}
  foreach scene {ff ss} {
    tee -quiet -variable text [list report_checks -path_delay min -scenes $scene -to [get_pins $pin] -format end -digits 3]
    regexp -line {^\S+ \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) } $text -> slack
    lappend hold $slack
  }
  tee -quiet -variable text [list report_checks -path_delay max -scenes ss -to [get_pins $pin] -format end -digits 3]
  regexp -line {^\S+ \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) } $text -> setup
  return [list [tcl::mathfunc::min {*}$hold] $setup]
}

# Put delay cells in front of each hold miss, midway between its pin and
# the pin's driver, until it meets the flow's hold margin in both modes,
# so long as setup keeps the flow's setup margin. A delay cell beside the
# scan input of run slice-r14's miss left a short on M2 between its input
# net and a net passing over it, which three routes of both nets kept.
global_route -start_incremental
set hold_count 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach mode {func shift} {
  read_constraints $mode
  dict for {pin slack} [hold_misses] {
    lassign [pin_slacks $pin] hold setup
    while {$hold < [sta::time_sta_ui [expr {$hold_margin * 1e-12}]]} {
      if {$hold_count >= $mend_max_cells} {
        error "mend: more than $mend_max_cells delay cells needed"
      }
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
      lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x1 y1
      lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x0 y0
      insert_buffer -buffer_cell $mend_hold_cell -load_pins [get_pins $pin] -buffer_name hold_mend_$hold_count \
        -net_name hold_mend_net_$hold_count -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      incr hold_count
      set before $hold
      lassign [pin_slacks $pin] hold setup
      puts [format "mend: %s in %s mode: delay cell %d, hold %.1f to %.1f ps, setup %.1f ps" $pin $mode $hold_count $before $hold $setup]
      if {$setup < $setup_margin} {
        error "mend: $pin has setup slack $setup after a delay cell"
      }
    }
  }
}
read_constraints func
report_corners "hold mended"

# Loads over the slew limit, or within the flow's slew margin of it, on
# one net: one buffer drives them from their centre, taking their share
# of the wire off the net's driver.
tee -quiet -variable text {report_check_types -max_slew -violators -digits 3}
set limits [regexp -all -inline -line {^\S+\s+([\d.]+)\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text]
set slew_count 0
if {[llength $limits]} {
  set limit [tcl::mathfunc::min {*}[lmap {- value} $limits {set value}]]
  set_max_transition [expr {$limit * (1.0 - $mend_slew_margin / 100.0)}] [current_design]
  tee -quiet -variable text {report_check_types -max_slew -violators -digits 3}
  set_max_transition $limit [current_design]
  set near [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text]
  tee -quiet -variable text {report_check_types -max_slew -violators -digits 3}
  set loads {}
  foreach {- name} $near {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $name
  }
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {![dict exists $loads $net]} {
      error "mend: pin $name over the slew limit is no load in the margin list"
    }
  }
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {![dict exists $loads $net]} {
      continue
    }
    set pins [dict get $loads $net]
    dict unset loads $net
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $pins]
    insert_buffer -buffer_cell $mend_slew_cell -load_pins [get_pins $pins] -buffer_name mend_slew_$slew_count \
      -net_name mend_slew_net_$slew_count -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
    puts "mend: net $net: buffer $slew_count drives its $n loads at or near the slew limit ([join $pins {, }])"
    incr slew_count
  }
}
read_constraints func
report_corners "slew mended"
if {$hold_count + $slew_count == 0} {
  puts "mend: nothing to mend"
}

# Place the new cells among the others, which stay where they are.
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  if {![string match hold_mend_* [$inst getName]] && ![string match mend_slew_* [$inst getName]]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
set ::tree_cells {}
legalize_changed $masters
set changed 0
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $masters $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
      break
    }
  }
}
puts "mend: $hold_count delay cells and $slew_count buffers placed, wires taken off their $changed nets"
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/mend_congestion.rpt

# The detailed router routes every net that has a guide afresh, so only
# the nets without wires keep theirs. A net that must lose its wires later
# gets its kept guides back.
set saved_guides {}
proc keep_unrouted_guides {} {
  set to_route 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      if {[llength [$net getGuides]]} {
        set guides {}
        foreach guide [$net getGuides] {
          lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isConnectedToTerm] [$guide isJumper]]
        }
        dict set ::saved_guides [$net getName] $guides
        $net clearGuides
      }
    } elseif {[llength [$net getGuides]]} {
      incr to_route
    }
  }
  puts "mend: $to_route nets to route in detail"
}
keep_unrouted_guides
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![llength [$net getGuides]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "mend: net [$net getName] has neither wires nor a guide after the global route"
  }
}
proc reguide {nets} {
  foreach net $nets {
    if {[llength [$net getGuides]]} {
      continue
    }
    if {![dict exists $::saved_guides [$net getName]] || ![llength [dict get $::saved_guides [$net getName]]]} {
      error "mend: net [$net getName] lost its wires and has no kept guides"
    }
    foreach entry [dict get $::saved_guides [$net getName]] {
      lassign $entry layer via_layer box congested term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
  }
}

filler_placement $fill_cells
check_placement
global_connect
check_supply
# A violation against a kept wire stays, since the router holds that wire
# fixed: the nets that a violation names lose their wires, get their kept
# guides back and are routed again, for at most two rounds.
set violations [route_detail $report_dir/mend_drc.rpt 19 reguide 6]
for {set round 1} {$violations && $round <= 2} {incr round} {
  set handle [open $report_dir/mend_drc.rpt]
  set text [read $handle]
  close $handle
  set named {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "mend: a router violation names net $name, which does not exist"
    }
    lappend named $net
  }
  set named [lsort -unique $named]
  foreach net $named {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  keep_unrouted_guides
  reguide $named
  puts "mend: round $round: $violations router violations, the wires of [llength $named] nets named in them taken off"
  set violations [route_detail $report_dir/mend_drc.rpt 19 reguide 6]
}
puts "mend: $violations router violations"
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "mend: $open nets with pins have no wire after the detailed route"
}
check_placement
global_connect
check_supply
check_constraints func

write_db $build_dir/mend.odb
puts "mend: wrote $build_dir/mend.odb"

# extract, read the constraints again on the new wires, and report
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/mend.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/mend.spef
}
read_constraints func
report_corners "routed"
set report_stage mend
source flow/route_reports.tcl
