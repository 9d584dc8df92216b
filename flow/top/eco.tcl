# Top routed timing repair

set stage_name eco
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
set report_dir $build_dir/reports
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : $build_dir}]
file mkdir $report_dir $eco_dir

# read the routed top and its extracted wires at each corner
read_corners
read_db $build_dir/final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}
puts "eco: read $build_dir/final.odb and final.spef at SS and FF"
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

# Note each net's pins and where they lie, to find the nets that repair
# and legalization touch.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [$inst getName]/[[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# take out the fill, and hold the tree buffers
remove_fillers
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      lappend tree_cells [$iterm getInst]
    }
  }
}

# repair setup, hold with the kit's delay cells, and setup again
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_passes 10
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells */$hold_cells]
repair_timing -setup -setup_margin $setup_margin -max_passes 10
report_corners "repaired" func

# Legalize only new and resized cells; the others are locked, so that
# their wires stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $hold_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $tree_cells {
  $inst setDoNotTouch 0
}
check_placement

# route again every net whose pins changed or moved
set after [net_pins]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# fill and route the changed nets in detail
filler_placement $fill_cells
check_placement
global_connect
check_supply
puts "eco: detailed route on $threads threads"
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set handle [open $report_dir/eco_drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "eco: $violations router violations"
global_connect
check_supply

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $eco_dir/final.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/final.spef
puts "eco: wrote final.odb, final.def, final.v and final.spef in $eco_dir"

# report both modes at both corners with the new parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $eco_dir/final.spef
}
foreach mode {func shift} {
  read_mode $mode
  report_corners "after repair" $mode
  report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report_dir/eco_$mode.setup.rpt
  report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report_dir/eco_$mode.hold.rpt
}
