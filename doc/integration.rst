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
asserted asynchronously and must be held low for at least 20 ns. After the
core reset ends, the engine clears its session tables for 256 cycles before
``ing_ready`` rises. ``STATUS`` bit 0 tells software when the core side can
be accessed.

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
of the interface document. The session table's way hashes are linear, so
consecutive TEIDs fill a slice to only 36% to 45% before an install fails:
the TEID allocator should scramble the TEIDs it hands out. Every IPv6 next
hop must accept GTP-U with a zero UDP checksum.
