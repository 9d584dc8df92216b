# Clock tree

set stage_name cts
source flow/common.tcl

# read kit views at SS and FF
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
read_db $build_dir/place.odb
puts "cts: read $build_dir/place.odb at SS and FF"
read_constraints func
set block [ord::get_db_block]

# set wire models and layers
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $layer_adjustment
set_dont_use $dont_use

# Put the clock gates on the tree's flavour. An RVT gate slows at SS
# against the LVT tree buffers, so that gated registers balanced at one
# corner came apart at the other.
foreach inst [$block getInsts] {
  if {[regexp {^(ICG.*_ASAP7_75t_)[A-Z]+$} [[$inst getMaster] getName] -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster $stem$clock_flavour]
  }
}

# Spread the placement again with every scan flop padded by a few sites,
# and free the sites for the hold buffers of scan and port paths. The
# foot of the centre column came out of placement at 95% with three
# quarters flops, and the buffers could not be legalized there.
set_placement_padding -masters {SDFH*} -right $flop_padding
global_placement -skip_initial_place -density $place_density -routability_driven -timing_driven
detailed_placement
set_placement_padding -masters {SDFH*} -right 0
report_slack "after spreading"

# repair the spread placement
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 10
detailed_placement
report_slack "before the tree"

# Take the SRAM clock pins off the clock net. The tree builder would give
# them a macro tree of their own, clocked well before the registers; they
# join the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}
puts "cts: clock pins of [dict size $macro_clock_pins] SRAMs taken off the tree"

# build tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# find the clock gate, or the port, above a tree net
proc tree_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return port
}

# mean register latency under each root, over SS and FF, in ps
proc root_latencies {} {
  set times {}
  foreach {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set root [tree_root [[sta::sta_to_db_pin $pin] getNet]]
    dict lappend times $root [sta::time_sta_ui [expr {([dict get $corners ss] + [dict get $corners ff]) / 2}]]
  }
  set means {}
  set all {}
  dict for {root values} $times {
    dict set means $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend all {*}$values
  }
  return [list $means [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
}

# put a tree buffer between a net and its loads
proc add_tree_buffer {net name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_buffers 1]] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  set driver [net_driver $net]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# take a tree buffer out, its loads back on its input net
proc remove_tree_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Balance the gated trees and the ungated one against the mean register
# latency over both corners. The tree builder left some gates' registers
# 20 ps early and the ungated ones 15 ps late, and pairs between them
# took hundreds of hold buffers. Early gates get a buffer behind them; a
# late ungated tree loses a buffer of the delay chain at its root.
lassign [root_latencies] means target
set moves 0
dict for {root mean} $means {
  set error [expr {$mean - $target}]
  if {$root eq "port"} {
    foreach pin [dict keys [dict get [::clock_arrival::latencies] core_clk]] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[tree_root $net] eq "port"} {
        break
      }
    }
    set first ""
    while {![llength [$net getBTerms]]} {
      set inst [[net_driver $net] getInst]
      if {[llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
        set first $inst
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$error <= $balance_threshold || $first eq ""} {
      continue
    }
    set input [[$first findITerm A] getNet]
    set name [$first getName]
    remove_tree_buffer $first
    estimate_parasitics -placement
    lassign [root_latencies] after
    if {abs([dict get $after $root] - $target) >= abs($error)} {
      add_tree_buffer $input $name
      estimate_parasitics -placement
      continue
    }
    incr moves
    puts [format "cts: ungated tree %.1f ps late, took out %s" $error $name]
  } elseif {$error < -$balance_threshold && $root ne ""} {
    set gate [$block findInst $root]
    set net [[$gate findITerm GCLK] getNet]
    set buffer [add_tree_buffer $net clkbuf_balance_[incr moves]]
    estimate_parasitics -placement
    lassign [root_latencies] after
    if {abs([dict get $after $root] - $target) >= abs($error)} {
      remove_tree_buffer $buffer
      estimate_parasitics -placement
      incr moves -1
      continue
    }
    puts [format "cts: %s %.1f ps early, one buffer behind it" $root [expr {-$error}]]
  }
}
lassign [root_latencies] means target
puts [format "cts: %d balancing moves, register latency %.1f ps, roots from %.1f to %.1f ps" $moves $target \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# find the ungated leaf buffers of registers
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [tree_root $net] ne "port"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 1
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set registers 0
    }
  }
  if {$registers} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list [$driver getInst] $x $y]
  }
}
puts "cts: [llength $leaves] ungated leaf buffers"

# Give each SRAM a leaf buffer of its own beside its clock pins, fed like
# the nearest ungated leaf buffer. A clock pin of 25 fF hung on an existing
# leaf net, up to 50 um from its driver, came 70 ps after that leaf's
# registers.
set macro_buffers {}
dict for {macro iterms} $macro_clock_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set name clkbuf_macro_[expr {[llength $macro_buffers] / 2 + 1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 1]] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $macro $buffer
  puts [format "cts: %s clocked beside %s, %.1f um away" [$macro getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Clock each session way's write register from its SRAM's own leaf, behind
# the write gate, so that it launches into the SRAM after the SRAM's edge.
# On the register tree it came 150 ps before the update logic's flops at
# SS (run slice-r8).
set write_gates {}
foreach {macro buffer} $macro_buffers {
  if {![regexp {^(g_way\\?\[[0-9]+\\?\]\.u_way)\.u_sram\.u_macro$} [$macro getName] -> way]} {
    continue
  }
  set gate [$block findInst $way.u_write_gate.u_icg]
  if {$gate eq "NULL"} {
    error "cts: no write gate $way.u_write_gate.u_icg"
  }
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$buffer findITerm Y] getNet]
  lappend write_gates $gate
  puts "cts: [$gate getName] clocked from [$buffer getName]"
}
estimate_parasitics -placement

# Bring each write gate's registers back to the register latency. Behind
# the SRAM's leaf they came 110 ps after the update logic's flops once
# routed (run slice-r9), so every short path into them took hold delay,
# and the delay cells sat on gates shared with the long paths from the
# centre column: two on the worst setup path, 381 ps of its 1,174 ps.
# A balance buffer that the pass above put behind the gate, while it hung
# on the register tree, comes out first; then the gate's clock pin climbs
# the tree one level at a time while that brings its registers nearer the
# mean and the buffer above lies within reach. The reach is longer than
# an SRAM leaf's, since a gate's clock pin is a light load.
foreach gate $write_gates {
  set root [$gate getName]
  lassign [root_latencies] means target
  set error [expr {[dict get $means $root] - $target}]
  set start $error
  set output [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $gate ? [continue] : [$iterm getInst]}}]
  if {$error > $balance_threshold && [llength $loads] == 1 && [string match clkbuf_balance_* [[lindex $loads 0] getName]]} {
    set name [[lindex $loads 0] getName]
    remove_tree_buffer [lindex $loads 0]
    estimate_parasitics -placement
    lassign [root_latencies] means target
    set after [expr {[dict get $means $root] - $target}]
    if {abs($after) >= abs($error)} {
      add_tree_buffer $output $name
      estimate_parasitics -placement
    } else {
      set error $after
      puts "cts: $root late, took out $name"
    }
  }
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set levels 0
  while {$error > $balance_threshold} {
    set net [$clock_pin getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getBTerms]]} {
      puts "cts: $root stops at the root of the tree"
      break
    }
    set parent [[$driver getInst] findITerm A]
    set parent_driver [net_driver [$parent getNet]]
    if {$parent_driver eq "" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
      puts "cts: $root stops below a driver that is not a tree buffer"
      break
    }
    lassign [[$parent_driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > [ord::microns_to_dbu $write_gate_reach]} {
      puts [format "cts: %s stops below %s, %.1f um away" $root [[$parent_driver getInst] getName] [ord::dbu_to_microns $distance]]
      break
    }
    $clock_pin disconnect
    $clock_pin connect [$parent getNet]
    estimate_parasitics -placement
    lassign [root_latencies] means target
    set after [expr {[dict get $means $root] - $target}]
    puts [format "cts: %s on %s, %.1f ps from the mean" $root [[$parent getNet] getName] $after]
    if {abs($after) >= abs($error)} {
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      break
    }
    set error $after
    incr levels
  }
  puts [format "cts: %s up %d levels, registers %.1f ps from the mean, %.1f ps before" $root $levels $error $start]
}

# worst setup and hold slack at an SRAM's data inputs, in ps
set macro_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
    dict lappend macro_inputs [$iterm getInst] $pin
  }
}
proc input_slacks {macro} {
  set setup 1e9
  set hold 1e9
  foreach pin [dict get $::macro_inputs $macro] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set setup [expr {min($setup, $slack)}]
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set hold [expr {min($hold, $slack)}]
    }
  }
  return [list $setup $hold]
}

# Move an SRAM's leaf buffer up the ungated tree while its inputs miss
# hold and keep setup to spare, and while the tree buffer above lies near.
# This clocks it earlier than its registers, which its outputs, some 200 ps
# of setup ahead, can afford. A trunk stretched 80 um to an SRAM took
# 235 ps more at SS once routed.
foreach {macro buffer} $macro_buffers {
  lassign [input_slacks $macro] setup hold
  set levels 0
  lassign [$buffer getLocation] x y
  while {$hold < $hold_margin} {
    set input [[$buffer findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      break
    }
    set parent [[[net_driver $input] getInst] findITerm A]
    set parent_driver [net_driver [$parent getNet]]
    if {$parent_driver eq ""} {
      break
    }
    lassign [[$parent_driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > [ord::microns_to_dbu $macro_clock_reach]} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$parent getNet]
    estimate_parasitics -placement
    lassign [input_slacks $macro] new_setup new_hold
    if {$new_setup < $setup_margin || $new_hold <= $hold} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $input
      estimate_parasitics -placement
      break
    }
    lassign [list $new_setup $new_hold] setup hold
    incr levels
  }
  puts [format "cts: %s up %d levels, inputs at setup %.1f ps, hold %.1f ps" [$macro getName] $levels $setup $hold]
}

# keep the tree out of timing repair
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set driver [net_driver $net]
    if {$driver ne ""} {
      [$driver getInst] setDoNotTouch 1
      lappend tree_cells [$driver getInst]
    }
  }
}

# time against the built tree
set ::clock_tree_built 1
read_constraints func
report_slack "after clock tree"

# repair setup
repair_timing -setup -setup_margin $setup_margin -max_passes 10
report_slack "after setup repair"
detailed_placement

# Repair hold at both corners with the kit's delay cells, which hold more
# delay in a site than buffers; buffers alone took 415 um2 and could not
# be legalized. At SS a delay cell takes four times its FF delay, and two
# in a row broke setup on port paths, so setup is repaired again and hold
# once more.
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup -setup_margin $setup_margin -max_passes 10
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent

# Repair the scan paths' hold in shift mode, where scan_en is high.
read_constraints shift
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_constraints func
set_dont_use [get_lib_cells */$hold_cells]
report_slack "after hold repair"

# The port and SRAM buffers crowd the foot and the middle of the centre
# column, and are legalized as far as the rows around them. Setup is
# repaired once more for the cells that moved.
detailed_placement -max_displacement $hold_displacement
report_slack "legalized"
repair_timing -setup -setup_margin $setup_margin -max_passes 10
detailed_placement

foreach inst $tree_cells {
  $inst setDoNotTouch 0
}

# legalize
optimize_mirroring
check_placement
global_connect
check_supply
check_constraints func
report_slack "placed"

write_db $build_dir/cts.odb
puts "cts: wrote $build_dir/cts.odb"

# Report both modes at both corners. Shift is read after func, which it
# overrides entirely; its port reference register may differ by a few ps
# from a session of its own.
set report_dir $build_dir/reports
file mkdir $report_dir
set summary {}
foreach mode {func shift} {
  read_constraints $mode
  estimate_parasitics -placement
  set prefix $report_dir/cts_$mode
  report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded -digits 1 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  foreach scene {ss ff} {
    set corner [sta::find_scene $scene]
    lappend summary [format "reports: cts %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode [string toupper $scene] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
    puts [lindex $summary end]
  }
}

# report register and SRAM clock arrival
report_clock_latency -scenes ss > $report_dir/cts_clock.rpt
report_clock_latency -scenes ff >> $report_dir/cts_clock.rpt
set arrivals {}
foreach {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  set kind [expr {[[[sta::sta_to_db_pin $pin] getInst] isBlock] ? "SRAM" : "register"}]
  dict for {corner time} $corners {
    dict lappend arrivals "$kind [string toupper $corner]" [sta::time_sta_ui $time]
  }
}
foreach key [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend summary [format "reports: cts %s arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $key $low $high \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
  puts [lindex $summary end]
}

# count cells and measure utilization
set counts {hold 0 clkbuf 0 delaybuf 0 other 0}
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set prefix ""
  regexp {^([a-z]+)} [$inst getName] -> prefix
  dict incr counts [expr {$prefix in {hold clkbuf delaybuf} ? $prefix : "other"}]
  set std_area [expr {$std_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
lappend summary [format "reports: cts %d cells, %d clock buffers, %d hold buffers, cell area %.0f um2, %.1f%% of the rows" $cells \
  [expr {[dict get $counts clkbuf] + [dict get $counts delaybuf]}] [dict get $counts hold] $std_area [expr {100.0 * $std_area / $row_area}]]
puts [lindex $summary end]
set handle [open $report_dir/cts.txt w]
puts $handle [join $summary \n]
close $handle
