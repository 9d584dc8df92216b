# Routed timing repair

set stage_name eco
source flow/common.tcl
source flow/eco_steps.tcl

# read kit views at SS and FF, the routed slice and its extracted wires
read_routed route
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
report_corners "routed"

# take out the fill, and hold the tree buffers
remove_fillers
set before [net_pins]
set masters [hold_tree]

# Size up the drivers of the pins over the slew limit first, one step
# each, while the wires are freshly extracted. repair_design leaves scan
# flops alone, since they are closed to it, and a net that it buffers keeps
# its old wire until extraction, so it then sees misses that are gone. A
# second step in a row put a BUFx24 on a net of 77 loads, whose input then
# slowed its own driver.
global_route -start_incremental
puts "eco: [size_slew_drivers] slew drivers sized up"
report_corners "drivers sized"

# Repair slew with margin, since the new wires of buffered nets are only
# estimated here. Then setup, hold in both modes with the kit's delay
# cells, slew again for the delay cells, and setup once more. Shift mode
# holds scan_en high, so only there do the scan paths get their hold
# buffers.
set slew_margin 20
set cap_margin 20
# repeaters on long wires, as at the global-route stage
set max_wire_length 80
# The routed repair aims higher than the stages before it (settings).
set hold_margin $eco_hold_margin
repair_design_free func -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
report_corners "slew repaired"
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
report_corners "setup repaired"
repair_hold_both_modes
report_corners "hold repaired"
repair_design_free func -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
report_corners "setup repaired again"

# The last setup round undid part of the hold repair (-51.6 ps at FF in
# run slice-r8). A last hold round keeps the setup margin.
repair_hold_both_modes
report_corners "repaired"

# Legalize only new and resized cells; the others are locked, so that
# their wires stay.
legalize_changed $masters

# Route globally again the nets whose pins changed or moved. Then take the
# wires off every net and route them all in detail from the guides. This
# router routes every net that has a guide afresh, kept wire or not, so
# with only the changed nets' wires taken off the old wires stayed beside
# the new routes, and 3,114 violations remained after 20 passes.
set rerouted [take_off_changed $before [net_pins]]
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $rerouted nets changed"
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/eco_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route every net globally afresh. On the incremental guides, where the
# changed nets take what the old guides leave, the detailed route of run
# slice-r9 stalled near 2,900 violations after nine passes; the first
# route of the same placement, from fresh guides, ended at one.
puts "eco: global route of every net"
global_route -resistance_aware -congestion_report_file $report_dir/eco_congestion_full.rpt
estimate_parasitics -global_routing
report_corners "routed globally again"

# Repair once more on the fresh global routes, which the detailed route
# follows, and route again globally only the nets that this round
# changes. In run slice-r10 the fresh routes took one net of a placement
# buffer 120 um from its loads (place5759, 70 fF) onto wires that read
# -313.5 ps, after the repair had met +50.0 ps on the extracted ones, and
# the detailed route left -372.6 ps.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
repair_hold_both_modes
detailed_placement -max_displacement $hold_displacement
check_placement
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/eco_congestion_again.rpt
estimate_parasitics -global_routing
report_corners "repaired on the fresh global routes"

# fill and route in detail
filler_placement $fill_cells
check_placement
global_connect
check_supply
set detail_route_iterations 19
puts "eco: detailed route on $threads threads"
detailed_route -droute_end_iter $detail_route_iterations -output_drc $report_dir/eco_drc.rpt -verbose 1
set handle [open $report_dir/eco_drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "eco: $violations router violations"
check_placement
global_connect
check_supply
check_constraints func

write_db $build_dir/eco.odb
puts "eco: wrote $build_dir/eco.odb"

# extract and report as after routing
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/eco.spef
}
report_corners "routed again"
set report_stage eco
source flow/route_reports.tcl
