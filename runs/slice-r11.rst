Slice with repeaters on long wires, run slice-r11
=================================================

Run slice-r11 is the sixth attempt at the slice's setup class and the
fourth at its slew class. It is the first slice built by make from
synthesis on this flow since run slice-r9 (``make slice-cts`` at four
threads, then ``make slice-views slice-gds`` at eight threads). Synthesis,
placement and the tree stage repeat run slice-r10 exactly (22,632 cells
after synthesis, write gates 1.2, 51.4, 71.1 and 41.2 ps from the mean
register latency, first global route -16.2 ps).

Cause read on slice-r10
-----------------------

``place5759`` is not a placement buffer: it is absent from ``place.odb``
and first appears in ``cts.odb``, put in by the tree stage's
``repair_design`` beside its driver (``_18202_`` at y = 11.3 um). It
drives ``stage_data[29]`` to four template-stage registers and an AND3 at
y = 127 to 154 um. The tree stage's database holds 75 nets whose farthest
load lies more than 120 um from the driver (171 above 100 um), most of
them such buffers beside their drivers or SRAM read data. The resizer's
own wire-length limit in this kit reads 151 um
(``rsz::find_max_wire_length``), so none of them counted as long.

Changes
-------

- ``flow/grt.tcl`` and ``flow/eco.tcl``: ``repair_design`` at the global
  route and in the routed repair gets ``-max_wire_length 80``.
- ``flow/final.tcl``: a flavour swap (``repair_timing -sequence
  vt_swap``) on the routed wires was tried in this run and withdrawn, see
  below.

Global route
------------

::

    grt: after global route: setup WNS -16.2 ps, TNS -148.5 ps at SS, hold WNS -6.7 ps
    [INFO RSZ-0037] Found 595 long wires.
    [INFO RSZ-0038] Inserted 821 buffers in 597 nets.
    grt: after repair: setup WNS -7.7 ps, TNS -20.0 ps at SS, hold WNS -26.8 ps
    grt: 1133.33 s, 1799360 KB peak

slice-r10 read -3.0 ps after the same repair without the limit.

Detailed route
--------------

::

    reports: route func SS: setup WNS -80.8 ps, TNS -250.4 ps, hold WNS -25.5 ps, TNS -61.8 ps
    reports: route func FF: setup WNS 222.0 ps, TNS 0.0 ps, hold WNS -21.3 ps, TNS -149.6 ps
    reports: route register SS arrival 280.4 to 446.3 ps, mean 330.0 ps, skew 165.8 ps
    reports: route 3 router violations
    reports: route 30395 cells, 1080 clock buffers, 3567 hold buffers, 27863 fill, cell area 5024 um2, 72.1% of the rows
    route: 4912.23 s, 14331500 KB peak

The worst path (-80.8 ps) runs from ``u_table_update.occupant[0]``
through the update logic to ``g_way[2].u_way.u_sram`` ``addr_in[1]``: no
long wire on it, 15 cells of logic. slice-r10's route read -42.5 ps.

Routed repair
-------------

::

    eco: routed: setup WNS -80.8 ps, TNS -250.4 ps at SS, hold WNS -21.3 ps at FF, -25.5 ps at SS, 183 pins over the slew limit
    eco: repaired: setup WNS 50.1 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps at FF, 18.6 ps at SS, 10 pins over the slew limit
    eco: 626 cells added, 2354 nets changed
    eco: routed globally again: setup WNS -52.8 ps, TNS -188.8 ps at SS, hold WNS -12.3 ps at FF, -0.3 ps at SS, 38 pins over the slew limit
    eco: repaired on the fresh global routes: setup WNS 47.1 ps, TNS 0.0 ps at SS, hold WNS 4.9 ps at FF, 18.9 ps at SS, 36 pins over the slew limit
    eco: 1 router violations
    eco: routed again: setup WNS -5.6 ps, TNS -5.6 ps at SS, hold WNS 0.3 ps at FF, 17.1 ps at SS, 44 pins over the slew limit
    reports: eco func FF: setup WNS 236.3 ps, TNS 0.0 ps, hold WNS -4.3 ps, TNS -4.6 ps
    reports: eco register SS arrival 277.4 to 438.4 ps, mean 326.4 ps, skew 161.0 ps
    reports: eco 31141 cells, 1080 clock buffers, 4066 hold buffers, 27457 fill, cell area 5098 um2, 73.2% of the rows
    eco: 5853.81 s, 15588592 KB peak

On the fresh global routes the second round now reaches +47.1 ps
(slice-r10: -2.0 ps), and the last detailed route, which converged to one
violation in 20 passes (16,543, 4,894, 5,080, 1,334, ... 2, 1, 1),
leaves -5.6 ps on two endpoints (slice-r10: -47.5 ps on six). The stage
ran beside a top run and took 5,854 s on eight threads. Hold at FF reads
+0.3 ps on the ``eco: routed again`` line and -4.3 ps in the report
after it, both in functional mode: the report reads the constraints again
on the extracted wires, and the port budgets count from clock arrivals
taken while the constraints are read; the worst hold path is an input
port path.

The worst path now runs from ``u_table_update.read_pointer`` to
``g_way[3].u_way.u_sram.write_data[94]``; its last gate, ``_23206_``
(AO21x1), drives 22.8 fF at 361 ps of slew and takes 196.8 ps. The worst
hold path at FF is ``hin_teid[22]`` into ``beat_teid[22]``, an input
port path. Of the 44 slew pins at SS, 9 are inputs of the scan_en tree's
second level (up to 998 ps), which ``repair_design`` leaves alone while
scan_en is held by case analysis; the flow now repairs with scan_en free
(``repair_design_free``, after this run). The router's one violation is
an M2 spacing beside the template SRAM at (32.06, 143.82) um.

Flavour swap, tried and withdrawn
---------------------------------

The final stage swapped cell flavours for setup on the routed wires
(``repair_timing -setup -sequence vt_swap``, delay cells and tree held),
since the kit's L, R and SL twins differ only in their implant layers.
Tried on the global-route database with placement wires, 223 swaps took
-3.9 ps to +27.7 ps. On this run's repaired database:

- Without the global router's incremental mode open, the first swap
  crashed the stage (signal 11 in ``grt::GlobalRouter::addDirtyNet``).
- With it open, 2 swaps took setup from -5.6 ps to +10.8 ps but shift
  hold from +0.3 ps to -4.3 ps, and were taken back. Sign-off's LVS then
  found 8 open nets around the two cells: the incremental mode had taken
  their detailed wires.

The swap was taken out of the flow, and the final stage ran again as
before; the figures above and sign-off run signoff-slice-8 are of that
database.

Not done
--------

- Setup -5.6 ps at SS on two endpoints, hold -4.3 ps at FF on an input
  port path, 44 slew pins: see sign-off run signoff-slice-8.
- The scan_en repair and any other change after this run are not built.
