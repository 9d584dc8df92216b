# Shared stage steps

source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212

# read kit views at SS
proc read_kit {} {
  read_lef $::tech_lef
  foreach path $::cell_lefs {
    read_lef $path
  }
  foreach path $::macro_lefs {
    read_lef $path
  }
  foreach path [kit_liberty SS $::vt_flavours] {
    read_liberty $path
  }
  foreach path $::macro_libs {
    read_liberty $path
  }
}

# read an earlier stage
proc load_stage {stage} {
  read_kit
  read_db $::build_dir/$stage.odb
  puts "$::stage_name: read $::build_dir/$stage.odb"
}

# Read the constraints of one mode. A name that matches nothing only warns
# in OpenSTA, so the warnings are caught and turned into an error.
proc read_constraints {mode} {
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  tee -variable log "read_sdc $::sdc_file"
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
  if {[llength $misses]} {
    error "$::stage_name: $::sdc_file names objects that do not exist: [join $misses {; }]"
  }
  puts "$::stage_name: read $::sdc_file in $mode mode"
}

# print setup slack
proc report_slack {step} {
  estimate_parasitics -placement
  puts [format "$::stage_name: %s: WNS %.1f ps, TNS %.1f ps" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# fail on incomplete constraints
proc check_constraints {mode} {
  tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -multiple_clock -generated_clocks}
  if {[string trim $log] ne ""} {
    error "$::stage_name: check_setup in $mode mode is not clean"
  }
  puts "$::stage_name: check_setup clean in $mode mode"
}

# fail on illegal macro placement
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set origin [$row getOrigin]
  set boxes {}
  set errors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend errors "$name is turned ([$inst getOrient])"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {($x - [lindex $origin 0]) % $site_width || ($y - [lindex $origin 1]) % $row_height} {
      lappend errors "$name is off the site grid"
    }
    foreach {other other_box} $boxes {
      if {$x < [$other_box xMax] && [$box xMax] > [$other_box xMin] && $y < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $errors]} {
    error "$::stage_name: illegal macro placement: [join $errors {; }]"
  }
  puts "$::stage_name: [expr {[llength $boxes] / 2}] macros legal"
}

# fail on unconnected supply pins
proc check_supply {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "$::stage_name: [llength $open] supply pins without a net, first [lindex $open 0]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "$::stage_name: every supply pin connected"
}

# Repair hold in both modes with the kit's delay cells, which are kept out
# of every other repair, and leave the functional mode read. The top passes
# its own reader, which also sets the slice views' derate.
proc repair_hold_both_modes {{reader read_constraints}} {
  unset_dont_use [get_lib_cells */$::hold_cells]
  foreach mode {func shift} {
    $reader $mode
    repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin -max_buffer_percent $::hold_buffer_percent
  }
  set_dont_use [get_lib_cells */$::hold_cells]
  $reader func
}

# Repair slew, capacitance and wire length with the test controls free,
# since repair leaves a net under case analysis alone: the slice's scan_en
# tree kept inputs at up to 998 ps of slew at SS (run slice-r11). Reading
# the mode's constraints again holds them once more.
proc repair_design_free {mode args} {
  set controls [get_ports -quiet {scan_en scan_mode}]
  unset_case_analysis $controls
  puts "$::stage_name: [join [lmap port $controls {get_full_name $port}] { and }] free for repair"
  repair_design {*}$args
  read_constraints $mode
}
