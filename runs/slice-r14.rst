Slice patch stage with a full route on kept guides, run slice-r14
=================================================================

Run slice-r14 reruns the patch stage of commit f65b9db on run slice-r12's
routed repair, in the build folder of run slice-r13 (the stages up to the
routed repair are slice-r12's, whose stamps still match), on 14 threads
with nothing else running::

    make NUM_THREADS=14 slice-patch slice-gds slice-views

It is the fifth attempt at the slice's routing class (slice-r11's full
route, slice-r12's route of the changed nets, slice-r13's two).

Change since slice-r13
----------------------

After the global route of the changed nets, every net with a guide loses
its wires and is routed again in detail on its guide, the routed repair's
global routes for the nets that the patch left alone. The router may then
move every wire, while the guides keep the new wires near the old ones.
``signoff help closing`` (ECOs) reports the same move on another block:
it routed clean, and slack stayed within 7 ps. The neighbour rounds of
slice-r13 are gone.

Figures
-------

The repair part repeated slice-r13's attempt b line for line::

    patch: repaired: setup WNS 34.0 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps at FF, 18.9 ps at SS, 2 pins over the slew limit
    patch: 114 cells added, 284 nets changed, 3 nets in violation (VSS, _01018_, net6022)
    patch: wires taken off 31623 nets to route on their guides, 0 without a guide keep theirs
    patch: detailed route, attempt 1, on 14 threads

The router's violations by pass: 17,065, 4,979, 4,666, 1,209, 710, 481,
249, 173, 107, 84, 34, 31, 31, 2, 2, 2, 2, then **0** in the 19th pass
(the routed repair's full route on fresh guides: 16,589, 4,723, 4,897,
1,160, ..., 3, 3, 2). The early passes took 8 to 10 minutes each::

    patch: routed again: setup WNS 29.6 ps, TNS 0.0 ps at SS, hold WNS -1.8 ps at FF, -0.8 ps at SS, 7 pins over the slew limit
    reports: patch func SS: setup WNS 29.6 ps, TNS 0.0 ps, hold WNS -0.8 ps, TNS -0.8 ps
    reports: patch func FF: setup WNS 233.6 ps, TNS 0.0 ps, hold WNS -1.8 ps, TNS -1.8 ps
    reports: patch shift FF: setup WNS 8963.6 ps, TNS 0.0 ps, hold WNS -1.8 ps, TNS -1.8 ps
    reports: patch register SS arrival 277.1 to 439.3 ps, mean 326.3 ps, skew 162.2 ps
    reports: patch 0 router violations
    reports: patch 31308 cells, 1080 clock buffers, 4206 hold buffers, 27382 fill, cell area 5118 um2, 73.5% of the rows
    patch: 5081.02 s, 19161596 KB peak

- Routing: the first patch route with no violation left, where slice-r12
  left 13 and the routed repair 2.
- Setup: +29.6 ps at SS, 4.4 ps below the repaired figure (+34.0 ps), so
  the kept guides held the wires near the ones the repair was made on
  (the routed repair's route on fresh guides lost 39 ps).
- Hold: -1.8 ps at FF and -0.8 ps at SS on one endpoint (TNS equals WNS),
  the same register path as in slice-r12, ``g_way[2].u_way.entry[59]`` to
  ``g_way[0].u_way.header_index[7]``, repaired to +5.0 ps on estimates.
- Slew: 7 pins at SS, worst ``_21355_/B2`` at 322.5 ps against 320 (2.5
  ps over); slice-r12 had 1 at 377 ps.

Sign-off run signoff-slice-10
-----------------------------

``signoff run signoff/tre_slice.toml -j 14 --record`` on this run::

    OPEN  electrical   11 of 13 items passed
    OPEN  slack        32 of 36 items passed
    SIGNOFF FAIL tre_slice (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, electrical

Routing, drc and lvs failed only on their ``pending/*`` items, because
the rows tre_slice:routing, tre_slice:drc and tre_slice:lvs were still
listed while nothing under them failed. Those rows are now removed.
Routing has 0 violations and 0 of 31,984 nets open, the GDS matches the
database, and LVS matches. What is left:

- hold -1.697 ps at FF and -0.678 ps at SS in both modes, 1 of 15,954
  endpoints, ``g_way[2].u_way.entry[59]`` QN to
  ``g_way[0].u_way.header_index[7]`` SI;
- slew: 7 pins, worst ``_21355_/B2`` at 322.5 ps against 320.

Setup +29.6 ps, power 50.1 mW, cell area 5,118.1 um2
(runs/signoff.csv).

Not done
--------

- slice-r14 is now the slice of record. The top is still built on
  slice-r11's views.
- The one hold endpoint and the seven slew pins are the next patch's
  work: the hold path has now missed by 1 to 2 ps after three different
  routes, each time from +5.0 ps on estimates, so it needs more than the
  flow's margin on that path.
