# Final slice database

set stage_name final
source flow/common.tcl

# read kit views at SS and FF, the repaired slice and its extracted wires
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
read_db $build_dir/eco.odb
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/eco.spef
}
puts "final: read $build_dir/eco.odb and eco.spef at SS and FF"
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set_dont_use $dont_use

# worst setup at SS, worst hold at SS and FF in one mode, in ps
proc mode_slack {mode} {
  read_constraints $mode
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $ss max]] \
    [sta::time_sta_ui [tcl::mathfunc::min [sta::worst_slack_scene $ss min] [sta::worst_slack_scene $ff min]]]]
}

# Swap flavours on the routed wires. The kit's L, R and SL twins of a cell
# differ only in their implant layers, so a swap keeps every pin shape and
# wire. The resizer also offers a delay cell's buffer twin as a swap,
# which would take out hold delay: the delay cells and the tree are held.
set held {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match HB* $name] || [regexp {^(clkbuf|clkload)} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
lassign [mode_slack shift] - shift_hold
lassign [mode_slack func] setup hold
puts [format "final: routed, setup WNS %.1f ps at SS, hold WNS %.1f ps (func), %.1f ps (shift)" $setup $hold $shift_hold]
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -max_passes 10
set swaps {}
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    regsub {_ASAP7_75t_[A-Z]+$} $old {} old_base
    regsub {_ASAP7_75t_[A-Z]+$} $new {} new_base
    if {$old_base ne $new_base} {
      error "final: the flavour swap changed [$inst getName] from $old to $new"
    }
    dict set swaps [$inst getName] $old
  }
}
lassign [mode_slack shift] - new_shift_hold
lassign [mode_slack func] new_setup new_hold
puts [format "final: %d flavours swapped, setup WNS %.1f ps at SS, hold WNS %.1f ps (func), %.1f ps (shift)" \
  [dict size $swaps] $new_setup $new_hold $new_shift_hold]

# A swap that costs hold below zero, or setup, is taken back whole.
if {$new_setup < $setup || ($new_hold < min($hold, 0.0)) || ($new_shift_hold < min($shift_hold, 0.0))} {
  dict for {name old} $swaps {
    replace_cell $name $old
  }
  lassign [mode_slack shift] - new_shift_hold
  lassign [mode_slack func] new_setup new_hold
  puts [format "final: swaps taken back, setup WNS %.1f ps at SS, hold WNS %.1f ps (func), %.1f ps (shift)" \
    $new_setup $new_hold $new_shift_hold]
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# Rename each net that shares its name with an instance. The clock tree
# stage names an SRAM's leaf buffer and its output net alike, and a Verilog
# netlist cannot declare both.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: renamed $renamed nets named like an instance"

# write the database, DEF and parasitics for stream-out and views
write_db $build_dir/final.odb
write_def $build_dir/final.def
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
puts "final: wrote $build_dir/final.odb, final.def and final.spef"
