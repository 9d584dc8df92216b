Slice placement, run slice-p2
=============================

The slice was synthesized, floorplanned, tapped, given its power grid, scan
swapped and placed with ``make slice-reports`` at four threads, on the
complete slice RTL with three scan chains. It decided the slice outline and
the chain count.

The first placement (run slice-p1) had two scan chains of 3,324 and 3,325
flops, over the plan's 3,000, because the slice holds 6,649 flops. The RTL
then got a third chain per slice, and the top six core chains, which gave
this run.

The core follows the plan's rule: 8,298 um2 of macros plus 3,619 um2 of
standard cells after the scan swap, divided by 0.52, over the 170.64 um
height of two way SRAMs stacked on the M4 track grid. That gives a core
89.42 um wide and a die of 91.58 x 174.96 um, wider than the plan's 86 um
because the cell area is larger than the plan assumed.

Lines from the reports::

    reports: place func: setup WNS 2.6 ps, TNS 0.0 ps, hold WNS -7.0 ps
    reports: LVT    9408 cells,  43.5%
    reports: RVT   11911 cells,  55.1%
    reports: SLVT    290 cells,   1.3%
    reports: 21609 cells, 2346 taps, cell area 3806 um2, macro area 8298 um2
    reports: utilization 54.7% of the core without macros, 70.8% of the rows
    check_floorplan: ok   starting utilization 52.0% (cells 3619 um2, core 15259 um2, macros 8298 um2)
    check_floorplan:      chain scan_in[0] -> scan_out[0], 2216 flops

The worst setup path in functional mode runs from ``scan_en`` to a clock
gate's test enable (+2.6 ps). The worst path of the design itself is the
sequence loop, from the registered hit way through the regfile read select,
the increment and the forwarding merge into the regfile write data, +6.2 ps
against the regfile's 50 ps setup.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-p1
     - slice-p2
   * - scan chains
     - 2 (3,324 and 3,325 flops)
     - 3 (2,216, 2,216, 2,217)
   * - cells after placement
     - 21,596
     - 21,609
   * - setup WNS, func, SS
     - +3.0 ps
     - +2.6 ps
   * - hold WNS, ideal clocks
     - -7.1 ps
     - -7.0 ps
   * - SLVT share
     - 1.3%
     - 1.3%

Not done in this run: clock tree, hold repair, routing. A trial global route
of run slice-p1's database, outside the flow, had a total overflow of 22
(M3 9, M5 13) with M3 at 74% use, so routing needs attention at the next
stage.
