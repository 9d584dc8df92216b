Routed repair on the wires of slice-r6, run slice-r7
====================================================

Run slice-r6 repaired setup on its extracted wires to +10.2 ps and lost it
again when the repair stage routed every net afresh. Setup then read
-165.1 ps at SS (TNS -13,218.5 ps), and sign-off run signoff-slice-4
found 67 pins over the 320 ps slew limit, the worst at 745 ps. Run
slice-r7 is a trial of the repair stage on slice-r6's routed database
(``route.odb`` and ``route.spef``), copied into a build folder of its own
and run with ``openroad -no_init -exit flow/eco.tcl`` directly, since
``make`` would have rebuilt the slice from the changed RTL. The trial
aimed at a repair that routes only the nets it changes and leaves no pin
over the slew limit.

Slew misses
-----------

After the full route of slice-r6, ``report_check_types -max_slew`` at SS
on its final database names 67 pins on 17 nets. Each is a driver too weak
for the length or the loads of its net.

.. list-table::
   :header-rows: 1

   * - driver
     - net
     - pins over
     - worst slew at SS
   * - ``BUFx2`` repeater of the repair stage (``wire10269``)
     - 55.6 um, 61.8 fF
     - 2
     - 744 ps
   * - ``BUFx6f`` (``place5726``)
     - 47 loads over 73.8 um, 73.8 fF
     - 21
     - 608 ps
   * - ``SDFHx1`` scan flops (``record_source_index`` and ``record_target_index``)
     - 7 loads, 36 to 38 fF
     - 24
     - 530 ps
   * - ``AO21x1`` (``_18336_``), on the worst setup path
     - 57.4 um, 31.9 fF
     - 2
     - 525 ps
   * - ``HB4xp67`` delay cells
     - 30 and 52 um
     - 6
     - 432 ps
   * - ``BUFx12f``, trunk of the ``scan_en`` tree
     - 16 buffers over 148.5 um, 93.3 fF
     - 3
     - 360 ps
   * - ``INVx1`` into four ``hout_data`` outputs
     - 21 to 22 fF
     - 4
     - 354 ps
   * - ``SDFHx1`` flops into the ways and the template
     - 56 to 97 um, 23 to 24 fF
     - 5
     - 325 ps

The worst setup path of slice-r6 runs from ``u_table_update.occupant[1]``
through that ``AO21x1`` (370 ps of falling slew on this path) and an SLVT
``NAND2x1`` on 17.3 fF into ``g_way[0]``'s ``wd_in[50]``.

On the routed wires, before any repair, 110 pins were over the limit. The
repair stage's ``repair_design`` with its default margins found 22 nets
and buffered 21 of them. With a margin of 20% it found 113 and buffered
94, and 30 pins were still over. ``repair_design`` cannot size the scan
flops, since ``SDF*`` cells are kept out of repair, and a net that it
buffers keeps its old extracted wire until the next extraction, so the
driver still reads the whole old load. The stage now sizes the driver of
each pin over the limit one step up first (an ``AND3x1`` to ``AND3x2``, a
scan flop ``SDFHx1`` to ``SDFHx2``), and then repairs slew with 20%
margin, before setup repair and again after hold repair. On slice-r6's
routed database the stage read::

    eco: routed: setup WNS -83.8 ps, TNS -2711.7 ps at SS, hold WNS -67.8 ps at FF, -76.8 ps at SS, 110 pins over the slew limit
    eco: 22 slew drivers sized up
    eco: drivers sized: setup WNS -82.7 ps, TNS -2225.2 ps at SS, hold WNS -67.8 ps at FF, -76.8 ps at SS, 49 pins over the slew limit
    eco: slew repaired: setup WNS -79.2 ps, TNS -1262.9 ps at SS, hold WNS -67.8 ps at FF, -76.8 ps at SS, 3 pins over the slew limit
    eco: setup repaired: setup WNS 10.2 ps, TNS 0.0 ps at SS, hold WNS -67.8 ps at FF, -76.8 ps at SS, 3 pins over the slew limit
    eco: hold repaired: setup WNS 10.2 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps at FF, 14.7 ps at SS, 3 pins over the slew limit
    eco: repaired: setup WNS 10.2 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps at FF, 14.7 ps at SS, 3 pins over the slew limit
    eco: 838 cells added, 1870 nets changed

The three pins left are the ``scan_en`` trunk's loads. A second sizing
step before ``repair_design`` made the trunk a ``BUFx24`` and also put a
``BUFx24`` on a net of 77 loads, whose input then slowed its own driver,
and 42 pins were over after ``repair_design``. The stage therefore sizes
each driver once. This run was stopped before the detailed route, so its
figures are before routing.

Routing only the changed nets
-----------------------------

Trial A repaired with the margins but without the driver sizing, took the
wires off the 1,864 nets whose pins the repair had changed or moved, and
routed in detail with the other wires in place. The router stopped in its
first pass on a pin of an untouched flop::

    [ERROR DRT-1231] Pin beat_data\[186\]$_DFF_P_/SE does not have access point
    eco: round 1: DRT-1231 on 1 nets, first scan_en_tree_1_3, their wires taken off

The stage took the wires off that net too and ran the router again, which
then passed pin access. Its violations fell from 9,409 to 3,114 in five
passes and stayed at 3,114 for the other fifteen. Most are shorts (1,456)
and end-of-line keep-outs (1,049), and most lie between nets that were
there before the repair, such as ``hin_data``. Track assignment took
126,293 vertical wires, as many as the full route of slice-r6 (124,768).
This router routes every net that has a guide afresh, and the kept wires
stayed beside the new routes. The worst path after extraction runs from
``u_table_update.read_pointer`` through a new ``BUFx2`` repeater,
``wire10251``, on 64.3 fF (421 ps of slew) into ``g_way[3]``'s write
data::

    eco: round 1: 3114 router violations
    eco: round 1 routed: setup WNS -258.9 ps, TNS -16161.8 ps at SS, hold WNS -0.3 ps at FF, 10.9 ps at SS, 85 pins over the slew limit

Trial B repaired as the stage now does (1,870 nets changed) and set aside
the guides of the 26,373 untouched nets before the route. The router then
took only 27,814 guides and 11,146 vertical wires, stopped once more on
the same pin (DRT-1231) and went on after the same step. Its violations
read 13,250 and 5,045 after two passes of about 15 minutes each on 2
threads, against 12,606 and 2,570 in the full route of slice-r6. The run
was killed (signal 9) in its third pass at 12.8 GB, when the machine ran
out of memory. Neither trial gave a clean route, so the stage keeps the
full route from the guides.

Sign-off on trial A
-------------------

``flow/final.tcl`` wrote trial A's ``final.odb``, and ``signoff run`` with
``--only slack,electrical -j 2`` judged it, with a copy of
``signoff/tre_slice.toml`` whose ``[files]`` point at the trial's build
folder. The route of trial A is not clean, so these figures show the
trial, not a result to build on.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r6, signoff-slice-4
     - slice-r7 trial A
   * - router violations
     - 0
     - 3,114
   * - setup WNS at SS
     - -163.5 ps (198 endpoints)
     - -257.7 ps (213 endpoints)
   * - hold WNS
     - met
     - -0.3 ps at FF (3 endpoints)
   * - pins over the slew limit at SS
     - 67, worst 745 ps
     - 85, worst 1,764 ps
   * - pins over the capacitance limit
     - none recorded
     - 1, 85.3 fF

The repair stage
----------------

``flow/eco.tcl`` now sizes up the drivers of the slew misses, repairs slew
with 20% margin before setup and again after hold, and prints setup at SS,
hold at FF and SS and the number of pins over the slew limit after each
step. It still takes the wires off every net and routes them all in detail
from the guides.

Not done or not checked
-----------------------

- The repair stage as committed has not been run through its detailed
  route on slice-r6's database. Its figures above end before routing. A
  full route on the 2 threads left during the rebuild would have taken
  about two hours at the trials' pace, and about 14 GB as trial A did, on
  a machine that had already run out of memory once.
- A second repair round after the route, and the retry after DRT-1231,
  ran only in the trials, whose routes did not converge. They are not in
  the stage.
- The ``scan_en`` trunk (``BUFx12f`` over 149 um) keeps three pins over
  the limit before the route.
- Slew after a full route is not known. A full route moves every wire,
  so the repair's margin may not cover it.
