Static IR drop of the engine, run ir-1
======================================

This run brings the project's IR check in line with the sign-off command
and with the locked limits, and finds where the drop builds up. The
architecture's Floorplan section gives each rail 3% of static drop, 2.0%
for the top and 1.0% for the slice, and adds the two levels, with the
slice fed where the top's vias land on its M6 pins and both at the
workload's power. All figures are at TT (0.70 V) on the databases of runs
slice-r6 and top-r3.

What the check does now
-----------------------

``make ir-drop`` runs in four steps, and each reads only the final
databases and netlists.

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - activity (``make ir-activity``)
     - The bench's workload run, on the top's netlist with the slice's
       netlist in ``u_slice0`` and the RTL in the other slices, writes a
       SAIF file at the 1.0 ns core clock (Verilator, ``--trace-saif``).
   * - power (``scripts/ir_power.tcl``)
     - OpenSTA gives each instance its power from Liberty at that
       activity, with the extracted parasitics and the SDC's clocks. The
       slice reads the activity of ``u_slice0``, the top that of the whole
       top netlist.
   * - slice (``scripts/ir_drop.tcl``)
     - Each SRAM adds its figure from the slice's ``[power.macro_mw]`` to
       its Liberty power, as the command does. The slice is solved once
       for each of its eight instances, fed where the V6 vias of the top's
       database meet that instance's M6 pins, and keeps the worst.
   * - top (``scripts/ir_drop.tcl``)
     - Each slice instance takes the slice's total power, and the top has
       no SRAM table. The grid is fed at the bump points that the top's
       grid stage writes. The check adds the slice's worst drop to the
       top's, rail by rail, and fails when a level exceeds its share or a
       sum exceeds 3.0%.

A missing power table, SRAM figure, slice result or feed point stops the
check with a failure. The solver runs in a session without Liberty. With
Liberty read in the same session, the currents did not follow the figures
set for each instance. On a copy of the slice, ten times every set figure
moved the worst drop only from 203 to 214 mV, and the same figures without
Liberty gave the command's 4.24 mV exactly.

``make ir-drop-bad`` feeds the top from one bump point a rail and must
fail. ``make ir-maps`` draws the drop maps below from the check's voltage
files with ``scripts/drop_map.py``.

How the command judges IR
-------------------------

The command's power check runs the workload on the final netlist, and its
IR check applies that power per instance at TT. It feeds a block over the
whole length of its pins on their top layer unless ``[power] sources``
gives feed points. For the slice that is every M6 strap end to end. It
adds each SRAM's ``macro_mw`` to the SRAM's own Liberty power. The slice's
limits keep that table. The top's limits no longer list the SRAMs, and the
top's configuration gives no feed points, so the command would feed the
top along all of its M9 straps.

The project's activity agrees with the command's. Slice power is
49.70 mW against 49.71 mW in sign-off run signoff-slice-4, with every one
of 94,451 pins annotated. The top's own cells take 33.45 mW against
33.59 mW in the instance table of signoff-top-2. Fed along the whole M6 pins
(``SLICE_FEED=pins``), the project's slice solve gives the command's
figures exactly.

Figures before and after
------------------------

.. list-table:: Worst static drop at TT, runs slice-r6 and top-r3
   :header-rows: 1

   * - level
     - rail
     - project check before
     - sign-off command (signoff-slice-4)
     - project check now
   * - slice
     - VDD
     - 19.40 mV, 2.77%
     - 4.24 mV, 0.61%
     - 5.16 mV, 0.74%
   * - slice
     - VSS
     - 19.30 mV, 2.76%
     - 5.31 mV, 0.76%
     - 5.49 mV, 0.78%
   * - top
     - VDD
     - 14.20 mV, 2.03%
     - did not run
     - 11.90 mV, 1.70%
   * - top
     - VSS
     - 19.90 mV, 2.84%
     - did not run
     - 11.60 mV, 1.66%
   * - engine
     - VDD
     - 33.60 mV, 4.80%, FAIL
     -
     - 17.06 mV, 2.44%, PASS
   * - engine
     - VSS
     - 39.20 mV, 5.60%, FAIL
     -
     - 17.09 mV, 2.44%, PASS

The figures before come from the committed check's logs of runs slice-r6
and top-r3. The figures now come from ``make ir-drop`` on copies of the
same databases, built with the sources of the commit that made them, since
the RTL has changed since. The top's sign-off run signoff-top-2 stopped on
the SRAM table that the top's limits then held.

Why the figures differ
----------------------

.. list-table::
   :header-rows: 1

   * - cause
     - before
     - now
   * - power of the slice's cells
     - 38.0 mW at OpenSTA's default activity
     - 4.1 mW at the workload's activity
   * - power of the SRAMs
     - 9.5 mW from the table, in place of Liberty's
     - 36.1 mW from Liberty at the workload plus 9.5 mW from the table
   * - power of the top's own cells
     - 110 mW at default activity
     - 33.5 mW
   * - slice feed points
     - every 10.8 um along each M6 pin at a fixed phase, 288 a rail
     - the top's V6 vias on each instance's pins, 256 or 288 a rail
   * - solver session
     - Liberty read, so the set powers did not govern the currents
     - no Liberty, the power table alone

At the workload the slice's power sits in its nine SRAMs, and its cells
draw a tenth of what default activity gave them. Solved without Liberty at
the workload's power but on the old feed points, the slice gives 4.65 mV
on VDD and 5.54 mV on VSS. The power and the solver session therefore made
the old slice figure, and the feed points little of it. The top's old VSS
figure sat on clock buffers of the egress buffer at x 412 um, among the
top's own cells, which default activity had given 110 mW.

The project's slice figure stays above the command's for one reason. The
command feeds every M6 pin over its whole length. The top's vias land on
each pin every 10.8 um per rail, at an offset that differs from one slice
column to the next, and up to 10 um of a pin's end lies beyond the last
via. Another 202 V6 vias lie inside the slices' outlines but meet none of
their pins, since they land on the top's own M6 straps, and the check
leaves them out. Both use the same corner, the same resistances on M1 to M7 and the
same power.

Where the drop builds up
------------------------

.. figure:: ../doc/images/ir_slice_VDD.png

   Slice VDD, instance ``u_slice2``, full scale 7.0 mV (the slice's 1.0%).

.. figure:: ../doc/images/ir_slice_VSS.png

   Slice VSS, instance ``u_slice2``, full scale 7.0 mV.

.. figure:: ../doc/images/ir_top_VDD.png

   Top VDD, full scale 14.0 mV (the top's 2.0%). Each slice takes the
   colour of its supply pin.

.. figure:: ../doc/images/ir_top_VSS.png

   Top VSS, full scale 14.0 mV.

The maps are drawn by ``make ir-maps`` from ``make ir-drop`` on runs
slice-r6 and top-r3. In the slice, the worst VDD drop is on the four
128x64 register files themselves (5.16 mV), and the worst VSS drop is on
the clock buffers and gates of the row between the upper and lower pair of
register files (5.49 mV at y 89.6 um). Only cells beside the register
files exceed 3 mV, 31 pins on VDD and 67 on VSS, all within x 36 to 55 um
and y 53 to 123 um.

The top's worst drop sits at the slices' supply pins, and the top's own
cells stay under 5.4 mV. The solver draws each slice's current from its M6
pins, so the figure at a slice includes the run of pin from its end to the
nearest landing. To find the loss, the resistance of one layer at a time
was set to almost nothing on a copy of the top (VSS, the command's power
figures).

.. list-table:: Top VSS worst drop with one layer's resistance removed
   :header-rows: 1

   * - layer
     - worst drop
     - at the slices
   * - none
     - 11.6 mV
     - 4.3 to 11.6 mV
   * - M9
     - 9.6 mV
     - 2.4 to 9.6 mV
   * - M8
     - 9.4 mV
     - 2.2 to 9.4 mV
   * - M7
     - 9.6 mV
     - 2.7 to 9.6 mV
   * - V6, V7 or V8
     - 11.3 mV
     - 3.6 to 11.3 mV
   * - M7, M8 and M9 together
     - 8.2 mV
     - 0.8 to 8.2 mV
   * - M6
     - 3.7 mV
     - 0.9 to 1.4 mV

The M6 of the slices' pins carries most of the top's figure, and the slice
columns whose pins end farthest from a landing are the worst. The mesh on
M8 and M9 and the M7 straps take about 2 mV each, and the vias little.
Part of the pin's share is counted again in the slice's own figure, so
the engine's sum is on the safe side.

Change to the top grid
----------------------

``flow/top/pdn.tcl`` now lays the M7 straps every 5.4 um, the slice's own
strap pitch, instead of every 10.8 um. Each M6 pin of a slice then gets a
via every 5.4 um a rail, and no pin end lies more than 5.4 um from one.
The straps stay 0.544 um wide, so M7 under the supply rises from 10% to
20% of the layer. The top routed 4,661 um of signal wire on M7 in run
top-r3, out of 744,456 um, and its 44 M7 pins lie on the south edge below
the straps. The grid stage ran on a copy of the floorplan of run top-r3
with the same 72 VDD and 56 VSS bumps, the same 864 and 672 feed points,
and a keep-out still clear of supply shapes on M1 to M7.

The effect was estimated on a copy of top-r3's final database, with its
supply and signal wires removed and the grid rebuilt by the same commands,
then solved with the instance powers above. Rebuilt unchanged, the copy
gives the check's 11.90 and 11.60 mV exactly.

.. list-table:: Estimated worst drop with the new top grid (copy of top-r3)
   :header-rows: 1

   * - grid
     - top VDD
     - top VSS
     - slice VDD
     - slice VSS
     - engine VDD
     - engine VSS
   * - M7 0.544 um every 10.8 um (top-r3)
     - 11.90 mV
     - 11.60 mV
     - 5.16 mV
     - 5.49 mV
     - 2.44%
     - 2.44%
   * - M7 0.544 um every 5.4 um (committed)
     - 8.44 mV
     - 7.50 mV
     - 4.35 mV
     - 5.40 mV
     - 1.83%
     - 1.84%
   * - M7 0.288 um every 5.4 um
     - 9.24 mV
     - 8.48 mV
     - not solved
     - not solved
     -
     -
   * - M7 0.544 um every 5.4 um, mesh 1.6 um
     - 7.56 mV
     - 6.71 mV
     - not solved
     - not solved
     -
     -

The two last rows were solved with the command's power figures, which lie
within 0.15 mW of the project's at both levels. A wider mesh would gain
another 0.9 mV, but the mesh width is one of the top's shared settings,
which the check's feed points also read, and the committed change leaves
it as it is.

The slice grid
--------------

The slice grid is unchanged, since the slice stays within its 1.0% with
either top grid, at 0.78% on VSS at worst. Two changes would take its
worst spots down, and neither was estimated. M5 and M6 straps across the
row between the register-file pairs would feed its clock buffers from both
sides and not only from the ends of their rails. A denser macro grid over the register files would
lower their own drop, at the cost of M5 tracks over the macros.

Not done or not checked
-----------------------

- The new top grid is not built, placed or routed. The figures for it are
  estimates on a copy, and the top's router has not met the denser M7.
- The top's M8 and M9 take the kit's extraction figures here (0.34 and
  0.36 ohm per square), and the command takes 0.40. This makes the
  project's top figure a little lower than the command would give.
- The top's sign-off configuration gives no feed points, so the command
  would feed the top along all of its M9 straps. The bump points that the
  grid stage writes to ``power_sources.toml`` are the architecture's feed
  points.
- The activity of ``u_slice0`` stands for all eight slices, as in the
  command's power check.
