Haldena-TRE integration notes
=============================

These notes are for placing one Haldena-TRE engine on the chip. The chip
carries four. Ports, registers and behaviour are in the interface document
(Haldena-TRE interface).

Block
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 439.34 x 394.47 um (run top-r3), near square
   * - keep-out
     - 25 x 25 um at the northeast corner for the die's process and thermal
       monitor: no cells and no routing on M1 to M7
   * - signal routing
     - M2 to M7 inside the block
   * - power
     - M8 and M9 mesh, VDD and VSS
   * - pins
     - ingress, ``core_clk``, ``core_rst_n`` and scan on the west edge;
       egress on the east edge at mid height; AHB-Lite, ``fab_clk`` and
       ``fab_rst_n`` on the south edge at the east end

The slice's hand-off views are built by ``make slice-views`` from its
routed database: a LEF abstract with its supply pins on M6, Liberty at SS,
TT and FF (each written alone, from the constraints without a driving
cell), the netlist, and the GDS from ``make slice-gds``. The top's GDS
(``make top-gds``) holds the slice GDS in each slice instance. The top's
own LEF abstract and Liberty are not built yet.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``fab_clk`` at 400 MHz; they are
asynchronous, and both run at 100 MHz in scan shift. Each reset pin is
asserted asynchronously and must be held low for at least 20 ns. Both clocks
must run at their rated frequencies while either reset pin is low.
``fab_clk`` may stop between AHB-Lite transfers while both reset pins are
high. At power-up both reset pins are low together. A reset of both
domains is taken as a power-up, so software writes the templates, source
addresses and staging register again after it. After the core reset ends,
the engine clears its session tables for 256 cycles before ``ing_ready``
rises. ``STATUS`` bit 0 tells software when
the core side can be accessed.

The block's constraints assume these budgets at its ports, counted from the
mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``ing_*``, ``egr_*``
     - 450 ps against ``core_clk``
     - 500 ps against ``core_clk``
   * - ``ahb_*``
     - 1.0 ns against ``fab_clk``
     - 1.0 ns against ``fab_clk``

Inputs are modelled as driven by a BUFx4 and outputs as loaded by 5 fF.

Power
-----

The chip's bumps over the block are modelled as VDD and VSS feed points on
M9 every 50 um, each the size of a 16 um pad. The block's share of the 3%
static drop per rail is 2.0% for the top-level grid and 1.0% inside the
slices. ``make ir-drop`` adds the two per rail; its figures are in the
sign-off record of the runs.

Test
----

The block has 31 scan chains: three in each slice (``scan_in[3s+2:3s]``
for slice ``s``), six core chains and one fabric chain (``scan_in[30]``).
Set ``scan_mode`` and ``scan_en`` high and run both clocks at 100 MHz to
shift. The scan flops have only an inverted output, so each chain inverts
its data once per flop.

Software
--------

Commands are three word writes to ``CMD0``, ``CMD1`` and ``CMD2``; a
command whose first two words were not both accepted since the last push is
refused with ERROR. Software spreads sessions over slices by the slice hash
of the interface document. The slice and way of a session are chosen from a
scrambled key, so TEIDs handed out in order or at a power-of-two stride
spread like random ones. Every IPv6 next hop must accept GTP-U with a zero
UDP checksum.

Kit update
----------

The kit release bars every xp33 drive variant and every SLVT scan flop
(the ``SDF*`` cells of the SLVT library), and raises wire capacitance by
10% on M1 to M3 and by 6% on M4 to M7. ``make kit`` derives the release
from the installed ASAP7 kit into ``build/kit``, and prints each layer's
capacitance before and after:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``banned_cells.txt``
     - the barred cells, each with the allowed twin of the same pins and
       functions that the ECO puts in its place
   * - ``rcx_patterns.rules``
     - the kit's extraction rules, with the coupling and fringe capacitance
       of every pattern scaled by its layer's factor
   * - ``setRC.tcl``
     - the platform's layer RC for the flow's estimates, scaled alike; the
       averages for signal and clock wires take the larger factor
   * - ``kit.tcl``
     - the same lists and paths for the ECO scripts

The release bars 128 cells (run kit-eco-1): 120 xp33 cells over the four libraries and the
eight SLVT scan flops. An SLVT scan flop is swapped for its LVT twin, which
has the same footprint. Eighteen xp33 families (the three- and four-input
AOI and OAI cells among them) have no allowed cell of the same function.
The flow bars every xp cell from synthesis and repair, so the frozen
netlists hold none of them, and the ECO stops if it meets one.

``make kit-net`` extracts one net of the frozen slice with the kit's rules,
with the release's rules, and with one probe set per layer that doubles
that layer alone. Each probe less the first extraction gives the layer's
share of the net. On net10268 of the routed slice of run slice-r6 (run
kit-eco-1), the release's rules add 6.77%, which is what the layer shares
predict:

.. list-table::
   :header-rows: 1

   * - layer
     - wire (um)
     - before (fF)
     - after (fF)
   * - M2
     - 4.54
     - 1.028
     - 1.131
   * - M3
     - 62.74
     - 10.822
     - 11.905
   * - M4
     - 42.57
     - 8.833
     - 9.363
   * - M5
     - 122.37
     - 22.799
     - 24.167
   * - M6
     - 133.34
     - 17.848
     - 18.919
   * - total
     - 365.56
     - 61.331
     - 65.485

``make slice-kit-eco`` works on a copy of the frozen slice
(``build/tre_slice/final.odb``) in ``build/tre_slice_eco``. It extracts the
copy with the release's rules, counts and swaps the barred cells in place,
and repairs slew, setup at SS and hold at SS and FF in both modes, with
every barred cell kept out of repair. It then routes again only the nets
whose pins were changed or moved. A second round repeats the repair and
the route on the first round's extracted wires. Only the nets without wires keep their
guides, so the router holds every other wire. A net with pins that the
incremental global route leaves with neither wires nor a guide is then
routed globally on its own (four such nets were left open in run
kit-eco-4). When the router finds a pin without an access point
(DRT-1231), the wires of every net of that pin's cell come off, those
nets get their set-aside guides back, and the route starts again; a
violation against a held wire does the same for the nets that it names,
for at most two rounds. A net with pins left without a wire stops the
round. The stage fills the rows, writes the database, DEF and
netlist, one SPEF per corner with the release's rules, the GDS, and the
slice's views. ``make top-kit-eco`` does the same for the top on the ECO
slice's own views and GDS, so the slice's ECO must come first.

The ECO has its own sign-off configurations, ``signoff/tre_slice_eco.toml``
and ``signoff/tre_top_eco.toml``. They include the same locked limits as
the frozen levels, time every corner with the release's rules, and hold the
ECO to the frozen database in outline, pins, ports and logic (only sizes
and buffers may differ). Two project checks complete them:

.. list-table::
   :header-rows: 1

   * - target
     - passes when
   * - ``make banned-cells``
     - the final netlists of both levels, frozen and ECO, hold no barred
       cell (``make banned-cells-bad`` reads a small netlist with one of
       each group and must fail)
   * - ``make macros-held``
     - every macro of both levels has the master, place, orientation and
       status of the frozen database (``make macros-held-bad`` moves one
       SRAM by a site and must fail)

Hand-off views
--------------

``make handoff`` collects the views of each level, frozen and after the
ECO, into ``build/handoff``, one folder each (``tre_slice_frozen``,
``tre_slice_eco``, ``tre_top_frozen``, ``tre_top_eco``). Each folder has a
``manifest.tsv`` that lists every file with its sha256, the run, the stage
and script that made it, the hash of that stage's inputs and its log. Give
the run names as ``RUN_tre_slice_eco=...`` and so on.

.. list-table::
   :header-rows: 1

   * - view
     - slice
     - top
   * - layout
     - ``tre_slice.gds``
     - ``tre_top.gds``, with the slice's own GDS in each instance
   * - netlist, without fill and taps
     - ``tre_slice.v``
     - ``tre_top.v``
   * - constraints per mode, as the timer holds them after the tree
     - ``tre_slice_func.sdc``, ``tre_slice_shift.sdc``
     - ``tre_top_func.sdc``, ``tre_top_shift.sdc``
   * - parasitics per corner
     - ``tre_slice_SS.spef``, ``_TT``, ``_FF``
     - ``tre_top_SS.spef``, ``_TT``, ``_FF``
   * - abstract
     - ``tre_slice.lef``
     -
   * - timing model
     - ``tre_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     -

The kit has one set of extraction rules, so the three SPEF files of a state
hold the same parasitics. The frozen files come from the kit's rules and
the ECO files from the release's.

Use ``func`` for functional timing and ``shift`` for scan shift, in which
``scan_en`` and ``scan_mode`` are held high and every clock runs at
100 MHz. The top's port budgets are those of the table under Clocks and
resets. They count from the mean clock arrival at the port registers, and
the SDC files name that register as the reference pin. Inside the engine,
each link between the spine and a slice is registered at both ends. The
slice's constraints give the outside of each link path 550 ps and keep
450 ps, and the slice keeps 5 ps of hold margin at its ports for the
difference between flat and hierarchical timing.

The slice's VDD and VSS pins are its M6 straps (0.288 um wide, every
5.4 um), which the abstract gives as pins on M6. The top joins them from its
M7 straps (0.544 um wide, every 10.8 um) with V6 cuts at a 0.078 um pitch,
under the M8 and M9 mesh that the bumps feed. The 25 x 25 um keep-out at
the northeast corner holds no cells and no routing on M1 to M7 in both
states, which ``make keepout`` checks. Of the 3% static drop per rail, 2.0%
is the top's and 1.0% the slice's. Add the two levels' figures of
``make ir-drop`` to judge the engine.

The SRAMs have a typical timing view only. It is used at every corner with
a 10% derate, so the slice's setup and hold, its Liberty at SS and FF and
the top's paths through the slices rest on typical SRAM timing, and are
estimates. The drop analysis takes the SRAMs at 1.5 mW for a 256x128 or
64x256 and 0.5 mW for a 128x64, which are estimates too. The top is timed
through the slice's Liberty, an abstract of the routed slice, and
``make flat-timing`` checks it against both netlists and their parasitics.
