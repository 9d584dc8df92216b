Slice with the patch stage, run slice-r12
=========================================

Run slice-r12 is the slice built by make from synthesis on the flow of
commit 06d111a, eight threads, in a build folder of its own beside the
top's run top-r10::

    make NUM_THREADS=8 slice-route
    make NUM_THREADS=8 slice-gds slice-views

It is the seventh attempt at the slice's setup class, the fifth at its
slew class and the second at its hold class. Synthesis, placement and the
tree stage repeat run slice-r11 exactly (``place.odb`` and ``cts.odb``
are the same files byte for byte).

Changes since slice-r11
-----------------------

- ``flow/common.tcl`` (``repair_design_free``): the global-route stage
  and the routed repair repair slew with scan_en and scan_mode free, since
  repair leaves a net under case analysis alone (the scan_en tree's second
  level kept up to 998 ps in slice-r11).
- ``flow/patch.tcl``, a new stage after the routed repair: the
  constraints are read after the extracted wires, slew drivers are sized
  and slew repaired with the test controls free, setup is repaired with
  15 ps of margin and hold with 5 ps in both modes, and only the changed
  nets and the nets in the routed repair's router violations are routed
  again in detail. Every other net keeps its wires and loses its guide.
  A pin without an access point (DRT-1231) gives the nets of its cell
  their kept guides back, takes their wires off and routes again.

Global route
------------

::

    grt: after global route: setup WNS -16.2 ps, TNS -148.5 ps at SS, hold WNS -6.7 ps
    [INFO RSZ-0037] Found 602 long wires.
    [INFO RSZ-0038] Inserted 831 buffers in 604 nets.
    grt: after repair: setup WNS -20.1 ps, TNS -62.8 ps at SS, hold WNS -28.0 ps
    grt: 1327.89 s, 1817060 KB peak

slice-r11 read -7.7 ps after the same repair with scan_en held.

Detailed route
--------------

::

    reports: route func SS: setup WNS -58.5 ps, TNS -592.2 ps, hold WNS -25.7 ps, TNS -69.8 ps
    reports: route func FF: setup WNS 232.3 ps, TNS 0.0 ps, hold WNS -24.3 ps, TNS -184.1 ps
    reports: route register SS arrival 277.2 to 440.8 ps, mean 327.8 ps, skew 163.6 ps
    reports: route 3 router violations
    reports: route 30405 cells, 1080 clock buffers, 3567 hold buffers, 27823 fill, cell area 5027 um2, 72.2% of the rows
    route: 6681.75 s, 14595956 KB peak

The router's violations by pass: 15,667, 4,711, 4,515, 964, 563, ...,
16, 16, then 3 for the last six passes. The stage ran beside the top's
detailed route (16 threads on 15 cores) and took 6,682 s (slice-r11:
4,912 s).

Routed repair
-------------

::

    eco: routed: setup WNS -58.5 ps, TNS -592.2 ps at SS, hold WNS -24.3 ps at FF, -25.7 ps at SS, 177 pins over the slew limit
    eco: slew repaired: setup WNS -35.0 ps, TNS -237.1 ps at SS, hold WNS -24.3 ps at FF, -25.7 ps at SS, 14 pins over the slew limit
    eco: repaired: setup WNS 50.1 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps at FF, 17.3 ps at SS, 14 pins over the slew limit
    eco: 682 cells added, 2817 nets changed
    eco: routed globally again: setup WNS -4.3 ps, TNS -4.3 ps at SS, hold WNS -15.3 ps at FF, -1.2 ps at SS, 26 pins over the slew limit
    eco: repaired on the fresh global routes: setup WNS 32.5 ps, TNS 0.0 ps at SS, hold WNS 4.4 ps at FF, 19.0 ps at SS, 23 pins over the slew limit
    eco: routed again: setup WNS -6.2 ps, TNS -6.2 ps at SS, hold WNS 2.1 ps at FF, 15.7 ps at SS, 34 pins over the slew limit
    reports: eco func FF: setup WNS 233.3 ps, TNS 0.0 ps, hold WNS 2.1 ps, TNS 0.0 ps
    reports: eco 2 router violations
    reports: eco 31194 cells, 1080 clock buffers, 4106 hold buffers, 27414 fill, cell area 5106 um2, 73.3% of the rows
    eco: 6901.72 s, 15815700 KB peak

With scan_en free, the slew repair left 14 pins, against slice-r11's 10
with scan_en held; the last full detailed route (16,589, 4,723, 4,897,
1,160, ... 3, 3, 2) again took setup from +32.5 ps on global routes to
-6.2 ps on one endpoint, and slew from 23 to 34 pins. Hold at FF now
holds (+2.1 ps in the report that reads the constraints on the extracted
wires; slice-r11 -4.3 ps).

Patch
-----

::

    patch: routed: setup WNS -6.2 ps, TNS -6.2 ps at SS, hold WNS 2.1 ps at FF, 15.7 ps at SS, 34 pins over the slew limit
    patch: 15 slew drivers sized up
    patch: slew repaired: setup WNS 10.7 ps, TNS 0.0 ps at SS, hold WNS 2.1 ps at FF, 15.7 ps at SS, 4 pins over the slew limit
    patch: setup repaired: setup WNS 34.0 ps, TNS 0.0 ps at SS, hold WNS 2.1 ps at FF, 15.7 ps at SS, 4 pins over the slew limit
    patch: repaired: setup WNS 34.0 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps at FF, 18.9 ps at SS, 4 pins over the slew limit
    patch: 111 cells added, 279 nets changed, 3 nets in violation (VSS, _01018_, net6022)
    patch: 281 nets to route in detail
    patch: detailed route, attempt 1, on 8 threads
    patch: routed again: setup WNS 34.2 ps, TNS 0.0 ps at SS, hold WNS -1.3 ps at FF, 0.1 ps at SS, 1 pins over the slew limit
    reports: patch func SS: setup WNS 34.2 ps, TNS 0.0 ps, hold WNS 0.1 ps, TNS 0.0 ps
    reports: patch func FF: setup WNS 234.7 ps, TNS 0.0 ps, hold WNS -1.3 ps, TNS -1.3 ps
    reports: patch shift FF: setup WNS 8964.7 ps, TNS 0.0 ps, hold WNS -1.3 ps, TNS -1.3 ps
    reports: patch register SS arrival 277.1 to 439.4 ps, mean 326.4 ps, skew 162.2 ps
    reports: patch 13 router violations
    reports: patch 31305 cells, 1080 clock buffers, 4206 hold buffers, 27382 fill, cell area 5118 um2, 73.5% of the rows
    patch: 3728.94 s, 19582748 KB peak

The patch kept what it repaired: setup +34.2 ps after its detailed route
against +34.0 ps before it (the full reroute of the routed repair lost 39
ps), and 1 slew pin at SS against 34. Hold at FF is -1.3 ps on one
endpoint, a register path (``g_way[2].u_way.entry[59]`` to
``g_way[0].u_way.header_index[7]``), which the repair had met at +5.0 ps
on the old wires' estimate for the rerouted nets.

The route of the 281 nets did not meet DRT-1231 here (slice-r11's
repaired database met it on its first attempt). It did not converge:
1,847, 299, 188, 69, 57, 57, 21, 20, ..., 14, 13 violations (7 shorts, 2
metal spacings, 3 end-of-line keep-outs, 1 end-of-line spacing). The
wires of the nets that keep their wires are fixed for the router, so a
violation between a new wire and a kept one can only be mended on the
new net's side; the routed repair's own full route left 2. This is a
weakness of the patch as written: the nets whose wires cross the new
cells and the violation sites should be routed again with it.
