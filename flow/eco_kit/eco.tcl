# Kit update ECO

set stage_name kit_eco
source flow/common.tcl
source $::env(KIT_DIR)/kit.tcl
source flow/eco_steps.tcl
source flow/eco_checks.tcl

# A round starts from the frozen copy or from the round before it.
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "frozen"}]
set result [expr {[info exists ::env(ECO_RESULT)] ? $::env(ECO_RESULT) : "final"}]
set report_dir $build_dir/reports/$result
file mkdir $report_dir

# read kit views at SS and FF
if {$design eq "tre_top"} {
  source flow/top/settings.tcl
  source flow/top/corners.tcl
  read_corners
  set top_layer $top_route_layer
} else {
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
  set top_layer $max_route_layer
}

# read the start and its wires under the release's rules
read_db $build_dir/$start.odb
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$start.spef
}
puts "kit_eco: read $build_dir/$start.odb and $start.spef at SS and FF"
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func

# set the release's wire models and bar its cells
source $kit_setrc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$top_layer -clock $clock_min_route_layer-$top_layer
if {$design eq "tre_top"} {
  foreach {layer adjustment} $top_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
} else {
  set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment
}
set_dont_use $dont_use
set_dont_use [get_lib_cells -quiet [lmap name $kit_banned {string cat */ $name}]]
puts "kit_eco: [llength $kit_banned] cells of the release barred from repair"

# print setup slack at SS and hold slack at SS and FF
proc print_slack {step} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  puts [format "kit_eco: %s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at SS, %.1f ps at FF" $step \
    [sta::time_sta_ui [sta::worst_slack_scene $ss max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $ss min]] [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
}
print_slack "$start, release wires"

# count the barred cells
set barred_masters {}
foreach name $kit_banned {
  dict set barred_masters $name 1
}
set barred {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $barred_masters $master]} {
    lappend barred $inst
    puts "kit_eco: barred [$inst getName] $master"
  }
}
puts "kit_eco: [llength $barred] barred cells in $start.odb"
foreach inst $barred {
  set master [[$inst getMaster] getName]
  if {![dict exists $kit_twins $master]} {
    error "kit_eco: [$inst getName] is $master, which has no twin of the same function"
  }
}

# Swap the cells whose twin has the same footprint before the nets are
# noted, since their wires serve the twin unchanged.
set db [ord::get_db]
set in_place 0
foreach inst $barred {
  set master [[$inst getMaster] getName]
  if {$master in $kit_same_footprint} {
    $inst swapMaster [$db findMaster [dict get $kit_twins $master]]
    incr in_place
  }
}

# take out the fill, note each net's pins and where they lie, to find the
# nets that the swaps, repair and legalization touch, and hold the tree
# buffers
remove_fillers
set before [net_pins]
set masters [hold_tree]

# swap the cells whose twin is drawn otherwise
set redrawn 0
foreach inst $barred {
  set master [[$inst getMaster] getName]
  if {[dict exists $barred_masters $master]} {
    $inst swapMaster [$db findMaster [dict get $kit_twins $master]]
    incr redrawn
  }
}
puts "kit_eco: swapped $in_place cells for a twin of the same footprint, $redrawn for one drawn otherwise"
print_slack "swapped"

# Repair slew and setup at SS, then hold at SS and FF in both modes with
# the kit's delay cells, and setup once more. Shift mode holds scan_en
# high, so only there do the scan paths get their hold buffers.
global_route -start_incremental
repair_design
# In run kit-eco-3 on run slice-r15, repair_design found three of the
# slew misses that the release's wires bring (two nets 0.2 to 6.5 ps over
# at SS) and mended none, so the drivers of the pins still over the limit
# on the extracted wires are sized up one step.
puts "kit_eco: [size_slew_drivers] slew drivers sized up"
repair_timing -setup -setup_margin $setup_margin -max_passes 10
print_slack "setup repaired"
unset_dont_use [get_lib_cells */$hold_cells]
foreach mode {func shift} {
  read_constraints $mode
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
}
set_dont_use [get_lib_cells */$hold_cells]
read_constraints func
repair_timing -setup -setup_margin $setup_margin -max_passes 10
print_slack "repaired"

# Legalize only new and resized cells; the others keep their place and
# wires. Then take the wires off every net whose pins changed or moved.
legalize_changed $masters
set touched [take_off_changed $before [net_pins]]
puts "kit_eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $touched nets touched"
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/kit_eco_congestion.rpt
guide_bare_nets $report_dir/kit_eco_congestion_bare.rpt
keep_unrouted_guides

# fill the rows
filler_placement $fill_cells
check_placement
global_connect
check_supply

# The frozen copy carries no guides, so a net that must lose its wires
# later may have none kept (run kit-eco-5: a clock net that a router
# violation named). Such nets get a global route of their own; the others
# get their kept guides back. The ECO checks' route call uses this in place
# of their own reguide.
rename reguide reguide_kept
proc reguide {nets} {
  set kept {}
  foreach net $nets {
    if {[dict exists $::saved_guides [$net getName]]} {
      lappend kept $net
    }
  }
  reguide_kept $kept
  guide_bare_nets $::report_dir/kit_eco_congestion_bare.rpt
}

# Route the touched nets in detail. Where the router finds a pin without
# an access point (DRT-1231), often on a net that the ECO left alone, the
# wires of the nets of that pin's cell come off too and the route starts
# again. A round that changed no net keeps the route of the round before
# it, whose violations stand.
set kept_report $build_dir/reports/$start/kit_eco_drc.rpt
if {$touched == 0 && [file exists $kept_report]} {
  file copy -force $kept_report $report_dir/kit_eco_drc.rpt
  set handle [open $report_dir/kit_eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
  puts "kit_eco: no net changed, the route of $start stands"
} else {
  set violations [route_changed $report_dir/kit_eco_drc.rpt 4 2]
}
puts "kit_eco: $violations router violations"
check_routed $build_dir/${result}_open.odb
check_placement
global_connect
check_supply
check_constraints func

# Rename each net that shares its name with an instance, as the final
# stage does, since a Verilog netlist cannot declare both.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "kit_eco: renamed $renamed nets named like an instance"

# stop on any barred cell that repair brought back
set left 0
foreach inst [$block getInsts] {
  if {[dict exists $barred_masters [[$inst getMaster] getName]]} {
    puts "kit_eco: [$inst getName] is still [[$inst getMaster] getName]"
    incr left
  }
}
if {$left} {
  error "kit_eco: $left barred cells in the ECO netlist"
}

# write the database, DEF and netlist without fill and taps
write_db $build_dir/$result.odb
write_def $build_dir/$result.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/$result.v
puts "kit_eco: wrote $build_dir/$result.odb, $result.def and $result.v"

# Extract each corner with its rules after writing, since extraction drops
# the router's patches. The next round, the views and the drop analysis
# read the SS file by the result's own name.
foreach corner {SS TT FF} {
  extract_parasitics -ext_model_file [dict get $kit_corner_rules $corner]
  write_spef $build_dir/${result}_$corner.spef
  puts "kit_eco: wrote $build_dir/${result}_$corner.spef"
}
file delete $build_dir/$result.spef
file link -hard $build_dir/$result.spef $build_dir/${result}_SS.spef
read_spef -corner ss $build_dir/${result}_SS.spef
read_spef -corner ff $build_dir/${result}_FF.spef

# report both modes at both corners
if {$design eq "tre_top"} {
  set summary {}
  foreach mode {func shift} {
    read_mode $mode
    report_corners "kit ECO" $mode
    report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report_dir/kit_eco_$mode.setup.rpt
    report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1 > $report_dir/kit_eco_$mode.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/kit_eco_$mode.drv.rpt
  }
} else {
  set report_stage kit_eco_$result
  source flow/route_reports.tcl
}
