Kit update ECO on a stand-in slice, run kit-eco-1
==================================================

The frozen databases did not exist yet, so the kit update and the slice's
ECO were run on a copy of the routed slice of run slice-r6 as a stand-in,
in a build folder of their own (``make BUILD=...`` with the copied
``final.odb`` held as old, 2 threads). The top's ECO was not run.

The stand-in holds no barred cell, as the flow bars every xp cell and
every scan flop from repair. To exercise the swaps, 41 ``SDFHx1_ASAP7_75t_L``
flops (every 160th) were put on ``SDFHx1_ASAP7_75t_SL`` and four
``NAND2x1_ASAP7_75t_R`` gates on ``NAND2xp33_ASAP7_75t_R`` in the copy,
before the ECO read it.

Kit update
----------

``make kit`` barred 128 cells and scaled the rules and the layer RC::

    kit_update: 128 cells barred from /opt/orfs/flow/platforms/asap7: 120 xp33 cells, 8 SLVT scan flops
    kit_update:   M3: 304 rows, 0.015575 before, 0.0171325 after, +10.0%
    kit_update:   M4: 340 rows, 0.020224 before, 0.0214374 after, +6.0%
    kit_update:   M2: 0.184542 before, 0.202996 after, +10.0%
    kit_update:   M5: 0.171593 before, 0.181889 after, +6.0%

``make kit-net`` chose net10268 (365.6 um on M2 to M6) and found 61.331 fF
with the kit's rules and 65.485 fF with the release's, +6.77%, equal to the
sum of the layer shares that the probe extractions gave (the table is in
the integration notes, section Kit update).

ECO rounds
----------

The first round swapped every planted cell, repaired on the frozen wires
extracted with the release's rules, and routed the touched nets again. The
router found every pin, so no DRT-1231 retry was needed::

    kit_eco: frozen, release wires: setup WNS -209.9 ps, TNS -19492.9 ps at SS, hold WNS 11.8 ps at SS, -0.3 ps at FF
    kit_eco: 45 barred cells in frozen.odb
    kit_eco: swapped 41 cells for a twin of the same footprint, 4 for one drawn otherwise
    kit_eco: repaired: setup WNS 10.5 ps, TNS 0.0 ps at SS, hold WNS 15.2 ps at SS, 5.0 ps at FF
    kit_eco: 145 cells added, 575 nets touched
    kit_eco: 0 router violations after 1 detailed route runs
    reports: kit_eco_eco1 func SS: setup WNS -45.4 ps, TNS -294.1 ps, hold WNS 14.7 ps, TNS 0.0 ps
    reports: kit_eco_eco1 func FF: setup WNS 198.5 ps, TNS 0.0 ps, hold WNS 4.4 ps, TNS 0.0 ps

The estimates read 56 ps better than the extracted wires of the changed
nets. A sign-off timing run on the first round (``signoff run
signoff/tre_slice_eco.toml --only timing``, with the build folder given by
``-D build=``) agreed: setup -45.4 ps at SS on 12 endpoints, 25 pins over
the slew limit at SS, one output over its capacitance limit, and one clock
pin at 61.0 ps of slew at TT against 60. The second round therefore repairs
once more on the first round's extracted wires.

The second round started from the first round's database and SPEF. It
found no barred cell, added 18 cells, touched 77 nets and routed clean
again (2,089 s, against 2,483 s for the first, 12.6 GB at most)::

    kit_eco: eco1, release wires: setup WNS -45.4 ps, TNS -294.1 ps at SS, hold WNS 14.7 ps at SS, 4.4 ps at FF
    kit_eco: repaired: setup WNS 12.2 ps, TNS 0.0 ps at SS, hold WNS 14.7 ps at SS, 5.0 ps at FF
    reports: kit_eco_final func SS: setup WNS -44.7 ps, TNS -200.9 ps, hold WNS 14.6 ps, TNS 0.0 ps
    reports: kit_eco_final func FF: setup WNS 201.8 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps

The gap between estimate and extraction stayed at 57 ps, so the second
round gained little. A second round with a 60 ps setup margin was started
on a copy of the first round's database (estimate +60.2 ps, 19 cells added,
766 nets touched). Its router had 4,142 violations after the first pass,
and the process ended in the second pass without a message, so no figure
came of it and the ECO keeps the flow's 10 ps margin. The worst slew pin, ``_28098_/B1`` at 809 ps, ends
net10268, a 365.6 um net with one load behind the wire buffer
``wire10269``, which neither round's ``repair_design`` mended.

Results
-------

Sign-off on the ECO slice (``signoff run signoff/tre_slice_eco.toml
--only frozen,timing,placement,routing,macros,grid``) passed frozen
(outline, pins, pin order, ports, logic and clock tree), placement, grid,
macros, routing (0 violations, no opens), parasitics, corners, sdc,
constrained and exceptions. It failed slack, electrical and clocks. The
project's checks passed on the ECO netlist and database (``banned_cells``
0 of 27,628 instances, ``macros_held`` 9 macros where they were), failed
on a netlist written from the planted copy (45 barred cells), and
``make banned-cells-bad`` and ``make macros-held-bad`` failed as they must.

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in, kit's rules (run slice-r6)
     - stand-in, release's rules
     - first round
     - second round
   * - setup WNS at SS
     - -165.1 ps
     - -209.9 ps
     - -45.4 ps
     - -44.7 ps
   * - setup TNS at SS
     - -13,218.5 ps
     - -19,492.9 ps
     - -294.1 ps
     - -200.9 ps
   * - hold WNS at FF
     - 0.9 ps
     - -0.3 ps
     - 4.4 ps
     - 5.0 ps
   * - pins over the slew limit at SS
     - 67
     -
     - 25
     - 18
   * - barred cells
     - 45 planted
     - 45
     - 0
     - 0
   * - cells, cell area
     - 27,456, 4,494 um2
     -
     - 27,601, 4,508 um2
     - 27,619, 4,510 um2

The slice figures of the first column are the flow's own report of run
slice-r6's repair stage. The stand-in under the release's rules comes from
the ECO's first reading of the copy, with the planted cells in it, on
estimates of no changed net. Sign-off read the same second-round slack as
the ECO (-44.7 ps on 6 endpoints, -0.2009 ns in all), 18 slew pins at SS
and one clock pin at 61.0 ps of slew at TT against 60. The ECO holds every
tree buffer, and the heavier wires slowed that leaf.

``make handoff`` was run on the two slice states (``HANDOFF_STATES``), and
wrote eleven files with their manifest in each folder.

Not done or not checked
-----------------------

- The top's ECO (``make top-kit-eco``) was not run, so its scripts are
  untested at the top.
- Neither ECO ran on a frozen database, and the stand-in's barred cells
  were planted.
- Setup at SS (-44.7 ps), 18 slew pins and one clock pin's slew at TT
  remain open on the stand-in.
- Sign-off's function, logic, antenna, power, ir, drc and lvs checks were
  not run on the ECO slice, and neither was the top's configuration.
- The hand-off of the top's two states was not run.
