# Slice constraints

# select mode
if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$SIGNOFF_MODE ni {func shift}} {
  error "tre_slice.sdc: SIGNOFF_MODE is func or shift, not $SIGNOFF_MODE"
}

# core_clk
if {$SIGNOFF_MODE eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  set_clock_uncertainty -setup 300 [get_clocks core_clk]
} else {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
}
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan_en high in shift mode, so that every scan flop takes its scan
# input, and low in functional mode, as the top holds it.
if {$SIGNOFF_MODE eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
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
  set_case_analysis 0 [get_ports scan_en]
}

# derate for variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]

# set port drive and load
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_load 5 $outputs

# Timing views are written without the driving cell, since
# write_timing_model would count it into every arc.
if {![info exists skip_driving_cell] || !$skip_driving_cell} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Both ends of every link are registered. The outside of each 1 ns link
# path, the spine register and wire, is given 550 ps, and the slice keeps
# 450 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 550 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 550 $outputs
set_output_delay {*}$outside -min 0 $outputs
