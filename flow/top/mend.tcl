# Mend on the routed top: a buffer at each output port that logic drives,
# setup repair in shift mode, smaller delay cells on the paths short of
# the setup margin, and a delay cell in front of each pin short of the
# hold margin, then a detailed route of every net on its guide

set stage_name mend
source flow/common.tcl
source flow/top/settings.tcl
source flow/eco_steps.tcl
source flow/eco_checks.tcl
source flow/top/corners.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the top as its routed repair left it, and its wires extracted in a
# session of their own (extraction drops the router's patches from the
# database that it reads).
read_corners
read_db $build_dir/eco.odb
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/eco.spef
}
puts "mend: read $build_dir/eco.odb and eco.spef at SS and FF"
set block [ord::get_db_block]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$top_route_layer -clock $clock_min_route_layer-$top_route_layer
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use
read_mode func
report_corners "routed" func
read_mode shift
report_corners "routed" shift
read_mode func

set port_buffer_cell BUFx4f_ASAP7_75t_L
set delay_cell_sizes {BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set mend_hold_cell HB1xp67_ASAP7_75t_R
set mend_max_cells 100
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# slack at the end of a report in the end format, or "" without a path
proc end_slack {text} {
  if {[regexp -line {^\S+ \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) } $text -> slack]} {
    return $slack
  }
  return ""
}

# worst hold slack at FF and SS of the paths through a pin, in this mode
proc hold_through {pin} {
  set worst ""
  foreach scene {ff ss} {
    tee -quiet -variable text [list report_checks -path_delay min -scenes $scene -through [get_pins $pin] -format end -digits 3]
    set slack [end_slack $text]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# setup slack at SS of a pin, in this mode
proc setup_at {pin} {
  tee -quiet -variable text [list report_checks -path_delay max -scenes ss -to [get_pins $pin] -format end -digits 3]
  return [end_slack $text]
}

# endpoints under a margin in ps, of setup at SS or of hold at FF and SS,
# with their slack
proc misses {check margin} {
  set scenes [expr {$check eq "max" ? {ss} : {ff ss}}]
  set found {}
  foreach scene $scenes {
    tee -quiet -variable text [list report_checks -path_delay $check -scenes $scene -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin -format end -digits 3]
    foreach {- pin slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) \((?:VIOLATED|MET)\)} $text] {
      if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
        dict set found $pin $slack
      }
    }
  }
  return $found
}

set before [net_pins]
set masters [hold_tree]
remove_fillers
global_route -start_incremental

# A buffer between each output port and the logic that drives it, unless
# a buffer drives the port alone already. The gates that close the egress
# port in a core reset drive the egress outputs, and ahb_hresp comes from
# a gate (run top-r13).
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
      continue
    }
  }
  # midway between the port and the driver, which spreads the buffers of
  # a bus over the rows between its gates and the die edge
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x0 y0
      set x [expr {($x + $x0) / 2.0}]
      set y [expr {($y + $y0) / 2.0}]
      break
    }
  }
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer_$port_count \
    -net_name port_buffer_net_$port_count -location [list $x $y]
  incr port_count
}
puts "mend: $port_count output ports given a buffer"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set iterms [$net getITerms]
  set drivers [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  if {[llength $iterms] != 1 || ![string match port_buffer_* [lindex $drivers 0]]
      && ![get_property [lindex [get_lib_cells */[[[[lindex $iterms 0] getInst] getMaster] getName]] 0] is_buffer]} {
    error "mend: output port [$bterm getName] is not driven by a buffer alone after the port buffers"
  }
}
foreach mode {func shift} {
  read_mode $mode
  report_corners "port buffers" $mode
}

# Setup in shift mode, which the routed repair does not repair: in scan
# shift the synchronizers pass the reset pins, so fab_rst_n reaches the
# AHB read data registers' synchronous reset through logic, within the
# reset pins' 1.0 ns maximum delay, on a net that also runs to the
# core-domain synchronizer in the middle of the spine (run top-r14: -21.6 ps
# at SS after the route stage). The resizer's setup repair needs its design
# repair first on the routed database: without it, it stopped on RSZ-0074
# at a net of that path.
repair_design_free shift -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
read_mode func
foreach mode {func shift} {
  read_mode $mode
  report_corners "shift setup repaired" $mode
}
read_mode func

# Setup under the flow's setup margin: a delay cell that the hold repair
# put on the path drives its loads with a slew of its own size (run
# top-r13: an HB4xp67 on a 13 fF net of the egress head register's load
# enable, 305 ps). Each such cell takes the fastest size that keeps hold at
# FF and SS in both modes, at the flow's hold margin, on every path
# through it. An endpoint that an earlier resize has already brought to
# the margin is left alone. The constraints set a global variable named
# mode, so the loops below name theirs otherwise.
set hold_limit [sta::time_sta_ui [expr {$hold_margin * 1e-12}]]
set resized 0
read_mode func
foreach setup_mode {func shift} {
  read_mode $setup_mode
  dict for {pin slack} [misses max $setup_margin] {
    set now [setup_at $pin]
    if {$now ne "" && $now >= $setup_margin} {
      continue
    }
    tee -quiet -variable text [list report_checks -path_delay max -scenes ss -to [get_pins $pin] -format full -digits 1]
    foreach {- name master} [regexp -all -inline -line {\s(\S+)/[A-Z0-9]+ \((HB\d+xp67_ASAP7_75t_\w+)\)$} $text] {
      set inst [$block findInst $name]
      set original [[$inst getMaster] getName]
      set chosen $original
      foreach size $delay_cell_sizes {
        if {$size eq $original} {
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $size]
        set held 1
        foreach check_mode {func shift} {
          read_mode $check_mode
          set hold [hold_through $name/Y]
          if {$hold ne "" && $hold < $hold_limit} {
            set held 0
            break
          }
        }
        read_mode $setup_mode
        if {$held} {
          set chosen $size
          break
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $chosen]
      if {$chosen ne $original} {
        incr resized
      }
      puts [format "mend: %s on the path to %s (%s mode, %.1f ps): %s to %s, setup now %s ps" $name $pin $setup_mode $slack \
        $original $chosen [setup_at $pin]]
    }
  }
}
read_mode func
puts "mend: $resized delay cells made faster"
foreach mode {func shift} {
  read_mode $mode
  report_corners "delay cells resized" $mode
}

# Hold under the flow's margin, in both modes: first the resizer's hold
# repair, then, for each endpoint that it leaves under the margin, delay
# cells in front of the pin, midway between it and its driver, so long as
# setup keeps the flow's setup margin. Endpoints that meet hold by less
# than the margin are taken too, since the route of every net below moves
# wires (run top-r13: the routed repair's route took one endpoint from
# +5.0 ps on its estimates to -13.2 ps, and left some twenty endpoints
# between 0 and +3.1 ps at FF).
puts "mend: repair hold"
repair_hold_both_modes read_mode
foreach mode {func shift} {
  read_mode $mode
  report_corners "hold repaired" $mode
}
set hold_count 0
foreach hold_mode {func shift} {
  read_mode $hold_mode
  dict for {pin slack} [misses min $hold_margin] {
    set hold [hold_through $pin]
    while {$hold ne "" && $hold < $hold_limit} {
      if {$hold_count >= $mend_max_cells} {
        error "mend: more than $mend_max_cells delay cells needed"
      }
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
      lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x1 y1
      lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x0 y0
      insert_buffer -buffer_cell $mend_hold_cell -load_pins [get_pins $pin] -buffer_name hold_mend_$hold_count \
        -net_name hold_mend_net_$hold_count -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      incr hold_count
      set was $hold
      set hold [hold_through $pin]
      set setup [setup_at $pin]
      puts [format "mend: %s in %s mode: delay cell %d, hold %.1f to %.1f ps, setup %s ps" $pin $hold_mode $hold_count $was $hold $setup]
      if {$setup ne "" && $setup < $setup_margin} {
        error "mend: $pin has setup slack $setup after a delay cell"
      }
    }
  }
}
puts "mend: $hold_count delay cells in front of endpoints under the hold margin"
foreach mode {func shift} {
  read_mode $mode
  report_corners "mended" $mode
}
read_mode func
puts "mend: [sta::max_slew_violation_count] pins over the slew limit"

# Place the new and resized cells among the others, which stay where they
# are, and take the wires off the nets whose pins changed or moved.
legalize_changed $masters
set after [net_pins]
set changed [take_off_changed $before $after]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    incr added
  }
}
puts "mend: $added cells added, $changed nets changed"
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/mend_congestion.rpt
guide_bare_nets $report_dir/mend_congestion_bare.rpt

# Route every net again in detail on its guide, as the routed repair
# does: the route stage's global routes for the nets left alone, new ones
# for the changed nets. The new cells stand where fill stood, under the
# kept wires of other nets, and a route of the changed nets alone among
# those wires went from 757 violations after its first pass to 624 after
# its second, at 15 minutes a pass (first trial of this stage on run
# top-r13), where the routed repair's route of every net had reached 0 in
# ten passes.
set taken 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [$net getGuides]]} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  } else {
    incr kept
  }
}
puts "mend: wires taken off $taken nets to route on their guides, $kept without a guide keep theirs"

# fill
filler_placement $fill_cells
check_placement
global_connect
check_supply

# Route in detail until no violation is left, at most 19 passes.
set violations [route_detail $report_dir/mend_drc.rpt 19]
puts "mend: $violations router violations"
check_routed $build_dir/mend_open.odb
check_placement
global_connect
check_supply

# Write the databases and the netlist without fill and taps before
# extracting, since extraction drops the router's patches.
write_db $build_dir/mend.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v
puts "mend: wrote $build_dir/mend.odb, final.odb, final.def and final.v"
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}
puts "mend: wrote $build_dir/final.spef"

# report both modes at both corners with the new parasitics
set summary {}
foreach mode {func shift} {
  read_mode $mode
  set prefix $report_dir/mend_$mode
  report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $prefix.setup.rpt
  report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $prefix.hold.rpt
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    lappend summary [format "reports: mend %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode [string toupper $corner] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts [lindex $summary end]
  }
}
lappend summary "reports: mend [sta::max_slew_violation_count] pins over the slew limit"
lappend summary "reports: mend $port_count port buffers, $resized delay cells made faster, $hold_count delay cells added"
lappend summary "reports: mend $violations router violations"
puts [join [lrange $summary end-2 end] \n]
set handle [open $report_dir/mend.txt w]
puts $handle [join $summary \n]
close $handle
