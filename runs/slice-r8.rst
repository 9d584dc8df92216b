Slice rebuilt on the registered way writes and the scrambled key, run slice-r8
==============================================================================

Run slice-r8 is the slice rebuilt from synthesis after two RTL changes: the
slice and way hashes on the scrambled key, and the session ways' write
registered beside each SRAM (README, RTL freeze). It is the third attempt
at the slice's setup class, after the routed repair of slice-r6 and the
incremental-route trials of slice-r7. It ran with ``make NUM_THREADS=8
slice-gds slice-views`` in the main build folder. It routed with no router
violation, but the repair stage's new route of every net did not converge
and was stopped, so the run has no final database, GDS or views.

Netlist and floorplan
---------------------

The netlist grew from 20,016 to 22,632 cells (7,268 flops). The outline is
frozen, so the floorplan now keeps the core at 95.256 um and the cells
start higher on the same rows::

    synth: 22632 cells, 7268 flops, 28 clock gates, SLVT 8.1%, area 11627 um2 with macros
    floorplan: core width 95.256 um, rows 6967 um2, cells 57.9% of the rows

Placement held 24,491 cells.

Write register off the register tree
------------------------------------

The first attempt (stopped at its detailed route, which the kernel killed
for lack of memory while other runs shared the machine) kept the write
gate of each way on the register tree. A timing session on its global
routes found the new write registers as the worst endpoints, with the
launch 150 ps after the capture::

    Startpoint: u_table_update.occupant[0]$_SDFFE_PP0P_
    Endpoint: g_way[3].u_way.u_sram.write_data[43]$_SDFF_PN0_
                          444.4  444.4   clock network delay (propagated)
                          288.9 1288.9   clock network delay (propagated)
                                 -250.0   slack (VIOLATED)

The clock tree stage now clocks each way's write gate from its SRAM's own
leaf buffer (``flow/cts.tcl``), so the register captures the entry after
the update logic's flops and launches into the SRAM after its edge.

.. list-table::
   :header-rows: 1

   * - after the tree, placement parasitics
     - write gate on the register tree
     - write gate on the SRAM's leaf
   * - setup before repair
     - -148.2 ps
     - -27.7 ps
   * - worst SRAM input hold before repair
     - -76.7 ps
     - -17.3 ps
   * - hold buffers
     - 4,023
     - 3,778
   * - setup, hold after the stage
     - +10.3 ps, -6.7 ps (FF)
     - +12.7 ps, -3.8 ps (FF)

Clock tree after routing
------------------------

The route converged to 0 violations in 13 passes (16,592, 4,328, 3,918,
450, 99, 26, 4, 4, ... 0), but the extracted clock tree is far slower than
the estimate that the tree stage balanced::

    reports: cts register SS arrival 272.2 to 515.8 ps, mean 326.0 ps, skew 243.6 ps
    reports: route register SS arrival 300.8 to 644.9 ps, mean 365.6 ps, skew 344.1 ps
    reports: cts SRAM SS arrival 343.4 to 370.3 ps, mean 359.6 ps, skew 26.9 ps
    reports: route SRAM SS arrival 367.9 to 504.2 ps, mean 441.2 ps, skew 136.3 ps
    reports: route func SS: setup WNS -221.6 ps, TNS -12249.9 ps, hold WNS -175.0 ps, TNS -7317.1 ps
    reports: route func FF: setup WNS 115.8 ps, TNS 0.0 ps, hold WNS -166.7 ps, TNS -39288.9 ps

The worst hold paths run from ``g_way[3].u_way.read_index`` on the
register tree to ``g_way[3].u_way.index`` behind the way's entry gate. The
entry gate's tree shows where the time goes. At the same sink, the clock
arrival grew from 293 ps to 532 ps at SS, almost all of it on two nets of
the gated tree whose load grew two to four times from the placement
estimate to extraction::

    cts:   clkbuf_0_g_way[3].u_way.entry_clk/Y       11.7 fF   1215.9
           clkbuf_2_2_0_g_way[3].u_way.entry_clk/Y   15.9 fF   1248.8
           g_way[3].u_way.entry[127]$_DFF_P_/CLK               1293.0
    route: clkbuf_0_g_way[3].u_way.entry_clk/Y       45.6 fF   1261.6
           clkbuf_2_2_0_g_way[3].u_way.entry_clk/Y   40.6 fF   1417.6
           g_way[3].u_way.entry[127]$_DFF_P_/CLK               1532.2

Over all 1,110 clock nets the extracted wire capacitance is only 17%
above the placement estimate with M5's values (4,051 fF against 3,477 fF;
leaf nets 1.12 times, upper levels 1.26 times). The loss sits on a few
upper-level nets of the gated trees, which the router took on long
detours::

    net                                             estimate   extracted
    clknet_0_g_way[3].u_way.entry_clk                 8.2 fF     42.1 fF
    clknet_1_1_0_core_clk_regs                       12.2 fF     37.3 fF
    clknet_2_2_0_g_way[3].u_way.entry_clk            12.3 fF     37.2 fF
    clknet_0_u_template_table.result_clk             11.7 fF     27.3 fF
    clknet_3_6_0_g_way[1].u_way.u_write_gate.gated_clk  7.0 fF  21.1 fF

The global-route stage takes the double-spacing rule off the tree's nets,
and the tree may use M4 to M6 only, so in the centre column at 70% of the
rows these nets compete with the signal wires on the three layers where
they may run. A scaled clock wire model would not have caught them.
Routing the tree's upper levels ahead of the signal nets with their rule
kept, or moving the gated trees' roots next to their registers, are the
fixes to try next. Neither has been run.

Repair stage
------------

The repair stage (``flow/eco.tcl``) met setup and hold on the routed wires
before it routed again, at a cost of 2,453 cells::

    eco: setup repaired: setup WNS -12.2 ps, TNS -12.2 ps at SS, hold WNS -166.7 ps at FF, -175.0 ps at SS, 60 pins over the slew limit
    eco: hold repaired: setup WNS -361.9 ps, TNS -36487.2 ps at SS, hold WNS 5.0 ps at FF, 16.1 ps at SS, 60 pins over the slew limit
    eco: repaired: setup WNS 10.4 ps, TNS 0.0 ps at SS, hold WNS -51.6 ps at FF, 16.1 ps at SS, 60 pins over the slew limit
    eco: 2453 cells added, 5741 nets changed

The last setup round undid part of the hold repair (-51.6 ps at FF), and
60 pins stayed over the slew limit. The new route of every net then
started from 37,121 violations and fell only to 20,069, 19,527, 16,155
and 15,400 over four passes of about ten minutes each, against 16,592 and
4,328 for the first route. The stage was stopped in its sixth pass.

Not done or not checked
-----------------------

- No final database, GDS, views or sign-off run exist for slice-r8. The
  slice's sign-off record stays that of slice-r6 (signoff-slice-4).
- The clock wire calibration and the rule on the gated trees were not run.
- The repair stage's last setup round is not followed by a hold round.
- A timing session of its own on the global-route database, routed
  globally again, read -42.3 ps (TNS -290 ps) where the stage had printed
  -183.7 ps (TNS -5,903 ps) for the same database. The cause of the
  difference was not found; the detailed route read -221.6 ps.
