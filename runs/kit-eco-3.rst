Kit update ECO on run slice-r15, run kit-eco-3
==============================================

The kit-update ECO's two rounds, GDS and views on the signed-off slice of
run slice-r15 (sign-off run signoff-slice-12, SIGNOFF PASS) as the frozen
database, in the project's build folder, on the ECO scripts of commit
b0a38bd, three threads, beside the top's stages of run top-r11::

    make NUM_THREADS=3 slice-kit-eco

Kit update
----------

``make kit`` gave the barred list and scale factors of runs kit-eco-1 and
kit-eco-2 (128 cells barred: 120 xp33 cells, 8 SLVT scan flops; extraction
rules +10.0% on M1 to M3, +6.0% on M4 to M7, M8 and M9 unchanged; layer
RC of the estimates +10.0% and +6.0% likewise).

Rounds
------

First round (4,767 s, 13.8 GB)::

    kit_eco: frozen, release wires: setup WNS 11.0 ps, TNS 0.0 ps at SS, hold WNS 18.2 ps at SS, 2.9 ps at FF
    kit_eco: 0 barred cells in frozen.odb
    kit_eco: swapped 0 cells for a twin of the same footprint, 0 for one drawn otherwise
    [INFO RSZ-0034] Found 3 slew violations.
    kit_eco: repaired: setup WNS 11.0 ps, TNS 0.0 ps at SS, hold WNS 18.2 ps at SS, 5.0 ps at FF
    kit_eco: 37 cells added, 74 nets touched
    kit_eco: 0 router violations after 1 detailed route runs
    reports: kit_eco_eco1 func SS: setup WNS 10.4 ps, TNS 0.0 ps, hold WNS 18.2 ps, TNS 0.0 ps
    reports: kit_eco_eco1 func FF: setup WNS 230.2 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps

The release's heavier wires took setup at SS from +29.6 ps (signoff-slice-12
on the kit's rules) to +11.0 ps and hold at FF from +2.8 ps to +2.9 ps on
the flow's timer; 37 hold buffers brought FF hold to +5.0 ps. The route of
the 74 touched nets took 17 passes (peak 116 violations) to 0.

The second round (2,549 s) changed nothing (0 cells added, 0 nets touched)
and routed the whole block again to 0 violations, as the script then did.
Its report lists five pins over the slew limit at SS, the same five that
sign-off found::

    _18616_/B2   320.00  326.49  -6.49 (VIOLATED)
    _27699_/B2   320.00  326.41  -6.41 (VIOLATED)
    _32715_/A    320.00  321.01  -1.01 (VIOLATED)
    _32766_/A    320.00  320.76  -0.76 (VIOLATED)
    _32775_/A1   320.00  320.18  -0.18 (VIOLATED)

Sign-off run signoff-slice-eco-1
--------------------------------

``signoff run signoff/tre_slice_eco.toml -j 4`` (34 minutes, not recorded
with ``--record``)::

    FAIL  electrical   11 of 13 items passed
    SIGNOFF FAIL tre_slice_eco (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

- electrical: ``slew/func/SS`` and ``slew/shift/SS``, 5 pins over, worst
  ``_18616_/B2`` 326.5 ps against 320. TT and FF pass (worst 296.5 and
  292.8 ps).
- record: the run was made without ``--record``, so runs/signoff.csv has
  no row for ``tre_slice_eco``.
- Everything else passed, among them frozen (outline, pins, pin order,
  ports, logic and clock tree unchanged), slack (setup +10.4 ps at SS,
  hold +18.2 ps at SS and +5.0 ps at FF in both modes), routing (0 of
  32,023 nets open, 0 violations), DRC, LVS, equivalence, IR drop (VDD
  0.84%, VSS 0.74%, limit 1%) and power (50.12 mW at TT).

Diagnosis
---------

The five pins lie on two nets: ``net6362``, a BUFx2 (``place6363``)
driving four loads, and ``_01776_``, the scan flop
``g_way[0].u_way.key[9]`` (SDFHx3) driving eight. The frozen slice had its
worst slew at 307.5 ps; the release's +10% on M1 to M3 puts these two long
nets over. ``repair_design`` reported three slew violations and changed no
cell.

Fix
---

The ECO script now sizes up, one step each, the drivers of the pins still
over the limit on the extracted wires after ``repair_design`` (the step of
the slice's routed repair), and a round that changes no net keeps the
route of the round before instead of routing again. Its run is run
kit-eco-4.
