# Haldena-TRE

Haldena-TRE is an N9 GTP-U tunnel relay engine for an intermediate UPF. It
takes the 64-byte outer header window of each tunneled packet, looks up the
incoming TEID in a four-way cuckoo session table, writes a new outer IPv4 or
IPv6, UDP and GTP-U header with the next hop's TEID, sequence number and QFI,
and passes the window on to the buffer manager, at one header every two
cycles of a 1.0 GHz core clock (400 Gb/s of minimum-size packets). It is
built in ASAP7 as eight hardened slices `tre_slice` (72 SRAMs in all) and a
top level `tre_top` with the ingress, egress, AHB-Lite register port and
session-update engine.

![Placed top level: eight slices around the spine](doc/images/top_place.png)

The placed top of run top-p2, 416.7 x 394.5 um, drawn by
`scripts/layout_picture.py` from the database (a generated picture).

The design is **not signed off**. Both levels are placed and have clock
trees, and the top has a global route without overflow. Routing of the
slice, the GDS and views of both levels, and the full sign-off runs are the
next work.

## Targets

Figures name the run that made them; the runs are recorded in
[runs/runs.rst](runs/runs.rst). Placement figures use estimated wire
parasitics and ideal clocks, and the SRAMs have a typical view only, so they
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns, WNS >= 0 | slice WNS +2.6 ps, TNS 0 (placed); -2.1 ps after its clock tree | slice-p2, slice-c1 |
| | | top WNS +109.0 ps, TNS 0 (placed, slice paths not timed); -44.3 ps after its clock tree by the stage script, +69.9 ps by a second script, not reconciled | top-p2, top-c1 |
| hold at FF and SS | >= 0 with 8 ps uncertainty | slice +6.4 ps at SS, -1.4 ps at FF after its clock tree; top -5.2 ps at FF after its clock tree, -18.8 ps on global routes | slice-c1, top-c1, top-g1 |
| fabric clock | 2.5 ns | constrained; top placed | top-p2 |
| setup uncertainty, hold uncertainty | 3% of period, 8 ps | in the constraints; early check passes | ci |
| port budgets | ingress 450 ps in, egress 500 ps out, AHB-Lite 1.0 ns | in the constraints; early check passes | ci |
| slice starting utilization | 52% | 52.0% | slice-p2 |
| channels between slices | at most 12 um | 6.05 um | top-p2 |
| SLVT share at each level | at most 32% | slice 1.3%, top 8.7% (synthesis) | slice-p2, top-s1 |
| static IR drop per rail | at most 3% (top 2.0%, slice 1.0%) | not measured | |
| headers per 1,000 cycles | at least 500 | 500 | bench workload |
| first ingress beat to first egress beat | at most 24 cycles | 21 | bench workload |
| core cycles per update per slice | at most 64 | 63 | bench workload |
| cells, slice | 26,000 planned, 52,000 ceiling | 20,025 (synthesis) | slice-p2 |
| cells, top own logic | 16,000 planned, 32,000 ceiling | 44,982 (synthesis), over the ceiling | top-s1 |
| engine cells, eight slices | about 224,000 | 205,182 (synthesis) | slice-p2, top-s1 |

## What is open

- The top's own logic is 44,982 cells at synthesis, over the 32,000 ceiling
  of the specification (the sign-off size bar allows 1.5 times the ceiling).
  The egress buffer of 13 headers alone holds 7,514 flops, and every ASAP7
  scan flop has only an inverted output.
- The slice is not routed yet, and neither level has a GDS,
  hand-off views or a full sign-off run; IR drop, DRC and LVS are not
  measured. The top's clock tree and global route (runs top-c1 and top-g1)
  were timed with the slices untimed.
- Mutants: the sign-off draws catch 27 of 30 and 19 of 20 (top) and 27 of 30
  and 18 of 20 (slice), above the bars of 26 and 14. Survivors are listed in
  the run records; those believed unobservable were not proved so.
- `signoff/pending` lists every known miss with its figure.

## Running

The test command, also run by CI (`.ci/run`):

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the slice flow through global placement, `signoff run --early` on the
placed slice and on the top's netlist, the project's floorplan and scan check
and threshold-voltage share check, and both of those checks on a bad input.
It ends with a line `ci: N passed, N failed`.

Other targets: `make slice-place`, `make slice-reports`, `make top-synth`,
`make top-place`, `make help`. Results go to `build/`, which is best made a
link to a folder outside the checkout. `NUM_THREADS` (default 4) pins the
thread count of every tool.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and
OpenROAD-flow-scripts' ASAP7 platform views under `$FLOW_HOME`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model |
| `tb/` | top-level testbench and SRAM simulation models |
| `tests/cases/` | test inputs written for the project |
| `constraints/` | SDC of both levels, functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and CI |
| `signoff/`, `designs/` | sign-off configuration and design files |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
