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

![Routed top level: eight slices around the spine](doc/images/top_route.png)

The routed top of run top-r2, 416.7 x 394.5 um, drawn by
`scripts/layout_picture.py` from its DEF (a generated picture). The M8
and M9 mesh covers most of it; the spine runs across the middle and up
the east side.

The design is **not signed off**. Both levels have their scan chains, clock
trees and detailed routes. The top is routed with no router violation
(run top-r2), but on the slices' floorplan abstract, so its paths into the
slices are untimed and its tree is not balanced to their latency. The
slice's detailed route is bounded to five router iterations and keeps its
violations (run slice-r4). The full sign-off runs and the project's own
checks of the routed levels are recorded in [runs/signoff.rst](runs/signoff.rst).

## RTL freeze

The RTL is frozen at commit 03f39b9 ("Egress buffer: entry clock-gate
enables from in_valid and the write pointer only"), the last change to
`rtl/`. From there on CI also runs the sign-off coverage check of both
levels. Later RTL changes need a reason from a report, the review or a
failing test, and are listed here.

## Targets

Figures name the run that made them; the runs are recorded in
[runs/runs.rst](runs/runs.rst). The SRAMs have a typical view only, so all
timing figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns, WNS >= 0 | slice -163.5 ps, 198 endpoints, routed clean and repaired | signoff-slice-4 on slice-r6 |
| | | top -13.7 ps, TNS -168 ps, routed and extracted, slices untimed | top-r2 |
| | | flat, top with slices: -380.0 ps | flat timing on slice-r4 and top-r2 |
| hold at FF and SS | >= 0 with 8 ps uncertainty | slice met (+0.9 ps at FF) | signoff-slice-4 on slice-r6 |
| | | top -14.9 ps at FF, routed, slices untimed; flat -331.5 ps at SS, from the update engine into the slices | top-r2, flat timing |
| fabric clock | 2.5 ns | routed; shift and func setup met at SS | top-r2 |
| setup uncertainty, hold uncertainty | 3% of period, 8 ps | in the constraints; early check passes | ci |
| port budgets | ingress 450 ps in, egress 500 ps out, AHB-Lite 1.0 ns | in the constraints; early check passes | ci |
| slice starting utilization | 52% of the rows | 51.9% | slice-r6 |
| channels between slices | at most 12 um | 6.05 um, routed top | top-r2 |
| SLVT share at each level | at most 32% | slice 2.6%, top 3.6% (routed netlists) | slice-r4, top-r2 |
| static IR drop per rail | at most 3% (top 2.0%, slice 1.0%) | VDD 6.56% (top 1.93% + slice 4.63%), VSS 3.79% (1.59% + 2.20%) at TT, over the limit | slice-r4, top-r2 |
| keep-out, no cells or M1 to M7 wires | 25 x 25 um | clear | top-r2 |
| headers per 1,000 cycles | at least 500 | 500 | bench workload |
| first ingress beat to first egress beat | at most 24 cycles | 21 | bench workload |
| core cycles per update per slice | at most 64 | 63 | bench workload |
| line and branch coverage from the bench | at least 90% | top 99.6% of lines, 99.2% of branches; slice 100% and 100% | sign-off coverage check, runs cov-top and cov-slice |
| cells, slice | 26,000 planned, 52,000 ceiling | 20,016 (synthesis), 27,456 routed | slice-r6 |
| cells, top own logic | 16,000 planned, 32,000 ceiling | 44,982 (synthesis), 63,640 routed, over the ceiling | top-s1, top-r2 |

## Outlines

| level | die | area |
|---|---|---|
| `tre_slice` | 97.42 x 174.96 um | 17,044 um2 |
| `tre_top` | 416.66 x 394.47 um | 164,360 um2 |

## What is open

- The top's own logic is 44,982 cells at synthesis, over the 32,000 ceiling
  of the specification (the sign-off size bar allows 1.5 times the ceiling).
  The egress buffer of 13 headers alone holds 7,514 flops, and every ASAP7
  scan flop has only an inverted output.
- The slice's detailed route does not converge: its violations stalled near
  600 after 22 router iterations (run slice-r3). Its global routes read
  setup and hold far worse than the placement estimate of the same
  database, on clock nets whose guides are short; the cause is not found.
- The routed top was built on the slices' floorplan abstract. The flow now
  reads the routed slice's views from the top's floorplan on, and that
  build has not been run.
- The full sign-off runs fail at both levels (signoff-slice-1,
  signoff-top-1): routing and layout rules of the slice, timing, slew and
  clock skew at both levels, crossings without entries, and gate-level
  simulation of the top's netlist, which stops on an RTL assertion in the
  slice model. The top's power and IR drop checks cannot run, because the
  specification's power table for the top lists the SRAMs, which lie
  inside the slices; that limit misstates the top and stays pending.
- `make signoff` has not been run from a clean checkout. Its steps were run
  one by one, as recorded in [runs/signoff.rst](runs/signoff.rst).
- Mutants: the sign-off draws catch 27 of 30 and 19 of 20 (top) and 27 of 30
  and 18 of 20 (slice), above the bars of 26 and 14. Survivors are listed in
  the run records; those believed unobservable were not proved so.
- `signoff/pending` lists every known miss with its figure.

## Running

The test command, also run by CI (`.ci/run`):

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the slice flow through global placement, `signoff
run --early` on the placed slice and on the top's netlist, the project's
floorplan and scan check and threshold-voltage share check, the four-state
reset check and the scan shift simulation, and each of those checks on a
bad input. It ends with a line `ci: N passed, N failed`.

Results go to `build/`, which is best made a link to a folder outside the
checkout. `NUM_THREADS` (default 4) pins the thread count of every tool;
the routing stages were run with 8 (slice) and 6 (top).

| target | result |
|---|---|
| `make slice-route` | routed slice with fill, `route.odb`, `route.spef` |
| `make slice-eco` | repair on the routed slice, `final.odb`, `final.def`, `final.spef` |
| `make slice-gds`, `make slice-views` | slice GDS; LEF abstract, Liberty at SS, TT and FF, netlist |
| `make top-route`, `make top-gds` | routed top and its GDS with the slice GDS merged in |
| `make top-timing` | top timing at SS and FF in both modes, one corner a session |
| `make flat-timing` | flat timing of top and slices in OpenSTA, SPEF per slice instance |
| `make ir-drop` | static drop of the slice and of the top, added per rail |
| `make keepout` | keep-out of the routed top clear of cells and M1 to M7 |
| `make xcheck`, `make slice-scan-sim`, `make top-scan-sim` | four-state reset check, scan shift through every chain |
| `make signoff` | both levels to GDS, the sign-off command at each level, the checks above |

Each own check has a `-bad` target that must fail on a bad input.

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
