# Buffer tree for a wide net

# split loads into compact groups
proc split_loads {loads} {
  if {[llength $loads] <= $::tree_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

# Drive the loads of a net through levels of buffers placed at the middle
# of each group. The resizer strings such nets into long chains instead.
proc buffer_tree {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y]
    }
  }
  set total [llength $loads]
  set level 0
  set buffers 0
  while {[llength $loads] > $::tree_fanout} {
    incr level
    set master [[ord::get_db] findMaster [expr {$level == 1 ? $::tree_leaf_buffer : $::tree_trunk_buffer}]]
    set next {}
    foreach group [split_loads $loads] {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      # Instance and net names differ, since a netlist reader rejects a
      # cell that shares its name with a wire.
      incr buffers
      set buffer [odb::dbInst_create $block $master "${net_name}_buffer_${level}_$buffers"]
      set output [odb::dbNet_create $block "${net_name}_tree_${level}_$buffers"]
      [$buffer findITerm Y] connect $output
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $output
      }
      set input [$buffer findITerm A]
      $input connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $input $x $y]
    }
    set loads $next
  }
  puts "$::stage_name: $net_name drives $total pins through $buffers buffers in $level levels"
}
