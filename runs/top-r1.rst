Top repair and detailed route, runs top-c2, top-g2 and top-r1
=============================================================

The egress buffer's 26 entry clock gates now take their enables from
``in_valid`` and the write pointer only, so the top was built again from
synthesis by ``make top-grt`` (runs top-c2 and top-g2). The new stages
``make top-repair`` (``flow/top/repair.tcl``) and ``make top-route``
(``flow/top/detail.tcl``) then repair timing on the global routes and route
in detail (run top-r1). The slices still stand as the floorplan abstract,
without timing, so paths into and out of them are not timed and the spine
is not balanced to their internal clock latency.

Synthesis and placement changed little::

    synth: 44987 cells, 16236 flops, 24 clock gates, SLVT 8.9%, area 7501 um2 with macros
    place: 46727 cells of the top, 8946 um2, 36.8% of 24339 um2 of rows

Two readings of one database
----------------------------

Run top-c1 had left two figures for functional setup at SS after the tree,
-44.3 ps from the stage script and +69.9 ps from a second script that
loaded SS only. The second script is the wrong one. It read the
constraints before the clock tree was marked as built, so the clocks stayed
ideal and every port budget counted from the clock edge instead of from
the registers' mean arrival. Read that way, the database of top-c1 gives
+70.8 ps. Read with the tree, it gives -35.9 to -46.0 ps with SS alone or
with both corners loaded.

The spread of 10 ps within the correct readings comes from the reference
register that ``at_mean_arrival`` picks while the SDC is read. Before the
wire parasitics are estimated it picked ``egr_data[157]`` (483 ps at SS),
after them ``u_egress.g_entry[11].entry[59]`` (493 ps). The constraints must
therefore be read once the parasitics are in, as sign-off reads them, which
the new stages do. ``scripts/top_timing.tcl`` reads one corner and one mode
a session in that order and fails where a clock is ideal or a port budget
has no reference register (``make top-timing``, and ``make top-timing-bad``,
which reads the constraints as before the tree and must fail). On the
database of top-c2 it reads +1.9 ps at SS alone, against the stage's
+2.3 ps with both corners.

Clock tree and global route
---------------------------

The RTL change removed the ``egr_ready`` paths to the gate enables. The
functional setup after the tree went from -44.3 to +2.3 ps. At global route
(top-g2, no overflow) the stage read -74.7 ps, and the repair stage read
-64.4 ps from the same routes. The 10 ps between the two sessions was not
traced. The worst path now ends in the egress head register::

    egr_ready (in)                     975.2 (450 ps budget after a 525 ps reference)
    hold19577/Y (BUFx2_ASAP7_75t_R)   +54.1  hold buffer of the shift-mode repair
    place4988/Y (BUFx10_ASAP7_75t_L)  +44.1  fanout 48
    place4987/Y (BUFx6f_ASAP7_75t_L) +152.0  fanout 23, long wire
    u_egress.head_beat[215]$_DFFE_PP_/D   slack -64.4 ps

Hold at FF (-24.1 ps) failed on scan paths between the egress entries,
whose gated trees arrive up to 70 ps apart at FF.

Repair and detailed route
-------------------------

``flow/top/repair.tcl`` routes globally, reads the constraints, holds the
tree buffers, repairs design and setup, repairs hold in both modes with the
kit's HB delay cells (1,571 in functional mode, none left in shift), repairs
setup once more, legalizes, and routes globally again in full.
``flow/top/detail.tcl`` fills the rows, routes on M2 to M7 with 4 threads,
writes ``final.odb``, ``final.def``, ``final.v`` (without fill and taps),
extracts ``final.spef``, and reports both modes at SS and FF with one
``read_spef -corner`` for each.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree (top-c2)
     - global route (top-g2)
     - repaired (top-r1)
     - routed (top-r1)
   * - setup WNS / TNS, func, SS
     - +2.3 ps / 0
     - -74.7 ps / -5,264 ps
     - -11.4 ps / -227 ps
     - not reached
   * - setup WNS, shift, SS
     - +192.3 ps
     - +155.2 ps
     - +181.9 ps
     - not reached
   * - hold WNS / TNS, FF
     - -6.1 ps / -14 ps
     - -24.1 ps / -3,599 ps
     - -6.7 ps / -136 ps
     - not reached
   * - overflow
     -
     - 0
     - 0
     - 0
   * - router violations
     -
     -
     -
     - not reached

Setup is repaired to +16.1 ps on the first routes, and the legalization of
the hold cells costs 27 ps of it on the egress head register again. The
remaining hold misses are the same scan paths, 4 to 7 ps short.

The first detailed route stopped at once, since this OpenROAD refuses
``detailed_route -bottom_routing_layer`` (DRT-0509) and takes the layers
from ``set_routing_layers``. The second ran with 15 GB and had reached 80%
of its first pass with 16,370 violations after 20 minutes, when this record
was written. Its log is ``build/tre_top/logs/route.log``.

Not done or not checked
-----------------------

- The detailed route had not finished, so ``final.*``, the layout picture,
  the GDS of the top and a keep-out check of the routed top are still to
  come. The GDS merge was run on the DEF of the repaired top with a
  stand-in slice GDS (one flop, one via, one empty SRAM), and placed it in
  all eight slice instances. For the slice, ``scripts/gds.py`` wrote a GDS
  byte for byte equal to the earlier script's, from a DEF of the slice's
  clock-tree database.
- Flat timing with the slices, their clock latency and hold across the
  slice boundary wait for the slice views.
- The route stage was started by hand on ``repair.odb``, because an edit of
  ``flow/top/settings.tcl`` had changed the stamps of every top stage. The
  edit (the slice GDS path) does not reach any OpenROAD stage.
