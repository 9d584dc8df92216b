include = "signoff/tre_top.limits.toml"
design = "designs/tre_top.json"
patience = 4

# build folder, for a run on a copy
[vars]
build = "build"

[files]
synth = "$build/tre_top/synth.v"
odb = "$build/tre_top_eco/final.odb"
gds = "$build/tre_top_eco/final.gds"

# what the ECO holds of the frozen top
[frozen]
start = "$build/tre_top/final.odb"
keep = ["outline", "pins", "pin_order", "ports", "logic", "clock_tree"]
reason = "the ECO swaps barred cells for their twins, resizes and adds buffers, and legalization moves the neighbours of resized cells, so placement is not kept; the project's own check holds the macros"

# the release's wire capacitance, one rule set at every corner
[[corner]]
name = "SS"
rcx = "$build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$build/kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/tre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tre_top.sdc"]

# scan ports: shift timing only, a third of the shift period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 30]
output_pct = [0, 30]

# stream and AHB-Lite budgets kept in shift mode too
[[timing.port]]
name = ["ing_*", "egr_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# the ECO slice's own views
[[macro]]
name = "tre_slice"
lef = "$build/tre_slice_eco/views/tre_slice.lef"
gds = "$build/tre_slice_eco/final.gds"
lib = { slow = "$build/tre_slice_eco/views/tre_slice_ss.lib", typical = "$build/tre_slice_eco/views/tre_slice_tt.lib", fast = "$build/tre_slice_eco/views/tre_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# AHB-Lite fields that a word-only slave ignores
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is taken as a 32-bit word access, and NONSEQ and SEQ start a transfer alike"

# fabric and core clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["slices_ready", "u_cmd_cdc.acknowledge_toggle", "u_cmd_cdc.read_gray", "u_cmd_cdc.request_toggle", "u_cmd_cdc.u_write_gray.async_in"]
reason = "status level, request and acknowledge toggles and Gray-coded FIFO pointers, two flops each"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "u_core_reset.stage2", "u_fab_reset.stage2"]
reason = "reset pins into their domain's synchronizer and the fabric reset pin also into a core-domain synchronizer that clears the record of broadcast sends, and each synchronized reset into the other domain's running flag"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.entry", "u_cmd_cdc.holding", "read_address"]
reason = "FIFO words and held read address and data, loaded under enables from the synchronized pointer and toggles"

# session table fill for consecutive and strided TEIDs against random ones
[[extra_bench]]
top = "tre_fill_tb"
files = ["tests/fill/tre_fill_tb.sv"]
plusargs = ["+seeds=3"]
