Kit update ECO on run slice-r15, run kit-eco-5
==============================================

Run kit-eco-5 repeats run kit-eco-4 on the same frozen slice (run
slice-r15) with the kit ECO script of commits a39a519 and e8e88e7. The
script now uses the ECO checks that the top's routed repair shares
(``flow/eco_checks.tcl``):

- after the incremental global route, a net with pins that has neither
  wires nor a guide gets a plain global route, which routes only the nets
  without wires;
- only the nets without wires keep their guides, so the router holds
  every other wire;
- a pin without an access point (DRT-1231) makes every net of its cell
  lose its wires and get a guide back, and the router starts again;
- the nets that the router's remaining violations name lose their wires
  and are routed again, for at most two rounds;
- a net with pins left without a wire stops the round.

Project's build folder, four threads, beside the top's routed repair::

    make NUM_THREADS=4 slice-kit-eco

The kit update and the frozen copy's extraction stood from kit-eco-3
(same stamps).

Trial on kit-eco-4's first-round database
-----------------------------------------

Before the run, a script read kit-eco-4's ``eco1.odb`` and counted its
nets with pins but without wires: five (``_01776_``, ``_01786_``,
``_07907_``, ``clknet_leaf_54_core_clk_regs``, ``scan_en_tree_1_485``),
none with a guide. The first form of the check disconnected one pin of
each such net and connected it again inside an incremental global route;
that gave none of them a guide, and the check stopped. A plain
``global_route`` routed exactly those five nets (``Routed nets: 5``), and
this is what the check now does.

First start of the first round
------------------------------

::

    kit_eco: frozen, release wires: setup WNS 11.0 ps, TNS 0.0 ps at SS, hold WNS 18.2 ps at SS, 2.9 ps at FF
    kit_eco: 2 slew drivers sized up
    kit_eco: repaired: setup WNS 11.0 ps, TNS 0.0 ps at SS, hold WNS 18.2 ps at SS, 5.0 ps at FF
    kit_eco: 37 cells added, 81 nets touched
    kit_eco: 5 nets with pins have neither wires nor a guide, first _01776_; routed globally again
    kit_eco: the 5 bare nets have guides
    kit_eco: 81 nets to route in detail

The repair is that of kit-eco-4, and the same five nets came out of the
incremental global route bare. The route of the 81 nets went from 245
violations after its first pass to 2 after its seventh, and stayed at 2
to its nineteenth. The violation round then took the wires off the nets
that they name, among them
``clknet_3_7_0_u_template_table.g_stage[1].u_stage_gate.gated_clk``,
which had no kept guide, since the frozen copy carries no guides, and
the round stopped (4,012 s, 13.9 GB)::

    Error: eco.tcl, 173 kit_eco: net clknet_3_7_0_u_template_table.g_stage\[1\].u_stage_gate.gated_clk lost its wires and has no kept guides

Commit e8e88e7 gives such a net a global route of its own, and the round
was started again.

Second start of the first round
-------------------------------

The repair and the route of the 81 nets repeated those of the first
start (245 violations after the first pass, 2 after the nineteenth).
Then::

    kit_eco: 2 nets with pins have neither wires nor a guide, first clknet_3_7_0_u_template_table.g_stage\[1\].u_stage_gate.gated_clk; routed globally again
    kit_eco: the 2 bare nets have guides
    kit_eco: round 1: 2 router violations, the wires of 4 nets named in them taken off

The first violation round went from 30 violations after its first pass
to 4 after its seventh, and stayed at 4 to its nineteenth. The second
round took the wires off the 6 nets that those name and went from 80
after its first pass to 4 after its sixth, and stayed at 4. The round
ended with every net with pins wired (11,884 s for the round, 14.2 GB)::

    kit_eco: 4 router violations
    kit_eco: every net with pins has wires
    reports: kit_eco_eco1 func SS: setup WNS 10.9 ps, TNS 0.0 ps, hold WNS 18.2 ps, TNS 0.0 ps
    reports: kit_eco_eco1 func FF: setup WNS 230.2 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    reports: kit_eco_eco1 shift SS: setup WNS 8740.9 ps, TNS 0.0 ps, hold WNS 18.2 ps, TNS 0.0 ps
    reports: kit_eco_eco1 shift FF: setup WNS 8960.2 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    reports: kit_eco_eco1 4 router violations
    reports: kit_eco_eco1 31347 cells, 1080 clock buffers, 4244 hold buffers, 27367 fill, cell area 5122 um2, 73.5% of the rows

The four violations are shorts on M2 and M3 within 3 um of (26.5, 152.5)
um, between ``_05795_`` and three nets (among them the clock net
``clknet_3_7_0_u_template_table.g_stage[1].u_stage_gate.gated_clk``)
and between ``net7506`` and ``net12077``. kit-eco-4's route reached 0
violations but left the five bare nets without wires; here those five
are routed too. In both runs the router held every wire that it was not
routing (the frozen copy has no guides), and here the rounds moved the
shorts about the same spot: 2, then 4, then 4.

Second round and sign-off
-------------------------

The second round (``ECO_START=eco1``) was running when this was
written. Its views and sign-off run had not run, so the ECO's figures
of record are still those of sign-off run signoff-slice-eco-2 on run
kit-eco-4.

Not done
--------

- A route of the ECO's changed nets that reaches 0 violations while the
  router holds the other wires; the nets whose wires cross the shorts'
  spot were not routed with them.
- The second round, the views and the sign-off of this run.
