# Haldena-TRE slice: the specification's limits
kind = "block"
kit = "asap7"

# twice the planned 26,000 cells of one slice
cells = 52000

# core clock, functional
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# the slice's share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis
[power.macro_mw]
fakeram_256x128 = 1.5
fakeram7_64x256 = 1.5
fakeregfile_128x64 = 0.5

# outline at RTL freeze: 97.42 x 174.96 um, cells at 52% of the rows
[[goal]]
figure = "die_area_um2"
max = 17045
