# Top corner views

# read kit and slice views at SS and FF
proc read_corners {} {
  read_lef $::tech_lef
  foreach path [concat $::cell_lefs $::macro_lefs] {
    read_lef $path
  }
  read_lef $::slice_lef
  define_corners ss ff
  foreach corner {ss ff} {
    foreach path [concat [kit_liberty [string toupper $corner] $::vt_flavours] $::macro_libs] {
      read_liberty -corner $corner $path
    }
  }
  set ::slice_timed [expr {[file exists $::slice_lib] && [file exists $::slice_lib_ff]}]
  if {$::slice_timed} {
    read_liberty -corner ss $::slice_lib
    read_liberty -corner ff $::slice_lib_ff
    puts "$::stage_name: slice timing from $::slice_lib and $::slice_lib_ff"
  } else {
    puts "$::stage_name: no slice timing views at $::slice_lib, paths through the slices are not timed"
  }
}

# Read the constraints of a mode once the parasitics are in place. The
# port budgets count from the register nearest the mean clock arrival,
# and that register is chosen while the SDC is read.
#
# A read adds to the constraints already read, so a mode read after the
# other keeps the other's exceptions: shift mode read after functional mode
# kept the cut scan ports, and hold on the scan input ports read -2.2 ps
# where a session of its own reads -120.5 ps (run top-r8). The functional
# mode's cuts are taken off first.
proc read_mode {mode} {
  set ::clock_tree_built 1
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  read_constraints $mode
}

# print slack of one mode at both corners, in ps
proc report_corners {step mode} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s, %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $::stage_name $step $mode \
      [string toupper $corner] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# route globally with the top's layer adjustments
proc route_globally {report} {
  foreach {layer adjustment} $::top_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  file delete $report
  tee -variable log "global_route -resistance_aware -congestion_iterations $::grt_congestion_iterations -congestion_report_file $report -allow_congestion -verbose"
  set overflow 0
  foreach line [split $log \n] {
    if {[regexp {^\s*Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {![regexp -line {^\s*Total\s} $log]} {
    error "$::stage_name: no total line in the global router's report"
  }
  puts "$::stage_name: global route overflow $overflow"
  return $overflow
}

# Check the constraints as check_constraints does, but let through the
# endpoints that are unconstrained in functional mode only because the
# scan inputs are cut there. Every other finding still stops the stage.
proc check_top_constraints {mode} {
  tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -multiple_clock -generated_clocks}
  set scan_inputs [lmap port [get_ports scan_in*] {get_full_name $port}]
  set section ""
  set findings {}
  set cut 0
  foreach line [split $log \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string match "  *" $line]} {
      set section $line
      if {![string match "*unconstrained endpoints*" $section]} {
        lappend findings $line
      }
      continue
    }
    set name [string trim $line]
    if {$mode eq "func" && [string match "*unconstrained endpoints*" $section]} {
      set starts [lmap start [get_fanin -to [get_pins $name] -startpoints_only -flat] {get_full_name $start}]
      set others [lmap start $starts {expr {$start in $scan_inputs ? [continue] : $start}}]
      if {[llength $starts] && ![llength $others]} {
        incr cut
        continue
      }
    }
    lappend findings "$section $name"
  }
  if {[llength $findings]} {
    foreach finding $findings {
      puts "$::stage_name: $finding"
    }
    error "$::stage_name: check_setup in $mode mode is not clean"
  }
  puts "$::stage_name: check_setup clean in $mode mode, $cut endpoints fed only by the cut scan inputs"
}
