Slice routing, runs slice-r2 to slice-r4
=========================================

The slice was rebuilt from synthesis with ``make slice-cts`` on an emptied
build folder, which repeated the clock tree of run slice-c1 with the
settings now committed (SRAM leaf buffers kept within 25 um of their
parent, hold cells legalized up to 60 um away)::

    cts: placed: WNS 8.6 ps, TNS 0.0 ps

Timing on global routes
-----------------------

The first global route on M2 to M6 closed without overflow, but read setup
at -208.0 ps and hold at -68.8 ps, against +8.6 ps and -1.4 ps on the
placement estimate of the same database. The worst setup paths end at the
session SRAMs' write data. Their data nets cross the centre column and the
regfiles (an ``AO21x1`` drives 22 fF at 258 ps of slew), and repair_design
and threshold-voltage swaps brought them to -5.4 ps. The clock side is
less plausible. A leaf buffer 3 um from its regfile read 186 ps, against
78 ps on the placement estimate, and another leaf buffer with 7.9 fF of
load read 194 ps, although its global route guides stay within 4 um of
its sinks. This was not traced further.

Run slice-r2 repaired hold on these routes as well. It inserted about 900
delay cells, legalization spread the rows (HPWL +15%, cells moved up to
69 um), and the second global route had not ended after 15 minutes, when
the run was stopped. The route stage (``flow/grt.tcl`` since) now repairs
only design rules and setup by Vt swap and same-footprint sizing on the
global routes and leaves hold to the extracted wires. Its second global
route read -247.4 ps and -127.9 ps, worse than the first although the
repair had reached -5.4 ps on the first routes.

Detailed routing
----------------

Run slice-r3 routed that database in detail on 8 threads. The violations
fell from 24,697 after the first pass to 585 after 22 iterations, most of
them end-of-line keep-out and spacing on M2 to M4, and then stalled, with
each iteration taking 5 to 10 minutes on one or two threads::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     41      0     16      0      6      0
    EOL                  0      9      0     14      0     21      0     11      0      3
    Metal Spacing        2      6      0     48      0     16      0     10      0      3
    Short                0     26      2     41      2     35      0      9      1      1
    eolKeepOut           0     42      0     49      0    120      0     39      0     12

The run was stopped in its 23rd iteration after 2 h 40 min, without a
database. The router now stops after iteration 4 (``flow/route.tcl``), so
that the slice gets a routed database, a GDS and views with the
violations left in; run slice-r4 is that route of the same global routes.
The global route database of slice-r3 was kept, and the new ``grt`` stage's
stamp was written for it by hand, since ``flow/grt.tcl`` holds the same
commands with only its message prefix changed.

Bounded route, run slice-r4
---------------------------

``make slice-route NUM_THREADS=8`` routed the kept global routes in five
router iterations (33 minutes for the stage), extracted them, and wrote
the final database with ``flow/final.tcl``::

    route: 3498 router violations
    reports: route func SS: setup WNS -300.1 ps, TNS -48115.5 ps, hold WNS -67.4 ps, TNS -2896.5 ps
    reports: route func FF: setup WNS 15.1 ps, TNS 0.0 ps, hold WNS -92.5 ps, TNS -13388.4 ps
    reports: route register SS arrival 328.1 to 468.4 ps, mean 370.4 ps, skew 140.3 ps
    reports: route SRAM SS arrival 362.0 to 488.4 ps, mean 396.0 ps, skew 126.3 ps
    reports: route 26732 cells, 934 clock buffers, 3467 hold buffers, 17144 fill, cell area 4425 um2, 82.4% of the rows
    final: renamed 9 nets named like an instance

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree (placement estimate)
     - first global route
     - repaired, second global route
     - routed, extracted (slice-r4)
   * - setup WNS, func, SS
     - +8.6 ps
     - -208.0 ps
     - -247.4 ps
     - -300.1 ps
   * - hold WNS
     - -1.4 ps (FF)
     - -68.8 ps
     - -127.9 ps
     - -92.5 ps (FF)
   * - register skew at SS
     - 57 ps (run slice-c1)
     -
     -
     - 140 ps
   * - router violations
     -
     -
     -
     - 3,498

The extracted wires confirm the global route's reading rather than the
placement estimate, so the tree that met its skew on the placement
estimate does not hold once routed. The nine renamed nets are the SRAM
leaf buffers' outputs, which the clock tree stage names like the buffers;
sign-off's netlist reader stopped on them before the rename.

Not done or not checked
-----------------------

- No timing repair ran on the routed slice. A routed repair stage was
  written for the top (``flow/top/eco.tcl``) but not for the slice.
- The cause of the routed clock latency is not found. The next steps are
  to compare the extracted clock nets with their global routes and to
  build the tree with the wire model of the layers that the router uses.
- The violations that sign-off lists (3,486 places) lie beside the left
  SRAM column's pin edge: 53% at x 20 to 30 um and y 0 to 20 um, next to
  the port pins and their hold cells, and 18% at y 140 to 160 um, in the
  11 um channel between the left way SRAM and the template SRAM, whose
  pins face each other there.
