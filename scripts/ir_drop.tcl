# Static IR drop

# Usage: openroad -no_init -exit scripts/ir_drop.tcl, with in the environment
#   LEVEL          tre_slice or tre_top
#   ODB            the level's final database
#   SPEF           its parasitics (empty: placement estimate, for trials only)
#   OUT            result file of this level
#   CORNER         Liberty corner of power and supply, TT by default
#   SLICE_RESULT   the slice's result file (top only)
#   POWER_SOURCES  the bump feed points (top only)
#   SLICE_LIB      timing view of the slice (top only, optional)
# The slice run writes its power and drop; the top run applies that power
# at every slice instance, adds the two drops per rail and judges the sum.

set level $::env(LEVEL)
set ::env(DESIGN) $level
source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212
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

# read the database, Liberty of one corner and the constraints
set odb_file [input ODB]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set liberty [concat [kit_liberty $corner $vt_flavours] $macro_libs]
foreach path $liberty {
  read_liberty $path
}
if {$level eq "tre_top" && [info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
  read_liberty [input SLICE_LIB]
}
set ::clock_tree_built 1
set SIGNOFF_MODE func
read_sdc $sdc_file
puts "ir_drop: read $odb_file at $corner, $sdc_file in func mode"

# Take the supply from the corner's Liberty, so that drop and cell current
# refer to the same voltage.
set handle [open [lindex $liberty 0] rb]
if {[string match *.gz [lindex $liberty 0]]} {
  zlib push gunzip $handle
}
set header [read $handle 20000]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> supply]} {
  stop "no nom_voltage in [lindex $liberty 0]"
}
puts "ir_drop: $level supply $supply V at $corner"

# parasitics for switching power
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [input SPEF]
  puts "ir_drop: read $::env(SPEF)"
} else {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
  puts "ir_drop: no SPEF given, wire parasitics estimated from placement"
}

# Grid resistance. The platform leaves M8 and M9 without resistance, which
# stops the solver, so they take the values of the kit's extraction rules
# at minimum width (kohm/um).
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03

# Macro power replaces the SRAM views' own figures. The slice's total comes
# from its own run and is applied at each slice instance.
set macro_mw [limits_table signoff/${level}.limits.toml power.macro_mw]
if {[dict size $macro_mw] == 0} {
  stop "signoff/${level}.limits.toml has no \[power.macro_mw\] table"
}
if {$level eq "tre_top"} {
  set slice_result [input SLICE_RESULT]
  set handle [open $slice_result]
  set slice [read $handle]
  close $handle
  foreach key {power_mw drop_VDD_mv drop_VSS_mv corner} {
    if {![regexp -line "^$key (\\S+)$" $slice -> value]} {
      stop "$slice_result has no $key"
    }
    dict set slice_figures $key $value
  }
  if {[dict get $slice_figures corner] ne $corner} {
    stop "$slice_result is at [dict get $slice_figures corner], this run at $corner"
  }
  dict set macro_mw tre_slice [dict get $slice_figures power_mw]
}
set macro_count 0
set macro_total_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_mw $master]} {
    stop "no power given for macro [$inst getName] ($master)"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  incr macro_count
  set macro_total_mw [expr {$macro_total_mw + [dict get $macro_mw $master]}]
}
if {$macro_count == 0} {
  stop "no macro found in $odb_file"
}
puts [format "ir_drop: %d macros, %.2f mW set by hand" $macro_count $macro_total_mw]

# Feed points: x, y and size in um for each net.
set feeds {VDD {} VSS {}}
if {$level eq "tre_top"} {

  # The top is fed at the bumps' points on M9, each the width of a strap.
  source flow/top/settings.tcl
  set sources_file [input POWER_SOURCES]
  set handle [open $sources_file]
  set text [read $handle]
  close $handle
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

} else {

  # The slice is fed along its M6 supply pins where the top's M7 straps
  # cross them. They are taken every top strap pitch (10.8 um), VSS half a
  # pitch from VDD, since the offset to the top's straps differs from one
  # slice column to the next.
  set strap_pitch_top [expr {2 * $strap_pitch}]
  foreach net {VDD VSS} {
    set phase [expr {$net eq "VDD" ? 0.25 : 0.75}]
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      stop "the slice has no $net port"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $max_route_layer} {
          continue
        }
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set x [expr {$x0 + $phase * $strap_pitch_top}]} {$x < $x1} {set x [expr {$x + $strap_pitch_top}]} {
          dict lappend feeds $net [list $x $y 0.544]
        }
      }
    }
  }
}

# solve each rail
set results {}
set out_dir [file dirname $::env(OUT)]
file mkdir $out_dir
foreach net {VDD VSS} {
  set points [dict get $feeds $net]
  if {[llength $points] == 0} {
    stop "no feed point for $net"
  }
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set source_file $out_dir/ir_${level}_$net.vsrc
  set handle [open $source_file w]
  foreach point $points {
    puts $handle [format "%.4f,%.4f,%.4f,%.4f" {*}$point $voltage]
  }
  close $handle
  puts "ir_drop: $net fed at [llength $points] points ($source_file)"

  set_pdnsim_net_voltage -net $net -voltage $voltage
  if {[catch {tee -variable report "analyze_power_grid -net $net -vsrc $source_file \
      -voltage_file $out_dir/ir_${level}_$net.csv"} message]} {
    stop "analyze_power_grid on $net: $message"
  }
  if {![regexp {Worstcase IR drop:\s*([-0-9.e+]+) V} $report -> drop]
      || ![regexp {Total power\s*:\s*([-0-9.e+]+) W} $report -> power]} {
    stop "no drop or power in the report of $net"
  }
  if {$power <= 0} {
    stop "no power reaches $net"
  }
  dict set results $net [expr {abs($drop) * 1e3}]
  set power_mw [expr {$power * 1e3}]
  puts [format "ir_drop: %s %s worst drop %.2f mV, %.2f%% of %.2f V, %.1f mW" $level $net \
    [dict get $results $net] [expr {100 * [dict get $results $net] / ($supply * 1e3)}] $supply $power_mw]
}

# write this level's figures
set handle [open $::env(OUT) w]
puts $handle "level $level"
puts $handle "corner $corner"
puts $handle "supply_v $supply"
puts $handle [format "power_mw %.3f" $power_mw]
foreach net {VDD VSS} {
  puts $handle [format "drop_%s_mv %.3f" $net [dict get $results $net]]
}
close $handle
puts "ir_drop: wrote $::env(OUT)"

if {$level eq "tre_slice"} {
  exit 0
}

# add the slice's drop to the top's, rail by rail
set failures 0
set summary {}
foreach net {VDD VSS} {
  set top_mv [dict get $results $net]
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
  puts "ir_drop: FAIL, the summed drop exceeds $drop_limit_pct% of the supply"
  exit 1
}
puts "ir_drop: PASS"
