# Global-route trial on a slice clock-tree database: one variant a session.
# Usage: VARIANT=res OUT=dir CTS_ODB=build/tre_slice/cts.odb BUILD_DIR=dir
# openroad -no_init -exit scripts/grt_trial.tcl. The variant name selects
# "ndr" (keep the double-spacing rule on upper tree nets), "m5" (clock
# layers M5 and up), "res" (-resistance_aware), "crit" (20% critical nets).
# It prints slack, clock arrival and four upper clock nets, and repairs
# nothing.
set stage_name grt
source flow/common.tcl
set variant $::env(VARIANT)
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] { read_lef $path }
define_corners ss ff
foreach corner {ss ff} {
  foreach path [concat [kit_liberty [string toupper $corner] $vt_flavours] $macro_libs] { read_liberty -corner $corner $path }
}
read_db $::env(CTS_ODB)
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set clk_layers $clock_min_route_layer-$max_route_layer
if {[string match *m5* $variant]} { set clk_layers M5-$max_route_layer }
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clk_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment
set kept 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    if {[string match *ndr* $variant] && ![string match *leaf* [$net getName]]} { incr kept; continue }
    $net setNonDefaultRule NULL
  }
}
puts "exp: $variant: NDR kept on $kept nets, clock layers $clk_layers"
set args {}
if {[string match *res* $variant]} { lappend args -resistance_aware }
if {[string match *crit* $variant]} { lappend args -critical_nets_percentage 20 }
set t0 [clock seconds]
global_route -congestion_report_file $::env(OUT)/cong.rpt {*}$args
puts "exp: $variant: global route [expr {[clock seconds]-$t0}] s"
estimate_parasitics -global_routing
foreach scene {ss ff} {
  set c [sta::find_scene $scene]
  puts [format "exp: %s %s: setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f" $variant $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $c max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $c max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $c min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $c min]]]
}
set arrivals {}
foreach {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  set kind [expr {[[[sta::sta_to_db_pin $pin] getInst] isBlock] ? "SRAM" : "register"}]
  dict lappend arrivals $kind [sta::time_sta_ui [dict get $corners ss]]
}
foreach key [lsort [dict keys $arrivals]] {
  set t [dict get $arrivals $key]
  puts [format "exp: %s %s SS arrival %.1f to %.1f mean %.1f" $variant $key [tcl::mathfunc::min {*}$t] [tcl::mathfunc::max {*}$t] [expr {[tcl::mathop::+ {*}$t]/[llength $t]}]]
}
foreach name {clknet_0_g_way\[3\].u_way.entry_clk clknet_1_1_0_core_clk_regs clknet_2_2_0_g_way\[3\].u_way.entry_clk clknet_0_u_template_table.result_clk} {
  report_net -digits 1 $name
}
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1 -group_path_count 3 > $::env(OUT)/setup.rpt
