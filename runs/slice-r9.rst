Slice with resistance-aware global routes, run slice-r9
=======================================================

Run slice-r9 is the fourth attempt at the slice's setup class, and the
first at its clock-route cause. Run slice-r8 lost its tree on the way from
the clock tree stage to the detailed route: setup went from +12.7 ps to
-357.1 ps at SS after the first global route, and the upper nets of the
gated trees were extracted at two to five times their estimate. This run
keeps the netlist, placement and clock tree of slice-r8 (the stages up to
``cts.odb`` came out the same, so make did not run them again) and changes
only how the global router treats its nets.

Global-route trials
-------------------

Nine variants of the first global route ran on slice-r8's ``cts.odb``, one
session each on two threads, with ``scripts/grt_trial.tcl``. Each printed
slack on the global routes (no repair), the registers' clock arrival and
the wire capacitance of four upper clock nets. The variants were: the
double-spacing rule kept on the 64 tree nets above the leaves (``ndr``),
the clock on M5 and M6 only (``m5``), 20% of nets routed as critical
(``crit``), the router's ``-resistance_aware`` option (``res``), and
combinations.

.. list-table::
   :header-rows: 1

   * - variant
     - setup WNS, TNS at SS
     - hold WNS SS, FF
     - register arrival at SS
     - wire of clknet_0 of way 3's entry tree
   * - stage as in slice-r8
     - -357.1 ps, -11,040 ps
     - -81.0 ps, -87.6 ps
     - 290.0 to 634.0 ps
     - 25.0 fF
   * - crit
     - -318.1 ps, -13,665 ps
     - -102.9 ps, -107.4 ps
     - 285.2 to 650.3 ps
     -
   * - m5
     - -328.5 ps, -5,428 ps
     - -24.2 ps, -34.3 ps
     - 304.8 to 564.3 ps
     -
   * - ndr
     - -228.8 ps, -5,137 ps
     - -22.3 ps, -31.3 ps
     - 287.6 to 590.1 ps
     - 8.8 fF
   * - ndr and m5
     - -225.2 ps, -5,980 ps
     - -25.8 ps, -52.0 ps
     - 282.0 to 544.6 ps
     -
   * - res
     - -45.6 ps, -415 ps
     - +5.5 ps, -9.2 ps
     - 278.2 to 514.7 ps
     - 8.7 fF
   * - res and crit
     - -34.4 ps, -517 ps
     - +3.8 ps, -9.8 ps
     - 278.2 to 514.6 ps
     -
   * - res and m5
     - -32.7 ps, -487 ps
     - +5.3 ps, -6.7 ps
     - 278.3 to 514.5 ps
     -
   * - res and ndr
     - -37.5 ps, -571 ps
     - +3.4 ps, -10.4 ps
     - 277.5 to 515.6 ps
     -

With ``-resistance_aware`` the registers' clock arrival on global routes
(278 to 515 ps) is that of the tree stage (272 to 516 ps), and the four
upper nets keep their estimated wire (clknet_1_1_0_core_clk_regs 12.7 fF
against 34.3 fF, clknet_0_u_template_table.result_clk 12.6 fF against
27.2 fF). The combinations gain a few ps more, within the spread of one
route, so the flow takes the option alone: both global routes of the
slice's ``grt`` stage and of the top's stages, and the incremental global
routes of the repair stages (commit "Global routes resistance-aware at both
levels").

Global route and detailed route
-------------------------------

::

    grt: after global route: setup WNS -45.6 ps, TNS -415.0 ps at SS, hold WNS -9.2 ps
    grt: after repair: setup WNS -7.8 ps, TNS -12.3 ps at SS, hold WNS -45.2 ps
    route: 1 router violations
    reports: route func SS: setup WNS -81.3 ps, TNS -2160.6 ps, hold WNS -25.5 ps, TNS -47.6 ps
    reports: route func FF: setup WNS 234.2 ps, TNS 0.0 ps, hold WNS -39.2 ps, TNS -192.0 ps
    reports: route register SS arrival 278.2 to 514.2 ps, mean 333.8 ps, skew 236.0 ps
    reports: route SRAM SS arrival 349.1 to 384.9 ps, mean 368.0 ps, skew 35.9 ps
    reports: route 29903 cells, 1081 clock buffers, 3770 hold buffers, 28832 fill, cell area 4908 um2, 70.5% of the rows
    route: 1904.86 s, 14382052 KB peak

Against slice-r8 after its detailed route: setup -221.6 to -81.3 ps (TNS
-12,250 to -2,161 ps), hold -175.0 to -25.5 ps at SS and -166.7 to
-39.2 ps at FF. The extracted clock arrival now equals the tree stage's
(register 278 to 514 ps against 272 to 516 ps; slice-r8 read 301 to
645 ps). The router stopped at its 20th pass with one violation, which
the repair stage's new route takes up.

The worst path left runs from the update logic into a way's write
register, through two of the tree stage's hold buffers, which take 381 ps
at SS::

    Startpoint: u_table_update.occupant[0]$_SDFFE_PP0P_
    Endpoint: g_way[1].u_way.u_sram.write_data[33]$_SDFF_PN0_
      1    1.1   40.2  112.1 1057.9 v hold6979/Y (HB4xp67_ASAP7_75t_R)
      3   20.2  325.5  149.9 1207.8 ^ _30940_/Y (NAND2x1_ASAP7_75t_R)
      1    6.8  172.5  268.7 1476.5 ^ hold6980/Y (HB4xp67_ASAP7_75t_R)
                           -81.3   slack (VIOLATED)

The write register is clocked from its SRAM's leaf, 110 ps after the
update logic's registers, so its hold needs that much delay at FF, which
the delay cells give at SS more than three times over.

Repair stage, first attempt: incremental guides
-----------------------------------------------

The repair stage met setup and hold on the extracted wires before its
route, at a cost of 527 cells, and its last hold round (new in this run)
found nothing left to mend::

    eco: routed: setup WNS -81.3 ps, TNS -2160.6 ps at SS, hold WNS -39.2 ps at FF, -25.5 ps at SS, 232 pins over the slew limit
    eco: 72 slew drivers sized up
    eco: drivers sized: setup WNS -72.7 ps, TNS -1799.2 ps at SS, hold WNS -39.2 ps at FF, -25.5 ps at SS, 22 pins over the slew limit
    eco: setup repaired: setup WNS 10.3 ps, TNS 0.0 ps at SS, hold WNS -39.6 ps at FF, -26.6 ps at SS, 14 pins over the slew limit
    eco: hold repaired: setup WNS 10.4 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps at FF, 13.6 ps at SS, 14 pins over the slew limit
    eco: repaired: setup WNS 10.4 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps at FF, 13.6 ps at SS, 14 pins over the slew limit
    eco: 527 cells added, 1494 nets changed

Its detailed route of every net, on the incremental global route's guides,
did not converge: 17,624, 6,615, 5,881, 3,305, 3,112, 3,060, 2,999, 2,920
and 2,857 violations in nine passes of about four and a half minutes,
where run slice-r6's repair route had fallen from 2,485 to 237 at its
fourth pass. The passes used about two of the eight threads (8:53 of
processor time in 4:27), so the violations sat in a few regions. The
violations at the seventh pass were mostly shorts and end-of-line keep-out
on M3 to M5::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0    119      0    147      0     40      0
    EOL                 27      0     82      0     62      0     47      0      6
    Metal Spacing       32      0    128      0     36      0     42      0      6
    Short               69     14    493     11    144      9    251      6     34
    eolKeepOut         153      0    291      0    420      0    294      0     36

The stage was stopped in its tenth pass; the router had not written where
its violations lay. On the incremental guides, the changed nets take
what the old guides leave, and the first route of the same placement, from
fresh guides, ended at one violation. The stage now routes every net
globally afresh after the repair, and prints slack on those global routes
before the detailed route.

Repair stage, second attempt: fresh guides
------------------------------------------

With every net routed globally afresh after the repair, the detailed route
converged as the first route had: 14,934, 4,596, 4,375, 866, 394, 234,
203, 130, 108, 48, 44, 34, 28, 10, 9, 9, 1, 1, 1 and 1 violations in its
20 passes. The fresh global routes cost the repair's margin, and the
extracted wires cost more::

    eco: repaired: setup WNS 10.4 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps at FF, 13.6 ps at SS, 14 pins over the slew limit
    eco: routed globally again: setup WNS -36.5 ps, TNS -310.6 ps at SS, hold WNS -38.6 ps at FF, -17.5 ps at SS, 45 pins over the slew limit
    reports: eco func SS: setup WNS -105.2 ps, TNS -824.2 ps, hold WNS -0.3 ps, TNS -0.3 ps
    reports: eco func FF: setup WNS 238.7 ps, TNS 0.0 ps, hold WNS -23.1 ps, TNS -106.8 ps
    reports: eco register SS arrival 278.8 to 517.9 ps, mean 334.6 ps, skew 239.2 ps
    reports: eco 1 router violations
    reports: eco 30430 cells, 1081 clock buffers, 4095 hold buffers, 28618 fill, cell area 4961 um2, 71.2% of the rows
    eco: 2447.19 s, 15550032 KB peak

The clock tree held (register arrival 279 to 518 ps). The worst path is
now a different one, into an SRAM address, where a weak gate drives a
wire that the new route made long::

    Startpoint: u_table_update.occupant[0]$_SDFFE_PP0P_
      1   29.0  460.5  191.8 1030.6 ^ _18507_/Y (AO21x1_ASAP7_75t_R)
      1    3.5   66.1  160.3 1190.9 ^ _18508_/Y (AND3x1_ASAP7_75t_R)
                71.7   17.7 1374.5 v g_way[2].u_way.u_sram.u_macro/addr_in[2] (fakeram_256x128)
                            -105.2   slack (VIOLATED)

Each route from fresh guides moves every wire, so a repair made before
it is partly undone by it (grt stage -7.8 to -81.3 ps, repair stage
+10.4 to -105.2 ps). A second repair round on these extracted wires,
routing only the nets that it changes, is the next step.

Second repair round, a trial outside make
-----------------------------------------

A second round ran on the repaired database (``eco.odb`` and its SPEF) in
a session of its own, with six threads: the repair stage's script with
its route replaced by that of the top's repair stage, which takes the
wires off only the nets whose pins changed or moved, routes them on the
incremental guides, and retries on DRT-1231. It met setup and hold before
its route with 175 cells::

    eco: routed: setup WNS -105.2 ps, TNS -824.2 ps at SS, hold WNS -23.1 ps at FF, -0.3 ps at SS, 67 pins over the slew limit
    eco: 24 slew drivers sized up
    eco: repaired: setup WNS 10.6 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps at FF, 15.7 ps at SS, 9 pins over the slew limit
    eco: 175 cells added, 513 nets changed

Its detailed route did not converge: 5,194, 850, 5,996, 1,643, 1,324,
970, 6,202 and 1,721 violations in eight passes of three to four minutes.
The count rose at each pass that follows the router's schedule into
larger windows, as on the first attempt, whose old wires stay beside
the new routes. It was stopped, so the repair stage in the flow remains
the fresh-guide route of the second attempt.

Status
------

Sign-off run signoff-slice-5 judged the slice of this run (runs/signoff.rst):
OPEN on routing (1 M3 spacing violation), setup -100.3 ps at SS (46
endpoints), hold -29.3 ps at FF (15 endpoints) and 67 slew pins at SS. The
three attempts at the repair stage's route on this placement are the
incremental guides (stalled near 2,900), fresh guides (converged, loses
the repair's margin) and a second round on incremental guides (did not
converge). A route whose result a later repair can keep is still
missing.
