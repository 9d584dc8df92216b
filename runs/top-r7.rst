Top with room at the east strip's mouth, run top-r7
===================================================

Run top-r7 is the second attempt at the top's routing class on the current
flow. Run top-r6's repair stage stopped on 87 global-route edges over
capacity, all in one column of global-route cells at x = 400.7 to 401.3 um
in the spine, just west of the east strip. It was built with make in a
build folder of its own, six threads, on the views of run slice-r9's
repaired slice (``build/tre_slice/views``)::

    make BUILD=<folder> NUM_THREADS=6 TOP_SLICE_LEF=<slice-r9>/views/tre_slice.lef \
      TOP_SLICE_LIB=<slice-r9>/views/tre_slice_ss.lib top-eco

It stopped in its repair stage, on the stage's own overflow check, like
top-r6.

Cause found at the mouth
------------------------

The congested column of top-r6 is where a pair of the spine's M5 straps
(VSS at x = 400.92 um, VDD at 401.11 um) stands. Each pair carries a via
stack down to the M1 and M2 rails at every row (141 stacks along the
spine's 40 um), and each stack takes M4 tracks at its row. Every wire from
the slices into the east strip crosses that column within the spine's
height, so the column holding the via stacks nearest the strip ran out
first (capacities of 15 to 22 tracks a cell against 25 beside it).

Trials on top-r6's repaired placement
-------------------------------------

Each trial ran the repair stage's second global route on top-r6's
``repair_congested.odb`` (four threads, one session each), with the
chosen shapes taken off and the chosen layer adjustments:

.. list-table::
   :header-rows: 1

   * - variant
     - overflow
     - setup at SS
     - hold at SS
   * - as top-r6 (25% on every layer)
     - 87
     - -436.1 ps
     - -190.1 ps
   * - region adjustment of 10% or 15% over the spine's east end
     - not read: this OpenROAD reported negative resource reductions
       (-796% to -2,467%) with it, and the trials were stopped
     -
     -
   * - strap pair at 400.92 um left out
     - 18
     - -651.5 ps
     - -236.2 ps
   * - pairs at 400.92 and 406.32 um left out
     - 0
     - -289.0 ps (fabric-to-core paths on detours of 70 to 80 fF)
     - +1.3 ps
   * - 15% on M2, M4 and M6, no strap left out
     - 0
     - -44.1 ps (reset to two slices)
     - +2.2 ps
   * - both pairs left out and 15% on M2, M4 and M6
     - 0
     - -9.5 ps
     - -9.3 ps

The last variant went into the flow: the spine's M5 straps stop 10.8 um
short of the strip (``spine_strap_gap`` in ``flow/top/settings.tcl``, an
M5 obstruction while ``pdngen`` runs), and the horizontal layers are
derated 15% (``top_layer_adjustments``).

The run
-------

::

    pdn: no spine M5 straps in 400.544 177.12 411.344 217.35 um
    place: 48202 cells of the top, 9094 um2, 36.1% of 25203 um2 of rows
    cts: slices up to 19.8 ps off the spine's registers, with 496.4 ps of slice latency
    cts: placed, func ss: setup WNS -0.7 ps, TNS -0.7 ps, hold WNS -0.1 ps, TNS -0.1 ps
    cts: placed, func ff: setup WNS 199.8 ps, TNS 0.0 ps, hold WNS -9.3 ps, TNS -41.4 ps
    grt: total overflow 0
    grt: func ss: setup WNS -9.2 ps, TNS -88.3 ps, hold WNS -50.8 ps, TNS -12013.7 ps
    grt: func ff: setup WNS 200.1 ps, TNS 0.0 ps, hold WNS -51.8 ps, TNS -23802.4 ps
    repair: global route, func SS: setup WNS -101.9 ps, TNS -1301.6 ps, hold WNS -50.9 ps
    repair: after hold repair, func SS: setup WNS 10.0 ps, TNS 0.0 ps, hold WNS 5.9 ps, TNS 0.0 ps
    repair: after hold repair, func FF: setup WNS 196.4 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps
    repair: global route overflow 175
    repair: repaired, func SS: setup WNS -2079.2 ps, TNS -1037989.5 ps, hold WNS -486.7 ps
    Error: repair.tcl, 90 repair: 175 overflow after repair, wrote .../repair_congested.odb

The first global route (``grt`` stage) had no overflow and the best setup
of any top run at that stage (-9.2 ps at SS). The repair stage met setup
and hold on its own global routes (+10.0 ps, +5.9 ps at SS), 59 minutes.
Its second global route, of every net after the hold buffers and the
legalization, then ran its 50 congestion iterations and left 175 edges over
(172 on M6, at most one track over on an edge). The two edges that the
congestion report lists lie in the row of global-route cells that
straddles the upper slices' spine edge (y = 217.17 to 217.74 um, x = 384
and 390 um), with capacities of 2. The mouth's column of top-r6 is not
among them. The total wire length rose from 905,158 um to 1,123,883 um
(+24%) for 2,614 more nets, and the router left routes missing to pins of
103 nets (EST-0026), so the slack read on those routes (-2,079 ps) is not a
routing result.

Two more trials of that second global route on this run's repaired
placement, with M6 derated 20% and 25%, left 9 and 11 edges over and read
-4,744 ps and -3,703 ps, with the same missing routes.

Not done
--------

- No detailed route, routed repair, GDS or sign-off for top-r7.
- Why the repair stage's global routes detour (its first global route, of
  the same placement as the ``grt`` stage's, read -101.9 ps against
  -9.2 ps) and leave nets without routes is not found.
- The IR drop with the spine's east end fed only from the strap pairs on
  either side was not analysed.
