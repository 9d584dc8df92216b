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

The routed top of run top-r3 with the routed slice of run slice-r6 drawn
inside each instance, 439.3 x 394.5 um, drawn by `make pictures`
(`scripts/layout_picture.py`) from the DEFs, a generated picture. SRAMs
are orange, logic cells blue, fill and taps light grey, M1 to M7 wires
thin grey; the M8 and M9 mesh is left out. The spine runs across the
middle and up the east strip, and the keep-out is the red square at the
northeast corner. The routed slice with its cell density is pictured in
the specification (`doc/spec.rst`, Floorplan).

The design is **not signed off**: the slice has SIGNOFF PASS, the top
has no sign-off on the current RTL. The slice of the current RTL, built
by make from synthesis to the routed repair in run slice-r12, its patch
in run slice-r14 and its mend in run slice-r15 (the mend stage run on its
own with the committed script, then GDS and views by make), has
**SIGNOFF PASS** in sign-off run signoff-slice-12:
setup +29.6 ps at SS, hold +2.8 ps at FF and +18.0 ps at SS in both
modes, no pin over the slew limit, 0 router violations, DRC and LVS
clean, IR drop 0.82% on VDD and 0.72% on VSS, 50.1 mW
(`runs/slice-r15.rst`). The top's
last sign-off run (signoff-top-2, FAIL) is of run top-r3, on the RTL
before the changes listed under RTL freeze. Run top-r11 builds the top
again on slice-r15's views: its repair stage ended at setup -9.9 ps at SS
and hold -7.3 ps at FF on its second global route, and its detailed route
(at most six passes) reached 2 router violations. Routed and extracted,
it reads setup -44.7 ps at SS on the update engine's queues, hold
-11.2 ps at FF and 78 slew pins. Its routed repair met setup (+50.2 ps)
and hold (+5.0 ps at FF) on its estimates, but the detailed route of the
changed nets stopped on pins without an access point (DRT-1231) at five
untouched flops, one after the other, and did not converge; there is no
repaired top, GDS or sign-off of it (`runs/top-r11.rst`). The slice's
kit-update ECO on slice-r15 (run kit-eco-4) met setup (+10.6 ps at SS),
hold (+5.0 ps at FF) and slew on the release's wires, but its sign-off
failed on four nets that the ECO left without wires
(`runs/kit-eco-4.rst`). Run kit-eco-5 repeats it with those nets routed:
its first round wired every net and kept setup +10.9 ps at SS and hold
+5.0 ps at FF, but left 4 router shorts around one spot, which two
violation rounds did not clear; its second round and sign-off have not
run (`runs/kit-eco-5.rst`).
`make signoff` has not been run from a clean checkout. What is open is listed below and in `signoff/pending`.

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
| A broadcast command waits until no slice has a command queued or in hand; the slices' reset register and the ingress and dispatch slot phases are held out of a core reset for four cycles after it is sent. | A core reset during a broadcast left the slices with different templates or staging registers (bench run core_reset). |

## Targets

Figures name the run that made them; the runs are recorded in
[runs/runs.rst](runs/runs.rst). The SRAMs have a typical view only, so all
timing figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns, WNS >= 0 | slice -163.5 ps, 198 endpoints, routed clean and repaired, RTL before the freeze changes | signoff-slice-4 on slice-r6 |
| | | slice on the current RTL: +29.6 ps, TNS 0, signed off | signoff-slice-12 on slice-r15 |
| | | top -131.2 ps, 288 endpoints, on the slices' scan inputs, which are now timed in shift mode only; -38 ps on the update engine | signoff-top-2 on top-r3 |
| | | flat, top with slices: -487.5 ps, into the slices' scan inputs | flat timing on slice-r6 and top-r3 |
| hold at FF and SS | >= 0 with 8 ps uncertainty | slice met (+0.9 ps at FF) | signoff-slice-4 on slice-r6 |
| | | slice on the current RTL: +2.8 ps at FF, +18.0 ps at SS, +9.4 ps at TT, both modes, signed off | signoff-slice-12 on slice-r15 |
| | | top -31.8 ps at SS, from the slices' hout_data into the merge; flat -88.5 ps at SS | signoff-top-2, flat timing |
| slew at every corner | at most 320 ps | slice: 0 pins over, worst 307.5 ps at SS | signoff-slice-12 on slice-r15 |
| fabric clock | 2.5 ns | routed; shift and func setup met at SS | top-r3 |
| setup uncertainty, hold uncertainty | 3% of period, 8 ps | in the constraints; early check passes | ci |
| port budgets | ingress 450 ps in, egress 500 ps out, AHB-Lite 1.0 ns; scan ports a third of the shift period, shift mode only | in the constraints; early check passes | ci |
| slice starting utilization | 52% of the rows | **miss**: 57.9% on the locked outline, which was fixed before the registered way writes and the scrambled-key hashes were added; the floorplan check holds 52% within 2 points and fails, listed in `signoff/pending` | slice-r8, slice-r16 |
| channels between slices | at most 12 um | 5.83 um, routed top | top-r3 |
| SLVT share at each level | at most 32% | slice 2.0%, top 3.3% (routed netlists) | slice-r6, top-r3 |
| static IR drop per rail, engine | at most 3% (top 2.0%, slice 1.0%) | VDD 2.44% (top 1.70% + slice 0.74%), VSS 2.44% (1.66% + 0.78%) at TT and the workload's power | ir-1 on slice-r6 and top-r3 |
| | | slice on the current RTL, the sign-off command's IR check: VDD 0.82%, VSS 0.72% (its limit 1.0%) | signoff-slice-12 on slice-r15 |
| keep-out, no cells or M1 to M7 wires | 25 x 25 um | clear | top-r3 |
| headers per 1,000 cycles | at least 500 | 500 | bench workload |
| first ingress beat to first egress beat | at most 24 cycles | 21 | bench workload |
| core cycles per update per slice | at most 64 | 63 | bench workload |
| table fill at the first FULL, ordered and strided TEIDs | within 5 points of random TEIDs | 7 of 8 patterns within; consecutive TEIDs from 0x12345678 reach 62.70% against 68.23% (5.53 points) | `make fill-bench`, RTL |
| line and branch coverage from the bench | at least 90% | top 99.6% of lines, 99.3% of branches; slice 100% and 100% | sign-off coverage check in CI at commit 4c50c78 |
| cells, slice | 26,000 planned, 52,000 ceiling | 22,632 (synthesis), 24,491 placed (slice-r11); 31,310 routed, with 4,207 hold and 1,080 clock buffers, 5,118 um2 (73.5% of the rows); sign-off counts 21,546 without buffers and ties | slice-r15, signoff-slice-12 |
| cells, top own logic | 45,000 planned, 90,000 ceiling, raised after the first synthesis because the 13-header egress buffer and the link registers outgrew the first estimate | 45,700 (synthesis), 48,206 placed | top synthesis and placement on the current RTL (top-r5) |
| cells, engine | 224,000 as placed | 244,134 placed (eight slices of 24,491 and the top's 48,206) | slice-r8, top-r5 |
| SRAMs | 72 | 72 (nine in each of the eight slices) | slice-r8 |

## Outlines

| level | die | area |
|---|---|---|
| `tre_slice` | 97.42 x 174.96 um | 17,044 um2 |
| `tre_top` | 439.34 x 394.47 um | 173,308 um2 |

## What is open

- The slice is signed off (sign-off run signoff-slice-12 on run
  slice-r15). It took six attempts on its last slack, electrical and
  routing misses: the routed repair's full reroute (slice-r11: setup
  -5.6 ps, 44 slew pins), a patch routing only the changed nets
  (slice-r12: 13 router violations, one short and two M4 spacings), the
  same with neighbour rounds (slice-r13: 15 violations became 663), the
  patch with every guided net rerouted on its kept guides (slice-r14: 0
  violations, hold -1.7 ps at FF on one endpoint, 7 slew pins 2.5 ps
  over), and the mend stage (slice-r15), whose first placement of the
  delay cell beside the scan input left one short that two reroute rounds
  kept. Its hold margin at FF is small: +2.8 ps in sign-off, +4.2 ps in
  the flow's own report, which reads another endpoint.
  The slice was not built in one make run from a clean checkout: its
  stages come from three build folders whose stamps matched
  (`runs/slice-r15.rst`).
- Run top-r11 builds the top on slice-r15's views, the signed-off slice.
  Its repair stage took 9,444 s (top-r10: 3,004 s), most of it in a hold
  repair of 2,814 buffers, each with its incremental global route. Its
  detailed route now stops after six passes, where top-r10's routes stood
  at about 105 violations and went on one thread; the routed repair is to
  reroute the nets that the remaining violations name. It reached 2
  violations in six passes (2 h 37 min, no single-thread tail), with
  setup -44.7 ps at SS, hold -11.2 ps at FF and 78 slew pins on the
  extracted wires (`runs/top-r11.rst`).
- Run top-r10 took run top-r9 on: the repair stage's second global route
  had no overflow on the routed slice's views (setup +2.2 ps, hold -11.9
  ps at FF on its routes). Its detailed route, at the router's default of
  64 passes, stood at 13 violations from its fourteenth pass and was
  stopped; run again, it repeated the same passes and was stopped in its
  seventh. The route stage now stops after 20 passes and the routed repair
  reroutes the nets the violations name. A third route with that cap
  repeated the passes to 75 violations and reached 14 in its ninth pass,
  but from the sixth pass on each pass ran on one thread for 12 to 40
  minutes, and it was stopped in its tenth with no database. No routed
  repair, GDS or sign-off of the top yet. It is built on slice-r11's
  views, not on the signed-off slice-r15's (runs/top-r10.rst).
- The slice's kit-update ECO ran on slice-r15 as the frozen slice. Run
  kit-eco-3 routed clean and kept setup +10.4 ps at SS and hold +5.0 ps
  at FF, but its sign-off (signoff-slice-eco-1) failed on 5 pins up to
  6.5 ps over the slew limit at SS, which `repair_design` reported and
  left. Run kit-eco-4 sized those two drivers up and met slew, setup
  (+10.6 ps) and hold (+5.0 ps at FF) with 0 router violations, but its
  sign-off (signoff-slice-eco-2) failed on four nets of the resized scan
  flop `g_way[0].u_way.key[9]` that have no wire at all: the ECO took
  their wires off and the router, which reported 0 violations, never
  routed them. The ECO script lacks the check for nets without wires or
  guides that the slice's patch and mend stages have. The top's ECO has
  never run, since no top is frozen.
- Run top-r6, the top on the resistance-aware routes and views of slice-r9's
  detailed route, had the best setup of any top run after its first global
  route (-15.8 ps at SS), but its repair stage's hold buffers left 87
  edges over capacity at the east strip's mouth (x = 401 um, y = 181 to
  208 um), and it stopped there (runs/top-r6.rst). The column was that of
  the spine's last M5 strap pair before the strip, whose via stacks take M4
  tracks at every row.
- Run top-r7 left the spine's last two M5 strap pairs out and derated the
  horizontal layers 15% (trials on top-r6's placement: no overflow, setup
  -9.5 ps). Its first global route had no overflow and setup -9.2 ps at SS,
  and its repair met setup and hold on its own global routes (+10.0 ps,
  +5.9 ps), but the repair stage's second global route left 175 edges
  over (172 on M6, at most one track each), 24% more wire and 103 nets
  with missing routes, and the stage stopped on its overflow check
  (runs/top-r7.rst). The IR drop of the spine's east end without its two
  strap pairs was not analysed.
- Run top-r8, a trial on interim slice views, found two faults in the top
  flow (runs/top-r8.rst): the repair stage routed globally before reading
  any constraints, so the resistance-aware router had no slack to weigh
  (-27.7 ps there against the global-route stage's -21.6 ps on the same
  placement; -101.9 against -9.2 ps in top-r7), and shift mode read after
  functional mode kept the functional cuts of the scan ports, so the
  shift-mode hold repair never saw the scan inputs (-120.5 ps read in a
  session of its own). Both are mended; with them its repair stage's
  second global route had no overflow (setup -7.6 ps, hold -3.0 ps at FF).
  Its detailed route was stopped after the first pass. Run top-r9, on
  slice-r11's views and the mended flow, had no overflow at its first
  global route (setup -8.8 ps, TNS -52.2 ps at SS), and its repair stage's
  opening route gave the same figures; it was stopped in its hold repair,
  before the second global route (runs/top-r9.rst).
- The top's routed repair cannot route on run top-r11's routed top: a
  detailed route started again on it stops on pins without an access
  point (DRT-1231) at untouched flops, five in a row in one run, each
  start costing 10 to 25 minutes. A trial that took the wires off one net
  of `route.odb` and changed nothing else stopped the same way on a pin of
  a net it kept, and a trial with free sites beside every new cell
  stopped on the same first pin, so neither the repair's changes nor new
  neighbours cause it. The cause was not found (runs/top-r11.rst).
- Run top-r5 took the top through the closure flow on the slice-r6 views.
  Routed clean, sign-off's timing groups read setup -13.1 ps and hold
  -29.4 ps at SS (functional scan misses gone, routing clean), but the
  repair stage's new route of the changed nets lost setup again (-121.4 ps
  at SS, 27 slew pins), and no full sign-off ran on it (runs/top-r5.rst).
- The top's last full sign-off run (signoff-top-2) is from before its closure
  changes: the scan ports timed in shift mode only, the early derate on
  the slice views' output arcs, the `scan_en` tree built with the enable
  free, the routed repair stage and the M7 straps at 5.4 um. Those changes
  were tried on copies of run top-r3 (runs/top-r4.rst).
- The fill bench misses its 5-point band on one of eight patterns
  (consecutive TEIDs from 0x12345678, 5.53 points under the random mean).
  Over 20 random seeds the random fills themselves spread from 63.39% to
  73.41%, so the band is narrower than the spread of random keys. The
  bench runs as `make fill-bench` and in `make signoff`, not as a sign-off
  bench, since a failing run would stop the coverage and mutant checks.
- The IR figures are the project's own check on runs slice-r6 and top-r3
  (run ir-1). The sign-off command's top run feeds the top over its M9
  pins, not at the bump points that the project's check uses.
- Flat timing has not been run since flat-2 (SS setup -487.5 ps, hold
  -88.5 ps). It keeps only the top's part of each net that crosses a
  slice's edge, which on `hout_data[167]` leaves out 13.0 fF inside the
  slice and makes its hold figure about 50 ps too low (runs/top-r4.rst).
- Sign-off's port check found 13 scan inputs driving slice pins with no
  buffer (signoff-top-2); the port buffering now covers them, and run
  top-r6 buffered 75 inputs at placement (66 in top-r5), but no top with
  it has reached sign-off.
- One M3 corner spacing marker (M3.S.6, 19.7 nm against 20 nm) stands in
  top-r3's layout; the router's own corner rule passed it.
- `make signoff` has not been run from a clean checkout. Its steps were
  run one by one on the build, as recorded in
  [runs/signoff.rst](runs/signoff.rst).
- Mutants: the sign-off draws catch 90% and 95% at both levels (CI at
  commit 4c50c78). Survivors are listed in
  [runs/signoff.rst](runs/signoff.rst); none was proved equivalent by a
  tool.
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
reset check and the scan shift simulation, and each of those checks on a
bad input. It ends with a line `ci: N passed, N failed`.

Results go to `build/`, which is best made a link to a folder outside the
checkout. `NUM_THREADS` (default 4) pins the thread count of every tool;
run slice-r8 ran with 8 and run top-r5 with 8, its detailed route with 12.

| target | result |
|---|---|
| `make slice-route` | routed slice with fill, `route.odb`, `route.spef` |
| `make slice-eco` | repair on the routed slice, with a new route of every net |
| `make slice-patch` | patch of the last misses with a route of every guided net on its kept guides, then the mend stage, `final.odb`, `final.def`, `final.spef` |
| `make slice-mend` | mend of the misses the patch leaves, a cell beside each and a route of their nets alone, `mend.odb` |
| `make slice-gds`, `make slice-views` | slice GDS; LEF abstract, Liberty at SS, TT and FF, netlist |
| `make top-route`, `make top-gds` | routed top and its GDS with the slice GDS merged in |
| `make top-timing` | top timing at SS and FF in both modes, one corner a session |
| `make flat-timing` | flat timing of top and slices in OpenSTA, SPEF per slice instance |
| `make ir-drop` | static drop of the slice and of the top, added per rail |
| `make keepout` | keep-out of the routed top clear of cells and M1 to M7 |
| `make xcheck`, `make slice-scan-sim`, `make top-scan-sim` | four-state reset check, scan shift through every chain |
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
