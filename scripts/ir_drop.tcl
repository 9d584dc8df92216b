# Static IR drop

# Usage: openroad -no_init -exit scripts/ir_drop.tcl, with in the environment
#   LEVEL          tre_slice or tre_top
#   ODB            the level's final database
#   POWER          its instance power at the workload (scripts/ir_power.tcl)
#   OUT            result file of this level
#   CORNER         Liberty corner of the supply, TT by default
#   TOP_ODB        the top's final database (slice only)
#   SLICE_FEED     vias (default) or pins (slice only)
#   SLICE_RESULT   the slice's result file (top only)
#   POWER_SOURCES  the bump feed points (top only)
# The slice is solved once for each of its instances in the top, fed where
# the top's V6 vias land on its M6 pins, and keeps the worst instance. The
# top applies the slice's power at every slice instance, adds the two drops
# per rail and judges the sum and each level's share.

set level $::env(LEVEL)
set ::env(DESIGN) $level
source flow/settings.tcl
set_thread_count $threads
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "TT"}]
set drop_limit_pct 3.0

proc stop {message} {
  puts "ir_drop: FAIL $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not given"
  }
  if {![file exists $::env($name)]} {
    stop "$name $::env($name) does not exist"
  }
  return $::env($name)
}

# Read a key = number table from one section of a limits file.
proc limits_table {path section} {
  set handle [open $path]
  set inside 0
  set table {}
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[regexp {^\[(.*)\]$} $line -> name]} {
      set inside [expr {$name eq $section}]
    } elseif {$inside && [regexp {^(\w+)\s*=\s*([0-9.]+)} $line -> key value]} {
      dict set table $key $value
    }
  }
  close $handle
  return $table
}

# Take the supply from the corner's Liberty, the voltage that the power
# table was computed at.
set liberty [lindex [kit_liberty $corner $vt_flavours] 0]
set handle [open $liberty rb]
if {[string match *.gz $liberty]} {
  zlib push gunzip $handle
}
set header [read $handle 20000]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> supply]} {
  stop "no nom_voltage in $liberty"
}
puts "ir_drop: $level supply $supply V at $corner"

# the level's share of the drop
set limits [limits_table signoff/${level}.limits.toml limits]
if {![dict exists $limits ir_drop_pct]} {
  stop "signoff/${level}.limits.toml gives no ir_drop_pct"
}
set share_pct [dict get $limits ir_drop_pct]

# read the database
set odb_file [input ODB]
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "ir_drop: read $odb_file"

# The platform leaves M8 and M9 without resistance, which stops the solver,
# so they take the kit's extraction rules at minimum width (kohm/um).
foreach {name kohm_per_um} {M8 8.44656e-03 M9 8.89465e-03} {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {$kohm_per_um * 1e3 * [$layer getWidth] / double($dbu)}]
}

# Read the instance power. The solver session holds no Liberty, so the
# table's figure is the only power an instance gets.
set power_file [input POWER]
set handle [open $power_file]
set table {}
while {[gets $handle line] >= 0} {
  lassign [split $line " "] name master watts
  dict set table [string map {\\ {}} $name] $watts
}
close $handle
puts "ir_drop: read [dict size $table] instance powers from $power_file"

# SRAMs add the slice's figures to their Liberty power. At the top, every
# slice instance takes the slice run's power, and nothing else is a macro.
set macro_mw {}
if {$level eq "tre_slice"} {
  set macro_mw [limits_table signoff/tre_slice.limits.toml power.macro_mw]
  if {[dict size $macro_mw] == 0} {
    stop "signoff/tre_slice.limits.toml has no \[power.macro_mw\] table"
  }
} else {
  source flow/top/settings.tcl
  set slice_result [input SLICE_RESULT]
  set handle [open $slice_result]
  set slice [read $handle]
  close $handle
  foreach key {power_mw drop_VDD_mv drop_VSS_mv corner share_pct} {
    if {![regexp -line "^$key (\\S+)$" $slice -> value]} {
      stop "$slice_result has no $key"
    }
    dict set slice_figures $key $value
  }
  if {[dict get $slice_figures corner] ne $corner} {
    stop "$slice_result is at [dict get $slice_figures corner], this run at $corner"
  }
}

# set each instance's power
set total_mw 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![dict exists $table $name]} {
    stop "$name ($master) is not in $power_file"
  }
  set watts [dict get $table $name]
  if {[[$inst getMaster] isBlock]} {
    if {$level eq "tre_top" && $master eq $slice_master} {
      set watts [expr {[dict get $slice_figures power_mw] * 1e-3}]
    } elseif {$level eq "tre_slice" && [dict exists $macro_mw $master]} {
      set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}]
    } else {
      stop "no power given for macro $name ($master)"
    }
    incr macro_count
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_mw [expr {$total_mw + $watts * 1e3}]
}
if {$macro_count == 0} {
  stop "no macro found in $odb_file"
}

# write the macros' outlines for the drop maps
set out_dir [file dirname $::env(OUT)]
file mkdir $out_dir
set handle [open $out_dir/ir_${level}_macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {$value / double($dbu)}}]]
  }
}
close $handle
puts [format "ir_drop: %d instances, %d macros, %.2f mW" [llength [$block getInsts]] $macro_count $total_mw]

# Feed points: for each case, x, y and size in um for each net.
set cases {}
if {$level eq "tre_top"} {

  # The top is fed at the bumps' points on M9, each the width of a strap.
  set sources_file [input POWER_SOURCES]
  set handle [open $sources_file]
  set text [read $handle]
  close $handle
  set feeds {VDD {} VSS {}}
  foreach net {VDD VSS} {
    if {![regexp -line "^sources\\.$net = (.*)$" $text -> points]} {
      stop "$sources_file has no sources.$net"
    }
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
      if {$layer ne "M9"} {
        stop "$sources_file puts a $net feed point on $layer, expected M9"
      }
      dict lappend feeds $net [list $x $y $mesh_width]
    }
  }
  dict set cases bumps $feeds

} elseif {[info exists ::env(SLICE_FEED)] && $::env(SLICE_FEED) eq "pins"} {

  # The whole length of the M6 pins, as the solver takes them by default.
  dict set cases pins {VDD {} VSS {}}

} else {

  # Take the V6 vias of the top's grid where they meet the slice's M6 pins,
  # in the slice's coordinates. Vias inside the outline that meet no pin
  # land on the top's own straps and feed nothing here.
  set pins {VDD {} VSS {}}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      stop "the slice has no $net port"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $max_route_layer} {
          dict lappend pins $net [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {expr {$value / double($dbu)}}]
        }
      }
    }
  }
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db [input TOP_ODB]
  set top_block [[$top_db getChip] getBlock]
  set top_dbu [$top_block getDbUnitsPerMicron]
  set instances {}
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq $level} {
      lappend instances $inst
      dict set cases [$inst getName] {VDD {} VSS {}}
    }
  }
  if {[llength $instances] == 0} {
    stop "$::env(TOP_ODB) holds no $level instance"
  }
  set missed 0
  foreach net {VDD VSS} {
    foreach swire [[$top_block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne $max_route_layer} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach inst $instances {
          set bounds [$inst getBBox]
          if {$x < [$bounds xMin] || $x > [$bounds xMax] || $y < [$bounds yMin] || $y > [$bounds yMax]} {
            continue
          }
          set x0 [expr {([$box xMin] - [$bounds xMin]) / double($top_dbu)}]
          set x1 [expr {([$box xMax] - [$bounds xMin]) / double($top_dbu)}]
          set y0 [expr {([$box yMin] - [$bounds yMin]) / double($top_dbu)}]
          set y1 [expr {([$box yMax] - [$bounds yMin]) / double($top_dbu)}]
          switch [$inst getOrient] {
            R0 {}
            MX {
              set height [expr {[$bounds getDY] / double($top_dbu)}]
              lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            default { stop "[$inst getName] is placed [$inst getOrient], which the landings do not map" }
          }
          set landed 0
          foreach pin [dict get $pins $net] {
            lassign $pin px0 py0 px1 py1
            set left [expr {max($x0, $px0)}]
            set right [expr {min($x1, $px1)}]
            if {$right <= $left || min($y1, $py1) <= max($y0, $py0)} {
              continue
            }
            dict with cases [$inst getName] {
              lappend $net [list [expr {($left + $right) / 2}] [expr {(max($y0, $py0) + min($y1, $py1)) / 2}] \
                [expr {$right - $left}]]
            }
            set landed 1
          }
          if {!$landed} {
            incr missed
          }
          break
        }
      }
    }
  }
  puts "ir_drop: $missed V6 vias inside the slice outlines meet no M6 pin of their net"
}

# solve each rail of each case
set results {}
foreach case [dict keys $cases] {
  foreach net {VDD VSS} {
    set points [dict get $cases $case $net]
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $voltage
    set stem $out_dir/ir_${level}_${case}_$net
    set options [list -net $net -voltage_file $stem.csv]
    if {$case ne "pins"} {
      if {[llength $points] == 0} {
        stop "no feed point for $net in $case"
      }
      set handle [open $stem.vsrc w]
      foreach point $points {
        puts $handle [format "%.4f,%.4f,%.4f,%.4f" {*}$point $voltage]
      }
      close $handle
      lappend options -vsrc $stem.vsrc
      puts "ir_drop: $case $net fed at [llength $points] points ($stem.vsrc)"
    } else {
      puts "ir_drop: $case $net fed along its $max_route_layer pins"
    }
    if {[catch {tee -variable report "analyze_power_grid $options"} message]} {
      stop "analyze_power_grid on $net: $message"
    }
    if {![regexp {Worstcase IR drop:\s*([-0-9.e+]+) V} $report -> drop]
        || ![regexp {Total power\s*:\s*([-0-9.e+]+) W} $report -> power]} {
      stop "no drop or power in the report of $net"
    }
    if {$power <= 0} {
      stop "no power reaches $net"
    }
    set drop_mv [expr {abs($drop) * 1e3}]
    dict set results $case $net $drop_mv
    set power_mw [expr {$power * 1e3}]
    puts [format "ir_drop: %s %s %s worst drop %.2f mV, %.2f%% of %.2f V, %.1f mW" $level $case $net \
      $drop_mv [expr {100 * $drop_mv / ($supply * 1e3)}] $supply $power_mw]
  }
}

# keep the worst case of each rail
set worst {}
foreach net {VDD VSS} {
  dict set worst $net [list 0.0 ""]
  dict for {case drops} $results {
    if {[dict get $drops $net] > [lindex [dict get $worst $net] 0]} {
      dict set worst $net [list [dict get $drops $net] $case]
    }
  }
}

# write this level's figures
set handle [open $::env(OUT) w]
puts $handle "level $level"
puts $handle "corner $corner"
puts $handle "supply_v $supply"
puts $handle [format "power_mw %.3f" $total_mw]
puts $handle "share_pct $share_pct"
foreach net {VDD VSS} {
  lassign [dict get $worst $net] drop_mv case
  puts $handle [format "drop_%s_mv %.3f" $net $drop_mv]
  puts $handle "worst_${net} $case"
}
dict for {case drops} $results {
  puts $handle [format "case %s VDD %.3f VSS %.3f" $case [dict get $drops VDD] [dict get $drops VSS]]
}
close $handle
puts "ir_drop: wrote $::env(OUT)"

# judge the level's share
set failures 0
set summary {}
foreach net {VDD VSS} {
  lassign [dict get $worst $net] drop_mv case
  set drop_pct [expr {100 * $drop_mv / ($supply * 1e3)}]
  set verdict [expr {$drop_pct > $share_pct ? "FAIL" : "ok"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend summary [format "ir_drop: %-4s %s %s %.2f mV, %.2f%% at %s (%s, share %.1f%%)" \
    $verdict $level $net $drop_mv $drop_pct $corner $case $share_pct]
  puts [lindex $summary end]
}
if {$level eq "tre_slice"} {
  if {$failures} {
    puts "ir_drop: FAIL, the slice's drop exceeds its share"
    exit 1
  }
  puts "ir_drop: PASS"
  exit 0
}

# add the slice's drop to the top's, rail by rail
foreach net {VDD VSS} {
  set slice_mv [dict get $slice_figures drop_${net}_mv]
  set slice_pct [expr {100 * $slice_mv / ($supply * 1e3)}]
  set share [dict get $slice_figures share_pct]
  set verdict [expr {$slice_pct > $share ? "FAIL" : "ok"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend summary [format "ir_drop: %-4s tre_slice %s %.2f mV, %.2f%% at %s (share %.1f%%)" \
    $verdict $net $slice_mv $slice_pct $corner $share]
  puts [lindex $summary end]
}
foreach net {VDD VSS} {
  set top_mv [lindex [dict get $worst $net] 0]
  set slice_mv [dict get $slice_figures drop_${net}_mv]
  set total_mv [expr {$top_mv + $slice_mv}]
  set total_pct [expr {100 * $total_mv / ($supply * 1e3)}]
  set verdict [expr {$total_pct > $drop_limit_pct ? "FAIL" : "ok"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend summary [format "ir_drop: %-4s %s top %.2f mV + slice %.2f mV = %.2f mV, %.2f%% of %.2f V at %s (limit %.1f%%)" \
    $verdict $net $top_mv $slice_mv $total_mv $total_pct $supply $corner $drop_limit_pct]
  puts [lindex $summary end]
}
set handle [open $out_dir/ir_drop.txt w]
puts $handle [join $summary \n]
close $handle
if {$failures} {
  puts "ir_drop: FAIL, a drop exceeds its share or the sum exceeds $drop_limit_pct% of the supply"
  exit 1
}
puts "ir_drop: PASS"
