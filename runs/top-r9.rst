Top on slice-r11's views, run top-r9
====================================

Run top-r9 is the top on the flow as mended in run top-r8 (constraints
read before the repair stage's global routes, modes read with the scan
port cuts taken off), on the views of run slice-r11's repaired slice
(``build/tre_slice/views``), built by make in the project's build folder,
six threads::

    make NUM_THREADS=6 top-repair

It ran beside the slice's sign-off for its first stages.

Stages
------

::

    place: 48271 cells of the top, 9103 um2, 36.1% of 25203 um2 of rows
    cts: slices up to 18.5 ps off the spine's registers, with 406.6 ps of slice latency
    cts: after hold repair, shift ff: setup WNS 506.2 ps, TNS 0.0 ps, hold WNS -81.6 ps, TNS -53014.7 ps
    cts: after shift hold repair, shift ff: setup WNS 506.2 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    cts: placed, func ss: setup WNS 9.1 ps, TNS 0.0 ps, hold WNS 0.2 ps, TNS 0.0 ps
    cts: placed, func ff: setup WNS 224.9 ps, TNS 0.0 ps, hold WNS -4.4 ps, TNS -37.7 ps
    grt: total overflow 0
    grt: func ss: setup WNS -8.8 ps, TNS -52.2 ps, hold WNS -54.9 ps, TNS -19881.4 ps
    grt: func ff: setup WNS 213.2 ps, TNS 0.0 ps, hold WNS -52.3 ps, TNS -21185.3 ps

The tree stage's shift-mode hold repair now sees the scan inputs: shift
hold read -81.6 ps after the functional repair and +5.0 ps after its own
(before the fix, shift read after functional mode kept the scan ports
cut). The first global route has no overflow and the best TNS of any top
run at that stage (-52.2 ps; top-r7 -88.3 ps on slice-r9's views). Stage
times: place 744 s, tree 1,463 s, global route 482 s.

Repair stage
------------

::

    repair: global route, func SS: setup WNS -8.8 ps, TNS -52.2 ps, hold WNS -54.9 ps, TNS -19881.4 ps
    repair: after setup repair, func SS: setup WNS 10.5 ps, TNS 0.0 ps, hold WNS -54.9 ps, TNS -19881.4 ps
    repair: after setup repair, func FF: setup WNS 215.6 ps, TNS 0.0 ps, hold WNS -52.3 ps, TNS -21187.8 ps

With the constraints read first, the stage's opening global route gives
the global-route stage's figures exactly (-8.8 ps, TNS -52.2 ps), where
top-r7's read -101.9 ps against -9.2 ps. The run was still in its hold
repair when the work stopped, so its second global route, where top-r6
and top-r7 overflowed, was not reached, and the run ended there.

Not done
--------

- No detailed route, routed repair, GDS or sign-off for top-r9.
