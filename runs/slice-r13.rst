Slice patch stage with neighbour reroute, run slice-r13
=======================================================

Run slice-r13 reruns the patch stage (and what follows it) on run
slice-r12's routed repair, in a build folder of its own that is a copy of
slice-r12's; the stages up to the routed repair are slice-r12's, whose
stamps still match. Eight threads::

    make NUM_THREADS=8 slice-patch slice-gds slice-views

It is the third attempt at the slice's routing class (slice-r11's full
route, slice-r12's patch), and the third at its hold class.

Changes since slice-r12 (``flow/patch.tcl``)
--------------------------------------------

- **Neighbour reroute.** slice-r12's patch route stalled at 13 violations
  because the router treats a kept wire as fixed. After the patch's
  route, the nets that a violation names and every net whose guide, kept
  or live, meets a violation's box grown by 1 um, on its layer or the
  next, lose their wires and get their guides back, every other net
  keeps its wires and loses its guide, and the router runs again; up to
  three rounds, the box growing to 2 and 4 um. Each route has at most 12
  passes (19 before).
- **Slew loads.** A load still over the slew limit after
  ``repair_design`` gets a buffer midway between its driver and itself.
  In slice-r12, four pins stayed after ``repair_design``, which sees no
  wire on the nets it changed here (EST-0027), and one, an SRAM write data
  register's D at 377 ps behind an AO21x2 that has no stronger size,
  reached sign-off.

Attempt a: hold at twice the flow's margin
------------------------------------------

The first version also repaired hold at 10 ps of margin, since
slice-r12's route of the changed nets took hold from +5.0 ps to -1.3 ps
at FF. It was stopped in its detailed route::

    patch: repaired: setup WNS 34.1 ps, TNS 0.0 ps at SS, hold WNS 9.0 ps at FF, 22.6 ps at SS, 2 pins over the slew limit
    [INFO RSZ-0046] Found 1335 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1372 hold buffers.
    patch: 1386 cells added, 2775 nets changed, 3 nets in violation (VSS, _01018_, net6022)
    patch: 2991 nets to route in detail

The route of 2,991 nets against the fixed wires went 9,635, 1,671, 1,125,
750, 623, 558, 511, 462, 451, 412, 338 violations in eleven passes (1 h),
against 1,847 to 15 for slice-r12's 281 nets, and was stopped. Hold went
back to the flow's 5 ps of margin.

Attempt b: the flow's hold margin
---------------------------------

::

    patch: routed: setup WNS -6.2 ps, TNS -6.2 ps at SS, hold WNS 2.1 ps at FF, 15.7 ps at SS, 34 pins over the slew limit
    patch: 15 slew drivers sized up
    patch: slew repaired: setup WNS 10.7 ps, TNS 0.0 ps at SS, hold WNS 2.1 ps at FF, 15.7 ps at SS, 4 pins over the slew limit
    patch: 3 loads over the slew limit buffered midway
    patch: slew loads buffered: setup WNS 10.7 ps, TNS 0.0 ps at SS, hold WNS 2.1 ps at FF, 15.7 ps at SS, 2 pins over the slew limit
    patch: setup repaired: setup WNS 34.0 ps, TNS 0.0 ps at SS, hold WNS 2.1 ps at FF, 15.7 ps at SS, 2 pins over the slew limit
    patch: repaired: setup WNS 34.0 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps at FF, 18.9 ps at SS, 2 pins over the slew limit
    patch: 114 cells added, 284 nets changed, 3 nets in violation (VSS, _01018_, net6022)
    patch: 286 nets to route in detail
    patch: round 1, 774 nets within 1.0 um of the violations routed again

The midway buffers took the slew misses from 4 to 2 on the estimates.
The first route repeated slice-r12's course within a few violations:
1,881, 300, 190, 74, 55, 55, 20, 20, 17, 17, 17, 15 in twelve passes (7
shorts, 4 metal spacings, 3 end-of-line keep-outs and 1 end-of-line
spacing, all but one in slice-r12's patch of x = 23 to 37 um, y = 116 to
128 um, on M2 to M4).

The first neighbour round took the wires off 774 nets (763 of them got
their kept guides back) and routed them again. Its passes went 9,427,
2,057, 1,437, 1,097, 902, 824, 725, 663 violations, the first two taking
11 minutes each and the others about 3. It was stopped in its ninth pass,
2 h 45 min after the stage started, with no database written.

Diagnosis
---------

Taking the neighbours' wires off made the route worse, not better: the
774 nets were routed again within their old guides, among the wires of
every other net, which stay fixed, and in the densest part of the slice
(beside the template SRAM's pins). Round 1 met the same problem as
attempt a's 2,991 nets, on a larger scale than the 15 violations it was
meant to mend. A reroute of a neighbourhood only works if the router may
move everything in it. That is every net with a wire shape in the
region, not only the nets whose guides touch a violation's box, or a full
detailed route that keeps every net's guides (``signoff help closing``,
ECOs: destroying every wire and keeping the guides routed clean). Neither
has run. A full route on this slice takes about 1.5 hours (the routed
repair's last route, 1:31 elapsed).

Result
------

No database: the stage was stopped in both attempts, and slice-r12's
patch database stays the slice of record, with its sign-off run
signoff-slice-9. The neighbour rounds stay in ``flow/patch.tcl`` as run,
and are listed as a weakness: on this slice they do not converge.
