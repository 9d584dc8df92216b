# One net under the kit's rules

# Usage: openroad -exit scripts/kit_net.tcl with ODB, RULES (pairs of tag and
# rules file) and OUT set, NET optional.
source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
  read_lef $path
}
read_db $::env(ODB)
puts "kit_net: read $::env(ODB)"
set block [ord::get_db_block]
file mkdir $::env(OUT)

# measure a net's routed length per layer, in um
proc layer_lengths {name} {
  tee -quiet -variable log "report_wire_length -net {$name} -detailed_route -verbose"
  set lengths {}
  foreach {- layer length} [regexp -all -inline -line {Layer\s+(M\d+)\s*:\s*([\d.]+)um} $log] {
    dict set lengths $layer $length
  }
  return $lengths
}

# Take the named net, or the longest signal net with wires on at least
# two layers of each group that the release scales.
if {[info exists ::env(NET)]} {
  set chosen $::env(NET)
  set chosen_lengths [layer_lengths $chosen]
} else {
  set chosen ""
  set best 0.0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getITermCount] < 2} {
      continue
    }
    set lengths [layer_lengths [$net getName]]
    set lower [llength [lsearch -all -regexp [dict keys $lengths] {^M[123]$}]]
    set upper [llength [lsearch -all -regexp [dict keys $lengths] {^M[4567]$}]]
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    if {$lower >= 2 && $upper >= 2 && $total > $best} {
      set chosen [$net getName]
      set chosen_lengths $lengths
      set best $total
    }
  }
}
if {$chosen eq ""} {
  error "kit_net: no net with wires on both groups of layers"
}
puts "kit_net: net $chosen, routed [join [lmap {layer length} $chosen_lengths {format "%s %.2f um" $layer $length}] {, }]"

# extract with each rules file and write the net's parasitics
foreach {tag rules} $::env(RULES) {
  extract_parasitics -ext_model_file $rules
  write_spef -nets [list $chosen] $::env(OUT)/$tag.spef
  puts "kit_net: extracted with $rules, wrote $::env(OUT)/$tag.spef"
}
set handle [open $::env(OUT)/net.txt w]
puts $handle "$chosen $chosen_lengths"
close $handle
