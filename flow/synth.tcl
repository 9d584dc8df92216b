# Synthesis

yosys -import
source flow/settings.tcl

set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : $design}]
set rtl_files $::env(SYNTH_RTL)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set parameters [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]
puts "synth: $top from [llength $rtl_files] files"

# unpack SS liberty, since ABC reads no gzip
set lib_dir $build_dir/lib
file mkdir $lib_dir
set ss_libs {}
foreach path [kit_liberty SS $vt_flavours] {
  set plain $lib_dir/[file tail [file rootname $path]]
  if {[file extension $path] ne ".gz"} {
    set plain $lib_dir/[file tail $path]
  }
  exec gzip -dcf $path > $plain
  lappend ss_libs $plain
}
set flop_lib [lsearch -inline $ss_libs *SEQ_[dict get $vt_lib_tags [lindex $vt_flavours 0]]_*]

# read cells and macros as blackboxes
read_liberty -lib {*}$ss_libs
foreach path $macro_libs {
  read_liberty -lib $path
}

# Read the flow's own version of a wrapper where one exists, so that the
# clock gate becomes the kit's integrated cell.
set sources {}
foreach path $rtl_files {
  set own flow/cells/[file tail $path]
  if {[file exists $own]} {
    puts "synth: $own in place of $path"
    set path $own
  }
  lappend sources $path
}

# elaborate
set slang_args [list --top $top --ignore-assertions -D SYNTHESIS]
foreach name $blackboxes {
  lappend slang_args --blackboxed-module $name
}
foreach assignment $parameters {
  lappend slang_args -G $assignment
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top

# Drop the width parameter that read_slang leaves on black-box instances,
# which the hardened block's views do not have.
foreach name $blackboxes {
  setparam -unset w t:$name
}

# generic synthesis
synth -top $top -flatten -noabc
opt -purge

# Name each flop after its register bit, which equivalence checking
# matches on.
splitnets
yosys rename -wire {t:$_*DFF*}

# map flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# map logic for delay at SS
set abc_constraints $build_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle
set liberty_args {}
foreach path $ss_libs {
  lappend liberty_args -liberty $path
}
abc -D $synth_delay_ps {*}$liberty_args {*}$dont_use_args -constr $abc_constraints
setundef -zero
opt_clean -purge

# split buses, tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}[list $synth_driver A Y]
opt_clean -purge
check -assert -mapped

# count cells
foreach path $macro_libs {
  lappend liberty_args -liberty $path
}
set statistics [tee -q -o $build_dir/synth_stat.txt -s result.string stat {*}$liberty_args]
regexp {Chip area for module [^:]+: ([0-9.]+)} $statistics -> area
proc count_cells {pattern} {
  return [lindex [tee -q -s result.string select -count t:$pattern] 0]
}
set cells [count_cells *_ASAP7_75t_*]
set slvt [count_cells *_ASAP7_75t_SL]
set flops [count_cells DFF*]
set gates [count_cells ICG*]
puts [format "synth: %d cells, %d flops, %d clock gates, SLVT %.1f%%, area %.0f um2 with macros" \
  $cells $flops $gates [expr {100.0 * $slvt / max($cells, 1)}] $area]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
puts "synth: wrote $build_dir/synth.v"
