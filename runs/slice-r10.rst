Slice with its write gates at the register latency, run slice-r10
==================================================================

Run slice-r10 is the fifth attempt at the slice's setup class and the
second at its hold class. It keeps run slice-r9's netlist and placement
(``place.odb``) and changes the clock tree stage, and the routed repair's
setup margin. Its stages ran one session each outside make, in build
folders of their own, four threads (six and eight for the repair
attempts), with the flow files of the attempts named below: ``flow/cts.tcl``,
``flow/grt.tcl``, ``flow/route.tcl``, ``flow/eco.tcl``, ``flow/final.tcl``,
``scripts/gds.py`` and ``flow/views.tcl`` one corner a session, as the
Makefile runs them.

Cause read on slice-r9
----------------------

The worst setup path of slice-r9's detailed route (-81.3 ps) ran from
``u_table_update.occupant[0]`` to ``g_way[1].u_way.u_sram.write_data[33]``
through two delay cells (``hold6979``, 112 ps, and ``hold6980``, 269 ps):
381 ps of its 1,174 ps. The write register's clock came 110 ps after the
launching register's (479.8 ps against 369.3 ps at SS), since the write
gate hung on the SRAM's own leaf buffer and drove a gated tree of three
levels. Every short path into the write registers, such as a way's entry
register into another way's write data, then needed hold delay, and the
delay cells sat on gates that the long paths from the centre column share.

The same endpoints compared between slice-r9's global routes (``grt.odb``,
estimated) and its detailed route (``route.odb`` with its SPEF), 400
endpoints: the detailed route lost 16 ps at the median and 60 to 110 ps
on the worst 30, with 10% to 25% more load capacitance on the nets of the
worst paths (for example 37.1 fF against 31.5 fF on ``_18174_``).

Changes
-------

- ``flow/cts.tcl``: after the write gates move onto their SRAMs' leaf
  buffers, each gate's clock pin climbs the register tree, one level at a
  time while that brings its registers nearer the mean register latency
  and the buffer above lies within ``write_gate_reach`` (40 um); a balance
  buffer that the earlier pass put behind a gate comes out first.
- ``flow/eco.tcl``: the routed repair's setup rounds aim at
  ``eco_setup_margin`` (50 ps) instead of 10 ps.

The tree stage
--------------

::

    cts: g_way\[0\].u_way.u_write_gate.u_icg up 3 levels, registers 1.2 ps from the mean, 115.4 ps before
    cts: g_way\[1\].u_way.u_write_gate.u_icg late, took out clkbuf_balance_1
    cts: g_way\[1\].u_way.u_write_gate.u_icg stops below clkbuf_0_core_clk_regs, 54.8 um away
    cts: g_way\[1\].u_way.u_write_gate.u_icg up 2 levels, registers 51.4 ps from the mean, 158.8 ps before
    cts: g_way\[2\].u_way.u_write_gate.u_icg stops below clkbuf_1_0_0_core_clk_regs, 50.7 um away
    cts: g_way\[2\].u_way.u_write_gate.u_icg up 1 levels, registers 71.1 ps from the mean, 110.1 ps before
    cts: g_way\[3\].u_way.u_write_gate.u_icg up 2 levels, registers 41.2 ps from the mean, 140.0 ps before
    cts: after clock tree: WNS -101.0 ps, TNS -638.2 ps
    cts: placed: WNS 11.7 ps, TNS 0.0 ps

Two trials of the stage on the same placement, each followed by the global
route stage:

.. list-table::
   :header-rows: 1

   * - reach of the write gates
     - gates from the mean after the tree
     - delay cells after the tree
     - first global route: setup, hold
     - after its repair: setup, hold
   * - 25 um
     - 1.2 to 108.5 ps (way 0 only moved)
     -
     - -28.6 ps, -15.2 ps
     - -26.2 ps, -19.1 ps
   * - 40 um (this run)
     - 1.2 to 71.1 ps
     - 3,559
     - -16.2 ps, -6.7 ps
     - -3.0 ps, -29.2 ps
   * - 80 um
     - -9.2 to 1.8 ps (all on the tree's top net)
     - 3,915
     - -22.8 ps, -13.0 ps
     - the stage's ``repair_design`` stopped on RSZ-0074 (a net its
       global routes did not reach)
   * - slice-r9 (behind the SRAM leaves)
     - 108 to 159 ps
     - 3,759
     - -45.6 ps, -9.2 ps
     - -7.8 ps, -45.2 ps

The write-data endpoints left the worst setup paths of the global route
stage (its worst -3.0 ps is into ``u_seq_table.g_way[0].u_rf`` write data).

Detailed route
--------------

::

    reports: route func SS: setup WNS -42.5 ps, TNS -313.9 ps, hold WNS -28.1 ps, TNS -43.0 ps
    reports: route func FF: setup WNS 193.7 ps, TNS 0.0 ps, hold WNS -24.6 ps, TNS -142.2 ps
    reports: route register SS arrival 280.1 to 447.2 ps, mean 329.2 ps, skew 167.1 ps
    reports: route 4 router violations
    reports: route 29695 cells, 1080 clock buffers, 3567 hold buffers, 28774 fill, cell area 4885 um2, 70.1% of the rows

Against slice-r9's route: setup -81.3 to -42.5 ps (TNS -2,161 to
-314 ps), hold at FF -39.2 to -24.6 ps, register skew at SS 236.0 to
167.1 ps, 203 fewer delay cells. The route took 5,330 s on four threads
and 13.5 GB.

Routed repair
-------------

Attempt 1, with the hold margin raised to 20 ps as well, put in 6,179
delay cells, and 218 of them could not be legalized (DPL-0036); the stage
stopped. The hold margin went back to the stages' 5 ps.

Attempt 2::

    eco: routed: setup WNS -42.5 ps, TNS -313.9 ps at SS, hold WNS -24.6 ps at FF, -28.1 ps at SS, 277 pins over the slew limit
    eco: repaired: setup WNS 50.0 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps at FF, 16.0 ps at SS, 12 pins over the slew limit
    eco: 599 cells added, 2507 nets changed
    eco: routed globally again: setup WNS -313.5 ps, TNS -1227.6 ps at SS, hold WNS -14.4 ps at FF, 3.6 ps at SS, 77 pins over the slew limit
    eco: 1 router violations
    eco: routed again: setup WNS -372.6 ps, TNS -1850.0 ps at SS, hold WNS -12.7 ps at FF, 8.4 ps at SS, 98 pins over the slew limit
    reports: eco 30294 cells, 1080 clock buffers, 3936 hold buffers, 28502 fill, cell area 4946 um2, 71.0% of the rows

The repair met +50.0 ps on the extracted wires. The fresh global route of
every net then read -313.5 ps, and the detailed route that follows its
guides left -372.6 ps. The worst path runs from
``u_table_update.read_pointer`` through ``place5759``, a BUFx5 that the
placement stage's repair put at (28.9, 11.6) um while its loads, four
template-stage registers and an AND3x1, lie at y = 127 to 154 um: its
net reads 70.2 fF, and the AND3x1 after it 705.8 ps. The buffer sits there
in the detailed route as well (checked in ``route.odb``), so the repair
did not move it; on the detailed route's own wires the path passed. A
fresh global route of ``route.odb`` before the repair (every wire taken
off, trial session) read -12.6 ps, so the loss comes with the repair's
changes on that route. The stage took 3,627 s on six threads and 14.9 GB.

Attempt 3 (the repair as committed, eight threads) adds a repair round on
the fresh global routes, whose estimates the detailed route follows, and
routes again globally only the nets that round changes::

    eco: routed globally again: setup WNS -313.5 ps, TNS -1227.6 ps at SS, hold WNS -14.4 ps at FF, 3.6 ps at SS, 77 pins over the slew limit
    eco: repaired on the fresh global routes: setup WNS -2.0 ps, TNS -2.0 ps at SS, hold WNS 5.0 ps at FF, 18.1 ps at SS, 67 pins over the slew limit
    eco: 1 router violations
    eco: routed again: setup WNS -47.5 ps, TNS -109.0 ps at SS, hold WNS 0.0 ps at FF, 13.7 ps at SS, 90 pins over the slew limit
    reports: eco register SS arrival 282.9 to 446.3 ps, mean 333.1 ps, skew 163.5 ps
    reports: eco 30451 cells, 1080 clock buffers, 4061 hold buffers, 28398 fill, cell area 4963 um2, 71.2% of the rows

The detailed route converged (one violation) on the incremental guides of
this small round. The worst path is still the one through ``place5759``,
now a BUFx10 on a 72.2 fF net, where the AND3x4 at its far end takes
624 ps: sizing does not mend a buffer placed 120 um from its loads, and
no stage moves it. The stage took 2,827 s on eight threads and 15.5 GB.
Final database, GDS and views followed (``flow/final.tcl``,
``scripts/gds.py``, ``flow/views.tcl``), and sign-off run
signoff-slice-7 judged it (runs/signoff.rst).

Not done
--------

- ``place5759``: the placement stage's buffer 120 um from its loads is not
  moved, so its net stays the worst setup path (-47.5 ps at SS).
- The 90 pins over the slew limit after the last route (12 before it) are
  not mended.
- The write gates of ways 1 to 3 stop 41 to 71 ps after the mean latency,
  at the 40 um reach.
- The layout picture in the specification is still slice-r9's.
