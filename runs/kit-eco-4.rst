Kit update ECO on run slice-r15, run kit-eco-4
==============================================

Run kit-eco-4 repeats run kit-eco-3 on the same frozen slice (run
slice-r15) with the ECO script of commit f1f0763: after ``repair_design``
it sizes up, one step each, the drivers of the pins still over the slew
limit on the extracted wires, and a round that changes no net keeps the
route of the round before. Project's build folder, four threads, beside
the top's route of run top-r11 (fourteen threads)::

    make NUM_THREADS=4 slice-kit-eco

The kit update and the frozen copy's extraction under the release's rules
stood from kit-eco-3 (same stamps).

Rounds
------

First round (4,702 s, 14.0 GB)::

    kit_eco: frozen, release wires: setup WNS 11.0 ps, TNS 0.0 ps at SS, hold WNS 18.2 ps at SS, 2.9 ps at FF
    kit_eco: 0 barred cells in frozen.odb
    kit_eco: 2 slew drivers sized up
    kit_eco: repaired: setup WNS 11.0 ps, TNS 0.0 ps at SS, hold WNS 18.2 ps at SS, 5.0 ps at FF
    kit_eco: 37 cells added, 81 nets touched
    kit_eco: 0 router violations after 1 detailed route runs
    reports: kit_eco_eco1 func SS: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 18.2 ps, TNS 0.0 ps
    reports: kit_eco_eco1 func FF: setup WNS 230.2 ps, TNS 0.0 ps, hold WNS 0.1 ps, TNS 0.0 ps

The route took 17 passes: 151, 27, 39, 32, 24, 22, 22, 7, 7, 7, 7, 6, 6,
1, 1, 1, 0. Its report lists no pin over the slew limit. Hold at FF came
out at +0.1 ps on the routed wires, against +5.0 ps on the estimates.

Second round (3,768 s, 14.4 GB)::

    kit_eco: eco1, release wires: setup WNS 10.6 ps, TNS 0.0 ps at SS, hold WNS 18.2 ps at SS, 0.1 ps at FF
    kit_eco: 0 slew drivers sized up
    kit_eco: repaired: setup WNS 10.6 ps, TNS 0.0 ps at SS, hold WNS 18.2 ps at SS, 5.0 ps at FF
    kit_eco: 1 cells added, 2 nets touched
    kit_eco: 0 router violations after 1 detailed route runs
    reports: kit_eco_final func SS: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 18.2 ps, TNS 0.0 ps
    reports: kit_eco_final func FF: setup WNS 230.2 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    reports: kit_eco_final 0 router violations
    reports: kit_eco_final 31348 cells, 1080 clock buffers, 4245 hold buffers, 27365 fill, cell area 5122 um2, 73.5% of the rows

One hold buffer brought FF hold back to +5.0 ps; the route of its two
nets took 8 passes (37, 26, 12, 7, 3, 3, 1, 0), most of the round's time.
GDS (16 s) and the views at FF, TT and SS followed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (slice-r15, signoff-slice-12, kit rules)
     - ECO (kit-eco-4, flow report, release rules)
   * - setup WNS at SS
     - +29.6 ps
     - +10.6 ps
   * - TNS at SS
     - 0
     - 0
   * - hold WNS at SS / FF
     - +18.0 / +2.8 ps
     - +18.2 / +5.0 ps
   * - slew pins over
     - 0
     - 0 (flow report)
   * - cells
     - 31,310
     - 31,348 (38 added: 37 + 1 hold buffers; 2 drivers resized)
   * - barred cells
     - 0
     - 0 (the ECO's own count)
   * - router violations
     - 0
     - 0

Sign-off run signoff-slice-eco-2
--------------------------------

``signoff run signoff/tre_slice_eco.toml -j 6 --record``, beside the
top's route::

    FAIL  parasitics   0 of 3 items passed, 242 s
    PASS  electrical   13 of 13 items passed, 242 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  frozen       6 of 6 items passed, 293 s
    FAIL  lvs          6 of 7 items passed, 388 s
    FAIL  routing      5 of 6 items passed, 787 s
    PASS  equiv        6 of 6 items passed, 1131 s

- routing, lvs and parasitics fail on the same four nets, all without a
  wire in ``final.odb``: ``clknet_leaf_54_core_clk_regs``, ``_07907_``,
  ``scan_en_tree_1_485`` and ``_01786_``. Each opens at a pin within
  3 um of (70, 126) um: the clock, data, scan enable and scan input nets
  of ``g_way[0].u_way.key[9]``, the scan flop that the slew step sized
  up.
- electrical now passes at every corner, and slack passes (36 items):
  setup +10.6 ps at SS, hold +5.0 ps at FF.
- Every other check passed: frozen, equiv, DRC, IR, power (50.12 mW),
  bench, coverage, gate simulation and mutants among them. Verdict::

    SIGNOFF FAIL tre_slice_eco (not signed off): 26 passed; failed: routing, lvs, parasitics; not applicable: antenna, rebuilt, levels, faults, record

  The run took 31 minutes. Its figures are in runs/signoff.csv under
  ``tre_slice_eco``.

Diagnosis
---------

The ECO took the wires off every net whose pins changed or moved, which
includes those four. They came out of the incremental global route and
the detailed route without a wire (whether they had guides was not
read), and the router's report counted no violation on them. The slice's
patch and mend stages stop on a net that has pins but neither wires nor
a guide after the global route, and on any net with pins left without a
wire after the detailed route; the kit ECO script has neither check. The
next run adds both checks and routes such nets again.
