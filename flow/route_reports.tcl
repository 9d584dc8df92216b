# Routed reports

# Report both modes at both corners. Shift is read after func, which it
# overrides entirely; its port reference register may differ by a few ps
# from a session of its own.
set summary {}
foreach mode {func shift} {
  read_constraints $mode
  set prefix $report_dir/${report_stage}_$mode
  report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded -digits 1 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  foreach scene {ss ff} {
    set corner [sta::find_scene $scene]
    lappend summary [format "reports: $report_stage %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode [string toupper $scene] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
    puts [lindex $summary end]
  }
}

# report register and SRAM clock arrival
report_clock_latency -scenes ss > $report_dir/${report_stage}_clock.rpt
report_clock_latency -scenes ff >> $report_dir/${report_stage}_clock.rpt
set arrivals {}
foreach {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  set kind [expr {[[[sta::sta_to_db_pin $pin] getInst] isBlock] ? "SRAM" : "register"}]
  dict for {corner time} $corners {
    dict lappend arrivals "$kind [string toupper $corner]" [sta::time_sta_ui $time]
  }
}
foreach key [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend summary [format "reports: $report_stage %s arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $key $low $high \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
  puts [lindex $summary end]
}

# Count the router's violations. The router's log gives the wire length,
# since dbWire getLength returns no number in this OpenROAD.
lappend summary [format "reports: $report_stage %d router violations" $violations]
puts [lindex $summary end]

# count cells and measure utilization
set counts {hold 0 clkbuf 0 delaybuf 0 fill 0 other 0}
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set prefix ""
  regexp {^([a-z]+)} [$inst getName] -> prefix
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    dict incr counts fill
    continue
  }
  dict incr counts [expr {$prefix in {hold clkbuf delaybuf} ? $prefix : "other"}]
  set std_area [expr {$std_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts fill]}]
lappend summary [format "reports: $report_stage %d cells, %d clock buffers, %d hold buffers, %d fill, cell area %.0f um2, %.1f%% of the rows" \
  $cells [expr {[dict get $counts clkbuf] + [dict get $counts delaybuf]}] [dict get $counts hold] [dict get $counts fill] \
  $std_area [expr {100.0 * $std_area / $row_area}]]
puts [lindex $summary end]
set handle [open $report_dir/$report_stage.txt w]
puts $handle [join $summary \n]
close $handle
