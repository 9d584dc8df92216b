# Steps and checks of the routed ECOs (the top's routed repair and the
# kit update): only the nets without wires keep their guides, every net
# with pins reaches the detailed router with wires or a guide, and leaves
# it with wires.

# signal nets with two pins or more, instance pins and ports counted
proc multi_pin_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# signal nets with pins but neither wires nor a guide
proc bare_nets {} {
  set bare {}
  foreach net [multi_pin_nets] {
    if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
      lappend bare $net
    }
  }
  return $bare
}

# The detailed router leaves a net without wires and without a guide
# alone and reports no violation for it (run kit-eco-4: the four nets of a
# flop sized up for slew, which the incremental global route left without
# guides; why it did was not found). A plain global route after the
# incremental one routes only the nets that have no wires, and gives
# these their guides (tried on that run's first-round database: 5 bare
# nets, 5 routed). A net still bare after that stops the stage.
proc guide_bare_nets {report} {
  set bare [bare_nets]
  if {![llength $bare]} {
    puts "$::stage_name: every net with pins has wires or a guide"
    return 0
  }
  puts "$::stage_name: [llength $bare] nets with pins have neither wires nor a guide, first [[lindex $bare 0] getName]; routed globally again"
  global_route -resistance_aware -congestion_report_file $report
  set still [bare_nets]
  if {[llength $still]} {
    error "$::stage_name: [llength $still] nets with pins still have neither wires nor a guide: [lmap net [lrange $still 0 9] {$net getName}]"
  }
  puts "$::stage_name: the [llength $bare] bare nets have guides"
  return [llength $bare]
}

# signal nets with pins but no wires after the detailed route
proc open_nets {} {
  set open {}
  foreach net [multi_pin_nets] {
    if {[$net getWire] eq "NULL"} {
      lappend open $net
    }
  }
  return $open
}

# Stop the stage on open nets, after writing the database under a name
# of its own for inspection.
proc check_routed {odb} {
  set open [open_nets]
  if {[llength $open]} {
    write_db $odb
    error "$::stage_name: [llength $open] nets with pins have no wire after the detailed route (written to $odb): [lmap net [lrange $open 0 9] {$net getName}]"
  }
  puts "$::stage_name: every net with pins has wires"
}

# The detailed router routes every net that has a guide afresh, so only
# the nets without wires keep theirs (run top-r5 routed every net again:
# setup went from +11.6 to -121.4 ps). The guides of the others are kept
# aside, for a net that must lose its wires later.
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
  puts "$::stage_name: $to_route nets to route in detail"
  return $to_route
}

# give nets that lost their wires their kept guides back
proc reguide {nets} {
  foreach net $nets {
    if {[llength [$net getGuides]]} {
      continue
    }
    if {![dict exists $::saved_guides [$net getName]] || ![llength [dict get $::saved_guides [$net getName]]]} {
      error "$::stage_name: net [$net getName] lost its wires and has no kept guides"
    }
    foreach entry [dict get $::saved_guides [$net getName]] {
      lassign $entry layer via_layer box congested term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
  }
}

# Route the nets that have guides in detail (route_detail of the shared
# ECO steps, which retries on DRT-1231). A violation against a kept wire
# stays, since the router holds that wire fixed: the nets that the
# violations name lose their wires, get their kept guides back and are
# routed again, for at most the given number of rounds. Returns the
# violations left.
proc route_changed {report attempts rounds} {
  set block [ord::get_db_block]
  set violations [route_detail $report 19 reguide $attempts]
  for {set round 1} {$violations && $round <= $rounds} {incr round} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set named {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$::stage_name: a router violation names net $name, which does not exist"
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
    puts "$::stage_name: round $round: $violations router violations, the wires of [llength $named] nets named in them taken off"
    set violations [route_detail $report 19 reguide $attempts]
  }
  return $violations
}
