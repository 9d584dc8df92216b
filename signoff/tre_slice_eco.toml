include = "signoff/tre_slice.limits.toml"
design = "designs/tre_slice.json"

# build folder, for a run on a copy
[vars]
build = "build"

[files]
synth = "$build/tre_slice/synth.v"
odb = "$build/tre_slice_eco/final.odb"
gds = "$build/tre_slice_eco/final.gds"

# what the ECO holds of the frozen slice
[frozen]
start = "$build/tre_slice/final.odb"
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
sdc = ["constraints/tre_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tre_slice.sdc"]

# link budgets at the slice edge: the spine keeps the other 450 ps
[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# reserved command bits
[[allow]]
what = "unread_input"
names = ["upd_cmd[64]", "upd_cmd[65]", "upd_cmd[66]", "upd_cmd[67]", "upd_cmd[68]", "upd_cmd[69]", "upd_cmd[70]", "upd_cmd[71]", "upd_cmd[72]", "upd_cmd[73]", "upd_cmd[74]", "upd_cmd[75]", "upd_cmd[76]", "upd_cmd[77]", "upd_cmd[78]", "upd_cmd[79]"]
reason = "bits 15:0 of command word 0 are reserved and must be zero"
