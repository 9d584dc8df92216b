# Top constraints

# mode
if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "tre_top.sdc: unknown mode $mode, expected func or shift"
}

# core_clk
if {$mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  set_clock_uncertainty -setup 300 [get_clocks core_clk]
} else {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
}
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
if {$mode eq "shift"} {
  create_clock -name fab_clk -period 10000 [get_ports fab_clk]
  set_clock_uncertainty -setup 300 [get_clocks fab_clk]
} else {
  create_clock -name fab_clk -period 2500 [get_ports fab_clk]
  set_clock_uncertainty -setup 75 [get_clocks fab_clk]
}
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# test controls
if {$mode eq "shift"} {
  # Hold scan_en high in shift, so every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  # Hold scan_mode high in shift, so the reset synchronizers pass the reset pins.
  set_case_analysis 1 [get_ports scan_mode]
  # The kit's clock gate passes no rising edge in the timer while its test
  # enable is held at 1, which would leave every register behind a gate
  # unclocked. The gate is open in shift, and its clock arc is the same
  # with the test enable at 0, so the test enables are held at 0, and the
  # warning that this differs from scan_en is suppressed.
  suppress_msg 1521
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
} else {
  # Hold scan_en low in functional mode, so every flop takes its data input.
  set_case_analysis 0 [get_ports scan_en]
  # Hold scan_mode low in functional mode, so the resets come from the synchronizers.
  set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they get twice the cell derate. The
# top has none of its own, so this reaches them only when the slice netlists
# are read for flat timing.
foreach sram {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  set views [get_lib_cells -quiet */$sram]
  if {[llength $views]} {
    set_timing_derate -early -cell_delay 0.90 $views
    set_timing_derate -late -cell_delay 1.10 $views
  }
}

# The slice's timing views carry one arc for each output, taken from the
# slice's late analysis with its 1.05 derate. Early paths out of a slice
# therefore take 0.95 / 1.05 of that arc, which is what flat timing gives.
set slice_views [get_lib_cells -quiet */tre_slice]
if {[llength $slice_views]} {
  set_timing_derate -early -cell_delay [expr {0.95 / 1.05}] $slice_views
}

# port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# ingress and egress
set stream_inputs [get_ports {ing_valid ing_last ing_data* ing_meta* egr_ready}]
set stream_outputs [get_ports {ing_ready egr_valid egr_last egr_data* egr_meta*}]
set_input_delay {*}$core_outside -max 450 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 500 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AHB-Lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# scan chains, fabric chain last
set chains [llength [get_ports scan_in*]]
set fabric_chain [expr {$chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in [get_ports scan_in[$chain]]
  lappend core_scan_out [get_ports scan_out[$chain]]
}
set core_scan_delay [expr {0.3 * [get_property [get_clocks core_clk] period]}]
set fab_scan_delay [expr {0.3 * [get_property [get_clocks fab_clk] period]}]
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fab_outside -max $fab_scan_delay [get_ports scan_in[$fabric_chain]]
set_input_delay {*}$fab_outside -min 0 [get_ports scan_in[$fabric_chain]]
set_output_delay {*}$fab_outside -max $fab_scan_delay [get_ports scan_out[$fabric_chain]]
set_output_delay {*}$fab_outside -min 0 [get_ports scan_out[$fabric_chain]]
if {$mode eq "func"} {
  # Cut the scan inputs in functional mode. scan_en is held low in every
  # functional mode, so no scan flop selects its scan input there, and the
  # bench asserts that scan_en stays low through every functional run.
  set_false_path -from [get_ports scan_in*]
  # Cut the scan outputs in functional mode. They are sampled only while
  # shifting, and with scan_en held low no functional run shifts.
  set_false_path -to [get_ports scan_out*]
}

# resets
set reset_pins [get_ports {core_rst_n fab_rst_n}]
# Give each reset pin a zero delay against its own clock edge, so that every
# input has one. It counts from the clock edge and not from the mean clock
# arrival, because the 1.0 ns bound below ignores clock latency and would
# otherwise be charged the tree's insertion delay once more.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
# Bound each reset pin to 1.0 ns. It is asserted asynchronously, reaches the
# synchronizers of both domains and, in scan mode, every register.
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
# Drop hold on the reset pins, since they switch asynchronously.
set_false_path -hold -from $reset_pins

# clock crossings
# Bound core to fabric crossings to 1.0 ns, which the status and counter
# snapshots and the reset copy need before the fabric side samples them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Drop hold on core to fabric crossings, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Bound fabric to core crossings to 1.0 ns, so that a command word settles
# before the core side sees its Gray pointer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Drop hold on fabric to core crossings, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
