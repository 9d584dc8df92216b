Slice rebuilt on the current constraints, run slice-r16
=======================================================

Run slice-r16 builds the slice by make from synthesis in an empty build
folder, on the constraints that hold the clock gates' test enables at 0
in shift mode (commit 4174f42), at the thread counts of the slice of
record: slice-r12's route and routed repair, slice-r14's patch and
slice-r15's mend. The four make runs differ only in ``NUM_THREADS``::

    make NUM_THREADS=8 slice-eco
    make NUM_THREADS=14 build/tre_slice/patch.odb
    make NUM_THREADS=6 build/tre_slice/mend.odb
    make NUM_THREADS=8 slice-gds slice-views

The slice's RTL and stage scripts are those of slice-r15; the view stage
reads the kit through ``flow/corner_kit.tcl``, the same steps as before.
Beside it ran two CI runs (during the route) and the top's synthesis and
early checks.

Repeat of the slice of record
-----------------------------

Each stage printed the figures of the run it repeats:

::

    grt: after repair: setup WNS -20.1 ps, TNS -62.8 ps at SS, hold WNS -28.0 ps
    reports: route func SS: setup WNS -58.5 ps, TNS -592.2 ps, hold WNS -25.7 ps, TNS -69.8 ps
    reports: route 3 router violations
    eco: repaired on the fresh global routes: setup WNS 32.5 ps, TNS 0.0 ps at SS, hold WNS 4.4 ps at FF, 19.0 ps at SS, 23 pins over the slew limit
    eco: routed again: setup WNS -6.2 ps, TNS -6.2 ps at SS, hold WNS 2.1 ps at FF, 15.7 ps at SS, 34 pins over the slew limit
    patch: repaired: setup WNS 34.0 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps at FF, 18.9 ps at SS, 2 pins over the slew limit
    patch: routed again: setup WNS 29.6 ps, TNS 0.0 ps at SS, hold WNS -1.8 ps at FF, -0.8 ps at SS, 7 pins over the slew limit
    mend: g_way[0].u_way.header_index[7]$_DFFE_PP_/SI in func mode: delay cell 1, hold -1.8 to 13.9 ps, setup 798.8 ps
    mend: routed: setup WNS 29.6 ps, TNS 0.0 ps at SS, hold WNS 4.2 ps at FF, 17.9 ps at SS, 0 pins over the slew limit
    reports: mend shift FF: setup WNS 8963.6 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps
    reports: mend 0 router violations
    reports: mend 31310 cells, 1080 clock buffers, 4207 hold buffers, 27383 fill, cell area 5118 um2, 73.5% of the rows

The router's violations by pass: route 15,667, 4,711, 4,515, 964, 563,
..., 16, 16, then 3 for six passes; routed repair 16,589, 4,723, 4,897,
1,160, ..., 3, 3, 2; patch 17,065, 4,979, 4,666, 1,209, ..., 31, 31, 2,
2, 2, then 0 in the 17th pass (slice-r14's record gives 0 in the 19th
pass, with the same figures after it); mend 83, 6, 5, 1, 1, 0. The slice
picture drawn from this run's DEF (``make pictures``) is the same file,
byte for byte, as the one drawn from slice-r15.

Stage times on this machine::

    place: 92.11 s, 1101732 KB peak
    cts: 390.94 s, 1932440 KB peak
    grt: 662.80 s, 1820584 KB peak
    route: 3388.73 s, 14600952 KB peak
    eco: 3684.80 s, 15784448 KB peak
    patch: 2657.14 s, 18947460 KB peak
    mend: 1069.54 s, 15060004 KB peak

From the first make run to the views: 3 h 22 min.

Starting utilization
--------------------

The floorplan check (``scripts/check_floorplan.tcl``) on this run's
placed slice::

    check_floorplan: FAIL starting utilization 57.9% of the rows, not 52% within 2 points

This is the listed miss ``slice_starting_utilization``.

Shift mode
----------

With the committed constraints every clock gate's test enable is held at
0 in shift mode. The hand-off shift constraints written from this run's
database (``scripts/handoff.sh``, state ``tre_slice_frozen``) carry that
case analysis on all 28 clock gates of the slice. The early check on the
placed slice passes its shift-mode items (0 register clock pins without a
clock, 0 unconstrained endpoints), and the flow's own ``check_setup`` in
shift mode, which CI runs in ``slice-reports``, is clean. The same check
on this run's placed slice with the constraints from before the change
reports 10,786 unconstrained endpoints in shift mode, and CI's
``shift-gates-bad`` step holds it to failing without the case analysis.

Sign-off run signoff-slice-13
-----------------------------

``signoff run signoff/tre_slice.toml --record -j 8`` on this run, with
the top's placement beside it::

    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS tre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-slice-12 (slice-r15, earlier constraints)
     - signoff-slice-13 (slice-r16)
   * - setup at SS, functional
     - +29.6 ps
     - +29.6 ps
   * - hold at FF, functional and shift
     - +2.8 ps
     - +2.8 ps, ``g_way[0].u_way.u_sram.write_data[84]`` to the SRAM's
       ``wd_in[84]``
   * - hold at SS, functional and shift
     - +18.0 ps
     - +18.0 ps, ``g_way[2].u_way.entry[61]`` to
       ``g_way[3].u_way.header_index[6]`` SI
   * - hold at TT
     - +9.4 ps
     - +9.4 ps
   * - slew
     - 0 pins over, worst 307.5 ps at SS
     - 0 pins over, worst 307.5 ps at SS, both modes
   * - exceptions
     - 2
     - 3 (the test-enable case analysis)
   * - power, IR drop
     - 50.07 mW, 0.82% / 0.72%
     - 50.07 mW, 0.82% / 0.72%

In shift mode the run's constrained check finds 0 register clock pins
without a clock and 0 unconstrained endpoints. The worst hold endpoints in
shift mode are those of functional mode at every corner: with the test enables at 0 the gated registers are timed in
shift mode, and none of them is worse than the functional figure.
The figures are in ``runs/signoff.csv`` (``--record``).
