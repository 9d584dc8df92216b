# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]

# find clock port behind a pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[dict exists $::root_of_net [$net getName]]} {
      return [dict get $::root_of_net [$net getName]]
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next $input
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
set root_of_net {}

# Order flops for one chain: up the west half in stripes, back down the
# east half, so that both ends lie at the south edge with the pins.
proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set stripes {}
    foreach flop $part {
      dict lappend stripes [expr {int([lindex $flop 2] / $::scan_stripe)}] $flop
    }
    set keys [lsort -integer [dict keys $stripes]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
      set stripe [lsort -real -index 1 [dict get $stripes $key]]
      if {!$forward} {
        set stripe [lreverse $stripe]
      }
      set forward [expr {!$forward}]
      lappend order {*}$stripe
    }
  }
  return $order
}

# find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# find scan outputs tied off in the RTL
set free_outputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver eq ""} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {[string match TIE* [$driver_master getName]]} {
    dict set free_outputs $bit $driver
  } elseif {[string match BUF* [$driver_master getName]]} {
    set input [[$driver getInst] findITerm A]
    set source [net_driver [$input getNet]]
    if {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      dict set free_outputs $bit $driver
    }
  }
}
set free_bits [lsort -integer [dict keys $free_outputs]]
set wanted [tcl::mathop::+ {*}[dict values $scan_chains]]
if {[llength $free_bits] != $wanted} {
  error "stitch: $wanted chains wanted, but scan_out bits [join $free_bits ,] are free"
}

# group scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root [clock_root $clock_pin]
  dict set root_of_net [[$clock_pin getNet] getName] $root
  if {![dict exists $scan_chains $root]} {
    error "stitch: [$inst getName] is clocked from '$root', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# split domains into balanced chains
set chains {}
set next_bit 0
dict for {domain count} $scan_chains {
  if {![dict exists $domains $domain]} {
    error "stitch: no scan flop is clocked from $domain"
  }
  set flops [lsort -real -index 1 [dict get $domains $domain]]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set order [chain_order [lrange $flops $first $last]]

    # A synchronizer's first stage never ends a chain.
    set end [expr {[llength $order] - 1}]
    set keep $end
    while {$keep > 0 && [string match $sync_first_stage [[lindex $order $keep 0] getName]]} {
      incr keep -1
    }
    if {$keep != $end} {
      set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]
    }
    lappend chains [list $domain [lindex $free_bits $next_bit] [lmap flop $order {lindex $flop 0}]]
    incr next_bit
  }
}

# enable every scan flop
set scan_enable [[$block findBTerm scan_en] getNet]
foreach chain $chains {
  foreach flop [lindex $chain 2] {
    [$flop findITerm SE] connect $scan_enable
  }
}

# join chains to their ports
set buffer_master [$db findMaster $synth_driver]
foreach chain $chains {
  lassign $chain domain bit flops
  set input_port [$block findBTerm "scan_in\[$bit\]"]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $input_port connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  set driver [dict get $free_outputs $bit]
  set tie_cell [$driver getInst]
  if {[string match TIE* [[$tie_cell getMaster] getName]]} {
    set port_net [$driver getNet]
    $driver disconnect
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    set output_port [$block findBTerm "scan_out\[$bit\]"]
    set pin_box [[lindex [$output_port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
    $buffer setPlacementStatus PLACED
  } else {
    set input [$tie_cell findITerm A]
    $input disconnect
    $input connect $net
  }
  puts "stitch: chain scan_in\[$bit\] to scan_out\[$bit\], $domain, [llength $flops] flops"
}

# remove ties left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1}]
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "stitch: removed $removed unused tie cells"

# Follow a chain from its input port through flops and any buffers that
# repair put on the way, and return its length, or -1 when it does not
# reach its output port.
proc trace_chain {bit} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm "scan_in\[$bit\]"] getNet]]
  set length 0
  while {[llength $nets]} {
    set next {}
    set reached 0
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$bit\]"} {
          set reached 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [list flop [[$inst findITerm QN] getNet]]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list buffer [$output getNet]]
            }
          }
        }
      }
    }
    set flops [lsearch -all -inline -index 0 $next flop]
    if {$reached && ![llength $flops]} {
      return $length
    }
    if {[llength $flops] > 1} {
      return -1
    }
    if {[llength $flops] == 1} {
      incr length
      set nets [list [lindex $flops 0 1]]
    } else {
      set nets [lmap hop $next {lindex $hop 1}]
    }
  }
  return -1
}

# trace every chain
foreach chain $chains {
  lassign $chain domain bit flops
  set length [trace_chain $bit]
  if {$length != [llength $flops]} {
    error "stitch: chain $bit traces $length of [llength $flops] flops"
  }
}
puts "stitch: [llength $chains] chains traced"
