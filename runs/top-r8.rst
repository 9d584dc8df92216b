Top on interim slice views, run top-r8
======================================

Run top-r8 is a trial of the top flow, the third attempt at the repair
stage's congested second global route (top-r6, top-r7). It ran while the
slice of run slice-r11 was still being routed, so its slice views are
interim ones: the floorplan abstract (``make slice-abstract``, from the
slice's grid stage) for the layout, and timing views written from the
slice's tree-stage database with global-route parasitics, one corner a
session, by a script outside the flow. The engine it forms is not a
product, and its figures are not those of the slice of record. It ran in a
build folder of its own, six threads::

    make BUILD=<folder> NUM_THREADS=6 TOP_SLICE_LEF=<slice>/abstract/tre_slice.lef \
      TOP_SLICE_LIB=<interim>/tre_slice_ss.lib top-route

The interim views give 416.1 ps of slice latency, against 496.4 ps from
slice-r9's routed views in top-r7.

Stages
------

::

    place: 48185 cells of the top, 9094 um2, 36.1% of 25203 um2 of rows
    cts: slices up to 15.6 ps off the spine's registers, with 416.1 ps of slice latency
    cts: placed, func ss: setup WNS -5.4 ps, TNS -19.2 ps, hold WNS 4.3 ps, TNS 0.0 ps
    grt: total overflow 0
    grt: func ss: setup WNS -21.6 ps, TNS -189.0 ps, hold WNS -23.1 ps, TNS -210.6 ps

Cause found: constraints at the opening global route
----------------------------------------------------

The repair stage's first attempt (the committed stage) opened with a
global route of the global-route stage's placement read -27.7 ps (TNS
-957.5 ps); top-r7's read -101.9 ps against -9.2 ps. The stage read the
constraints only after that route, and the resistance-aware router weighs
nets by their slack. A trial session that read the functional mode first
and then routed the same database read -21.6 ps, TNS -189.0 ps: the
global-route stage's figures to the tenth. The repair and route stages
now read the constraints before their global routes.

That first attempt's second global route had no overflow (setup -7.6 ps,
hold -5.8 ps at FF after it), but the stage's script was edited while it
ran, Tcl read the changed lines, the stage stopped on them after writing
its database, and make deleted it. The stage ran again with the fix::

    repair: global route, func SS: setup WNS -21.6 ps, TNS -189.0 ps, hold WNS -23.2 ps, TNS -219.1 ps
    repair: after hold repair, func SS: setup WNS 10.8 ps, TNS 0.0 ps, hold WNS 5.8 ps, TNS 0.0 ps
    repair: global route overflow 0
    repair: repaired, func SS: setup WNS -7.6 ps, TNS -25.1 ps, hold WNS 2.9 ps, TNS 0.0 ps
    repair: repaired, func FF: setup WNS 194.5 ps, TNS 0.0 ps, hold WNS -3.0 ps, TNS -6.4 ps
    repair: 2057.01 s, 5470092 KB peak

The second global route had no overflow and 2% more wire than the first
(893,883 um against 876,366 um, 82,298 nets against 80,501). On these
views the congestion of top-r6 and top-r7 did not come back; whether it
comes back with the routed slice's views is what run top-r9 tests.

Cause found: shift mode read after functional mode
--------------------------------------------------

A trial session on the repaired database, with placement parasitics,
read shift mode first and then functional mode, and then shift again.
Hold in shift mode read -120.5 ps the first time and -2.2 ps after the
functional read. A read adds to the constraints already read, so shift
mode kept the functional mode's cuts of the scan ports (``set_false_path
-from scan_in*`` and ``-to scan_out*``), and the flow's shift-mode hold
repair never saw the scan input ports. Every top stage now reads a mode
through ``read_mode``, which takes those cuts off first
(``unset_path_exceptions``); with it, the same session read -120.5 ps on
both shift reads. The slice's constraints cut nothing by mode.

Detailed route
--------------

The route stage's global route had no overflow. The detailed route ran
its first pass (32,664 violations) in about 95 minutes on six threads
beside the slice's routed repair, and was stopped to free the cores for
the slice's sign-off; nothing after it ran.

Not done
--------

- No detailed route, routed repair, GDS or sign-off for top-r8.
- The routed repair's +50 ps setup aim has not run on a routed top.
