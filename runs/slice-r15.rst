Slice mend stage on the patched slice, run slice-r15
====================================================

Run slice-r15 adds the mend stage (``flow/mend.tcl``, commit 5a3a427) after
run slice-r14's patch, in a copy of slice-r14's build folder, whose
stamps up to the patch still match. The mend stage ran on its own, on
six threads beside the top's detailed route on eight::

    DESIGN=tre_slice BUILD_DIR=<build>/tre_slice NUM_THREADS=6 openroad -no_init -exit flow/mend.tcl

Its database, parasitics, reports and log were then put into the build
folder of commit 5a3a427, where make wrote the stage's stamp from the
same inputs and ran the stages after it::

    make NUM_THREADS=6 slice-patch slice-gds slice-views

It is the sixth attempt at the slice's slack and electrical classes
(slice-r11's routed repair, slice-r12 to slice-r14's patch stage).

Cause
-----

Sign-off run signoff-slice-10 on slice-r14 left two misses:

- hold -1.697 ps at FF and -0.678 ps at SS, both modes, on one endpoint.
  The path has no cell between the flops: ``g_way[2].u_way.entry[59]``
  QN drives ``g_way[0].u_way.header_index[7]`` SI over 0.6 ps of wire,
  and the capture clock arrives 26.6 ps after the launch clock at FF::

      175.0  175.0   clock network delay (propagated)
       37.2  212.1 v g_way[2].u_way.entry[59]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        0.6  212.8 v g_way[0].u_way.header_index[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
      201.6  201.6   clock network delay (propagated)
        8.0  209.6   clock uncertainty
        4.9  214.5   library hold time
       -1.8   slack (VIOLATED)

  The patch repaired it to +5.0 ps on estimates, and the detailed route
  took 6.3 ps (slice-r12) and 6.8 ps (slice-r14) from it. A larger hold
  margin on the whole design was tried in slice-r13 (twice the margin:
  1,386 cells added, and a route that did not converge).
- slew: 7 pins, worst ``_21355_/B2`` at 322.5 ps against 320. All seven
  are loads of one net, ``net5798``, 78 loads on a ``BUFx10`` with 24 fF
  of wire; the driver's output slew is 91.8 ps, and the seven are the
  loads at the net's far end (y 71 to 74 um, driver at 47 um).

Fix
---

The mend stage gives each miss a cell of its own and routes only the
nets on the new cells' pins, holding every other wire:

- one ``HB1xp67`` delay cell in front of each hold miss, added one at a
  time until the endpoint meets the 5 ps margin, with setup kept above
  10 ps;
- one ``BUFx4`` for the loads of a net over the slew limit together with
  the loads within 10% of it, at their centre.

Attempts
--------

a. The delay cell at the scan input's own location. The first try wrote
   no database: the global router's incremental mode was started after
   the cells were added, so it saw one new net as unchanged, and the
   detailed route left it without a wire (the stage stopped on its open
   net check after 15 passes, at 1 violation). The fix starts the
   incremental mode before the first new cell and stops on a net with
   neither wires nor a guide before the detailed route.
b. The same location with that fix, and two rounds that take the wires
   off the nets a violation names: violations 84, 7, 6, 2, 2, 1, ..., 1
   after 19 passes; round 1 (25, 2, 1, ..., 1) and round 2 kept one M2
   short at (71.78, 118.60) um between the delay cell's input net
   ``_06183_`` and ``net11374``, which passes over the cell (the cell had
   been legalized into the row under the scan flop). It was stopped in
   round 2 with no database.
c. The delay cell midway between the scan input and its driver, at about
   (72.0, 115.0) um. This is run slice-r15.

Figures
-------

::

    mend: patched: setup WNS 29.6 ps, TNS 0.0 ps at SS, hold WNS -1.8 ps at FF, -0.8 ps at SS, 7 pins over the slew limit
    mend: g_way[0].u_way.header_index[7]$_DFFE_PP_/SI in func mode: delay cell 1, hold -1.8 to 13.9 ps, setup 798.8 ps
    mend: hold mended: setup WNS 29.6 ps, TNS 0.0 ps at SS, hold WNS 4.2 ps at FF, 17.9 ps at SS, 7 pins over the slew limit
    mend: net net5798: buffer 0 drives its 31 loads at or near the slew limit (_21355_/B2, _21314_/B2, ...)
    mend: slew mended: setup WNS 29.6 ps, TNS 0.0 ps at SS, hold WNS 4.2 ps at FF, 17.9 ps at SS, 0 pins over the slew limit
    mend: 1 delay cells and 1 buffers placed, wires taken off their 4 nets
    mend: 4 nets to route in detail
    mend: 0 router violations
    reports: mend func SS: setup WNS 29.6 ps, TNS 0.0 ps, hold WNS 17.9 ps, TNS 0.0 ps
    reports: mend func FF: setup WNS 233.6 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps
    reports: mend shift SS: setup WNS 8759.6 ps, TNS 0.0 ps, hold WNS 17.9 ps, TNS 0.0 ps
    reports: mend shift FF: setup WNS 8963.6 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps
    reports: mend 0 router violations
    reports: mend 31310 cells, 1080 clock buffers, 4207 hold buffers, 27383 fill, cell area 5118 um2, 73.5% of the rows
    mend: 2178.65 s, 15430388 KB peak

The router's violations by pass: 83, 6, 5, 1, 1, then 0. After the mend
the worst hold endpoint at FF is another one, an SRAM write data path at
+4.2 ps, which the mend did not touch; the mended scan input reads +13.9
ps on the patch's wires.

Before and after, from the flow's own reports:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r14 (patch)
     - slice-r15 (mend)
   * - setup WNS at SS
     - +29.6 ps
     - +29.6 ps
   * - hold WNS at FF, SS
     - -1.8 ps, -0.8 ps (1 endpoint)
     - +4.2 ps, +17.9 ps
   * - slew pins
     - 7, worst 322.5 ps
     - 0
   * - router violations
     - 0
     - 0
   * - cells, area
     - 31,308, 5,118 um2
     - 31,310, 5,118 um2

Sign-off runs signoff-slice-11 and signoff-slice-12
---------------------------------------------------

``signoff run signoff/tre_slice.toml -j 6 --record`` (signoff-slice-11)
failed only on its ``pending/*`` items: nothing failed under the rows
tre_slice:slack and tre_slice:electrical, which were then removed.
``signoff run signoff/tre_slice.toml -j 7 --record`` again
(signoff-slice-12, with the locked limits in place for its lock check)::

    SIGNOFF PASS tre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, functional mode
     - +29.6 ps
     - +171.8 ps
     - +234.6 ps
   * - hold WNS, both modes
     - +18.0 ps
     - +9.4 ps
     - +2.8 ps
   * - worst slew (limit 320 ps)
     - 307.5 ps
     - 279.0 ps
     - 275.7 ps

- Setup TNS 0 (no endpoint misses); worst path
  ``u_seq_table.read_way[1]`` to ``u_seq_table.last_word[50]``.
- Hold at FF: ``g_way[0].u_way.u_sram.write_data[84]`` to the SRAM's
  ``wd_in[84]``, +2.8 ps; the flow's own report reads +4.2 ps at FF on
  another endpoint.
- Slew and capacitance: 0 pins over at every corner in both modes.
- Routing: 0 violations, 0 of 31,986 signal nets open, no net above M6.
- DRC: 258 rules on 36 of 180 windows, no judged marker; the GDS matches
  the database. LVS: 0 shorts, 0 of 31,988 nets open.
- IR drop (the sign-off command's static check, fed at the M6 pin shapes):
  VDD 0.82%, VSS 0.72%, against 1.0%.
- Power 50.07 mW at TT on the workload; cell area 5,118.3 um2; die
  17,043.9 um2.

Not done
--------

- The slice of record comes from three build folders whose stamps
  matched (slice-r12 to the routed repair, slice-r14's patch, this run's
  mend); it was not built in one make run from a clean checkout.
- The top is built on slice-r11's views; no top has been built on this
  slice's views.
- The hold margin at FF is small (+2.8 ps) and rests on the SRAMs'
  typical-only view, which the FF corner reads with 10% OCV.
