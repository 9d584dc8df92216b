# Netlist for simulation

set stage_name netlist
source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set netlist $::env(NETLIST)

# read the stage
load_stage $stage

# Rename instances that share a name with a net, since Verilator takes no
# such netlist. Only the copy in memory changes.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "netlist: renamed $renamed instances named like a net"

# write cells
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "netlist: wrote $netlist from $build_dir/$stage.odb"
