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

  # Drive a trunk of more than one buffer from one buffer at the port. The
  # port's own driver, across the die, slowed the trunk's inputs to 1.3 ns.
  set ports [$net getBTerms]
  if {[llength $loads] > 1 && [llength $ports]} {
    incr level
    incr buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_trunk_buffer] "${net_name}_buffer_${level}_$buffers"]
    set output [odb::dbNet_create $block "${net_name}_tree_${level}_$buffers"]
    [$buffer findITerm Y] connect $output
    foreach load $loads {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    [$buffer findITerm A] connect $net
    lassign [port_location [lindex $ports 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "$::stage_name: $net_name drives $total pins through $buffers buffers in $level levels"
}

# find a port's pin location, in DBU
proc port_location {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "$::stage_name: port [$bterm getName] has no pin"
}

# Put a buffer between each input port and the logic or hardened block that
# it feeds, beside its pin. Ports that feed only registers, clocks and the
# named nets stay as they are. A port into a block pin needs the buffer too,
# since sign-off's port check found 13 scan inputs driving slice pins
# directly (sign-off run signoff-top-2).
proc buffer_logic_inputs {skip} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_buffer]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getName] in $skip} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[$cell isBlock] || ![regexp $::register_pattern [$cell getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $master "input_buffer_$count"]
    set output [odb::dbNet_create $block "input_[regsub -all {[^A-Za-z0-9_]} $name _]_buffered"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [port_location $bterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "$::stage_name: $count input ports buffered ahead of logic"
}
