# Haldena-TRE top level: the specification's limits
kind = "block"
kit = "asap7"

# twice the top's own logic as first synthesized (44,982 cells, run top-s1):
# the 13-header egress buffer and the link registers outgrew the 16,000 estimate
cells = 90000

[timing]
max_delay_ns = 1.0

# core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

# fabric clock (AHB-Lite), functional
[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# AHB-Lite, 1.0 ns each way
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ingress and egress streams
[[timing.port]]
name = ["ing_*", "egr_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the top's share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The SRAMs lie inside the slices: each slice instance takes its own run's
# power, with the SRAM figures of the slice's limits.

# one header every two core cycles, with updates running
[[goal]]
figure = "bench_headers_per_kcycle"
min = 500

# first ingress beat to first egress beat, no contention
[[goal]]
figure = "bench_latency_cycles"
max = 24

# one update per 64 cycles per slice, with headers at full rate
[[goal]]
figure = "bench_update_cycles_per_slice"
max = 64

# outline at RTL freeze: 439.34 x 394.47 um
[[goal]]
figure = "die_area_um2"
max = 173310
