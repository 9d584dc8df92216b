Top clock tree and global route, runs top-c1 and top-g1
=======================================================

The placed top (run top-p2, re-placed with the same 46,764 cells) was given
its clock trees and then routed globally, by ``flow/top/cts.tcl`` and
``flow/top/route.tcl``. The slices have no timing views yet, so their
clock latency is taken as zero and paths into and out of them are untimed.

Clock trees: 4,105 buffers on M5 wire estimates. ``core_clk`` has one tree
for the eight slice pins and the 24 clock gates, one for 8,744 ungated
registers and a tree behind each gate; ``fab_clk`` reaches 556 registers.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion, range
     - mean
     - skew
   * - ``core_clk``
     - SS
     - 420 to 486 ps
     - 462 ps
     - 247 ps
   * - ``core_clk``
     - FF
     - 264 to 307 ps
     - 289 ps
     - 155 ps
   * - ``fab_clk``
     - SS
     - 231 to 305 ps
     - 274 ps
     - 132 ps

The skew comes from the clock gates' own clock pins, which arrive about
200 ps before their registers. Hold repair added 10,478 buffers in
functional mode and 595 in shift mode, most on scan paths that hop between
the egress buffer's gated entries, whose trees stand 44 ps apart.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (top-c1)
     - global route (top-g1)
   * - setup WNS / TNS, func, SS
     - -44.3 ps / -630 ps
     - -55.0 ps
   * - setup WNS, shift, SS
     - -269.5 ps
     - -376 ps
   * - hold WNS, FF
     - -5.2 ps
     - -18.8 ps (TNS -2.1 ns)
   * - overflow
     -
     - 0 on every layer

These figures were measured by the stage scripts with both corners loaded.
After the reset constraint change below, a plain timing script on the
database of run top-c1, with the SS libraries only and placement
parasitics, read a functional setup WNS of +69.9 ps and a shift setup WNS of
+563.9 ps (TNS 0 in both). The two measurements were not reconciled, so the
functional figure of the next run at the top decides.

The functional setup misses run from ``egr_ready`` (450 ps input budget)
through the egress buffer's route decision to the entries' clock-gate
enables, at gates clocked 200 ps early. The cure is in the RTL (the entry
write enable need not wait for ``egr_ready``) or in balancing the gates'
clock pins. The shift misses ran from ``core_rst_n`` under its 1.0 ns
``set_max_delay``, whose input delay counted from the mean clock arrival and
so was charged the clock tree's insertion delay once more. The reset pins'
input delays now count from the clock edge; the early sign-off check passes
with the change.

Global route used 837 mm of wire with no overflow. The spine is the only
busy region (M2 77%, M4 75%, M6 78% of the adjusted capacity); the channels
between slices stay at 25% to 40%, because every link enters its slice from
the spine edge. The strip between the northeast slice and the keep-out is
at 52% on M2. M7 is hardly used (0.8%).

Not done: detailed route, hold repair after global route, and balancing the
spine against the slices' real insertion delay.
