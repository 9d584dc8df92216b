# Cell models from Liberty

yosys -import
source flow/settings.tcl
set models $::env(CELL_MODELS)

# Read each function of the kit's cells. The clock gates have none in
# Liberty and are skipped here; scan_chains.py writes their models.
foreach path [kit_liberty SS $vt_flavours] {
  read_liberty -ignore_miss_func $path
}
write_verilog -noattr $models
puts "scan_sim: wrote cell models to $models"
