# Top timing at one corner

# One mode and one corner a session, as sign-off reads them: the kit at
# CORNER (SS or FF), the database of STAGE with its SPEF where there is one,
# then the constraints of MODE with the built tree. With IDEAL_CLOCKS=1
# the constraints are read as before the tree, which must fail.
set stage_name timing
set ::env(DESIGN) tre_top
source flow/common.tcl
source flow/top/settings.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]

# read the kit, the slice and the database at one corner
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
  read_lef $path
}
read_lef $slice_lef
foreach path [concat [kit_liberty $corner $vt_flavours] $macro_libs] {
  read_liberty $path
}
set slice_view [string map [list _ss.lib _[string tolower $corner].lib] $slice_lib]
if {[file exists $slice_view]} {
  read_liberty $slice_view
  puts "timing: slice timing from $slice_view"
} else {
  puts "timing: no slice timing view at $slice_view, paths through the slices are not timed"
}
read_db $build_dir/$stage.odb
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
  puts "timing: read $build_dir/$stage.odb and $stage.spef at $corner"
} else {
  estimate_parasitics -placement
  puts "timing: read $build_dir/$stage.odb at $corner, placement parasitics"
}

# read the constraints once the parasitics are in
if {!$ideal} {
  set ::clock_tree_built 1
}
read_constraints $mode

# Fail where a clock is ideal or a port budget counts from the clock edge
# and not from the registers' mean arrival.
set problems {}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    lappend problems "[get_name $clock] is ideal"
  }
}
foreach clock {core_clk fab_clk} {
  if {![llength [array names ::clock_arrival::chosen $clock,*]]} {
    lappend problems "no port budget of $clock counts from a register"
  }
}
if {[llength $problems]} {
  puts "timing: FAIL [join $problems {; }]"
  exit 1
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "timing: port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}

# report
puts [format "timing: %s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay [expr {$corner eq "FF" ? "min" : "max"}] -format full_clock_expanded -digits 1
