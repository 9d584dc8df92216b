Kit update ECO on run slice-r12, run kit-eco-2
==============================================

The kit-update ECO's first round on the routed slice of run slice-r12 as
the frozen database, in slice-r12's own build folder, on the flow of
commit 06d111a (the ECO scripts are the same at the commit of this
record), six threads, beside the patch runs of slice-r13::

    make NUM_THREADS=6 slice-kit-eco

It is the first run of the ECO on a slice of the current RTL (kit-eco-1
ran on a stand-in copy of slice-r6 with planted barred cells). slice-r12
is not the frozen slice of a release: it is not signed off, so this is a
trial of the ECO on the current design, not the release's ECO.

Kit update
----------

``make kit`` gave the same barred list and scale factors as in run
kit-eco-1::

    kit_update: 128 cells barred from /opt/orfs/flow/platforms/asap7: 120 xp33 cells, 8 SLVT scan flops
    kit_update:   M1: 160 rows, 0.00667167 before, 0.00733883 after, +10.0%
    kit_update:   M4: 340 rows, 0.020224 before, 0.0214374 after, +6.0%
    kit_update:   M7: 278 rows, 0.0196337 before, 0.0208117 after, +6.0%
    kit_update:   signal average: 0.173323 before, 0.190655 after, +10.0%

First round
-----------

::

    kit_eco: frozen, release wires: setup WNS 16.6 ps, TNS 0.0 ps at SS, hold WNS 1.8 ps at SS, -0.2 ps at FF
    kit_eco: 0 barred cells in frozen.odb
    kit_eco: swapped 0 cells for a twin of the same footprint, 0 for one drawn otherwise
    kit_eco: repaired: setup WNS 16.6 ps, TNS 0.0 ps at SS, hold WNS 18.7 ps at SS, 5.0 ps at FF
    kit_eco: 40 cells added, 80 nets touched
    kit_eco: 6 router violations after 1 detailed route runs
    reports: kit_eco_eco1 func SS: setup WNS 16.6 ps, TNS 0.0 ps, hold WNS 18.7 ps, TNS 0.0 ps
    reports: kit_eco_eco1 func FF: setup WNS 230.7 ps, TNS 0.0 ps, hold WNS 4.9 ps, TNS 0.0 ps
    reports: kit_eco_eco1 shift FF: setup WNS 8960.7 ps, TNS 0.0 ps, hold WNS 4.9 ps, TNS 0.0 ps
    reports: kit_eco_eco1 6 router violations
    reports: kit_eco_eco1 31345 cells, 1080 clock buffers, 4246 hold buffers, 27375 fill, cell area 5122 um2, 73.5% of the rows
    kit_eco: 6263.54 s, 14722504 KB peak

- The frozen netlist holds no barred cell: the flow already bars every
  xp cell and every scan flop from repair, and synthesis maps no SLVT scan
  flop.
- The release's heavier wires cost 17.6 ps of setup at SS (+34.2 ps on
  the kit's rules in slice-r12's own report, +16.6 ps on the release's)
  and took hold at FF from -1.3 ps to -0.2 ps. Setup needed no repair;
  40 hold buffers on 80 nets brought hold to +4.9 ps at FF after the
  route.
- The router started from the 13 violations that slice-r12's patch stage
  left and ended the default 64 passes at 6 (91, 13, ..., 10, 8, 6).

Not done
--------

- The second round, GDS, views and ``signoff run`` on
  ``signoff/tre_slice_eco.toml`` did not run: the second round was stopped
  as it started, to leave the cores to the slice's patch, so this run has
  no sign-off verdict.
- The top's ECO was not run.
