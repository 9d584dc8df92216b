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
    lassign [flavour_slack $reader shift] - new_shift_hold
    lassign [flavour_slack $reader func] new_setup new_hold
    puts [format "%s: swaps taken back, setup WNS %.1f ps at SS, hold WNS %.1f ps (func), %.1f ps (shift)" \
      $::stage_name $new_setup $new_hold $new_shift_hold]
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}
