Closure trials on the top of run top-r3, record top-r4
======================================================

These trials ran on copies of run top-r3's databases (``route.odb``,
``final.odb``, ``final.spef``, ``final.v``) and of the slice-r6 views that
it read, in a work folder outside the build. Each stage script ran in
``openroad`` directly with ``DESIGN=tre_top``, ``BUILD_DIR`` on the copy
and ``SLICE_LEF`` and ``SLICE_LIB`` on the copied views, since make would
have rebuilt the top from synthesis on the changed RTL. The sign-off
command judged the timing groups (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions) from a copy of
``signoff/tre_top.toml`` whose files point at the copies. No top stage
before the routed repair was run again, so the changes to placement and
the global-route repair were tried on top-r3's placed database only.

Scan ports in functional mode
-----------------------------

The slice's timing view keeps a setup arc on each ``scan_in`` pin, and the
kit's scan flops time their scan input whatever ``scan_en`` holds. With
the scan port delays set in both modes, the functional mode timed
``scan_in[10]`` into ``u_slice3/scan_in[1]`` at a 1 ns period
(-131.2 ps, 288 endpoints in sign-off run signoff-top-2).

A first trial set the scan port delays in shift mode only. Sign-off then
failed ``constrained``, since 31 inputs and 31 outputs had no delay in
functional mode. The committed constraints keep the delays in both modes
and cut the scan inputs and outputs in functional mode. The bench asserts
that ``scan_en`` stays low through every functional run, so no scan flop
selects its scan input there, and the scan outputs are sampled only while
shifting. The scan port budget in ``signoff/tre_top.toml`` binds in shift
mode only. Sign-off on top-r3 with the committed constraints::

    fail setup/func/SS: -0.03799 ns (at least 0), u_update_engine.g_slice[6].count[0]$_SDFF_PN0_/QN to u_update_engine.g_slice[4].queue[0][39]$_DFFE_PP_/D; 287 of 35725 endpoints miss, by 4.165 ns in all
    PASS  constrained  19 of 19 items passed, 1356 s
    PASS  exceptions   3 of 3 items passed, 1356 s
    PASS  sdc          23 of 23 items passed, 1357 s

.. list-table::
   :header-rows: 1

   * - constraints on top-r3
     - functional setup at SS
     - timing checks failed
   * - delays in both modes (signoff-top-2)
     - -131.2 ps, 288 endpoints, into the slices' scan inputs
     - slack, electrical
   * - delays in shift mode only
     - -38.0 ps, 287 endpoints, on the update engine
     - slack, electrical, constrained
   * - delays in both modes, scan inputs cut in functional mode
     - -38.0 ps, 287 endpoints, on the update engine
     - slack, electrical, sdc
   * - delays in both modes, scan inputs and outputs cut in functional
       mode (committed)
     - -38.0 ps, 287 endpoints, on the update engine
     - slack, electrical

In the third row the sdc check failed because the scan outputs kept a
functional delay with no functional budget. The last two rows also carry
the slice derate of the hold section below. The committed form was judged
in two runs, one for slack, electrical, corners and parasitics and one for
sdc, constrained and exceptions, which passed. Clocks passed in the third
row's run and were not judged again. ``port_buffers`` in the electrical
group fails in every row on 13 scan inputs, such as ``scan_in[0]`` into
``u_slice0``, that drive a slice pin with no buffer, as in signoff-top-2.

Update engine setup
-------------------

The -38.0 ps path runs from ``u_update_engine.g_slice[6].count[0]`` to
``u_update_engine.g_slice[4].queue[0][39]`` through a ``NAND3x1`` and an
``OR3x1`` with 226 ps and 283 ps of slew and a buffer with 48 loads. Its
capture register is clocked 117 ps before its launch register. On the
global routes the same logic missed by 6.7 ps at most, and no repair ran
after the detailed route. The routed repair below resized 17 cells and
cloned 4, and setup at SS read +17.7 ps before its hold repair.

Slew on the scan_en trunk
-------------------------

``scan_en_buffer_4_1093``, a ``BUFx12f`` beside the port at the west edge
(1.9 um), drove net ``scan_en_tree_4_1093`` to the four trunk buffers at
80, 274, 413 and 416 um: 492 um of half perimeter and 99.6 fF of wire. The
far inputs saw 1,635 ps and 1,611 ps at SS. Every stage repaired slew with
the functional constraints read, which hold ``scan_en`` at 0, and repair
leaves a net under case analysis alone. Reading the SDC again does not
free it, since a later ``read_sdc`` keeps the case values that it does not
set again.

The top's stages now remove the case analysis on ``scan_en`` and
``scan_mode`` for ``repair_design`` and read the mode again after it, at
placement, at the global-route repair and in the routed repair. On top-r3's
placed database, with placement parasitics, the trunk got repeaters
(``wire9931`` to ``wire9933``) and its four inputs fell from 664 to
1,849 ps to 163 to 214 ps. The reset selects behind ``scan_mode``
(``_46545_``, 1,119 ps) were mended in the same step. 24 pins stayed over
the 320 ps limit there, at 336 to 366 ps, none on either net.

Hold into u_merge and the flat gap
----------------------------------

Sign-off read hold -31.8 ps at SS on ``u_slice0/hout_data[140]`` into
``u_merge``, and flat timing read -88.5 ps on ``u_slice0/hout_data[167]``.
The two figures are on different bits, and each has its own cause.

The slice's views hold one arc from ``core_clk`` to each output, written
from the slice's late analysis with its 1.05 derate, and the top derated
that arc by 0.95 for hold. For bit 140 the view put the bit at the
slice's output pin at 760.3 ps, where flat timing put it at 732.7 ps. The slice alone, read as
the views read it, gave 372.9 ps early and 444.1 ps late from its clock
port to that pin. The top's constraints now derate the slice view's early
cell delay by 0.95 / 1.05, which gives the early arc that flat timing
sees, and the top's hold repair works from it with the 5 ps margin that
the architecture keeps at the slice ports. With the derate, sign-off on
top-r3 reads hold -51.6 ps at SS (189 endpoints) and -14.2 ps at FF (198),
against -31.8 ps (99) and -9.4 ps (66) without it.

Flat timing keeps one parasitic network for each net that crosses a slice
boundary, the top's part. On ``hout_data[167]`` the slice's part is
13.0 fF of wire (the view's pin capacitance is 13.0 fF), and flat timing
loaded the driving ``INVx1`` with 4.8 fF only, so the bit left the slice
about 50 ps early. 80 of the 256 ``hout_data`` pins have more than 5 fF
inside the slice. Read with the slice's SPEF before the top's, the net
had no wire at all. Flat hold on such bits is pessimistic, and flat setup
optimistic, by the slice's part of the net.

.. list-table::
   :header-rows: 1

   * - path into u_merge
     - corner
     - views, as signed off
     - views, early derate
     - flat
   * - ``u_slice0/hout_data[140]``
     - SS
     - -31.8 ps
     - -51.6 ps
     - -54.8 ps
   * - ``u_slice0/hout_data[167]``
     - SS
     - -2.6 ps
     - -24.3 ps
     - -88.5 ps
   * - ``u_slice2/hout_data[166]``
     - FF
     - +12.9 ps
     - +0.5 ps
     - -36.0 ps

Both analyses start the slice's clock from the same driver, ``wire9932``,
at 294.0 ps. The view's arcs take no input slew, and the slice pin saw
172.6 ps of it. The tree balancing in ``flow/top/cts.tcl`` compares
the slices by their SS latency and was left as it is. Flat timing's
boundary nets were not mended.

Routed repair
-------------

The detailed-route stage now writes ``route.odb`` and ``route.spef``, and
the new stage ``eco`` (``flow/top/eco.tcl``) makes the final database from
them, so ``make top-gds`` and ``make signoff`` run it. It reads both
corners' parasitics, repairs slew with ``scan_en`` and ``scan_mode`` free,
then setup at SS, hold at SS and FF in both modes with the kit's delay
cells and a 5 ps margin, then slew and setup once more. It legalizes only
new and resized cells, takes the wires off the nets whose pins changed or
moved, routes them globally and in detail, and writes ``final.odb``,
``final.def``, ``final.v`` and ``final.spef``.

The trial ran the stage on a copy of top-r3's ``route.odb``, with
top-r3's ``final.spef`` as its ``route.spef`` (both come from the same
routed database). A first start on 6 threads was killed by the machine's
memory limit in its detailed route, at 19.6 GB. The second ran on 2
threads, the limit by then, with one line added that saved the database
before its detailed route.

.. list-table::
   :header-rows: 1

   * - step of the trial (SS and FF, functional mode)
     - setup at SS
     - hold at SS
     - hold at FF
     - slew misses
   * - routed top-r3, as read
     - -38.0 ps
     - -51.6 ps
     - -14.2 ps
     - 73
   * - slew repaired (115 buffers, 59 resized)
     - -27.8 ps
     - -51.6 ps
     - -14.2 ps
     - 35, estimated
   * - setup repaired (17 resized, 4 cloned)
     - +17.7 ps
     - -51.6 ps
     - -14.2 ps
     - not counted
   * - hold repaired in both modes (1,079 delay cells for 970
       functional endpoints), slew and setup again
     - +16.1 ps
     - +5.2 ps
     - +5.0 ps
     - 35, estimated

The repair added 1,198 cells and left 2,524 nets to route again, among
them the ``scan_en`` trunk, whose buffers it now drives through new
repeaters (``BUFx2`` and ``BUFx3``). Its detailed route stopped on its first start
with DRT-1231 on ``u_ingress.port_beat[2]/SE`` of ``scan_en_tree_1_24``,
took that net's wires off as the stage does, and started again. The
second start, on 2 threads, ended the router's first pass with 5,283
violations 96 minutes into its detailed route, and was then stopped to
leave memory for other routes on the machine. No repaired database was
written, so the repaired top was not extracted, and sign-off did not
judge it. The stage's own lines::

    eco: routed, func SS: setup WNS -38.0 ps, TNS -4253.5 ps, hold WNS -51.6 ps, TNS -4023.2 ps
    eco: routed, 73 pins over the slew limit
    eco: repaired, func SS: setup WNS 16.1 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps
    eco: repaired, func FF: setup WNS 208.3 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    eco: repaired, 35 pins over the slew limit
    eco: 1198 cells added, 2524 nets to route again
    eco: DRT-1231 on 1 nets, first scan_en_tree_1_24, their wires taken off

Corner spacing on M3
--------------------

The deck's one marker (M3.S.6, at 224.99, 182.82 um) lies between two
line ends on neighbouring M3 tracks. ``scan_en_tree_1_297`` ends at
x = 225.009 um under a ``VIA34`` whose M3 reaches y = 182.813 um, and
``net7682`` starts at x = 224.973 um on a ``VIA23`` whose M3 reaches down
to y = 182.821 um. The corners are 18 nm apart across and 8 nm along the
tracks, 19.7 nm diagonally, against 20 nm in the deck, which measures the
diagonal. The technology LEF gives the router a corner rule of the same
20 nm (``CORNERSPACING CONVEXCORNER``), but the router passed this pair.
Two line ends so close on neighbouring tracks are rare, which is why it is
the only one.

Neither net was among the 2,524 nets that the routed repair took off and
routed again, so the repair's route does not clear the marker. The router
reworks wires only around violations that it sees, and it does not see
this one.

Not done or not checked
-----------------------

- The routed repair's detailed route did not finish, so its extraction,
  its reports and the sign-off groups on the repaired top were not run.
  The stage goes into the next full build as committed.
- Flat timing's boundary nets still carry only the top's part of their
  parasitics, so ``make flat-timing`` reads hold pessimistic and setup
  optimistic on slice outputs with long wires inside the slice.
- The derate of 0.95 / 1.05 is exact where the slice's early and late
  paths to an output are the same path, which holds for the registered
  ``hout_data`` bits. It was checked against flat timing on
  ``hout_data[140]`` at SS only.
- The 13 scan inputs that drive a slice pin directly have no port buffer.
- The M3 corner marker stands in top-r3's layout, and the deck was not run
  again.
- Placement and the global-route repair with ``scan_en`` free were tried
  on top-r3's placed database alone, not as whole stages.
