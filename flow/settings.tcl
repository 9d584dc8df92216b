# Flow settings

# design and build folder
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "tre_slice"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set sdc_file constraints/$design.sdc
file mkdir $build_dir

# kit views
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef [lindex [glob $kit_dir/lef/asap7_tech_1x_*.lef] 0]
set site asap7sc7p5t
set macro_names {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256}

# The first flavour gives the flops and ties. SLVT is held below a third of
# the cells, which the reports stage checks.
set vt_flavours {L R SL}
set vt_lib_tags {L LVT R RVT SL SLVT}
set slvt_limit_pct 32

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs [lindex [glob $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef] 0]
}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $kit_dir/lef/$name.lef
  lappend macro_libs $kit_dir/lib/NLDM/$name.lib
}

# Liberty of one corner (SS, TT or FF) for the given flavours. SIMPLE_RVT_FF
# comes in two releases, and the older one is taken, as in the platform's
# own list. The SRAMs have a typical view only, used at every corner.
proc kit_liberty {corner flavours} {
  set files {}
  foreach vt $flavours {
    set tag [dict get $::vt_lib_tags $vt]
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib*]]
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# cells kept out of mapping and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# synthesis
set flop_cell DFFHQNx1_ASAP7_75t_[lindex $vt_flavours 0]
set tie_high "TIEHIx1_ASAP7_75t_[lindex $vt_flavours 0] H"
set tie_low "TIELOx1_ASAP7_75t_[lindex $vt_flavours 0] L"
set synth_driver BUFx2_ASAP7_75t_[lindex $vt_flavours 0]
set synth_load_ff 3.9
set synth_delay_ps 760

# floorplan
set macro_halo 1.08
set die_margin_x 1.08
set die_margin_y 2.16
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# power grid
set rail_width 0.018
set strap_pitch 5.4

# Scan chains per clock domain. They take the scan ports that the RTL ties
# off, in this order.
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains [dict get {tre_slice {core_clk 3} tre_top {core_clk 6 fab_clk 1}} $design]
set scan_stripe 2.16
set sync_first_stage {*stage1*}

# placement
set place_density 0.62
set place_max_density 0.85
set tree_leaf_buffer BUFx4f_ASAP7_75t_[lindex $vt_flavours 0]
set tree_trunk_buffer BUFx12f_ASAP7_75t_[lindex $vt_flavours 0]
set tree_fanout 24
set port_buffer BUFx2_ASAP7_75t_[lindex $vt_flavours 0]
set register_pattern {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)}

# Clock tree on the first flavour. Clock wires are estimated as M5, which
# has about a third of the resistance of the platform's clock estimate.
set clock_flavour [lindex $vt_flavours 0]
set clock_buffers [list BUFx4_ASAP7_75t_$clock_flavour BUFx8_ASAP7_75t_$clock_flavour BUFx12_ASAP7_75t_$clock_flavour]
set clock_root_buffer BUFx12_ASAP7_75t_$clock_flavour
set clock_wire_layer M5
set clock_min_route_layer M4

# An SRAM's own leaf buffer, and a way's write gate, move up the tree only
# to buffers this near, in um.
set macro_clock_reach 25
set write_gate_reach 40

# Gated trees are balanced to the mean register latency of SS and FF,
# where a tree buffer takes about 20 ps; roots closer than this, in ps,
# stay as built.
set balance_threshold 10

# Scan flops are padded by this many sites while the placement is spread
# again, to leave room for hold buffers.
set flop_padding 5

# Timing repair after the tree, in ps. The hold margin is kept at the
# slice ports for the difference between flat and hierarchical timing.
# Hold buffers are the kit's delay cells, legalized up to 60 um away.
set setup_margin 10
set hold_margin 5

# The slice's routed repair aims higher on setup, since the route of every
# net that follows it moves the wires it was made on. In run slice-r9 the
# repair met +10.4 ps setup and +5.0 ps hold at FF, and the route left
# -105.2 ps and -23.1 ps; from the first global route to the first
# detailed route of the same cells the worst 400 endpoints lost 16 ps at
# the median and 60 to 110 ps at the worst, with 10% to 25% more wire
# capacitance on the worst paths' nets. Hold keeps the stages' margin: at
# 20 ps the repair of run slice-r10 put in 6,179 delay cells, and 218 of
# them could not be legalized.
set eco_setup_margin 50
set eco_hold_margin $hold_margin
set hold_buffer_percent 30
set hold_cells HB*xp67_ASAP7_75t_*
set hold_displacement {60 60}

# Routing. Placement judges congestion with a quarter of each layer held
# back; global routing holds back a tenth, with which it closed without
# overflow, against 8,760 edges over at a quarter.
set min_route_layer M2
set max_route_layer M6
set layer_adjustment 0.25
set route_layer_adjustment 0.1

# fill, every flavour
set fill_cells {}
foreach vt $vt_flavours {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
set extraction_rules $kit_dir/rcx_patterns.rules

# Stream-out. The platform has no layout of the SRAMs, which stay empty
# cells.
set klayout_tech $kit_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt $vt_flavours {
  lappend cell_gds [lindex [glob $kit_dir/gds/asap7sc7p5t_28_${vt}_*.gds] 0]
}
set empty_cells {fakeram* fakeregfile*}
