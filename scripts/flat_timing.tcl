# Flat timing

# Usage: sta -no_init -exit -threads 2 scripts/flat_timing.tcl, with in the
# environment CORNER (SS or FF), TOP_NETLIST, SLICE_NETLIST, TOP_SPEF,
# SLICE_SPEF and OUT, the summary file. SKIP_SPEF names a slice instance
# whose SPEF is left out, for the bad run only.

set ::env(DESIGN) tre_top
source flow/settings.tcl
set corner $::env(CORNER)
set slice_pattern u_slice*
set summary {}
set failures 0

proc note {line} {
  puts "flat_timing: $line"
  lappend ::summary $line
}

proc input {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] does not exist"
  }
  return $::env($name)
}

# Run a command and return what it printed.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$command: $message"
  }
  return $text
}

# Return the worst path of one kind through the slice boundary. Its slack
# property is already in the user's time unit (ps).
proc boundary_path {kind} {
  set ends [find_timing_paths -path_delay $kind -through [get_pins $::slice_pattern/*] -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no $kind path crosses a slice boundary"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  return [list $slack $from $to]
}

proc analyse {} {
  global corner

  # read Liberty of one corner and both netlists
  foreach path [concat [kit_liberty $corner $::vt_flavours] $::macro_libs] {
    read_liberty $path
  }
  read_verilog [input TOP_NETLIST]
  read_verilog [input SLICE_NETLIST]
  link_design -no_black_boxes tre_top
  set slices [lsort -dictionary [lmap cell [get_cells $::slice_pattern] {get_full_name $cell}]]
  if {[llength $slices] != 8} {
    error "found [llength $slices] slice instances, expected 8"
  }
  note "linked tre_top flat with [llength $slices] slices at $corner"

  # read the top's parasitics, and the slice's once for each instance
  read_spef [input TOP_SPEF]
  set skipped [expr {[info exists ::env(SKIP_SPEF)] ? $::env(SKIP_SPEF) : ""}]
  foreach slice $slices {
    if {$slice eq $skipped} {
      puts "flat_timing: leaving out the SPEF of $slice"
      continue
    }
    read_spef -path $slice [input SLICE_SPEF]
  }

  # Every driver with a load has parasitics, in the top and in each slice.
  # Drivers of dangling nets (dummy clock loads, unread SRAM outputs,
  # unused inputs) are listed as unannotated too, and are left out.
  set report [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $report]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set section ""
  set missing {}
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    set owner [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
    dict incr missing $owner
  }
  if {[dict size $missing]} {
    error "drivers with loads but no parasitics: [join [lmap {owner count} $missing {format "%s %d" $owner $count}] {, }]"
  }
  note "parasitics on every driver with a load, in the top and in [llength $slices] slices"

  foreach mode {func shift} {

    # Read the constraints of one mode. The second read replaces every
    # clock, delay and case value that the first set.
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    set log [captured {read_sdc constraints/tre_top.sdc}]
    set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
    if {[llength $misses]} {
      error "constraints/tre_top.sdc names objects that do not exist: [join $misses {; }]"
    }
    set_propagated_clock [all_clocks]

    # whole design
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

    # paths through a slice boundary
    lassign [boundary_path max] setup_cross setup_from setup_to
    lassign [boundary_path min] hold_cross hold_from hold_to

    set verdict ok
    foreach slack [list $setup_wns $hold_wns $setup_cross $hold_cross] {
      if {$slack < 0} {
        set verdict FAIL
      }
    }
    if {$verdict eq "FAIL"} {
      incr ::failures
    }
    note [format "%-4s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $verdict $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]
    note [format "     %s %s across slices: setup %.1f ps from %s to %s" $corner $mode $setup_cross $setup_from $setup_to]
    note [format "     %s %s across slices: hold %.1f ps from %s to %s" $corner $mode $hold_cross $hold_from $hold_to]
    set prefix [file rootname $::env(OUT)]_$mode
    report_checks -path_delay max -through [get_pins $::slice_pattern/*] -format full_clock_expanded -digits 1 > $prefix.setup.rpt
    report_checks -path_delay min -through [get_pins $::slice_pattern/*] -format full_clock_expanded -digits 1 > $prefix.hold.rpt
  }
}

if {![info exists ::env(OUT)]} {
  puts "flat_timing: FAIL OUT is not given"
  exit 1
}
file mkdir [file dirname $::env(OUT)]
set failed [catch analyse message]
if {$failed} {
  note "FAIL $corner: $message"
  incr failures
}
set handle [open $::env(OUT) w]
puts $handle [join $summary \n]
close $handle
if {$failures} {
  puts "flat_timing: FAIL at $corner, see $::env(OUT)"
  exit 1
}
puts "flat_timing: PASS at $corner"
