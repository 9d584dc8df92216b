Slice on rows at 52%, runs slice-r5 and slice-r6
=================================================

Runs slice-r3 and slice-r4 showed that the slice's detailed route does not
converge: its violations stalled near 600 (slice-r3), and the bounded route
kept 3,498 (slice-r4), most of them beside the west SRAM column's pin edge.
The cells took 81.9% of the rows after the tree and hold repair. The core
had been sized as the macro area plus the cells over 0.52, but the halos
round the nine macros take about 1,000 um2 of that, so the cells already
started at 60.6% of the rows that were left::

    floorplan: pass 1, core width 89.424 um, rows 5972 um2, cells 60.6% of the rows

Changes
-------

- The floorplan sizes the core so that the cells start at 52% of the rows
  beside the macros and their halos (review finding P2). A first pass
  measures the rows, and the second widens the core by the rows missing.
  Where the template's and a regfile's halos overlap, ``cut_rows`` left
  row pieces under the template (a tap cell overlapped it), so it runs
  twice.
- The functional mode holds ``scan_en`` low in the slice's constraints, as
  the top does. Free, it was timed as a 1 ns input into all 6,650 scan
  enables and clock gates (-46.4 ps after the tree). Shift mode now gets
  its own hold repair after the tree.
- The ``scan_en`` tree gets a buffer at the port when more than one trunk
  buffer remains, and every input port that meets logic gets a buffer
  beside its pin (``hin_valid``, ``upd_valid`` and two more).
- Setup is repaired at global route with every move, no longer only by Vt
  swap and sizing, since the rows now have room.
- The router may take up to 20 iterations.
- A new stage, ``make slice-eco`` (``flow/eco.tcl``), repairs slew, setup
  and hold in both modes on the extracted wires, legalizes only new and
  resized cells, and routes again in detail.

Results
-------

``make build/tre_slice/final.odb NUM_THREADS=8``, from synthesis::

    floorplan: pass 2, core width 95.256 um, rows 6967 um2, cells 51.9% of the rows
    floorplan: core 95.256 x 170.640 um, die 97.416 x 174.960 um, 45.5% of the core less macros
    reports: cts 26598 cells, 965 clock buffers, 3544 hold buffers, cell area 4406 um2, 69.2% of the rows
    grt: after global route: setup WNS -75.3 ps, TNS -902.3 ps at SS, hold WNS -37.2 ps
    grt: after repair: setup WNS -46.3 ps, TNS -257.1 ps at SS, hold WNS -42.6 ps
    reports: route 0 router violations
    eco: repaired: setup WNS 10.5 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps
    reports: eco func SS: setup WNS -82.9 ps, TNS -1056.5 ps, hold WNS 2.1 ps, TNS 0.0 ps
    reports: eco func FF: setup WNS 204.7 ps, TNS 0.0 ps, hold WNS -5.4 ps, TNS -6.6 ps
    reports: eco register SS arrival 321.8 to 432.7 ps, mean 353.2 ps, skew 111.0 ps
    reports: eco 0 router violations

The router's violations per iteration fell 12,403, 2,839, 2,163, 229, 37,
6, 5, 5 and 0 (21 minutes on 8 threads), against 24,697 in the first
iteration of slice-r4. The repair stage's route went 12,919, 2,625, 2,227,
133, 21, 8, 8 and 0.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r4
     - slice-r5
   * - die
     - 91.58 x 174.96 um
     - 97.42 x 174.96 um
   * - rows after the tree
     - 81.9%
     - 69.2%
   * - setup WNS, global route
     - -247.4 ps
     - -46.3 ps
   * - router violations
     - 3,498 (five iterations)
     - 0
   * - setup WNS, routed, SS
     - -300.1 ps
     - -82.9 ps (after repair)
   * - hold WNS, routed
     - -92.5 ps (FF)
     - -5.4 ps (FF, after repair)
   * - register skew, routed, SS
     - 140.3 ps
     - 111.0 ps
   * - cells, cell area
     - 26,732, 4,425 um2
     - 27,386, 4,490 um2

The repair stage first routed only the nets that it had changed. The
router stopped in its third pass on a scan input of an untouched flop
that had no access point left (DRT-1231). The stage now takes the wires
off every net and routes them all from the guides, which took 21 minutes.

Not done or not checked
-----------------------

- The floorplan check fails this run's starting utilization: 56.8% of the
  rows against 52%. ``tapcell`` cut the rows round the macros again with
  its own default halo and removed 600 um2 of them (477,858 sites before,
  436,796 after). The tap stage now passes the floorplan's halo, which
  keeps all 6,967 um2; run slice-r6 is the slice rebuilt with it.

- The repair met setup on the routed wires (+10.5 ps), but the new route
  of every net lost it again: the worst paths run from
  ``u_table_update.occupant`` into the session SRAMs' write data through
  a hold delay cell of 239 ps at SS, since the SRAM clock arrives 40 ps
  after the registers'.
- The register skew grew from 86 ps after the tree to 111 ps once routed;
  the tree is not balanced for the port registers, whose skew sign-off
  bounds at 50 ps.
- The second repair round that the remaining setup miss calls for was not
  run, because the top had to be built on these views.

Run slice-r6
------------

The slice was rebuilt from the tap stage with the floorplan's halo given
to ``tapcell``, on 8 threads up to detailed routing and 14 for the repair
stage. Two trials on the way were dropped:

- Leaf clusters of at most 30 um (``-sink_clustering_max_diameter 30``),
  meant for the clock slew of 100 ps at TT on leaves that stretch along
  the columns beside the template (sign-off run signoff-slice-2 on
  slice-r5), built a tree of 439 buffers with leaves of up to 30 sinks.
  Global routes read setup -115.2 ps and hold -81.4 ps after repair,
  against -46.3 ps and -42.6 ps in slice-r5, so the tree was built as
  before.
- Repair margins of 40 ps for setup and 12 ps for hold on the routed
  wires added 2,767 cells and 2,744 hold cells, and the new route then
  read setup -513.6 ps at SS: an ``AND3x1`` drove a repeater 82 fF away
  with 914 ps of slew. The repair stage keeps the flow's margins.

::

    tap: 1073 rows, 2341 taps
    reports: cts 26644 cells, 1000 clock buffers, 3488 hold buffers, cell area 4409 um2, 63.3% of the rows
    grt: after repair: setup WNS -45.2 ps, TNS -279.1 ps at SS, hold WNS -65.6 ps
    reports: route func SS: setup WNS -83.8 ps, TNS -2711.7 ps, hold WNS -76.8 ps, TNS -1070.0 ps
    reports: route 0 router violations
    eco: repaired: setup WNS 10.2 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps
    reports: eco func SS: setup WNS -165.1 ps, TNS -13218.5 ps, hold WNS 13.8 ps, TNS 0.0 ps
    reports: eco func FF: setup WNS 193.5 ps, TNS 0.0 ps, hold WNS 0.9 ps, TNS 0.0 ps
    reports: eco register SS arrival 329.9 to 436.0 ps, mean 346.0 ps, skew 106.1 ps
    reports: eco 0 router violations
    reports: eco 27456 cells, 1000 clock buffers, 4240 hold buffers, 29161 fill, cell area 4494 um2, 64.5% of the rows

Hold is met at every corner, and the route is clean, but setup misses by
165.1 ps at SS, on the session SRAMs' write data. The update logic in the
centre column drives the four ways at the core's edges, and small gates
(an ``AO21x1`` on 31.9 fF, 370 ps of slew) drive those nets once they are
routed again in full. The repair met them on the wires before that route
(+10.2 ps). The top is built on this slice.

