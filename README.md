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

![Routed top level: eight slices around the spine](doc/images/top_layout.png)

The top of run top-r13 after its mend stage (`final.def`), with the
routed slice of run slice-r16 drawn inside each instance, 439.3 x 394.5
um, a generated picture: `scripts/layout_picture.py` drew it as `make
pictures` draws the top. SRAMs
are orange, logic cells blue, fill and taps light grey, M1 to M7 wires
thin grey; the M8 and M9 mesh is left out. The spine runs across the
middle and up the east strip, and the keep-out is the red square at the
northeast corner. The routed slice with its cell density is pictured in
the Haldena-TRE specification, section Floorplan.

The design is **not signed off**: the slice is, the top is not. The
slice of run slice-r16, built by make from synthesis in an empty build
folder on the current RTL and constraints, has **SIGNOFF PASS** in
sign-off run signoff-slice-17: setup +29.6 ps at SS, hold +2.8 ps at FF
and +18.0 ps at SS in both modes, no pin over the slew limit, 0 router
violations, DRC and LVS clean, IR drop 0.82% on VDD and 0.72% on VSS,
50.1 mW, and in shift mode every register clocked and no endpoint
unconstrained (`runs/slice-r16.rst`, `runs/signoff.rst`). The top's RTL
changed at commit 6eaabac: the fabric reset clears the record of
broadcast sends, so that no power-up state holds the slices out of the
power-up reset (`make powerup` passes from ones and three random starts,
and fails on the hold as it was). The top on that RTL, run top-r14, is
built by make through its route stage (setup -2.8 ps at SS, hold
-11.2 ps at FF, 7 router violations, and shift-mode setup -21.6 ps at SS
on the fabric reset pin's path, a class new with this RTL, which the
mend stage now repairs). Its routed repair was stopped in its route of
every net, at 15 violations after seven passes, and its mend stage, GDS
and sign-off have not run (`runs/top-r14.rst`). The last top that sign-off judged, run top-r13 on
the RTL before that commit, met every check but the gate-level
simulation in sign-off run signoff-top-5: setup +40.8 ps at SS, hold
+1.3 ps at FF, +3.9 ps at TT and +4.6 ps at SS in both modes, no pin over
the slew limit, a buffer at every port, 0 router violations, DRC (352 of
1,760 windows) and LVS clean, IR drop 0.73% on VDD and 0.85% on VSS, and
435.2 mW with the slices in signoff-top-4 on the same layout
(`runs/top-r13.rst`, `runs/signoff.rst`). Its gate-level runs failed
from ones on the power-up fault that commit 6eaabac mends. The timing
figures are estimates, since the SRAMs have a typical view only.
What is still open is listed below and in `signoff/pending`.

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
| `ing_ready` and the egress valid, data, meta and last are gated with the synchronized core reset. | A core reset took one more beat at each port at the edge after `core_rst_n` fell (bench run core_reset). |
| The egress outputs are gated by a port register of their own, cleared with the synchronized core reset at once and opened one edge after its release, when the output registers are still clear (an assertion in the egress holds them so). | Run top-r12: with the synchronized core reset itself on the egress gates, the 30 worst endpoints were egress outputs, -71.3 ps at SS after the tree, through the reset's tree across the core. |
| A broadcast command waits until no slice has a command queued or in hand; the slices' reset register and the ingress and dispatch slot phases are held out of a core reset for four cycles after it is sent. | A core reset during a broadcast left the slices with different templates or staging registers (bench run core_reset). |
| The fabric reset, through a synchronizer of its own in the core domain, clears the record of broadcast sends and ends the broadcast hold at once; a reset of both domains is taken as a power-up. | The gate-level runs of sign-off runs signoff-top-3 and signoff-top-5 from ones: the record, which had no reset, and the engine's send flag held the slices out of the power-up reset for up to four more cycles (`make powerup-bad`). |

## Targets

Figures name the run that made them; the runs are recorded in
[runs/runs.rst](runs/runs.rst). The SRAMs have a typical view only, so all
timing figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns, WNS >= 0 | slice -163.5 ps, 198 endpoints, routed clean and repaired, RTL before the freeze changes | signoff-slice-4 on slice-r6 |
| | | slice on the current RTL: +29.6 ps, TNS 0, signed off | signoff-slice-17 on slice-r16 |
| | | top on the RTL before commit 6eaabac: +40.8 ps (-45.1 ps at 3 endpoints of the egress head register before the mend stage, signoff-top-3); the top is not signed off | signoff-top-5 on top-r13 |
| | | flat, top with slices: +27.7 ps | flat-3 on slice-r16 and top-r13 |
| hold at FF and SS | >= 0 with 8 ps uncertainty | slice met (+0.9 ps at FF) | signoff-slice-4 on slice-r6 |
| | | slice on the current RTL: +2.8 ps at FF, +18.0 ps at SS, +9.4 ps at TT, both modes, every register clocked in shift mode, signed off | signoff-slice-17 on slice-r16 |
| | | top on the RTL before commit 6eaabac: +1.3 ps at FF, +3.9 ps at TT, +4.6 ps at SS, both modes | signoff-top-5 on top-r13 |
| | | flat, top with slices: **miss**, -76.5 ps at SS and -38.2 ps at FF from `egr_ready` into the egress head register (the port's budget counted from a register inside a slice), -4.0 ps at FF across slice edges | flat-3 on slice-r16 and top-r13 |
| slew at every corner | at most 320 ps | slice: 0 pins over, worst 307.5 ps at SS | signoff-slice-17 on slice-r16 |
| | | top on the RTL before commit 6eaabac: 0 pins over, worst 306.9 ps at FF | signoff-top-5 on top-r13 |
| fabric clock | 2.5 ns | routed; shift and func setup met at SS | top-r3 |
| setup uncertainty, hold uncertainty | 3% of period, 8 ps | in the constraints; early check passes | ci |
| port budgets | ingress 450 ps in, egress 500 ps out, AHB-Lite 1.0 ns; scan ports a third of the shift period, shift mode only | in the constraints; early check passes | ci |
| slice starting utilization | 52% of the rows | **miss**: 57.9% on the locked outline, which was fixed before the registered way writes and the scrambled-key hashes were added; the floorplan check holds 52% within 2 points and fails, listed in `signoff/pending` | slice-r8, slice-r16 |
| channels between slices | at most 12 um | 5.83 um, routed top | top-r3 |
| SLVT share at each level | at most 32% | slice 2.0%, top 3.3% (routed netlists) | slice-r6, top-r3 |
| static IR drop per rail, engine | at most 3% (top 2.0%, slice 1.0%) | VDD 2.44% (top 1.70% + slice 0.74%), VSS 2.44% (1.66% + 0.78%) at TT and the workload's power | ir-1 on slice-r6 and top-r3 |
| | | slice on the current RTL, the sign-off command's IR check: VDD 0.82%, VSS 0.72% (its limit 1.0%) | signoff-slice-17 on slice-r16 |
| | | top on the RTL before commit 6eaabac, the sign-off command's IR check over the top's M9 pins: VDD 0.73%, VSS 0.85% (its limit 2.0%) | signoff-top-5 on top-r13 |
| keep-out, no cells or M1 to M7 wires | 25 x 25 um | clear | top-r3 |
| headers per 1,000 cycles | at least 500 | 500 | bench workload |
| first ingress beat to first egress beat | at most 24 cycles | 21 | bench workload |
| core cycles per update per slice | at most 64 | 63 | bench workload |
| table fill at the first FULL, ordered and strided TEIDs | within 5 points of random TEIDs | 7 of 8 patterns within; consecutive TEIDs from 0x12345678 reach 62.70% against 68.23% (5.53 points) | `make fill-bench`, RTL |
| line and branch coverage from the bench | at least 90% | top 99.6% of lines, 99.3% of branches; slice 100% and 100% | sign-off coverage check in CI at commit 4c50c78 |
| cells, slice | 26,000 planned, 52,000 ceiling | 22,632 (synthesis), 24,491 placed (slice-r11); 31,310 routed, with 4,207 hold and 1,080 clock buffers, 5,118 um2 (73.5% of the rows); sign-off counts 21,546 without buffers and ties | slice-r16, signoff-slice-13 |
| cells, top own logic | 45,000 planned, 90,000 ceiling, raised after the first synthesis because the 13-header egress buffer and the link registers outgrew the first estimate | 45,700 (synthesis), 48,206 placed | top synthesis and placement on the current RTL (top-r5) |
| cells, engine | 224,000 as placed | 244,134 placed (eight slices of 24,491 and the top's 48,206) | slice-r8, top-r5 |
| SRAMs | 72 | 72 (nine in each of the eight slices) | slice-r8 |

## Outlines

| level | die | area |
|---|---|---|
| `tre_slice` | 97.42 x 174.96 um | 17,044 um2 |
| `tre_top` | 439.34 x 394.47 um | 173,308 um2 |

## What is open

- Hold margins are thin at both levels: +2.8 ps at FF in the slice
  (signoff-slice-17) and +1.3 ps at FF in the top of run top-r13, at scan inputs of the
  egress buffer (signoff-top-5).
- The top's layout comes from three detailed routes of every net (the
  route stage, the routed repair and the mend stage), about 2 h 20 min
  each on fourteen threads. A route of the changed nets alone among the
  kept wires did not converge at the top (757 and 624 violations after
  its first two passes in the mend stage's first trial, and stops on pins
  without an access point in run top-r11).
- The mend stage of run top-r13 ran with the script of commit e7c9b8a;
  commit f5a71c6 renamed its loop variables and skips a setup endpoint
  already at the margin, and was not run again (read from the script, it
  makes the same changes on that database).
- Two crossing entries of the top are of scheme other, which the
  sign-off command takes on their reasons without verifying them: the
  scan inputs into the slices in functional mode (a bench assertion holds
  `scan_en` low in every functional run), and the reset pins in scan
  shift, which rests on the tester holding them steady.
- The top is not rebuilt to sign-off on the current RTL: run top-r14
  stands at its route stage. Its routed repair (stopped in its route),
  mend stage, GDS, the
  top's sign-off run and flat timing are open, and the pending row
  `tre_top:gatesim` stays until the top's gate-level runs pass; on the
  RTL, `make powerup` passes from ones and three random starts.
- Shift-mode setup at SS misses by 21.6 ps on run top-r14's route stage,
  from the `fab_rst_n` pin to the AHB read data registers within the
  reset pins' 1.0 ns maximum delay: in scan shift the synchronizers pass
  the pins, and the pin's net, from the south edge, now also branches to
  the core-domain synchronizer at the middle of the spine. The routed
  repair repairs setup in functional mode only; the mend stage now
  repairs it in shift mode too, after a design repair, since the
  resizer's setup repair alone stopped on RSZ-0074 (no tree from the
  global routes of one net on that path). Tried as a probe on the route
  stage's database, the two took shift-mode setup to +64.7 ps at SS by
  resizing 4 cells, with functional timing unchanged; the mend stage has
  not run with it.
- A reset of both domains together cannot be told from a power-up, so
  it takes the slices into reset without the broadcast hold, and a
  broadcast command sent in the four cycles before it may reach some
  slices and not others; the interface asks software to write the
  templates, source addresses and staging register again after such a
  reset.
- The slice starts at 57.9% of its rows against the specification's 52%
  (listed miss, `signoff/pending`).
- The spine's last two M5 strap pairs are left out of the top's east end
  (run top-r7); the IR drop there was not analysed. The IR figures of the
  engine are the project's own check on runs slice-r6 and top-r3 (run
  ir-1); the sign-off command's top run feeds the top over its M9 pins,
  not at the bump points that the project's check uses.
- Flat timing (the project's own check, run flat-3 on the signed-off
  pair) fails hold: -76.5 ps at SS and -38.2 ps at FF over the whole
  design, worst on the path from the `egr_ready` port into the egress
  head register, where the sign-off command reads +4.6 ps or more: in
  the flat netlist the constraints count the port's input delay from a
  register inside a slice, whose clock comes earlier. Across the slice edges it misses by 0.2 ps
  at SS and 4.0 ps at FF; the check keeps only the top's part of each
  net that crosses a slice's edge, which made its hold figure about
  50 ps too low in run top-r4. Setup is met flat (+27.7 ps at SS).
- The sign-off DRC deck ran on 352 of the top's 1,760 windows, its
  default draw; the other windows were not checked.
- The kit-update ECO of the slice (run kit-eco-5, on slice-r15) left 4
  router shorts around one spot after its first round; its second round
  and sign-off have not run, and the ECO's sign-off of record is
  signoff-slice-eco-2 (FAIL on four nets without wires). The top's ECO
  has never run.
- The fill bench misses its 5-point band on one of eight patterns
  (consecutive TEIDs from 0x12345678, 5.53 points under the random mean);
  over 20 random seeds the random fills spread from 63.39% to 73.41%. It
  runs as `make fill-bench` and in `make signoff`, not as a sign-off bench.
- Mutants: the sign-off draws catch 27 of 30 of all mutants and 19 of 20
  of the control mutants at each level (run bench-m4). The survivors of
  that draw are listed in [runs/bench-m4.rst](runs/bench-m4.rst) with
  reasons read from the RTL. None was traced in simulation or proved
  equivalent by a tool, top 2's reason depends on which of two
  comparators was drawn, and no test was added for them.
- `make signoff` has not been run from a clean checkout.
- `signoff/pending` lists every known sign-off miss with its figure.

## Running

The test command, also run by CI (`.ci/run`):

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the slice flow through global placement, `signoff
run --early` on the placed slice and on the top's netlist (with timing
views of the placed slice, so that unclocked registers and unconstrained
endpoints are judged at the top too), the project's
floorplan and scan check and threshold-voltage share check, the four-state
reset check, the sign-off bench from power-up states, and the scan shift
simulation, and each of those checks on a bad input. It ends with a line `ci: N passed, N failed`.

Results go to `build/`, which is best made a link to a folder outside the
checkout. `NUM_THREADS` (default 4) pins the thread count of every tool;
the slice of run slice-r16 ran with 8, its patch with 14 and its mend
with 6 (`runs/slice-r16.rst`), and run top-r13 with 10 to its global
route, 8 for its repair and 14 for its routes and its mend
(`runs/top-r13.rst`).

| target | result |
|---|---|
| `make slice-route` | routed slice with fill, `route.odb`, `route.spef` |
| `make slice-eco` | repair on the routed slice, with a new route of every net |
| `make slice-patch` | patch of the last misses with a route of every guided net on its kept guides, then the mend stage, `final.odb`, `final.def`, `final.spef` |
| `make slice-mend` | mend of the misses the patch leaves, a cell beside each and a route of their nets alone, `mend.odb` |
| `make slice-gds`, `make slice-views` | slice GDS; LEF abstract, Liberty at SS, TT and FF, netlist |
| `make top-route` | routed top with fill, `route.odb`, `route.spef` |
| `make top-eco` | repair on the routed top, with a new route of every net on its guide, `eco.odb` |
| `make top-mend`, `make top-gds` | mend of the routed repair's last misses (port buffers, delay cells) with a new route of every net on its guide, `final.odb`, `final.def`, `final.spef`; its GDS with the slice GDS merged in |
| `make top-timing` | top timing at SS and FF in both modes, one corner a session |
| `make flat-timing` | flat timing of top and slices in OpenSTA, SPEF per slice instance |
| `make ir-drop` | static drop of the slice and of the top, added per rail |
| `make keepout` | keep-out of the routed top clear of cells and M1 to M7 |
| `make xcheck`, `make slice-scan-sim`, `make top-scan-sim` | four-state reset check, scan shift through every chain |
| `make powerup` | the sign-off bench in RTL simulation from power-up states (every register, memory and bench variable at ones, then at random from three seeds), the design's assertions on from the fourth core edge of the power-up reset; `make powerup-bad` runs it on a copy of the top whose broadcast hold ignores the fabric reset and must fail |
| `make ir-activity`, `make ir-maps` | workload activity of the final netlists for the drop, drop map pictures |
| `make fill-bench` | session table fill at the first FULL for random, consecutive and strided TEIDs |
| `make pictures` | layout pictures of the routed top and slice |
| `make kit`, `make slice-kit-eco`, `make top-kit-eco` | release kit views from the installed kit, ECO of each frozen level under them |
| `make banned-cells`, `make macros-held` | no barred cell in the final netlists, macros where the frozen database has them |
| `make handoff` | hand-off views of each level, frozen and after the ECO, with a manifest |
| `make signoff` | both levels to GDS, the sign-off command at each level, the checks above, then the kit-update ECO of both levels with its sign-off, the barred-cell and macro checks and the hand-off views |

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
