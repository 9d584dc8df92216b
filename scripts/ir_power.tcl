# Instance power at the workload

# Usage: openroad -no_init -exit scripts/ir_power.tcl, with in the environment
#   LEVEL     tre_slice or tre_top
#   ODB       the level's final database
#   SPEF      its parasitics
#   SAIF      the workload's activity (make ir-activity)
#   SCOPE     the level's instance in the activity file
#   OUT       power table, one instance a line: name, master, watts
#   CORNER    Liberty corner, TT by default
#   SLICE_LIB timing view of the slice (top only)
# Each instance's power comes from Liberty at the activity that the bench
# gave its pins, with extracted loads and the SDC's clocks. Macros keep the
# figure of their Liberty view here; ir_drop.tcl adds or sets their power.

set level $::env(LEVEL)
set ::env(DESIGN) $level
source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "TT"}]

proc stop {message} {
  puts "ir_power: FAIL $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not given"
  }
  if {![file exists $::env($name)]} {
    stop "$name $::env($name) does not exist"
  }
  return $::env($name)
}

# read Liberty, the database and the constraints
foreach path [concat [kit_liberty $corner $vt_flavours] $macro_libs] {
  read_liberty $path
}
if {$level eq "tre_top"} {
  read_liberty [input SLICE_LIB]
}
read_db [input ODB]
set ::clock_tree_built 1
set SIGNOFF_MODE func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef [input SPEF]
puts "ir_power: read $::env(ODB) and $::env(SPEF) at $corner, $sdc_file in func mode"

# annotate the workload's activity
set scope $::env(SCOPE)
read_saif -scope $scope [input SAIF]
tee -variable annotation {report_activity_annotation}
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
  stop "no annotation count in report_activity_annotation"
}
set pins [expr {$annotated + $missing}]
puts [format "ir_power: %d of %d pins (%.1f%%) annotated from %s in %s" $annotated $pins \
  [expr {100.0 * $annotated / $pins}] $scope $::env(SAIF)]
if {$annotated < 0.95 * $pins} {
  stop "the activity covers fewer than 95% of the pins"
}

# write each instance's power
set handle [open $::env(OUT) w]
set total 0.0
set count 0
foreach inst [get_cells *] {
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] end]
  puts $handle "[get_full_name $inst] [get_property $inst ref_name] $watts"
  set total [expr {$total + $watts}]
  incr count
}
close $handle
puts [format "ir_power: %d instances, %.2f mW, wrote %s" $count [expr {$total * 1e3}] $::env(OUT)]
