include = "signoff/tre_top.limits.toml"
design = "designs/tre_top.json"
patience = 4

# folder of the slice's timing views: the routed slice's by default, or
# the placed slice's (make top-early-views) for the early check
[vars]
slice_views = "build/tre_slice/views"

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

# Scan ports are timed in shift mode only, a third of the shift period each
# way. scan_en is held low in every functional mode, so no scan flop selects
# its scan input there. The bench asserts that scan_en stays low through
# every functional run.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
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
lib = { slow = "$slice_views/tre_slice_ss.lib", typical = "$slice_views/tre_slice_tt.lib", fast = "$slice_views/tre_slice_ff.lib" }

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
modes = ["func"]
reason = "reset pins into their domain's synchronizer and the fabric reset pin also into a core-domain synchronizer that clears the record of broadcast sends, and each synchronized reset into the other domain's running flag"

# In scan shift, scan_mode bypasses the synchronizers and the tester holds
# both reset pins steady. scan_en, held high, keeps every scan flop on its
# scan input and every clock gate open, so a reset pin reaches no capture;
# the constraints hold the gates' test enables low only so that the timer
# clocks the registers behind them.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "reset pins held steady by the tester through the shift, which scan_en keeps from every capture and clock gate enable"

# Scan data into the slices in functional mode: inside each slice scan_en,
# held low in every functional run, selects every scan flop's data input,
# so no slice register takes scan_in.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan data, which no slice register takes while scan_en is low"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.entry", "u_cmd_cdc.holding", "read_address"]
reason = "FIFO words and held read address and data, loaded under enables from the synchronized pointer and toggles"
