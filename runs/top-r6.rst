Top with resistance-aware global routes, run top-r6
===================================================

Run top-r6 is the top on the resistance-aware global routes that run
slice-r9 introduced, with the port buffers into the slices' pins and the
routed repair's last hold round. It was built on views of run slice-r9's
detailed route (``route.odb`` and its SPEF, written by ``flow/views.tcl``
one corner a session), since the slice's repaired database did not exist
yet when it started. The engine it forms is a trial of the top flow, not a
product. It ran in a build folder of its own with::

    make BUILD=<folder> NUM_THREADS=6 TOP_SLICE_LEF=<slice-r9 route>/views/tre_slice.lef \
      TOP_SLICE_LIB=<slice-r9 route>/views/tre_slice_ss.lib top-eco

It stopped in its repair stage, on the stage's own overflow check.

Trial on run top-r5's tree
--------------------------

Before the run, the top's ``grt`` and ``repair`` stages ran on run
top-r5's ``cts.odb`` (slice-r6 views, four threads) with the option, to
judge it against top-r5's own stages:

.. list-table::
   :header-rows: 1

   * - at SS unless named
     - top-r5
     - same tree, resistance-aware
   * - setup after the first global route
     - -69.8 ps (TNS -9,213 ps)
     - -31.0 ps (TNS -370 ps)
   * - hold after the first global route, SS and FF
     - -55.8 ps, -16.4 ps
     - -77.9 ps, -41.5 ps
   * - M7 usage
     - 0.9%
     - 8.5%
   * - after the repair stage's second global route: setup
     - -9.3 ps
     - +3.2 ps
   * - same: hold at SS and FF
     - -25.8 ps, -13.5 ps
     - -4.0 ps, -11.1 ps
   * - overflow after repair
     - 0
     - 0

The option gained setup and lost hold on the first global route; the
repair stage mended the hold (2,163 hold buffers in the trial).

The run
-------

::

    place: 75 input ports buffered ahead of logic
    place: 48213 cells of the top, 9098 um2, 36.1% of 25203 um2 of rows
    cts: placed, func ss: setup WNS 12.0 ps, TNS 0.0 ps, hold WNS 3.7 ps, TNS 0.0 ps
    cts: placed, func ff: setup WNS 217.6 ps, TNS 0.0 ps, hold WNS -8.4 ps, TNS -51.1 ps
    grt: total overflow 0
    grt: func ss: setup WNS -15.8 ps, TNS -114.6 ps, hold WNS -47.7 ps, TNS -12770.8 ps
    grt: func ff: setup WNS 169.1 ps, TNS 0.0 ps, hold WNS -48.0 ps, TNS -21426.4 ps
    repair: after hold repair, func SS: setup WNS 10.0 ps, TNS 0.0 ps, hold WNS 6.3 ps, TNS 0.0 ps
    repair: after hold repair, func FF: setup WNS 186.0 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    repair: global route overflow 87
    repair: repaired, func SS: setup WNS -436.1 ps, TNS -2894.9 ps, hold WNS -190.1 ps, TNS -14735.3 ps
    Error: repair.tcl, 90 repair: 87 overflow after repair, wrote .../repair_congested.odb

The port buffers now reach the inputs that drive slice pins (75 ports
buffered, against 66 in run top-r5). The first global route gave the
best setup of any top run (-15.8 ps, against -69.8 ps in top-r5). The
repair stage met setup and hold on its global routes with 2,454 hold
buffers, but its second global route left 87 edges over capacity:

::

    M2             1018153        295524           29.03%             1 /  0 / 19
    M4             1021296        323386           31.66%             3 /  0 / 34
    M6              631911        187860           29.73%             3 /  0 / 28
    Total          5552161       1434614           25.84%             7 /  2 / 87

All 42 congested edges in the report lie in one column of global-route
cells at x = 400.7 to 401.3 um, y = 181 to 208 um, where the east strip
meets the slices' east column, with capacities of 16 to 22 tracks. Their
nets are the slices' ``hout_data`` and ``hout_meta``, the merge's column
inputs and the egress entries' clock leaves: the hold buffers on the
slices' outputs into the merge sit at the strip's mouth. The slack read
on those overflowing routes (-436.1 ps) is not a routing result.

Not done
--------

- No detailed route, routed repair, GDS or sign-off for top-r6.
- The mouth's congestion is not mended. The candidates are a soft
  blockage over the mouth at placement, so that the hold buffers spread
  into the strip, or more room at the strip's west edge; neither has run.
