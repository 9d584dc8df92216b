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

The routed top of run top-r3, 439.3 x 394.5 um, drawn by
`scripts/layout_picture.py` from its DEF (a generated picture). The M8
and M9 mesh covers most of it; the spine runs across the middle and up
the east side.

The design is **not signed off**. Both levels are routed with no router
violation and streamed to GDS: the slice of run slice-r6 and the top of
run top-r3, which was built on the slice's routed views. The sign-off
command leaves the slice open on setup slack and slew only
(signoff-slice-4); the top's run and the project's own checks are
recorded in [runs/signoff.rst](runs/signoff.rst).

## RTL freeze

The RTL is frozen at commit 03f39b9 ("Egress buffer: entry clock-gate
enables from in_valid and the write pointer only"), the last change to
`rtl/`. From there on CI also runs the sign-off coverage check of both
levels. Later RTL changes need a reason from a report, the review or a
failing test, and are listed here.

| change | reason |
|---|---|
| Slice and way hashes work on the scrambled key of the interface document, section "Slice selection and way hashes"; the command path registers the key before it hashes, a cycle more before each probe pass. | Review row P1, raised to serious: consecutive TEIDs all went to one slice and filled it poorly. |
| Each session way registers the write enable, address and entry beside its SRAM and writes at the next token edge; the record token of a commit moves two cycles later with it. | Sign-off run signoff-slice-4: the worst slice paths ran from the update unit through the write-entry mux across the slice into the SRAM write data. |

## Targets

Figures name the run that made them; the runs are recorded in
[runs/runs.rst](runs/runs.rst). The SRAMs have a typical view only, so all
timing figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns, WNS >= 0 | slice -163.5 ps, 198 endpoints, routed clean and repaired | signoff-slice-4 on slice-r6 |
| | | top -131.2 ps, 288 endpoints, on the slices' scan inputs; -38 ps on the update engine | signoff-top-2 on top-r3 |
| | | flat, top with slices: -487.5 ps, into the slices' scan inputs | flat timing on slice-r6 and top-r3 |
| hold at FF and SS | >= 0 with 8 ps uncertainty | slice met (+0.9 ps at FF) | signoff-slice-4 on slice-r6 |
| | | top -31.8 ps at SS, from the slices' hout_data into the merge; flat -88.5 ps at SS | signoff-top-2, flat timing |
| fabric clock | 2.5 ns | routed; shift and func setup met at SS | top-r3 |
| setup uncertainty, hold uncertainty | 3% of period, 8 ps | in the constraints; early check passes | ci |
| port budgets | ingress 450 ps in, egress 500 ps out, AHB-Lite 1.0 ns | in the constraints; early check passes | ci |
| slice starting utilization | 52% of the rows | 51.9% | slice-r6 |
| channels between slices | at most 12 um | 5.83 um, routed top | top-r3 |
| SLVT share at each level | at most 32% | slice 2.0%, top 3.3% (routed netlists) | slice-r6, top-r3 |
| static IR drop per rail | at most 3% (top 2.0%, slice 1.0%) | VDD 4.80% (top 2.03% + slice 2.77%), VSS 5.60% (2.84% + 2.76%) at TT, over the limit | slice-r6, top-r3 |
| keep-out, no cells or M1 to M7 wires | 25 x 25 um | clear | top-r3 |
| headers per 1,000 cycles | at least 500 | 500 | bench workload |
| first ingress beat to first egress beat | at most 24 cycles | 21 | bench workload |
| core cycles per update per slice | at most 64 | 63 | bench workload |
| line and branch coverage from the bench | at least 90% | top 99.6% of lines, 99.2% of branches; slice 100% and 100% | sign-off coverage check, runs cov-top and cov-slice |
| cells, slice | 26,000 planned, 52,000 ceiling | 20,016 (synthesis), 27,456 routed | slice-r6 |
| cells, top own logic | 16,000 planned, 32,000 ceiling | 44,982 (synthesis), 72,929 routed, over the ceiling | top-s1, top-r3 |

## Outlines

| level | die | area |
|---|---|---|
| `tre_slice` | 97.42 x 174.96 um | 17,044 um2 |
| `tre_top` | 439.34 x 394.47 um | 173,308 um2 |

## What is open

- The top's own logic is 44,982 cells at synthesis, over the 32,000 ceiling
  of the specification (the sign-off size bar allows 1.5 times the ceiling).
  The egress buffer of 13 headers alone holds 7,514 flops, and every ASAP7
  scan flop has only an inverted output.
- The slice misses setup by 163.5 ps at SS on the session SRAMs' write
  data, and 67 pins break the slew limit; both come from the repair
  stage's new route of every net, after the repair had met setup on the
  earlier wires (run slice-r6).
- The top misses setup in functional mode on the slices' scan inputs,
  whose setup arcs the slice view keeps although `scan_en` is held low,
  and hold by 31.8 ps from the slices' outputs into the merge. The two
  `scan_en` trunk buffers still see 1.6 ns of slew. No repair ran on the
  routed top (signoff-top-2).
- The summed static drop is 4.80% on VDD and 5.60% on VSS against 3%.
- The top's power and IR drop checks cannot run, because the
  specification's power table for the top lists the SRAMs, which lie
  inside the slices; that limit misstates the top and stays pending.
- `make signoff` has not been run from a clean checkout. Its steps were
  run one by one on the current build, as recorded in
  [runs/signoff.rst](runs/signoff.rst).
- Mutants: the sign-off draws catch 90% and 95% (top) and 90% and 90%
  (slice). The survivors were traced against the bench and are listed in
  [runs/signoff.rst](runs/signoff.rst); none was proved equivalent by a tool.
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
