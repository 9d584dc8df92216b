Top routed on slice-r11's views, run top-r10
============================================

Run top-r10 continues run top-r9 in the project's build folder: the same
stages through the global route (their stamps and databases stand; the
floorplan and grid stages ran again since ``flow/common.tcl`` had
changed, and wrote byte-identical databases), then the repair stage,
detailed route and routed repair, eight threads. The slice views are
those of run slice-r11 (``build/tre_slice/views``), built before the
change to ``flow/common.tcl``; make was told to leave them as they are::

    make NUM_THREADS=8 -o build/tre_slice/views/tre_slice.lef \
      -o build/tre_slice/views/tre_slice_ss.lib -o build/tre_slice/views/tre_slice_ff.lib top-eco

It is the fourth attempt at the repair stage's second global route
(top-r6 and top-r7 overflowed there, top-r8 on interim views did not),
and the first route of the top on the current RTL and flow.

Repair stage
------------

::

    repair: global route, func SS: setup WNS -8.8 ps, TNS -52.2 ps, hold WNS -54.9 ps, TNS -19881.4 ps
    repair: after setup repair, func SS: setup WNS 10.5 ps, TNS 0.0 ps, hold WNS -54.9 ps, TNS -19881.4 ps
    repair: after hold repair, func SS: setup WNS 10.5 ps, TNS 0.0 ps, hold WNS 6.7 ps, TNS 0.0 ps
    repair: after hold repair, func FF: setup WNS 215.6 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    repair: global route overflow 0
    repair: repaired, func SS: setup WNS 2.2 ps, TNS 0.0 ps, hold WNS -2.4 ps, TNS -2.4 ps
    repair: repaired, func FF: setup WNS 212.6 ps, TNS 0.0 ps, hold WNS -11.9 ps, TNS -112.6 ps
    repair: repaired, shift FF: setup WNS 477.6 ps, TNS 0.0 ps, hold WNS -11.9 ps, TNS -116.2 ps
    repair: 3003.68 s, 5413572 KB peak

The second global route, where top-r6 and top-r7 overflowed, had no
overflow on the routed slice's views: the congestion of those runs came
from the repair on routes made before the constraints were read (fixed
after top-r8).

Detailed route
--------------

The detail stage's global route had no overflow (878,711 um of wire), and
its detailed route on M2 to M7 ran beside the slice's run slice-r12 (16
threads on 15 cores, and later beside the CI run). Passes took 40 to 60
minutes each while the slice ran, against 3,283 s for the whole route of
run top-r5 on twelve threads. Violations by pass: 29,341, 5,100, 4,051,
253, 122, 105, 105, 75 (top-r5: 28,481, 3,976, 2,885, ...).

Detailed route again
--------------------

With no ``route.odb`` left from the stopped route, the route stage was
started again on the same ``repair.odb`` with the same command (eight
threads, the slice views held as old with ``-o``), this time beside the
slice's patch trials of run slice-r13. It repeated the first run pass for
pass: 29,341, 5,100, 4,051, 253, 122 and 105 violations, the first four
passes taking 37, 45, 29 and 21 minutes. It was stopped in its seventh
pass to give the slice the cores: at the router's default of 64 passes it
would have gone on for hours at 13 to 14 violations, as the first run
did, with no database written before the end.

The route stage now stops after 20 passes and the routed repair reroutes
the nets that the remaining violations name (``flow/top/detail.tcl``,
``flow/top/eco.tcl``); neither change has run yet.

Detailed route with the 20-pass cap
-----------------------------------

The route stage of commit dbe3b5d (at most 20 passes) was started a third
time on the same ``repair.odb``, eight threads, the slice views held as
old with ``-o``::

    make NUM_THREADS=8 -o build/tre_slice/views/tre_slice.lef -o build/tre_slice/views/tre_slice_ss.lib -o build/tre_slice/views/tre_slice_ff.lib top-route

It ran beside the slice's mend stage and sign-off (six and seven threads)
and a CI run. It repeated the earlier runs pass for pass, with these
times (elapsed, from the router's own lines)::

    29341.  cpu time = 04:38:55, elapsed time = 00:38:13
    5100.   cpu time = 07:24:00, elapsed time = 01:00:28
    4051.   cpu time = 05:42:06, elapsed time = 00:48:19
    253.    cpu time = 02:48:03, elapsed time = 00:29:13
    122.    cpu time = 00:25:01, elapsed time = 00:15:02
    105.    cpu time = 00:12:50, elapsed time = 00:11:54
    105.    cpu time = 00:19:14, elapsed time = 00:19:13
    75.     cpu time = 00:16:50, elapsed time = 00:16:50
    14.     cpu time = 00:40:16, elapsed time = 00:40:21

From the sixth pass on, cpu time equals elapsed time: one worker, on one
thread, holds each pass for 12 to 40 minutes (the ninth, which took the
violations from 75 to 14, ran 40 minutes), so the eleven passes left to
the cap would take hours more. The route was stopped in its tenth pass,
with no database, since it and the routed repair after it would not have
ended in the time left for this build.
Where the last violations lie was not read: the router writes its report
only at the end.

Not done
--------

- The detailed route was stopped three times, in its fourteenth, seventh
  and tenth pass; the routed repair, GDS and sign-off of top-r10 have not
  run. The top's figures of record are still sign-off run
  signoff-top-2 on run top-r3.
- top-r10 is built on slice-r11's views, not on those of the slice of
  record, run slice-r15 (SIGNOFF PASS in sign-off run signoff-slice-12).
