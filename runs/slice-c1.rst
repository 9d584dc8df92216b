Slice clock tree, run slice-c1
==============================

``make slice-cts`` built the slice's ``core_clk`` tree on the placed slice
(run slice-p2, placed again after the scan enable tree's names changed) and
repaired setup and hold at SS and FF, by ``flow/cts.tcl``. Before the tree,
the placement is spread with every scan flop padded, because the foot of the
centre column came out of placement at 95% and the hold buffers could not be
legalized there. The SRAM and regfile clock pins are taken off the clock net
before the tree is built; afterwards each gets a leaf buffer of its own,
fed like the nearest ungated leaf, and moved up the tree while its inputs
miss hold and keep setup to spare. The gated trees are balanced against
the mean register latency over both corners. Setup is repaired first, then
hold at both corners with the kit's delay cells and a bounded buffer share.

Earlier attempts of the same stage, run by hand outside the flow, did not
converge: with the SRAM clock pins on leaf nets of the register tree up to
50 um from their driver, the pins came 70 ps late, and hold repair broke
setup (one attempt ended at -514 ps).

Lines from the reports::

    reports: cts func SS: setup WNS -2.1 ps, TNS -2.1 ps, hold WNS 6.4 ps, TNS 0.0 ps
    reports: cts func FF: setup WNS 130.7 ps, TNS 0.0 ps, hold WNS -1.4 ps, TNS -1.4 ps
    reports: cts shift SS: setup WNS 8717.3 ps, TNS 0.0 ps, hold WNS 6.4 ps, TNS 0.0 ps
    reports: cts register SS arrival 300.6 to 357.4 ps, mean 316.2 ps, skew 56.9 ps
    reports: cts SRAM SS arrival 260.6 to 372.6 ps, mean 340.3 ps, skew 112.0 ps
    reports: cts 26285 cells, 941 clock buffers, 3152 hold buffers, cell area 4373 um2, 81.4% of the rows

.. list-table::
   :header-rows: 1

   * - figure
     - placed (slice-p2)
     - clock tree (slice-c1)
   * - setup WNS, func, SS
     - +2.6 ps
     - -2.1 ps
   * - hold WNS, SS / FF
     - -7.0 ps (ideal)
     - +6.4 ps / -1.4 ps
   * - cells
     - 21,609
     - 26,285
   * - cell area
     - 3,806 um2
     - 4,373 um2

The 3,152 hold buffers sit mostly on the SRAM inputs, which need 50 ps of
hold. They take the rows to 81.4%, which leaves little room for the
router; the next run should weigh a lower starting density against the 52%
target.

The first routing attempt on this database (run slice-r1, a global route on
M2 to M6 with 8 threads) was stopped after 1,095 s without a result, so it
gave no overflow figure. Its cause was not diagnosed; the row use of 81.4%
after hold repair is the first suspect.
