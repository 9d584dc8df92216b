Top with the fabric reset's clear of the broadcast record, run top-r14
======================================================================

Run top-r14 builds the top by make from synthesis on the RTL of commit
6eaabac, in which the fabric reset, through a synchronizer of its own in
the core domain (``u_fab_reset_core``), clears the record of broadcast
sends and ends the broadcast hold at once, on the views of run slice-r16
(SIGNOFF PASS in sign-off run signoff-slice-17). The flow is that of run
top-r13. The chain::

    make NUM_THREADS=10 top-grt
    make NUM_THREADS=8 top-repair
    make NUM_THREADS=14 top-route
    make NUM_THREADS=14 top-eco

The slice's sign-off run signoff-slice-17 and two CI runs ran beside the
tree, global route and repair stages.

Stages to the repair
--------------------

::

    synth: 45950 cells, 16243 flops, 24 clock gates, SLVT 10.2%, area 7610 um2 with macros
    scan: swapped 16236 flops
    place: 48512 cells of the top, 9126 um2, 36.2% of 25203 um2 of rows
    place: 641.40 s, 3775364 KB peak
    cts: 4335 tree buffers
    cts: core_clk ss: 15695 registers, insertion 378.8 to 829.4 ps, mean 801.1 ps, spread 450.6 ps
    cts: slices up to 14.3 ps off the spine's registers, with 408.0 ps of slice latency
    cts: placed, func ss: setup WNS -15.9 ps, TNS -15.9 ps, hold WNS -7.5 ps, TNS -9.0 ps
    cts: placed, func ff: setup WNS 204.1 ps, TNS 0.0 ps, hold WNS -9.0 ps, TNS -82.8 ps
    cts: placed, shift ss: setup WNS 10.4 ps, TNS 0.0 ps, hold WNS -7.5 ps, TNS -9.0 ps
    cts: 900.50 s, 4213324 KB peak
    grt: total overflow 0
    grt: func ss: setup WNS -25.4 ps, TNS -110.3 ps, hold WNS -64.2 ps, TNS -23101.3 ps
    grt: func ff: setup WNS 207.4 ps, TNS 0.0 ps, hold WNS -44.5 ps, TNS -21563.0 ps
    grt: shift ss: setup WNS 8.8 ps, TNS 0.0 ps, hold WNS -64.2 ps, TNS -23263.0 ps
    grt: 374.20 s, 3119436 KB peak
    repair: after setup repair, func SS: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS -64.2 ps, TNS -23101.3 ps
    repair: after hold repair, func SS: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps
    repair: after hold repair, func FF: setup WNS 210.6 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    repair: global route overflow 0
    repair: repaired, func SS: setup WNS -0.2 ps, TNS -0.2 ps, hold WNS -3.9 ps, TNS -5.5 ps
    repair: repaired, func FF: setup WNS 197.9 ps, TNS 0.0 ps, hold WNS -7.5 ps, TNS -44.4 ps
    repair: repaired, shift SS: setup WNS 26.8 ps, TNS 0.0 ps, hold WNS -3.9 ps, TNS -5.5 ps
    repair: repaired, shift FF: setup WNS 376.8 ps, TNS 0.0 ps, hold WNS -7.5 ps, TNS -44.4 ps
    repair: 7849.90 s, 5496072 KB peak

- The synthesized top has two flops more than top-r13's (16,243 against
  16,241): the new synchronizer's two stages.
- The figures follow top-r13's closely. After the repair's second global
  route setup at SS is -0.2 ps (top-r13: -12.6 ps) and hold misses by up
  to 3.9 ps at SS and 7.5 ps at FF; these are left to the routed repair.
- The repair stage took 7,850 s against top-r13's 2,159 s, nearly all of
  it in the functional hold repair, which inserted 30 hold buffers (1,965
  endpoints under the margin before it; 8 more buffers in shift mode).
  Two stacks taken during it showed each hold buffer's incremental global
  route (``RepairHold::makeHoldDelay`` into
  ``GlobalRouter::updateDirtyRoutes`` and FastRoute's maze route), as in
  run top-r11. Why it took this long was not found.

Detailed route
--------------

The route stage (``make NUM_THREADS=14 top-route``) had no overflow in
its global route and stopped its detailed route at 7 violations, with
each pass's elapsed time::

    29692  14 min 54 s
     4260  20 min 58 s
     3123  17 min 26 s
       61  10 min 15 s
        8   1 min 27 s
        7   1 min 21 s
        7   0 min 27 s

Six of the 7 are M3 spacings between a signal and VSS or VDD, spread
over the die, and one is an M2 short at (69.4, 187.5) um.

Stage's end::

    reports: route func SS: setup WNS -2.8 ps, TNS -3.2 ps, hold WNS -7.3 ps, TNS -27.5 ps
    reports: route func FF: setup WNS 181.7 ps, TNS 0.0 ps, hold WNS -11.2 ps, TNS -260.9 ps
    reports: route shift SS: setup WNS -21.6 ps, TNS -41.4 ps, hold WNS -7.3 ps, TNS -27.5 ps
    reports: route shift FF: setup WNS 375.7 ps, TNS 0.0 ps, hold WNS -11.2 ps, TNS -260.9 ps
    reports: route 7 router violations
    reports: route 78815 cells, 4390 clock buffers, 25894 hold cells, 99817 fill, cell area 11791 um2, 46.8% of the rows
    route: 4824.61 s, 26146716 KB peak

- Functional setup at SS misses by 2.8 ps (top-r13: -34.8 ps), hold by
  7.3 ps at SS and 11.2 ps at FF.
- **New class, shift-mode setup at SS**: -21.6 ps at ``ahb_hrdata[31]``,
  -18.3 ps at ``ahb_hrdata[4]`` and -1.5 ps at ``ahb_hrdata[13]``, in the
  group of the reset pins' 1.0 ns maximum delay. In scan shift the
  synchronizers pass the pins, so ``fab_rst_n`` reaches the AHB read
  data registers' synchronous reset through logic. The pin is at
  (411.8, 0.0) um on the south edge, and its net runs up the east strip
  to (343.9, 189.8) um, where one buffer (``wire10695``, BUFx16f, 34.4 fF)
  drives the fabric reset synchronizer at (323.6, 192.5) um, the bypass
  logic beside it and, new in this RTL, a branch west to the core-domain
  synchronizer ``u_fab_reset_core`` at (201.2, 192.8) um. The repair
  stage read +26.8 ps there on its second global route; the detailed
  route made it -21.6 ps. Read from the path report and the instances'
  places (a probe of the routed database, not a project file).
- The routed repair (``flow/top/eco.tcl``) repairs setup in functional
  mode alone, and the mend stage of commit f5a71c6 only resized delay
  cells on shift-mode setup paths, so the flow did not repair this class.

Routed repair
-------------

The routed repair (``make NUM_THREADS=14 top-eco``) started on the route
stage's database as soon as that ended. Its repair, on the extracted
wires and its estimates for the changed nets::

    eco: routed, func SS: setup WNS -2.8 ps, TNS -3.2 ps, hold WNS -7.3 ps, TNS -27.5 ps
    eco: routed, 29 pins over the slew limit
    eco: repaired, func SS: setup WNS 50.0 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    eco: repaired, func FF: setup WNS 203.9 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    eco: repaired, 3 pins over the slew limit
    eco: 752 cells added, 1964 nets changed
    eco: wires taken off 78503 nets to route on their guides, 0 without a guide keep theirs

Its detailed route of every net, with each pass's elapsed time::

    29864  17 min 35 s
     4103  26 min 24 s
     2935  19 min 35 s
       79  12 min 44 s
       19   6 min 21 s
       15   5 min 17 s
       15   5 min 42 s

It was still in its passes, at 15 violations, when it was stopped at
the end of the working time, so the stage wrote no ``eco.odb``. Restarted,
it begins again from the route stage's database.

Not done
--------

- The routed repair again to its end, the mend stage, the GDS, the top's
  sign-off run and flat timing on this RTL.
- The shift-mode setup class above, in the flow. Probes on the route
  stage's database, opened as the mend stage opens its own (the routed
  database read with its SPEF, the tree held, the fill taken out, an
  incremental global route started; not project files):

  - the resizer's setup repair in shift mode alone stopped at its first
    pass with ``RSZ-0074 Failed to build tree from global routes for pin
    '_59532_/Y' and net '_34583_'``, a net on that path;
  - with the design repair first, in shift mode with the routed repair's
    20% slew and capacitance margins, the setup repair resized 4 cells
    and took shift-mode setup at SS from -21.6 ps to +64.7 ps; functional
    setup and hold at SS and FF stayed as routed (-2.8 ps, -7.3 ps and
    -11.2 ps).

  The mend stage now takes those two steps after its port buffers, with
  the routed repair's setup margin of 50 ps, since the route of every net
  follows. It has not run with them.
- Why the repair stage's hold repair took about two hours for 30 buffers
  was not found.
