Top on the current RTL and slice-r16's views, to global route, run top-r12
=========================================================================

Run top-r12 builds the top by make from synthesis on the current RTL
(the ports gated with the core reset, broadcast commands held across a
core reset) and the constraints that hold the clock gates' test enables
at 0 in shift mode, on the views of run slice-r16 (SIGNOFF PASS in
sign-off run signoff-slice-13). Six threads, beside the slice's sign-off
run::

    make NUM_THREADS=6 top-grt

It stops at the global route: the repair stage and the detailed route
took 9,444 s and 11,014 s in run top-r11 and do not fit in the time left.
There is no repaired, routed or signed-off top of this run.

Figures
-------

::

    synth: 45756 cells, 16240 flops, 24 clock gates, SLVT 10.3%, area 7604 um2 with macros
    scan: swapped 16236 flops
    place: 48815 cells of the top, 9183 um2, 36.4% of 25203 um2 of rows
    cts: slices up to 14.5 ps off the spine's registers, with 408.0 ps of slice latency
    cts: check_setup clean in func mode, 31 endpoints fed only by the cut scan inputs
    cts: placed, func ss: setup WNS -69.4 ps, TNS -14931.0 ps, hold WNS -10.4 ps, TNS -45.5 ps
    cts: check_setup clean in shift mode, 0 endpoints fed only by the cut scan inputs
    cts: placed, shift ss: setup WNS -40.9 ps, TNS -4014.6 ps, hold WNS -10.4 ps, TNS -45.5 ps
    grt: total overflow 0
    grt: func ss: setup WNS -32.4 ps, TNS -2672.8 ps, hold WNS -63.3 ps, TNS -22155.8 ps
    grt: func ff: setup WNS 95.9 ps, TNS 0.0 ps, hold WNS -43.1 ps, TNS -20890.9 ps
    grt: shift ss: setup WNS -4.4 ps, TNS -20.1 ps, hold WNS -63.3 ps, TNS -22317.3 ps

Run top-r11, on the earlier RTL and slice-r15's views (the same layout as
slice-r16's), read setup -6.4 ps (TNS -53.3 ps) after the tree and
-12.4 ps (TNS -82.0 ps) on its global routes.

Shift mode
----------

The flow's own constraint check (``check_top_constraints shift`` in
``flow/top/cts.tcl``) is clean on the placed top with its tree: no
unclocked register pin and no unconstrained endpoint in shift mode, with
every clock gate's test enable held at 0. The sign-off command's early
check of the top's netlist with slice-r16's routed views passes the same
items (19 of 19 in its constrained check).

The egress ports behind the core reset
--------------------------------------

The top's timing at SS on the tree stage's database (``scripts/top_timing.tcl``
with ``STAGE=cts``, placement parasitics) reads setup -71.3 ps, TNS
-14.9 ns. Every one of the 30 worst endpoints is an egress output
(``egr_meta``, ``egr_data``), and each path starts at the core reset
synchronizer's last flop ``u_core_reset.stage2``::

      0.4  865.3 ^ u_core_reset.stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_SL)
     53.9  919.1 v u_core_reset.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
     ...   eight buffers of the synchronized reset's tree
     70.7 1367.2 ^ _44781_/Y (NOR2x2_ASAP7_75t_SL)
     23.6 1390.8 ^ place2256/Y (BUFx6f_ASAP7_75t_SL)
      0.0 1390.8 ^ egr_meta[15] (out)
         1319.5   data required time
          -71.3   slack (VIOLATED)

The egress valid, data, meta and last are now gated with the synchronized
core reset, so that the reset takes them low at once. That reset fans out
to about 290 output gates. The path takes 525 ps from the synchronizer's
clock pin to the port, 472 ps of it in the reset's buffer tree and the
output gate, where the egress budget leaves 454 ps: 500 ps before the
edge, counted from the registers' mean clock arrival (819.5 ps), which
the synchronizer's clock pin trails by 46 ps. This class is new
with the core reset gating; whether the repair stage meets it was not
run. The mend lies in the RTL or the constraints (a shallower reset tree
into the egress gates, for example the synchronizer's last flop repeated
beside the egress ports), and is open.
