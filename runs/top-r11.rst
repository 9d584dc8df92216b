Top on slice-r15's views, run top-r11
=====================================

Run top-r11 builds the top again from its floorplan on the views, GDS and
abstract of run slice-r15, the slice with SIGNOFF PASS (sign-off run
signoff-slice-12), copied into the project's build folder. The top's
synthesis and scan stamps stood; the slice LEF differs from slice-r11's
in the top edge of its obstruction, so the floorplan and every later
stage ran again. Fourteen threads, beside the slice's kit ECO (runs
kit-eco-3 and kit-eco-4, three and four threads) and a CI run::

    make NUM_THREADS=14 top-route

The route stage stops after six detailed-route passes (commit e2f55fe),
the point where each of run top-r10's three routes stood at
about 105 violations and each further pass ran on one thread for 12 to
40 minutes; the routed repair is to reroute the nets that the remaining
violations name. The violations are written after every pass.

Stages to the repair
--------------------

::

    floorplan: 8 slices of 97.416 x 174.96 um in two rows of 4
    floorplan: die 0 0 439.344 394.47
    pdn: VDD 72 bumps, 864 feed points
    pdn: VSS 56 bumps, 672 feed points
    scan: swapped 16232 flops
    place: scan_en drives 16264 pins through 1093 buffers in 4 levels
    place: 75 input ports buffered ahead of logic
    place: 48298 cells of the top, 9106 um2, 36.1% of 25203 um2 of rows
    place: 943.51 s, 3774588 KB peak
    cts: 4229 tree buffers
    cts: placed, func ss: setup WNS -6.4 ps, TNS -53.3 ps, hold WNS -5.3 ps, TNS -10.8 ps
    cts: placed, func ff: setup WNS 205.2 ps, TNS 0.0 ps, hold WNS -8.0 ps, TNS -33.4 ps
    cts: 1341.61 s, 4109804 KB peak
    grt: total overflow 0
    grt: func ss: setup WNS -12.4 ps, TNS -82.0 ps, hold WNS -63.2 ps, TNS -20435.5 ps
    grt: func ff: setup WNS 208.6 ps, TNS 0.0 ps, hold WNS -45.5 ps, TNS -21585.2 ps
    grt: 637.83 s, 2889436 KB peak
    repair: after setup repair, func SS: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS -63.2 ps, TNS -20435.5 ps
    repair: after hold repair, func SS: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 6.1 ps, TNS 0.0 ps
    repair: after hold repair, func FF: setup WNS 224.6 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    repair: global route overflow 0
    repair: repaired, func SS: setup WNS -9.9 ps, TNS -28.3 ps, hold WNS 0.7 ps, TNS 0.0 ps
    repair: repaired, func FF: setup WNS 196.4 ps, TNS 0.0 ps, hold WNS -7.3 ps, TNS -71.3 ps
    repair: repaired, shift SS: setup WNS 197.4 ps, TNS 0.0 ps, hold WNS -10.0 ps, TNS -10.0 ps
    repair: repaired, shift FF: setup WNS 434.0 ps, TNS 0.0 ps, hold WNS -7.3 ps, TNS -75.3 ps
    repair: 9443.97 s, 5308836 KB peak

- The figures follow run top-r10 on slice-r11's views closely (global
  route -12.4 ps against -8.8 ps at SS; after the second global route
  -9.9 ps against +2.2 ps at SS and -7.3 ps against -11.9 ps hold at FF).
- The repair stage took 9,444 s against top-r10's 3,004 s. The hold
  repair (2,814 buffers) wrote its last line at 02:00 and had ended by
  04:14, with no progress line between. A stack taken during it showed each hold buffer's incremental
  global route (``RepairHold::makeHoldDelay`` into
  ``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::getOverflow2D``).
  Why this repair took longer than top-r10's was not found.

Detailed route
--------------

The route stage's global route had no overflow. Its detailed route ran
on fourteen threads beside the slice's kit ECO (four threads) and two CI
runs. Violations by pass (the router's own lines)::

    30498.  cpu time = 05:26:38, elapsed time = 00:30:16
    4904.   cpu time = 08:11:18, elapsed time = 00:49:18
    3824.   cpu time = 05:38:21, elapsed time = 00:41:44
    154.    cpu time = 02:49:15, elapsed time = 00:21:51
    13.     cpu time = 00:18:39, elapsed time = 00:09:50
    2.      cpu time = 00:04:16, elapsed time = 00:04:05

top-r10's routes had 29,341, 5,100, 4,051, 253, 122 and 105 after the
same passes. This route reached 2 in six passes, in 2 h 37 min, with no
single-thread tail. After the second pass, by type and layer (the
router's own table)::

    Viol/Layer     M1   M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
    CutSpcTbl       0    0    0    0  115    0  162    0   19    0   51    0
    EOL             0  309    0   54    0  102    0    5    0    4    0    1
    Metal Spacing   3   97    0  603    0   95    0    4    0   12    0    5
    Recheck         5  381    0  271    0   34    0    1    0    0    0    0
    Short           0  206    4  101    0  128    0    4    0    2    0    0
    eolKeepOut      0 1446    0  176    0  456    0   27    0   18    0    3

The second pass's report, binned in 20 um squares, puts the most
violations in the spine (y = 177 to 217 um): 1,113 of the 4,904 in the
four squares at x = 380 to 420 um, the spine's east end at the mouth of
the east strip, and 432 in the two at x = 0 to 20 um, its west end, where
the 291 ingress pins enter.

Stage's end::

    route: 2 router violations
    reports: route func SS: setup WNS -44.7 ps, TNS -3999.9 ps, hold WNS 2.2 ps, TNS 0.0 ps
    reports: route func FF: setup WNS 187.6 ps, TNS 0.0 ps, hold WNS -11.2 ps, TNS -271.1 ps
    reports: route shift SS: setup WNS 184.3 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps
    reports: route shift FF: setup WNS 400.5 ps, TNS 0.0 ps, hold WNS -11.2 ps, TNS -271.1 ps
    reports: route 2 router violations
    reports: route 78615 cells, 4283 clock buffers, 25962 hold cells, 100460 fill, cell area 11771 um2, 46.7% of the rows
    route: 11013.79 s, 26698540 KB peak

- The two violations: a short on M2 between ``_07083_`` and ``net6568``
  at (238.2, 207.5) um, and an M3 spacing between VSS and ``net34076``
  at (395.6, 179.3) um. The routed repair takes the wires off both
  signal nets and routes them again.
- Setup at SS on the extracted wires: -44.7 ps, TNS -4.0 ns, against
  -9.9 ps on the repair stage's second global route. The worst endpoints
  are the update engine's queues, ``u_update_engine.g_slice[4].queue[0][41]``
  (-44.7 ps) and ``g_slice[3].queue[0][*]`` (-37 to -43 ps), the class
  that signoff-top-2 read at -38 ps.
- Hold at FF: -11.2 ps, TNS -271.1 ps. The worst endpoints are scan
  inputs in ``u_egress.g_entry[6]`` (-5.9 to -11.2 ps) and
  ``u_merge.column_data[2][57]`` D (-8.2 ps).
- Slew: 78 pins over at SS in the stage's report, worst ``wire10528/A``
  at 586.5 ps, then ``_61629_/B`` and ``_61643_/B`` at 420 ps.
- The chain then started the routed repair (``make top-eco``).

Routed repair, first start
--------------------------

The routed repair (``make NUM_THREADS=14 top-eco``) read ``route.odb``
and its SPEF. On the repair's own estimates for the changed nets::

    eco: routed, 78 pins over the slew limit
    eco: slew repaired, 4 pins over the slew limit
    eco: setup repaired, func SS: setup WNS 50.0 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps
    eco: hold repaired, func FF: setup WNS 203.6 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    eco: repaired, func SS: setup WNS 50.2 ps, TNS 0.0 ps, hold WNS 5.3 ps, TNS 0.0 ps
    eco: repaired, func FF: setup WNS 203.6 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    eco: repaired, 4 pins over the slew limit
    eco: 746 cells added, 2157 nets to route again, 4 of them named by the route stage's violations

Every net kept its guide from the route stage (762,394 guides), so the
router took every net again (track assignment of 352,522 vertical
wires, as in a full route). Its detailed route stopped three times on
DRT-1231, each time in its first pass on a pin without an access point,
on a net it had not touched: the scan enable pins of
``u_update_engine.g_slice[4].record[0][95]`` (net ``scan_en_tree_1_234``),
``u_egress.g_entry[12].entry[222]`` (``scan_en_tree_1_616``) and
``u_egress.g_entry[6].entry[279]`` (``scan_en_tree_1_622``). Each time the
stage took that net's wires off and started again. The stage was
stopped in its fourth start. Each start spent about 5 minutes in pin
access.

Routed repair, second start (commits a209b81 and 1c0aef3)
---------------------------------------------------------

The stage was changed to route as the slice's mend does: only the nets
without wires keep their guides, the others' guides are set aside, a
DRT-1231 makes every net of the pin's cell lose its wires and get its
guide back, for at most eight starts, a net with pins but neither wires
nor a guide gets a global route of its own, and a net left without a
wire stops the stage. ``make NUM_THREADS=10 top-eco`` repeated the
repair with the same figures as above, then::

    eco: 746 cells added, 2157 nets to route again, 4 of them named by the route stage's violations
    eco: every net with pins has wires or a guide
    eco: 2158 nets to route in detail

The router took 32,039 guides. It stopped on DRT-1231 five times, on the
same three pins as the first start and then on two more. Whether the
repair had changed the nets of those pins was not read:

.. list-table::
   :header-rows: 1

   * - start
     - pin without an access point
     - where the router stopped
   * - 1
     - ``u_update_engine.g_slice[4].record[0][95]/SE``
     - first pass, about 10%
   * - 2
     - ``u_egress.g_entry[12].entry[222]/SE``
     - first pass, 20 to 30%
   * - 3
     - ``u_egress.g_entry[6].entry[279]/SE``
     - first pass, 40 to 50%
   * - 4
     - ``u_egress.g_entry[11].entry[120]/D``
     - first pass, 70 to 80%
   * - 5
     - ``u_merge.column_data[2][90]/D``
     - second pass, after a first pass that ended at 17,075 violations

In route.odb each of those pins has one preferred access point, as do
all 254,188 signal pins of the standard cells (read with a script on
route.odb). The violation counts that the router printed grew from start
to start (405 at 10% of the first pass in the first start, 5,159 in the
fourth, 10,017 in the fifth), so each start in one session seems to begin
with the markers of the one before; the 17,075 of the fifth start's
first pass are not the violations of one route. The stage was stopped in
its sixth start, 3 h 10 min after it began, since it was not converging
and a sign-off of the top could no longer run in the time left. No
``eco.odb`` was written.

Trials on the DRT-1231 stops
----------------------------

Two trial scripts, not stages of the flow, ran beside the kit ECO on ten
threads:

- A copy of the routed repair with a free site on each side of the 1,012
  new or resized cells in the legalization (``set_placement_padding``),
  to test whether a new neighbour takes the access points of an untouched
  cell. Around the five flops that stopped the router, within 0.3 um of
  them in the same row, only old cells stood after the legalization. The
  router stopped at the same first pin,
  ``u_update_engine.g_slice[4].record[0][95]/SE``, and the trial was
  stopped there. A new neighbour is not the cause.
- A script that read ``route.odb`` as it is, took the wires off one net
  only (``scan_en_tree_1_234``, the net of that first pin), set aside the
  guides of every other net and ran ``detailed_route``. It passed that
  net's pins, and stopped on DRT-1231 at
  ``u_egress.g_entry[12].entry[222]/SE``, a pin of a net
  (``scan_en_tree_1_616``) whose wires it had kept and which it was not
  routing.

- The same script with ``detailed_route -no_pin_access``, which takes
  the access points stored in ``route.odb`` (each of these pins has one
  preferred access point there), stopped on the same pin of
  ``scan_en_tree_1_616``.

So the router, started again on the routed top, stops at these pins
whatever the repair changed, while the route stage that drew them met no
such stop. The repair's wires can only be routed once that is solved;
its cause was not found. The routed top's figures (above) are the last
of this run.

Not done
--------

- The routed repair, the GDS and the sign-off of the top. The top's
  figures of record are still those of sign-off run signoff-top-2 on run
  top-r3.
- The cause of the repair stage's slow hold repair was not found.
- The cause of the router's DRT-1231 stops on the routed top was not
  found (see the trials above).
