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
249, 173, 107, 84, 34, 31, 31 in the first thirteen passes (the routed repair's
full route on fresh guides: 16,589, 4,723, 4,897, 1,160, ..., 3, 3, 2).
The early passes took 8 to 10 minutes each.

Not done
--------

- The detailed route was still running, at 31 violations after thirteen
  of its 19 passes and 1 h 10 min, when this record was written, and the
  run was stopped before it could end. The stage wrote no database, so
  this run has no timing after its route, no GDS and no sign-off.
- The routed repair's full route on fresh guides reached 3 violations in
  its last passes; this one stood at 31 with six passes left. Whether the
  kept guides route as clean as fresh ones is not known from this run.
- slice-r12 stays the slice of record.
