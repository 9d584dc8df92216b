Full sign-off runs and the project's checks
===========================================

The sign-off command ran on each level in full, both modes and every
corner, with ``--record``, which writes its figures to ``runs/signoff.csv``.
The slice's run (sign-off run signoff-slice-1) judged the routed slice of
run slice-r4. The top's run (signoff-top-1) started once the slice's had
ended, and judged the top of run top-r2 with the slice views of slice-r4.
The project's own checks ran by hand, one make target at a time, on the
same databases. ``make signoff``, which chains all of them from a clean
checkout, was not run: it would have rebuilt the top on the routed slice's
views, which this flow now reads, and that build takes longer than was
available.

Slice, signoff-slice-1
----------------------

``signoff run signoff/tre_slice.toml --record -j 6`` took 9.9 minutes::

    SIGNOFF FAIL tre_slice (not signed off): 10 passed; failed: gatesim, equiv, rtl, placement, macros, grid, antenna, power, ir, corners, parasitics, record; open: structure, routing, drc, lvs, slack, clocks, electrical

Every check in the failed list failed only because its pending row had
nothing left under it, and those rows are now removed. A first attempt
stopped in the netlist checks, since nine nets of the routed slice shared
their names with their buffers; ``flow/final.tcl`` renames them now.

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - figure
   * - routing
     - routing, lvs
     - 3,498 router violations, 851 shorts in the router's report, 141
       shorted net groups traced from the GDS
   * - layout rules
     - drc
     - 264 on M4 to M6 and V3 to V5 (spacing, bends, via spacing and width)
   * - timing
     - slack
     - setup -298.6 ps at SS (1,449 endpoints), hold -96.0 ps at FF (530),
       also at TT and in shift
   * - clock
     - clocks
     - port register skew 98.0 ps at SS against 50 ps, clock slew 68.4 ps
       at TT against 60 ps on 4 pins
   * - electrical
     - electrical
     - 278 pins over the 320 ps slew limit at SS, worst 771 ps;
       ``hin_valid`` and ``upd_valid`` meet logic without a buffer
   * - structure
     - structure
     - 16 unread inputs (``upd_cmd[64]`` and up)

Passed: lock, design, size, crossings, bench (15 runs on the netlists),
coverage, mutants, exceptions, constrained, sdc.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
   * - floorplan and scan, routed top
     - ``check_floorplan.tcl`` on top-r2
     - passes: channels 6.05 um, keep-out blocked, pin sides, 7 top chains
       of 2,613 and 554 flops
   * - keep-out, routed top
     - ``make keepout``
     - passes; ``make keepout-bad`` fails on one M3 wire drawn into it
   * - SLVT share, routed top
     - ``scripts/vt_share.py``
     - 3.57% of 63,640 cells, passes
   * - scan shift, routed slice
     - ``make SCAN_STAGE=final slice-scan-sim``
     - passes, 3 chains
   * - IR drop, top plus slice
     - ``make ir-drop``
     - fails: VDD 13.50 mV (top) + 32.40 mV (slice) = 6.56% of 0.70 V at
       TT, VSS 11.10 + 15.40 mV = 3.79%, against 3%
   * - flat timing
     - ``make flat-timing``
     - fails: func setup -380.0 ps at SS and -54.0 ps at FF, hold
       -331.5 ps at SS and -274.9 ps at FF, shift hold -390.6 ps at SS and
       -290.5 ps at FF
   * - flat timing, bad input
     - ``make flat-timing-bad``
     - fails as it must: without the SPEF of ``u_slice5``, 26,718 of its
       drivers have no parasitics
   * - IR drop, bad input
     - ``make ir-drop-bad``
     - fails as it must, with the top fed from one bump a rail

Flat timing
-----------

Flat timing reads both final netlists, the top's SPEF and the slice's SPEF
once for each of the eight instances (``read_spef -path``). The worst paths
cross the slice boundary::

    flat_timing: FAIL SS func: setup WNS -380.0 ps, TNS -316929.9 ps, hold WNS -331.5 ps, TNS -383896.4 ps
    flat_timing:      SS func across slices: setup -275.9 ps from u_slice7/upd_ready$_SDFFE_PN0P_/QN to slices_ready$_SDFF_PN0_/D
    flat_timing:      SS func across slices: hold -331.5 ps from u_update_engine.g_slice[4].queue[0][17]$_DFFE_PP_/QN to u_slice4/u_table_update.command[17]$_DFF_P_/D
    flat_timing: FAIL FF func: setup WNS -54.0 ps, TNS -2477.2 ps, hold WNS -274.9 ps, TNS -535642.2 ps

The top of run top-r2 was built before the routed slice existed, so its
tree delivers ``core_clk`` to the slice pins at the spine registers' own
latency, and the slices' internal tree (370 ps mean at SS) comes on top.
Paths from the spine into a slice then miss hold by about that amount, and
paths out of a slice miss setup. The flow now reads the slice's views
from the top's floorplan on, and the tree builder takes a block's
insertion delay from the ``max_clock_tree_path`` of its view. That build
has not been run, so whether it balances the spine to the slices is not
known yet.

Top, signoff-top-1
------------------

``signoff run signoff/tre_top.toml --record -j 6`` (patience 4) started
after the slice's run had ended and took 38 minutes, most of it in the
layout rule deck::

    SIGNOFF FAIL tre_top (not signed off): 6 passed; failed: size, equiv, rtl, placement, grid, routing, antenna, corners, parasitics, sdc, constrained, exceptions, record; open: gatesim, structure, crossings, macros, power, ir, drc, lvs, slack, clocks, electrical, levels

As for the slice, the failed list holds only pending rows with nothing
left under them, now removed.

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - figure
   * - timing
     - slack
     - setup -295.5 ps at SS from ``u_slice7/upd_ready`` to
       ``slices_ready``, scan output setup -221.8 ps, hold -369.0 ps at SS
       from ``scan_in[14]`` into ``u_slice4`` (2,805 endpoints), in both
       modes; the spine is not balanced to the slices' latency
   * - electrical
     - electrical
     - 835 pins over the 320 ps slew limit at SS, worst 1,296 ps on the
       ``scan_en`` tree; 3 outputs over 46 fF
   * - clock
     - clocks
     - clock slew 82.7 ps at TT against 60 ps on 4 pins
   * - layout rules
     - drc, lvs
     - 227 spacing, bend and via violations on M4 to M6, V4 and V5; one
       short of VDD, VSS, ``hin_data[1018]`` and ``hin_data[1021]``
   * - views
     - macros
     - the slice abstract that the top was built with differs from the
       routed slice's in its 12 obstructions
   * - crossings
     - crossings
     - 444 crossings without an entry in the configuration
   * - gate-level simulation
     - gatesim
     - every test of the synthesized netlist stops on the assertion at
       ``tre_rewrite.sv`` line 300 in a slice's RTL model
   * - structure
     - structure
     - 6 unread AHB-Lite inputs
   * - power
     - power, ir
     - cannot run: the specification's power table lists the SRAMs, which
       lie in the slices and not in the top's layout
   * - levels
     - levels
     - the slice's own run fails

Passed: lock, design, bench (16 runs), coverage, mutants, goals.

Slice, signoff-slice-2 to signoff-slice-4
-----------------------------------------

``signoff run signoff/tre_slice.toml --record`` ran on the slice of run
slice-r5 (signoff-slice-2, 6 jobs) and on the slice of run slice-r6
(signoff-slice-3, 4 jobs), and once more on slice-r6 after its stale
pending rows were removed (signoff-slice-4, 2 jobs, 26 minutes)::

    SIGNOFF OPEN tre_slice (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - signoff-slice-2 (slice-r5)
     - signoff-slice-4 (slice-r6)
   * - slack
     - setup -81.2 ps (50 endpoints), hold -7.3 ps at FF (14)
     - setup -163.5 ps (198 endpoints), hold met
   * - clocks
     - clock slew 100.5 ps at TT on 55 pins
     - pass
   * - electrical
     - 23 slew pins, worst 374 ps
     - 67 slew pins, worst 745 ps
   * - routing, drc, lvs
     - pass
     - pass

Both runs passed lock, design, size, structure, crossings, equiv, rtl,
placement, grid, macros, parasitics, corners, power, ir, bench, gatesim,
coverage, mutants, exceptions, constrained and sdc. The deck ran on 36 of
the slice's 180 windows, as the command draws them; markers in rules that
stock blocks also break are not judged.

Slice, signoff-slice-5
----------------------

``signoff run signoff/tre_slice.toml -j 8`` judged the slice of run
slice-r9, the current RTL, in 8.4 minutes::

    SIGNOFF FAIL tre_slice (not signed off): 25 passed; failed: routing, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check failed because the recorded figures were still those
of slice-r6 (cells 20,016 against 22,632, setup -163.5 ps against
-100.3 ps), and ``routing`` because its one violation had no pending row.
With the row added to ``signoff/pending``, the same command with
``--record`` (6 jobs) wrote the figures to ``runs/signoff.csv`` and gave
the same figures::

    SIGNOFF OPEN tre_slice (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -100.3 ps at SS, 46 of 15,954 endpoints, from
       ``u_table_update.occupant[0]`` into a session SRAM's ``addr_in[2]``;
       hold -7.7 ps at SS, -20.6 ps at TT and -29.3 ps at FF (15
       endpoints), from a way's entry into another way's write register
   * - electrical
     - 67 pins over the slew limit at SS (worst 544 ps at
       ``g_way[2].u_way.u_sram.write_data[63]``), 16 at TT, 8 at FF
   * - routing
     - one M3 spacing violation between VDD and ``_06280_`` at 28.619,
       121.770 um, the router's one violation left
   * - power, ir
     - pass (50.0 mW)

Passed: lock, design, placement, grid, size, structure, equiv,
parasitics, corners, crossings, lvs, bench (15 runs), coverage,
exceptions, constrained, clocks, sdc, macros, rtl, gatesim, drc, mutants,
power, ir and goals (die 17,044 um2).

Slice, signoff-slice-8
----------------------

``signoff run signoff/tre_slice.toml --record -j 8`` judged run slice-r11's
slice (runs/slice-r11.rst), built by make from synthesis, in 14.6
minutes beside a top run::

    SIGNOFF OPEN tre_slice (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -5.6 ps at SS, 1 of 15,954 endpoints, from
       ``u_table_update.read_pointer`` into
       ``g_way[3].u_way.u_sram.write_data[94]``; hold -4.1 ps at FF in
       both modes, 2 endpoints, from the input port ``hin_teid[22]``
       into ``beat_teid[22]``; the other 33 items pass, setup at TT and
       FF and hold at SS and TT among them
   * - electrical
     - 44 pins over the slew limit at SS (worst 977 ps at
       ``scan_en_buffer_2_542/A``, 9 of them inputs of the scan_en tree's
       second level), 16 at TT, 10 at FF
   * - routing
     - one M2 spacing violation between the template SRAM and ``net7582``
       at 32.070, 143.829 um, the router's one violation left
   * - power, ir
     - pass: 50.1 mW; VDD 0.82%, VSS 0.72% against 1%

Passed: lock, design, placement, grid, size, structure, equiv, lvs,
parasitics, corners, coverage, macros, crossings, bench, exceptions,
constrained, clocks, sdc, rtl, gatesim, power, drc, ir, mutants and goals
(die 17,044 um2). The figures are those in ``runs/signoff.csv``. A first
run of this sign-off on the same slice with the final stage's flavour
swaps failed LVS on 8 open nets and was stopped; the swaps were taken
out (runs/slice-r11.rst).

Slice, signoff-slice-7
----------------------

``signoff run signoff/tre_slice.toml --record -j 8`` judged run slice-r10's
slice after its third routed-repair attempt, the repair as the flow now
runs it (runs/slice-r10.rst), in about 12 minutes::

    SIGNOFF OPEN tre_slice (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -47.5 ps at SS, 6 of 15,954 endpoints, -107.3 ps in all, from
       ``u_table_update.read_pointer`` into
       ``g_way[3].u_way.u_sram.write_data[92]`` through ``place5759``'s
       72 fF net; the other 35 items pass, hold at SS, TT and FF among them
   * - electrical
     - 90 pins over the slew limit at SS (worst 1,207 ps at ``_23123_/B``,
       on the same net), 32 at TT, 26 at FF
   * - routing
     - one M3 spacing violation between VSS and ``_16552_`` at 28.433,
       116.640 um, the router's one violation left
   * - power, ir
     - pass: 50.0 mW; VDD 0.79%, VSS 0.79% against 1%

Passed: lock, design, placement, grid, size, structure, parasitics,
corners, lvs, equiv, crossings, macros, coverage, bench, power, rtl, ir,
gatesim, drc, exceptions, constrained, clocks, sdc, mutants and goals
(die 17,044 um2). The figures are those in ``runs/signoff.csv``.

Slice, signoff-slice-6
----------------------

``signoff run signoff/tre_slice.toml --record -j 6`` judged run slice-r10's
slice after its second routed-repair attempt (runs/slice-r10.rst), in
11.4 minutes::

    SIGNOFF OPEN tre_slice (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -372.6 ps at SS, 23 of 15,954 endpoints, -1,845 ps in all,
       from ``u_table_update.read_pointer`` into
       ``g_way[3].u_way.u_sram.write_data[92]`` through ``place5759``'s
       70 fF net; -71.2 ps at TT; hold -12.6 ps at FF (10 endpoints) and
       -2.4 ps at TT, from a way's entry register into its own write
       register's scan input; hold at SS met
   * - electrical
     - 98 pins over the slew limit at SS (worst 1,234 ps at ``_23123_/C``,
       on the same net), 45 at TT, 26 at FF
   * - routing
     - one M3 spacing violation between VSS and ``_09616_`` at 28.433,
       129.060 um, the router's one violation left
   * - power, ir
     - pass: 50.0 mW; VDD 0.78%, VSS 0.74% against 1%

Passed: lock, design, placement, grid, size, structure, equiv, lvs,
parasitics, corners, crossings, macros, exceptions, constrained, clocks,
sdc, bench, coverage, rtl, power, ir, gatesim, drc, mutants and goals.

Top, signoff-top-2
------------------

``signoff run signoff/tre_top.toml --record -j 10`` judged the top of run
top-r3 with the slice views of slice-r6, in 31 minutes, alongside the
project's own checks::

    SIGNOFF FAIL tre_top (not signed off): 19 passed; failed: macros, routing, lvs, clocks; open: power, ir, drc, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Macros, LVS and clocks failed only on their stale pending rows, which are
now removed; those checks passed.

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - figure
   * - timing
     - slack
     - setup -131.2 ps at SS in functional mode into the slices' scan
       inputs (288 endpoints), hold -31.8 ps at SS from the slices'
       ``hout_data`` into the merge (99), -9.4 ps at FF
   * - electrical
     - electrical
     - 73 pins over the slew limit at SS, worst 1,635 ps at the two
       ``scan_en`` trunk buffers' inputs
   * - routing and layout rules
     - routing, drc
     - one M3 corner spacing miss at 225.0, 182.8 um; the deck ran on 352
       of 1,760 windows
   * - power
     - power, ir
     - cannot run: the specification's power table for the top lists the
       SRAMs, which lie inside the slices
   * - levels
     - levels
     - the slice's own run is open

Passed: lock, design, size, bench (16 runs), placement, structure, grid,
crossings, coverage, equiv, parasitics, corners, gatesim (24 runs),
exceptions, constrained, sdc, rtl, mutants, goals, and macros, LVS and
clocks as above.

Project checks on slice-r6 and top-r3
-------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make flat-timing``)
     - FAIL: SS functional setup -487.5 ps from ``scan_in[10]`` into a
       slice's scan input, hold -88.5 ps from ``u_slice0/hout_data[167]``
       into the merge; FF setup -159.2 ps, hold -36.0 ps
   * - IR drop (``make ir-drop``)
     - FAIL: VDD 14.20 + 19.40 mV = 4.80%, VSS 19.90 + 19.30 mV = 5.60% at TT
   * - keep-out (``make keepout``)
     - PASS
   * - floorplan and scan, both levels (``scripts/check_floorplan.tcl``)
     - PASS; slice starting utilization 51.9% of the rows
   * - SLVT share (``scripts/vt_share.py``)
     - PASS: slice 2.04%, top 3.25%
   * - scan shift on the routed netlists (``SCAN_STAGE=final``)
     - PASS: slice 3 chains, top 31 chains

Surviving mutants
-----------------

The sign-off mutation check passes at both levels (slice 90% and 90%,
top 90% and 95% of the draws caught), and its survivors were traced for a
better test. Each mutant was applied by hand to a copy of the RTL, and all
twelve bench runs were traced cycle by cycle at the slice ports
(``upd_*``, ``hout_*``) and the top ports (egress, AHB-Lite) against the
unchanged RTL. No trace differed, and no mutant was proved equivalent by a
tool, so the reasons below rest on these traces and on reading the RTL.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no test catches it
   * - slice 19
     - ``read_epoch`` loads on every cycle
     - the value only reaches the regfile's write pins while their write
       enable is low, or equals the one loaded the edge before
   * - slice 23
     - a found ``DELETE`` also writes a zero sequence record
     - the freed place is rewritten whole before any header reads it;
       ``upd_done`` comes two cycles later, within the 64 cycles that the
       interface allows a command
   * - slice 30
     - one bit of way 2's write mask inverted
     - the wrongly enabled field is written with its stored value, read one
       edge earlier with forwarding (12,750 writes checked, no difference)
   * - slice 101
     - a moving install reports OK instead of OK_MOVED at the slice
     - the top counts both as OK and logs only failures
   * - slice 109, top 21
     - a zero field of the session entry
     - nothing reads the field
   * - top 2
     - slice 4's failure log keeps its record one command longer
     - the record is rewritten before it can be shifted out while a
       command is live
   * - top 7
     - slice 0's realign shift off by 20 bytes
     - the shifted bytes are never inside the window (IPv4 in to IPv6 out
       fills it; IPv6 in leaves no inner bytes)
   * - top 93
     - slice 4's ``displace`` stuck at 1
     - the loads that it allows are read only after a decision that
       reloads them

A test for slice 23 would have to fix the RTL's own cycle count, which
the specification leaves free, so none was written.

Slice, signoff-slice-9
----------------------

``signoff run signoff/tre_slice.toml --record -j 8`` judged run slice-r12's
slice (runs/slice-r12.rst), in its own build folder, beside the top's
detailed route and a CI run::

    SIGNOFF FAIL tre_slice (not signed off): 22 passed; failed: drc, lvs; open: routing, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- Setup met: +34.2 ps at SS (signoff-slice-8: -5.6 ps).
- Hold: -1.2 ps at FF in both modes on one endpoint,
  ``g_way[2].u_way.entry[59]`` QN to ``g_way[0].u_way.header_index[7]``
  SI; met at SS and TT.
- Slew: 1 pin at SS, ``g_way[2].u_way.u_sram.write_data[88]`` D at 377
  ps (was 44); none at TT or FF.
- LVS: 1 short, ``_07777_``, ``_17342_``, ``net11445`` and ``net11952``.
- Routing: 7 shorts (M2, M3, M5), metal spacing on M2 (template SRAM and
  ``net6022``) and M3 (VSS and ``_01018_``), 4 end-of-line rules on M4,
  all around x = 23 to 37 um, y = 116 to 128 um, where the patch
  routed new nets between kept wires.
- DRC deck: 2 M4.S.2 spacings at (36.31, 120.97) and (36.27, 120.97) um,
  the router's end-of-line site (36 of 180 windows).
- Power 50.1 mW, IR drop 0.82%; equiv, grid, placement, parasitics,
  corners, crossings, bench and gate simulation pass.

The patch bought timing and slew but its route of the changed nets
between fixed wires left the shorts that LVS and the deck find. This run
is the slice's first FAIL since signoff-slice-4; signoff-slice-8 on run
slice-r11 remains the better slice (OPEN), and the project's build folder
still holds it, under the top's run top-r10.

Slice, signoff-slice-10 to signoff-slice-12
-------------------------------------------

- signoff-slice-10 judged run slice-r14 (runs/slice-r14.rst): FAIL, 22
  passed; routing, drc and lvs failed only on their pending rows; open on
  hold (-1.7 ps at FF, one endpoint) and slew (7 pins, 2.5 ps over).
- signoff-slice-11 judged run slice-r15: FAIL only on the pending rows
  tre_slice:slack and tre_slice:electrical, under which nothing failed.
- signoff-slice-12 judged run slice-r15 again with those rows removed and
  the locked limits in place: **SIGNOFF PASS**, 28 passed. Setup +29.6
  ps at SS, hold +2.8 ps at FF and +18.0 ps at SS, no slew pin, routing,
  DRC and LVS clean, IR drop 0.82% (VDD) and 0.72% (VSS), 50.07 mW. The
  figures are in runs/signoff.csv and runs/slice-r15.rst.

Slice, signoff-slice-13
-----------------------

``signoff run signoff/tre_slice.toml --record -j 8`` judged run slice-r16
(runs/slice-r16.rst), the slice rebuilt on the constraints that hold the
clock gates' test enables at 0 in shift mode: **SIGNOFF PASS**, 28
passed. Setup +29.6 ps at SS, hold +2.8 ps at FF, +18.0 ps at SS and
+9.4 ps at TT in both modes, no slew pin, routing, DRC and LVS clean, IR
drop 0.82% (VDD) and 0.72% (VSS), 50.07 mW; in shift mode no register
clock pin without a clock and no unconstrained endpoint. It is the slice's
sign-off of record; signoff-slice-12 read the earlier shift-mode
constraints.

Top, signoff-top-3
------------------

``signoff run signoff/tre_top.toml --record -j 10`` judged run top-r13
(runs/top-r13.rst), the top on the current RTL after its routed repair,
with slice-r16's views and GDS::

    SIGNOFF FAIL tre_top (not signed off): 22 passed; failed: gatesim, crossings, routing, drc; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its findings, by check:

- slack: setup -45.1 ps at SS in functional mode, ``egr_ready`` to
  ``u_egress.head_beat[43]``, 3 of 35,733 endpoints (TNS -91.7 ps); hold
  -13.2 ps at FF and -5.7 ps at TT in both modes at one endpoint, the
  scan input of ``u_egress.g_entry[13].entry[236]`` from
  ``u_egress.read_pointer[19]``. These are the flow's own figures of the
  routed repair.
- electrical, port buffers: 291 ports meet logic with no buffer between,
  ``ahb_hresp`` and every egress output (``egr_valid``, ``egr_last``,
  ``egr_data``, ``egr_meta``). No pin is over the slew limit. Why the
  egress outputs have no port buffer in this run was not read.
- crossings, two fails. In functional mode 24 paths from the ``scan_in``
  ports into the slices' scan inputs have no crossing entry (the check
  takes them as asynchronous). In shift mode ``core_rst_n`` reaches the
  enable pins of 49 clock gates in the egress (``u_egress.g_entry[*]``),
  which are no flip-flops: in shift mode the reset synchronizer passes
  the pin, and the gates' test enables are now held at 0 there.
- gatesim, 0 of 24: on the synthesized netlist, every test fails with its
  registers started at ones (seed 2), on the slice's assertion
  ``res_valid == win_valid`` (``tre_rewrite``) in ``u_slice0`` at 4 ns,
  inside the power-up reset. Read from the RTL, not traced: with every
  register at one, the record of broadcast sends (``broadcast_sent``,
  which has no reset so that it bridges a core reset) and the engine's
  send flag hold the slices' reset register high for the first cycles
  of the power-up reset, so the slices run on their power-up state until
  the record empties. signoff-top-2, on the RTL before the broadcast
  hold, passed its 24 runs.
- Passed: lock, design, size, placement, structure, grid, equiv, bench,
  coverage, parasitics, corners, macros, power, lvs, exceptions,
  constrained, clocks, sdc, ir, rtl.
- routing and drc failed only on their stale pending rows (the one M3
  corner spacing of top-r3): the router's wires are clean, and the DRC
  deck, on 352 of the die's 1,760 windows, judged no marker. Both rows are
  removed.
- levels: the slice's report (signoff-slice-13, PASS) counts as changed,
  since ``rtl/tre_egress.sv``, among the slice configuration's RTL,
  changed after it; the slice's sign-off was not run again.
- It took 33 minutes. ``runs/signoff.csv`` was recorded: setup -45.1 ps,
  hold -13.2 ps, 45,841 synthesized cells, 11,823 um2 of cells, 435.1 mW
  (the eight slices at their own 50.07 mW each included).

Slice, signoff-slice-14 and signoff-slice-15
--------------------------------------------

``signoff run signoff/tre_slice.toml --record`` judged run slice-r16 again,
since ``rtl/tre_egress.sv``, which the slice configuration lists among its
RTL, changed after signoff-slice-13 (the egress port register), and then
once more after the bench's power-up guard changed (``tb/tre_tb.sv``).
Both: **SIGNOFF PASS**, 28 passed, with signoff-slice-13's figures
(setup +29.6 ps at SS, hold +2.8 ps, 50.07 mW; ``runs/signoff.csv``
unchanged) and the same four surviving mutants as run bench-m4 (6, 19,
25 and the control mutant 101). signoff-slice-14 ran with ``-j 6`` in 13
minutes, signoff-slice-15 with ``-j 4`` beside the top's mend stage in 22
minutes. signoff-slice-15 ran with the bench's eight-edge power-up
guard, which was taken back (commit 780432a); signoff-slice-16 below is
the slice's sign-off of record.

Top, signoff-top-4
------------------

``signoff run signoff/tre_top.toml --record -j 12`` judged run top-r13
after its mend stage (runs/top-r13.rst; ``make NUM_THREADS=10 top-gds``
wrote its GDS), with slice-r16's views and GDS, the crossing entries of
commit eb73436, the bench of commit 8b017e8 and the pending rows of the
top's slack, electrical and levels taken out::

    SIGNOFF PASS tre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This pass rests on the bench of commit 8b017e8, which held the slices'
assertions off for eight core edges at power-up in place of four. That
guard hid a design fault (state that no sent broadcast set holds the
slices out of the power-up reset) and was taken back in commit 780432a,
so signoff-top-4 is not the top's sign-off; signoff-top-5 below judged
the same layout on the bench as it was. Its other figures stand:

- slack: setup +40.8 ps at SS in functional mode
  (``u_ingress.first_data[254]`` to ``ingress_select[2]``), +175.2 ps at
  TT, +248.5 ps at SS in shift mode; hold +1.3 ps at FF, +3.9 ps at TT,
  +4.6 ps at SS in both modes, at scan inputs in the egress buffer;
  output hold +29.3 ps at FF (``ahb_hrdata[6]``).
- electrical: 0 pins over the slew limit (worst 306.9 ps at FF against
  320), 0 over the capacitance limit, and every port with a buffer or
  pad.
- crossings: 9 items pass. The shift-mode entry for the reset pins takes
  55 crossings and the functional-mode entry for the scan inputs 24;
  both are scheme other, which the command prints as listed with a
  reason and not verified.
- gatesim: 24 of 24, each from three random starts and from all ones.
- mutants: 27 of 30 and 19 of 20 (control) caught; survivors 2, 6, 21
  and 94, as in run bench-m4.
- routing 0 violations, 0 opens of 80,291 signal nets; DRC deck on 352
  of the die's 1,760 windows with no judged marker; LVS by tracing, 0
  opens and shorts; IR drop 0.73% on VDD and 0.85% on VSS (limit 2%);
  435.2 mW at TT on the workload, the eight slices at their 50.07 mW
  included; levels: the slice's report (signoff-slice-15) says PASS.
- It took about 30 minutes, the DRC deck most of it. ``runs/signoff.csv`` was
  recorded: setup +40.8 ps, hold +1.3 ps, 11,877 um2 of cells, 435.2 mW.
- A first start of the same run, with those three pending rows still in
  place, was stopped after 7 minutes, when slack and electrical had
  passed but for the rows (the command asks for rows that nothing fails
  under to be taken out); gatesim had passed 24 of 24 there too.

Slice, signoff-slice-16
-----------------------

``signoff run signoff/tre_slice.toml --record -j 4`` judged run slice-r16
on the bench as it was before commit 8b017e8 (commit 780432a takes that
commit back): **SIGNOFF PASS**, 28 passed, with signoff-slice-13's figures
(setup +29.6 ps at SS, hold +2.8 ps at FF) and survivors 6, 19, 25 and
101 (control). It ran beside the top's signoff-top-5 and is the slice's
sign-off of record.

Top, signoff-top-5
------------------

``signoff run signoff/tre_top.toml --record -j 10`` judged the same
layout as signoff-top-4 (run top-r13 after its mend stage) on the bench
with its four-edge power-up guard, and the pending row ``tre_top:gatesim``
back in place::

    SIGNOFF FAIL tre_top (not signed off): 27 passed; failed: levels; open: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

- gatesim, open under its pending row: 0 of 24. Every test fails from
  all ones and from the second random start, on the synthesized and on
  the final netlist, with the slice assertion ``res_valid == win_valid``
  in ``u_slice0`` inside the power-up reset, as in signoff-top-3.
- Every other check passes with signoff-top-4's figures: setup +40.8 ps
  at SS, hold +1.3 ps at FF, no slew pin, every port buffered, crossings,
  routing, DRC (352 of 1,760 windows), LVS, IR, power and mutants (27 of
  30 and 19 of 20, survivors 2, 6, 21 and 94).
- levels failed: "no run of its own has judged this GDS" for the slice.
  The slice's run signoff-slice-16 was started in the same second and
  empties its report folder as it starts; that this is the cause is
  inferred, not traced. ``signoff run --only levels`` with an output
  folder of its own, after signoff-slice-16 had ended, passed (the
  slice's report says PASS).
- Its power check passed at 34.6 mW, the top's own power without the
  slices' 50.07 mW each, which the command counts from the slice's
  report; the same missing report is the likely cause. It wrote that
  figure to ``runs/signoff.csv``, which keeps signoff-top-4's figures
  instead (435.2 mW, and the same slack).
- It took 35 minutes, the DRC deck most of it.

Slice, signoff-slice-17
-----------------------

``signoff run signoff/tre_slice.toml --record -j 5`` judged run slice-r16
again after commit 6eaabac changed ``rtl/tre_top.sv`` (the fabric reset
clears the record of broadcast sends), since the slice's bench is the
top's and the top's levels check read signoff-slice-16 as stale ("changed
since: rtl/tre_top.sv")::

    SIGNOFF PASS tre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Figures as in signoff-slice-16: setup +29.6 ps at SS, hold +2.8 ps at
  FF, 50.07 mW, 22,632 cells synthesized; gatesim 24 of 24; mutants
  survivors 6, 19, 25 and 101 (control), the same draw.
- ``runs/signoff.csv`` was recorded with the same figures, so it did not
  change. It took 18 minutes beside the top's clock tree and global route
  stages of run top-r14. It is the slice's sign-off of record.

Flat timing, flat-3
-------------------

``make NUM_THREADS=4 flat-timing`` on the signed-off pair, the top of run
top-r13 after its mend stage and the slice of run slice-r16 (both final
netlists, the top's SPEF and the slice's once for each instance)::

    flat_timing: FAIL SS func: setup WNS 27.7 ps, TNS 0.0 ps, hold WNS -76.5 ps, TNS -9989.6 ps
    flat_timing:      SS func across slices: setup 27.7 ps from slice_rst_n$_DFF_P_/QN to u_slice3/g_way[0].u_way.rst_n$_DFF_P_/D
    flat_timing:      SS func across slices: hold -0.2 ps from u_slice6/hout_data[168]$_SDFF_PN0_/QN to u_merge.column_data[2][168]$_DFF_P_/D
    flat_timing: FAIL SS shift: setup WNS 248.5 ps, TNS 0.0 ps, hold WNS -76.5 ps, TNS -9989.6 ps
    flat_timing: FAIL FF func: setup WNS 238.4 ps, TNS 0.0 ps, hold WNS -38.2 ps, TNS -8125.5 ps
    flat_timing:      FF func across slices: hold -4.0 ps from u_slice5/hout_data[92]$_SDFF_PN0_/QN to u_merge.column_data[1][92]$_DFF_P_/D
    flat_timing: FAIL FF shift: setup WNS 388.5 ps, TNS 0.0 ps, hold WNS -38.2 ps, TNS -8125.5 ps

- Setup is met flat at both corners (+27.7 ps at SS, into a slice's
  reset register from the top's slice reset register).
- Hold fails flat. Across the slice edges by 0.2 ps at SS and 4.0 ps at
  FF, from a slice's output register into the merge; the check keeps
  only the top's part of a net that crosses a slice's edge, which made
  its hold figure on such a path about 50 ps too low in run top-r4.
- The whole design's worst hold at SS is -76.5 ps at
  ``u_egress.head_beat[166]``, then ``u_egress.output_valid`` (-65.7 ps)
  and more of the egress head register: read from an end-format report
  of a copy of the check's script with one more report (not a project
  file). The sign-off command, with the port budgets, reads hold there
  at +4.6 ps at SS or more. A second such copy reported the worst path
  in full: it starts at the ``egr_ready`` port, whose input delay the
  constraints count from the register nearest the mean clock arrival;
  in the flat netlist that register is inside a slice
  (``u_slice2/u_table_update.key_index[28]``, clock at 624.5 ps at SS),
  earlier than the egress head register's clock, so the port's hold
  budget is read against another reference than in the top's own runs.
  Whether the other misses share that cause was not read.
- The run took about 14 minutes for both corners. Its figures are the
  project's own check, not sign-off's.

Slice kit ECO, signoff-slice-eco-1 and signoff-slice-eco-2
----------------------------------------------------------

``signoff run signoff/tre_slice_eco.toml`` on the kit-update ECO of the
frozen slice slice-r15, the release's extraction rules at every corner.

- signoff-slice-eco-1 judged run kit-eco-3 (runs/kit-eco-3.rst), without
  ``--record``: FAIL, 28 passed; failed electrical (5 pins over the slew
  limit at SS, worst ``_18616_/B2`` 326.5 ps against 320) and record.
- signoff-slice-eco-2 judged run kit-eco-4 (runs/kit-eco-4.rst), with
  ``--record``. Its verdict and figures are in runs/kit-eco-4.rst.
