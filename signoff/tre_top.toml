include = "signoff/tre_top.limits.toml"
design = "designs/tre_top.json"
patience = 4

[files]
synth = "build/tre_top/synth.v"
odb = "build/tre_top/final.odb"
gds = "build/tre_top/final.gds"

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

[[macro]]
name = "tre_slice"
lef = "build/tre_slice/views/tre_slice.lef"
gds = "build/tre_slice/final.gds"
lib = { slow = "build/tre_slice/views/tre_slice_ss.lib", typical = "build/tre_slice/views/tre_slice_tt.lib", fast = "build/tre_slice/views/tre_slice_ff.lib" }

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
