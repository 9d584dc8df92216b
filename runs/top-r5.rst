Top on the closure flow, run top-r5
===================================

Run top-r5 takes the top through the closure flow in full for the first
time: the scan ports cut in functional mode, the ``scan_en`` tree repaired
with the enable free, the early derate on the slice views' output arcs,
the M7 straps at 5.4 um and the routed repair stage. It is built on the
current top RTL (the scrambled key in ingress and the update engine) and,
since the slice of the current RTL has no views yet (run slice-r8), on the
routed views of run slice-r6. The engine it forms therefore mixes the new
top with the old slice, so its function checks do not apply, and it is a
trial of the top flow only. It ran in a build folder of its own with::

    make BUILD=<folder> NUM_THREADS=8 TOP_SLICE_LEF=<slice-r6>/views/tre_slice.lef \
      TOP_SLICE_LIB=<slice-r6>/views/tre_slice_ss.lib -o <folder>/tre_slice/final.gds top-gds

with 12 threads for its detailed route and the stages after it.

Placement and the constraint check
----------------------------------

The first start stopped at placement, because the functional mode's cut
scan inputs leave the first flop of each chain, and the slices' scan
inputs, with no timed path::

    Warning: There are 31 unconstrained endpoints.
    Error: place.tcl, 44 place: check_setup in func mode is not clean

The top's stages now check their constraints with ``check_top_constraints``
(``flow/top/corners.tcl``), which lets through only endpoints whose every
startpoint is a ``scan_in`` port, in functional mode. On top-r3's placed
database it passed with the 31 endpoints, and with ``ing_data`` cut as well
as a bad input it failed with 256 findings. The second start then placed
the top::

    place: scan_en drives 16264 pins through 1093 buffers in 4 levels
    place: 66 input ports buffered ahead of logic
    cts: check_setup clean in func mode, 31 endpoints fed only by the cut scan inputs
    place: 48206 cells of the top, 9096 um2, 36.1% of 25203 um2 of rows

Tree, global route and repair
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS
     - hold at FF
   * - after the tree and its repair
     - +3.3 ps
     - +0.8 ps
     - -5.4 ps
   * - global route
     - -67.8 ps
     - -55.7 ps
     - -16.4 ps
   * - global-route repair, setup and hold
     - +10.0 ps
     - +5.0 ps
     - +1.5 ps
   * - after the repair's second global route
     - -9.3 ps
     - -25.8 ps
     - -13.5 ps

The slices are within 18.9 ps of the spine's registers at 397.4 ps of slice
latency, and the global route has no overflow on any layer (M7 at 0.9% of
its tracks for signals, with the supply straps at 5.4 um). The grid stage
writes 72 VDD and 56 VSS bumps with 864 and 672 feed points.

Detailed route
--------------

The route converged to 0 violations in 3,283 s on 12 threads (28,481,
3,976, 2,885, ... 3, 3, 0), against 27,878, 3,801 and 2,687 for top-r3's
first passes::

    reports: route func SS: setup WNS -13.1 ps, TNS -231.2 ps, hold WNS -29.4 ps, TNS -749.7 ps
    reports: route func FF: setup WNS 158.3 ps, TNS 0.0 ps, hold WNS -14.9 ps, TNS -428.0 ps
    reports: route 76015 cells, 4354 clock buffers, 23368 hold cells, 99114 fill, cell area 11541 um2, 45.8% of the rows

Routed repair
-------------

The repair stage on the extracted wires, before its route of the changed
nets::

    eco: setup repaired, func SS: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS -29.4 ps, TNS -743.9 ps
    eco: hold repaired, func SS: setup WNS -94.4 ps, TNS -22700.8 ps, hold WNS 5.2 ps, TNS 0.0 ps
    eco: repaired, func SS: setup WNS 11.6 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps
    eco: repaired, func FF: setup WNS 171.0 ps, TNS 0.0 ps, hold WNS -7.9 ps, TNS -91.7 ps
    eco: repaired, 20 pins over the slew limit
    eco: 997 cells added, 2191 nets to route again

As at the slice, the last setup round takes back part of the hold repair
at FF.

The route of the 2,191 changed nets converged to 0 violations (4,506, 424,
316, ... 0) in 2,754 s for the whole stage, with one attempt and no
DRT-1231. The new wires cost the setup that the repair had reached::

    reports: eco func SS: setup WNS -121.4 ps, TNS -8412.0 ps, hold WNS -4.7 ps, TNS -5.0 ps
    reports: eco func FF: setup WNS 87.2 ps, TNS 0.0 ps, hold WNS 1.9 ps, TNS 0.0 ps
    reports: eco 27 pins over the slew limit
    reports: eco 0 router violations

The stream-out then ran (``make top-gds`` ended with no error). The worst
paths after the repair stage were not read.

Sign-off on the routed database
-------------------------------

The sign-off command's timing and routing groups ran on ``route.odb``,
before the repair stage, from a copy of ``signoff/tre_top.toml`` whose
files point at this run and at the slice-r6 views (``signoff run -j 3
--only timing,routing``)::

    fail setup/func/SS: -0.013065 ns, u_update_engine.g_slice[0].count[0]$_SDFF_PN0_/QN to u_update_engine.g_slice[4].queue[0][36]$_DFFE_PP_/D; 40 of 35725 endpoints miss
    fail hold/func/SS: -0.029402 ns, u_slice3/hout_data[50] to merge_data[50]$_DFF_P_/D; 101 of 35720 endpoints miss
    fail hold/shift/SS: -0.11995 ns, scan_in[24] to hin_data[778]$_DFF_P_/SI; 104 of 35750 endpoints miss
    fail slew/func/SS: 50 pins over; worst _46364_/A 0.4316 ns (at most 0.32)
    fail port_buffers: 18 ports meet logic with no buffer or pad between: ahb_hresp, scan_in[0], ...
    fail slew/func/TT: 97.785 ps (at most 60), u_cmd_cdc.holding[17]$_DFFE_PP_/CLK
    SIGNOFF FAIL so_route (not signed off): 6 passed; failed: slack, clocks, electrical

Routing, parasitics, corners, sdc, constrained and exceptions passed, so
the cut scan ports hold and the M3 corner marker of top-r3 is gone. The
functional scan-input misses of signoff-top-2 (-131.2 ps) are gone, and
setup is at -13.1 ps against -131.2 ps. The final database of the repair
stage had no sign-off run.

Not done or not checked
-----------------------

- No sign-off run on the repaired final database, no DRC, LVS, power or
  IR run, and no flat timing.
- The repair stage loses its setup on the new wires (+11.6 to -121.4 ps),
  as the slice's did; its worst paths were not read.
- Shift-mode hold from the scan inputs (-120 ps) and 18 unbuffered ports
  remain; the port buffering now in the flow covers ports into slice pins
  but was not in this run.
