Top placement, run top-p2
=========================

``make top-place`` placed the top's own logic around the eight slices,
which stand as blocks read from the slice's floorplan abstract (run
slice-p2). The slices have no timing model yet, so paths into and out of
them are not timed here. Run top-p1 had tested the same scripts on a
stand-in abstract of the planned 86 x 172 um; its figures are not kept.

The die follows from the slice outline: four slices of 91.58 um, three
channels of 6.05 um and the 28 um east strip make it 416.66 um wide, and two
slices of 174.96 um with the 40 um spine make it 394.47 um tall, against the
plan's 395 x 388 um.

Lines from the logs and the floorplan check::

    place: 46764 cells of the top, 8952 um2, 36.8% of 24339 um2 of rows
    top-p2 func: setup WNS 109.0 ps, TNS 0.0 ps, hold WNS -10.5 ps
    top-p2 shift: setup WNS 544.6 ps, TNS 0.0 ps, hold WNS -10.5 ps
    check_floorplan: ok   channel of 6.048 um in the upper row
    check_floorplan: ok   routing obstructions on M1 to M7 over the keep-out
    check_floorplan: ok   7 chains traced, the longest 2613 flops

The worst functional path is from ``ing_valid`` through the skid buffer's
control to ``ing_ready`` (+109 ps, with the 450 ps input budget). Hold is
before the clock tree. The AHB-Lite slave sits at the south end of the east
strip; the command crossing spreads into the east end of the spine, because
a fence around it made the placer fail.
