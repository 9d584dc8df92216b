# Top clock tree

set stage_name cts
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl

# read kit views at SS and FF
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
  read_lef $path
}
read_lef $slice_lef
define_corners ss ff
foreach corner {ss ff} {
  foreach path [concat [kit_liberty [string toupper $corner] $vt_flavours] $macro_libs] {
    read_liberty -corner $corner $path
  }
}

# Read the slice's timing views where they exist. Without them the paths
# through the slices are not timed and their clock latency is not known.
set slice_timed [expr {[file exists $slice_lib] && [file exists $slice_lib_ff]}]
if {$slice_timed} {
  read_liberty -corner ss $slice_lib
  read_liberty -corner ff $slice_lib_ff
  puts "cts: slice timing from $slice_lib and $slice_lib_ff"
} else {
  puts "cts: no slice timing views at $slice_lib and $slice_lib_ff, paths through the slices are not timed"
}
read_db $build_dir/place.odb
puts "cts: read $build_dir/place.odb at SS and FF"
read_constraints func
set block [ord::get_db_block]

# wire models and layers
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$top_route_layer -clock $clock_min_route_layer-$top_route_layer
set_dont_use $dont_use

# slack per corner, in ps
proc report_corners {step mode} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "cts: %s, %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $step $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# build the trees
puts "cts: clock tree"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# count tree buffers
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr tree_buffers
  }
}
puts "cts: $tree_buffers tree buffers"

# register latency per clock and corner
foreach clock {core_clk fab_clk} {
  set latencies [dict get [::clock_arrival::latencies] $clock]
  foreach corner {ss ff} {
    set values {}
    foreach {pin corners} $latencies {
      lappend values [sta::time_sta_ui [dict get $corners $corner]]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set register_mean $clock $corner $mean
    puts [format "cts: %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}
foreach corner {ss ff} {
  puts "cts: skew at $corner"
  report_clock_skew -setup -scenes $corner -digits 1
}

# Compare the slices with the spine registers. A slice's registers are
# clocked its internal latency after its pin; until the slice views give
# that latency, the offset holds only the top's part.
proc slice_offsets {} {
  sta::worst_slack_cmd max
  set offsets {}
  foreach slice [get_cells -filter "ref_name == $::slice_master"] {
    set pin [get_pins [get_full_name $slice]/core_clk]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    set ss_time [sta::time_sta_ui [dict get $arrival ss]]
    set ff_time [sta::time_sta_ui [dict get $arrival ff]]
    set offset [expr {$ss_time + $::slice_clock_latency - [dict get $::register_mean core_clk ss]}]
    dict set offsets [get_full_name $slice] $offset
    puts [format "cts: %s at %.1f ps SS, %.1f ps FF, its registers %+.1f ps from the spine's mean at SS" \
      [get_full_name $pin] $ss_time $ff_time $offset]
  }
  return $offsets
}
set offsets [slice_offsets]

# Delay the clock of a slice that is early by more than the limit, a tree
# buffer at a time in front of its pin.
if {$slice_timed} {
  set master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
  for {set round 1} {$round <= 6} {incr round} {
    set added 0
    dict for {slice offset} $offsets {
      if {$offset >= -$slice_offset_limit} {
        continue
      }
      set iterm [[$block findInst $slice] findITerm core_clk]
      set net [$iterm getNet]
      set name "slice_delay_${round}_[regsub -all {[^A-Za-z0-9]} $slice _]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
    if {!$added} {
      break
    }
    estimate_parasitics -placement
    puts "cts: round $round, $added slices delayed by a buffer"
    set offsets [slice_offsets]
  }
}
set worst_offset [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
if {$slice_timed && $worst_offset > $slice_offset_limit} {
  error [format "cts: slice registers up to %.1f ps off the spine's, above %d ps" $worst_offset $slice_offset_limit]
}
puts [format "cts: slices up to %.1f ps off the spine's registers, with %.1f ps of slice latency" $worst_offset $slice_clock_latency]

# time against the built tree
read_mode func
report_corners "after clock tree" func

# repair setup, then hold at both corners
puts "cts: repair setup"
repair_timing -setup -setup_margin $setup_margin -max_passes 10
report_corners "after setup repair" func
puts "cts: repair hold"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
report_corners "after hold repair" func

# Repair hold in shift mode too. Its 10 ns period leaves room for the hold
# buffers at the ingress inputs that functional setup refused, and scan mode
# opens reset paths of its own.
read_mode shift
report_corners "after hold repair" shift
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
report_corners "after shift hold repair" shift
read_mode func

# legalize
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supply
if {$slice_timed} {
  check_top_constraints func
} else {
  puts "cts: constraint check left out, since the slices have no timing model"
}

# final timing, both modes
report_corners placed func
report_checks -path_delay max -group_path_count 5 -format end
read_mode shift
if {$slice_timed} {
  check_top_constraints shift
}
report_corners placed shift
report_checks -path_delay max -group_path_count 5 -format end

write_db $build_dir/cts.odb
puts "cts: wrote $build_dir/cts.odb"
