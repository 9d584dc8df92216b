Top with the egress port's own reset register, run top-r13
==========================================================

Run top-r13 builds the top by make from synthesis on the RTL of commit
2b589ac, in which the egress outputs are gated by a register of the
egress port (``u_egress.port_open``) in place of the synchronized core
reset itself, on the views of run slice-r16 (SIGNOFF PASS in sign-off
run signoff-slice-13). Run top-r12 had found the 30 worst endpoints at
those outputs, -71.3 ps at SS after the tree, through the core reset's
tree across the core. The chain, alone on the machine but for one CI
run during the repair stage::

    make NUM_THREADS=10 top-grt
    make NUM_THREADS=8 top-repair
    make NUM_THREADS=14 top-route

Stages to the repair
--------------------

::

    synth: 45841 cells, 16241 flops, 24 clock gates, SLVT 10.4%, area 7607 um2 with macros
    scan: swapped 16236 flops
    place: 48518 cells of the top, 9132 um2, 36.2% of 25203 um2 of rows
    place: 620.04 s, 3770440 KB peak
    cts: 4256 tree buffers
    cts: core_clk ss: 15693 registers, insertion 378.6 to 833.7 ps, mean 799.2 ps, spread 455.1 ps
    cts: slices up to 12.6 ps off the spine's registers, with 408.0 ps of slice latency
    cts: check_setup clean in func mode, 31 endpoints fed only by the cut scan inputs
    cts: placed, func ss: setup WNS -24.6 ps, TNS -24.6 ps, hold WNS -1.5 ps, TNS -1.5 ps
    cts: placed, func ff: setup WNS 192.1 ps, TNS 0.0 ps, hold WNS -5.5 ps, TNS -38.7 ps
    cts: check_setup clean in shift mode, 0 endpoints fed only by the cut scan inputs
    cts: placed, shift ss: setup WNS 245.6 ps, TNS 0.0 ps, hold WNS -1.5 ps, TNS -1.5 ps
    cts: 790.07 s, 4117060 KB peak
    grt: total overflow 0
    grt: func ss: setup WNS -36.4 ps, TNS -1368.6 ps, hold WNS -68.3 ps, TNS -24761.7 ps
    grt: func ff: setup WNS 146.0 ps, TNS 0.0 ps, hold WNS -48.1 ps, TNS -22635.9 ps
    grt: shift ss: setup WNS 248.0 ps, TNS 0.0 ps, hold WNS -68.3 ps, TNS -24974.9 ps
    grt: 329.22 s, 3085220 KB peak
    repair: after setup repair, func SS: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS -68.3 ps, TNS -24761.7 ps
    repair: after hold repair, func SS: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps
    repair: after hold repair, func FF: setup WNS 174.1 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    repair: repaired, func SS: setup WNS -12.6 ps, TNS -19.2 ps, hold WNS 4.0 ps, TNS 0.0 ps
    repair: repaired, func FF: setup WNS 172.9 ps, TNS 0.0 ps, hold WNS -3.0 ps, TNS -16.5 ps
    repair: repaired, shift SS: setup WNS 253.4 ps, TNS 0.0 ps, hold WNS -10.2 ps, TNS -10.2 ps
    repair: repaired, shift FF: setup WNS 377.5 ps, TNS 0.0 ps, hold WNS -3.0 ps, TNS -18.1 ps
    repair: 2159.40 s, 5508936 KB peak

- After the tree, on placement parasitics, setup at SS is -24.6 ps on one
  endpoint (TNS -24.6 ps), against -69.4 ps and TNS -14.9 ns in run
  top-r12 on the same flow. No egress output is among the misses; the
  shift mode's setup is +245.6 ps, against -40.9 ps in top-r12.
- The port register's release is timed as a recovery check from the
  synchronizer: +534.4 ps at SS on the repair stage's global routes
  (group ``asynchronous`` of ``reports/repair_func.setup.rpt``).
- After the repair's second global route the two misses at SS are
  ``u_egress.head_beat[160]`` (-12.6 ps) and ``head_beat[174]``
  (-2.1 ps); hold at FF misses by up to 3.0 ps at
  ``u_merge.column_data[2][*]`` and two scan inputs, and one shift-mode
  endpoint misses by 10.2 ps at SS. These are left to the routed repair.
- The repair stage took 2,159 s on eight threads, against 9,444 s in run
  top-r11, which ran beside other runs.
- The same repair stage, run as a trial on a copy of run top-r12's global
  routes (the RTL before the port register, three threads, 40 min, its
  hold repair 21 min of it), met the egress class too: +10.6 ps at SS
  after its setup repair, and after its second global route setup
  +3.2 ps at SS in functional mode and +41.3 ps in shift mode, hold
  -1.5 ps at SS and -4.4 ps at FF. So the repair stage alone mends the
  egress class on global routes; what the port register gains there is
  shift mode's setup (+253.4 ps against +41.3 ps) and the tree stage's
  figures above, while top-r13's functional setup after the second global
  route (-12.6 ps, at ``u_egress.head_beat``) is worse than the trial's.

Detailed route
--------------

The route stage's global route had no overflow. Its detailed route, on
fourteen threads with nothing else running, stopped after its passes at
7 violations. The router's own counts by pass, with each pass's
elapsed time::

    31990  16 min 42 s
     5511  20 min 00 s
     4393  19 min 01 s
      360  16 min 10 s
      136  10 min 19 s
       56   7 min 06 s
        7   6 min 52 s

Six of the 7 lie within 0.5 um of (406.5, 184.3) um, at the spine's east
end, between the gated clocks of the egress entries
(``u_egress.g_entry[*].entry_clk`` and their tree nets) and their
neighbours on M2, M4, M5 and M6 (5 metal spacing, 2 shorts in all); the
seventh is an M3 spacing between VSS and ``scan_en_tree_1_657`` at
(384.8, 182.5) um.

Stage's end::

    reports: route func SS: setup WNS -34.8 ps, TNS -988.6 ps, hold WNS 1.8 ps, TNS 0.0 ps
    reports: route func FF: setup WNS 137.9 ps, TNS 0.0 ps, hold WNS -14.4 ps, TNS -327.2 ps
    reports: route shift SS: setup WNS 239.2 ps, TNS 0.0 ps, hold WNS 1.8 ps, TNS 0.0 ps
    reports: route shift FF: setup WNS 388.2 ps, TNS 0.0 ps, hold WNS -14.4 ps, TNS -327.2 ps
    reports: route 7 router violations
    reports: route 77971 cells, 4310 clock buffers, 25098 hold cells, 99463 fill, cell area 11736 um2, 46.6% of the rows
    route: 6590.80 s, 26860592 KB peak

- Setup at SS on the extracted wires: the worst endpoints are the egress
  head register's data bits, ``u_egress.head_beat[*]`` (-34.8 ps to about
  -19.6 ps among the 20 worst), on the path from the ``egr_ready`` port
  (450 ps of input delay) through the head register's load enable, whose
  last buffer drives 63 loads. After the repair stage the same path read
  -12.6 ps on global routes.
- Hold at FF: -14.4 ps at the scan input of
  ``u_egress.g_entry[15].entry[170]``, -10.9 ps at a data input of
  ``g_entry[11]``.
- Slew: 103 pins over the limit at SS in the stage's report, the worst
  ``_42026_/Y`` at 477.8 ps.
- The README's top picture is drawn from this stage's ``route.odb``
  (DEF by ``scripts/write_def.tcl``, picture by
  ``scripts/layout_picture.py``).
- The recovery check of the port register from the synchronizer is met by
  a wide margin (its hold-side removal check: +183.5 ps at FF).

Routed repair
-------------

The routed repair (``make NUM_THREADS=14 top-eco``, flow of commit
ad1b9e5) read ``route.odb`` and its SPEF, then repaired on the extracted
wires and its estimates for the changed nets, in 7 minutes::

    eco: routed, func SS: setup WNS -34.8 ps, TNS -988.6 ps, hold WNS 1.8 ps, TNS 0.0 ps
    eco: routed, 103 pins over the slew limit
    eco: slew repaired, 0 pins over the slew limit
    eco: setup repaired, func SS: setup WNS 50.0 ps, TNS 0.0 ps, hold WNS -3.9 ps, TNS -7.1 ps
    eco: hold repaired, func SS: setup WNS 50.0 ps, TNS 0.0 ps, hold WNS 5.3 ps, TNS 0.0 ps
    eco: hold repaired, func FF: setup WNS 193.8 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    eco: repaired, func SS: setup WNS 50.0 ps, TNS 0.0 ps, hold WNS 5.3 ps, TNS 0.0 ps
    eco: repaired, func FF: setup WNS 193.8 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    eco: repaired, 0 pins over the slew limit
    eco: 849 cells added, 2320 nets changed
    eco: every net with pins has wires or a guide
    eco: wires taken off 77475 nets to route on their guides, 0 without a guide keep theirs

With every wire off, the detailed route started as the route stage's
did, with no stop on a pin without an access point (DRT-1231). The
router's counts by pass, with each pass's elapsed time::

    32096  13 min 58 s
     5548  17 min 55 s
     4561  16 min 22 s
      288  13 min 53 s
      103  10 min 34 s
       57   7 min 19 s
       17  14 min 19 s

       10   8 min 21 s
       10   7 min 52 s
        0  17 min 09 s

From its eighth pass on, the router ran on one thread. It reached 0
violations in its tenth pass, 2 h 20 min after it started. Stage's end::

    eco: 0 router violations
    eco: every net with pins has wires
    reports: eco func SS: setup WNS -44.9 ps, TNS -90.9 ps, hold WNS 2.1 ps, TNS 0.0 ps
    reports: eco func FF: setup WNS 224.9 ps, TNS 0.0 ps, hold WNS -13.2 ps, TNS -13.2 ps
    reports: eco shift SS: setup WNS 253.3 ps, TNS 0.0 ps, hold WNS 2.1 ps, TNS 0.0 ps
    reports: eco shift FF: setup WNS 388.7 ps, TNS 0.0 ps, hold WNS -13.2 ps, TNS -13.2 ps
    reports: eco 0 pins over the slew limit
    reports: eco 0 router violations
    eco: 8785.99 s, 28332476 KB peak

- Setup at SS on the extracted wires misses at three endpoints only:
  ``u_egress.head_beat[43]`` (-44.9 ps), ``head_beat[140]`` (-39.7 ps)
  and ``head_beat[252]`` (-6.3 ps); the next endpoint has +42.5 ps. The
  worst path runs from ``egr_ready`` through the head register's load
  enable into a kit delay cell that the hold repair put on a net with
  three loads (``hold35817``, HB4xp67, 305 ps of slew at its output and
  231 ps of delay), so the enable's setup path crosses a hold buffer.
- Hold at FF misses at one endpoint, the scan input of
  ``u_egress.g_entry[13].entry[236]`` (-13.2 ps); the next has +0.2 ps.
- No pin is over the slew limit, and the router left no violation.

Stream-out and sign-off
-----------------------

``make NUM_THREADS=10 top-gds`` wrote the GDS with slice-r16's GDS merged
in, and ``signoff run signoff/tre_top.toml --record -j 10`` judged it as
sign-off run signoff-top-3 (runs/signoff.rst)::

    SIGNOFF FAIL tre_top (not signed off): 22 passed; failed: gatesim, crossings, routing, drc; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its slack figures equal the routed repair's own (setup -45.1 ps, hold
-13.2 ps at FF).


Mend on the routed top
----------------------

The mend stage (``make NUM_THREADS=14 top-mend``, flow of commit
e7c9b8a) extracts the routed repair's database in a session of its own
(58 s; the parasitics equal the routed repair's ``final.spef`` line for
line) and mends what sign-off run signoff-top-3 found, on the extracted
wires and estimates for the changed nets::

    mend: routed, func SS: setup WNS -44.9 ps, TNS -90.9 ps, hold WNS 2.1 ps, TNS 0.0 ps
    mend: routed, func FF: setup WNS 224.9 ps, TNS 0.0 ps, hold WNS -13.2 ps, TNS -13.2 ps
    mend: 323 output ports given a buffer
    mend: hold35817 on the path to u_egress.head_beat[43]$_DFFE_PP_/D (shift mode, -44.9 ps): HB4xp67_ASAP7_75t_R to BUFx4f_ASAP7_75t_L, setup now 8823.612 ps
    mend: 1 delay cells made faster
    [INFO RSZ-0046] Found 158 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 158 hold buffers.
    mend: hold repaired, func SS: setup WNS 42.5 ps, TNS 0.0 ps, hold WNS 6.4 ps, TNS 0.0 ps
    mend: hold repaired, func FF: setup WNS 240.6 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    mend: hold repaired, shift SS: setup WNS 253.3 ps, TNS 0.0 ps, hold WNS 6.4 ps, TNS 0.0 ps
    mend: hold repaired, shift FF: setup WNS 388.7 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    mend: 0 delay cells in front of endpoints under the hold margin
    mend: 0 pins over the slew limit
    mend: 481 cells added, 964 nets changed
    mend: wires taken off 79314 nets to route on their guides, 0 without a guide keep theirs

- The 323 port buffers (counted in ``final.v``) are the 291 outputs that
  sign-off named (``egr_data``, ``egr_meta``, ``egr_valid``, ``egr_last``
  and ``ahb_hresp``) and the 32 bits of ``ahb_hrdata``, which it did not
  name; what drove those was not read. ``ing_ready`` and the scan
  outputs, which a buffer alone drives, got none.
- Swapping the HB4xp67 for a BUFx4f took the three setup misses to the
  next endpoint's +42.5 ps on these estimates, and kept hold through the
  cell at the margin in both modes (+16.3 ps at FF). The log line names
  shift mode: the constraints set a global variable ``mode``, which the
  stage's loop also used, so after the resize's hold checks the loop went
  on in shift mode. The other two misses share the resized cell, and the
  functional figures after the loop show all three met.
- The resizer's hold repair to the 5 ps margin put 158 delay cells in,
  among them in front of the scan input that missed by 13.2 ps.

The detailed route of every net on its guide, on fourteen threads with
nothing else running but one CI run in its first 35 minutes, counted by
pass, with each pass's elapsed time::

    32395  17 min 22 s
     5408  21 min 49 s
     4368  17 min 35 s
      331  14 min 51 s
      101  10 min 13 s
       86   8 min 00 s
       25  23 min 06 s
       25   9 min 16 s
        0  17 min 27 s

It reached 0 violations in its ninth pass, 2 h 20 min after it started,
as the routed repair's route did in its tenth. Stage's end::

    mend: 0 router violations
    mend: every net with pins has wires
    reports: mend func SS: setup WNS 40.8 ps, TNS 0.0 ps, hold WNS 4.6 ps, TNS 0.0 ps
    reports: mend func FF: setup WNS 234.5 ps, TNS 0.0 ps, hold WNS 1.3 ps, TNS 0.0 ps
    reports: mend shift SS: setup WNS 248.5 ps, TNS 0.0 ps, hold WNS 4.6 ps, TNS 0.0 ps
    reports: mend shift FF: setup WNS 388.5 ps, TNS 0.0 ps, hold WNS 1.3 ps, TNS 0.0 ps
    reports: mend 0 pins over the slew limit
    reports: mend 323 port buffers, 1 delay cells made faster, 0 delay cells added
    reports: mend 0 router violations
    mend: 9776.24 s, 28406440 KB peak

- Setup at SS: +40.8 ps, at ``ingress_select[2]``; the egress head
  register is no longer among the 20 worst endpoints.
- Hold at FF: +1.3 ps at the scan input of
  ``u_egress.g_entry[9].entry[135]``; the route took the worst hold
  endpoint from +5.0 ps on the estimates to +1.3 ps.
- A first trial of the stage, with a route of the changed nets alone
  among the kept wires, stopped once on a pin without an access point
  (``u_egress.g_entry[8].entry[285]``, DRT-1231) and, started again,
  counted 757 violations after its first pass and 624 after its second,
  at 15 minutes a pass; it was stopped (commit e7c9b8a says so).
- The stage ran with the script of commit e7c9b8a. Commit f5a71c6
  names the stage's loop variables apart from the constraints' global
  ``mode`` and skips a setup endpoint that an earlier resize has already
  brought to the margin; read from the script, not run again, it makes
  the same changes on this database (the two other misses share the
  resized cell and read +42.5 ps or more after it), and only the mode
  named in the resize's log line differs.

Stream-out and sign-off after the mend
--------------------------------------

``make NUM_THREADS=10 top-gds`` (17 s) wrote the GDS of the mend stage's
``final.def`` with slice-r16's GDS merged in. Sign-off run signoff-top-4 judged it SIGNOFF PASS, 29 passed, setup
+40.8 ps at SS and hold +1.3 ps at FF, as the stage's own figures, but on
a bench whose power-up guard hid a design fault and was taken back;
signoff-top-5 judged it again on the bench as it was: every check passes
but the gate-level runs, which fail from all ones inside the power-up
reset (runs/signoff.rst).
