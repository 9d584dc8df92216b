# Flavour swaps on a routed database
#
# The kit's L, R and SL twins of a cell differ only in their implant
# layers, so a swap keeps every pin shape and wire, and needs no routing.
# The resizer also offers a delay cell's buffer twin as a swap, which would
# take out hold delay: the delay cells and the tree buffers are held.

# worst setup at SS and worst hold at SS and FF of one mode, in ps
proc flavour_slack {reader mode} {
  $reader $mode
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $ss max]] \
    [sta::time_sta_ui [tcl::mathfunc::min [sta::worst_slack_scene $ss min] [sta::worst_slack_scene $ff min]]]]
}

# Swap flavours for setup with the given margin, and take every swap back
# if setup got worse or hold fell below zero (or below where it stood) in
# either mode. The reader reads a mode's constraints; func is left read.
proc swap_flavours {reader margin} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] || [regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  lassign [flavour_slack $reader shift] - shift_hold
  lassign [flavour_slack $reader func] setup hold
  puts [format "%s: routed, setup WNS %.1f ps at SS, hold WNS %.1f ps (func), %.1f ps (shift)" \
    $::stage_name $setup $hold $shift_hold]
  # The global router follows every master swap, and without its
  # incremental mode open it crashed on the first one (signal 11 in
  # addDirtyNet). The guides it routes again are not used after this.
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin $margin -max_passes 10
  set swaps {}
  foreach inst [$block getInsts] {
    set old [dict get $masters [$inst getName]]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
      regsub {_ASAP7_75t_[A-Z]+$} $old {} old_base
      regsub {_ASAP7_75t_[A-Z]+$} $new {} new_base
      if {$old_base ne $new_base} {
        error "$::stage_name: the flavour swap changed [$inst getName] from $old to $new"
      }
      dict set swaps [$inst getName] $old
    }
  }
  lassign [flavour_slack $reader shift] - new_shift_hold
  lassign [flavour_slack $reader func] new_setup new_hold
  puts [format "%s: %d flavours swapped, setup WNS %.1f ps at SS, hold WNS %.1f ps (func), %.1f ps (shift)" \
    $::stage_name [dict size $swaps] $new_setup $new_hold $new_shift_hold]
  if {$new_setup < $setup || $new_hold < min($hold, 0.0) || $new_shift_hold < min($shift_hold, 0.0)} {
    dict for {name old} $swaps {
      replace_cell $name $old
    }
    # The resizer re-estimates the wires of the cells it touches, so the
    # slack read now is not that of the routed wires: only the masters are
    # checked.
    foreach inst [$block getInsts] {
      if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        error "$::stage_name: [$inst getName] is not back on [dict get $masters [$inst getName]]"
      }
    }
    puts "$::stage_name: [dict size $swaps] swaps taken back, every cell on its routed master"
  }
  global_route -end_incremental
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}
