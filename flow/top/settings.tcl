# Top flow settings

if {$design ne "tre_top"} {
  error "top settings read for $design: run the top stages with DESIGN=tre_top"
}

# slice views
set slice_master tre_slice
set slice_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : "build/tre_slice/views/tre_slice.lef"}]
set slice_lib [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : "build/tre_slice/views/tre_slice_ss.lib"}]
set slice_gds [expr {[info exists ::env(SLICE_GDS)] ? $::env(SLICE_GDS) : "build/tre_slice/final.gds"}]

# netlist into the floorplan
set netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$build_dir/synth.v"}]

# floorplan
set top_die_margin 1.08
set edge_clearance 2.16
set channel_width 6.0
set spine_height 40.0
set strip_width 28.0
set keepout_size 25.0
set keepout_gap 5.0
set top_pin_layers_horizontal {M4 M6}
set top_pin_layers_vertical {M5 M7}
set pin_length 0.5

# Half a channel of row halo takes the channel rows out whole, and a halo of
# the die margin does the same for the rows along the die edge.
set row_halo_x [expr {$channel_width / 2}]
set row_halo_y $top_die_margin

# Space the V6 and V8 cuts wider than pdngen packs them, which the deck's
# via spacing rules fail.
set v6_cut_pitch 0.078

# The spine's M5 straps stop this far, in um, short of the east strip. Each
# strap pair's via stacks down to the rails take M4 tracks at every row,
# and the last two pairs stood where the spine's whole flow into the strip
# crosses (run top-r6); the rails there are fed from the pairs either side.
set spine_strap_gap 10.8
set v8_cut_pitch 0.114

# M7 straps every two slice strap pitches. The M8 and M9 mesh puts three or
# four straps of each net under every 16 um pad.
set top_strap_width 0.544
set top_strap_pitch [expr {2 * $strap_pitch}]
set mesh_width 1.2
set mesh_pitch 5.0
set bump_pitch 50.0
set pad_size 16.0

# placement
set top_place_density 0.55

# routing
set top_route_layer M7

# clock tree
# The slice's internal core_clk insertion delay at SS, in ps, is added to
# its pin's arrival to compare its registers with the spine's. It is the
# largest max_clock_tree_path value of the slice's SS view, and 0 without
# the view; with the view read, an offset above the limit stops the stage.
set slice_clock_latency 0
if {[file exists $slice_lib]} {
  set handle [open $slice_lib]
  set text [read $handle]
  close $handle
  set start [string first "max_clock_tree_path" $text]
  if {$start < 0 || ![regexp -start $start {values\s*\(\s*"([^"]+)"} $text -> values]
      || ![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
    error "$slice_lib has no max_clock_tree_path values or no time unit"
  }
  set slice_clock_latency [tcl::mathfunc::max {*}[split [string map {" " ""} $values] ,]]
  if {$unit eq "ns"} {
    set slice_clock_latency [expr {$slice_clock_latency * 1000.0}]
  }
}
set slice_lib_ff [string map {_ss.lib _ff.lib} $slice_lib]
set slice_offset_limit 20

# global route. The horizontal layers are derated less than the vertical
# ones: every wire from the slices' pins to the merge crosses into the
# east strip within the spine's 40 um, and the second global route of run
# top-r6's repair stage left 87 edges over there at 25% on every layer.
# The same placement routed with 15% on M2, M4 and M6 and the spine's last
# two M5 strap pairs left out (below) had no overflow and no detour, and
# read setup -9.5 ps and hold -9.3 ps at SS.
set top_layer_adjustments {M2 0.15 M3 0.25 M4 0.15 M5 0.25 M6 0.15 M7 0.25}
set grt_congestion_iterations 50
