Top routed on the slice floorplan abstract, run top-r2
======================================================

``make top-route NUM_THREADS=6`` built the top from synthesis to a detailed
route with the flow of commit 28437ef, on a machine whose build folder had
been emptied. The slices stood as their floorplan abstract (``make
slice-abstract``), without timing views, since the routed slice did not
exist yet. Paths into and out of the slices are therefore not timed, and
the spine's tree is not balanced to the slices' internal latency. The
later flow reads the routed slice's views from the floorplan on, and has
not been run yet.

Synthesis, placement and the clock tree repeated runs top-s1 and top-c2
exactly. On the global routes (stage ``grt``) functional setup read
-65.4 ps at SS and hold -23.0 ps at FF. The repair stage fixed both
(+10.1 ps and +5.0 ps), and lost part of it again in legalization and the
second global route. The detailed route on M2 to M7 ended with no violation
after 5,452 s on 6 threads (18.5 GB peak)::

    route: 0 router violations
    reports: route func SS: setup WNS -13.7 ps, TNS -167.6 ps, hold WNS -5.0 ps, TNS -10.2 ps
    reports: route func FF: setup WNS 160.4 ps, TNS 0.0 ps, hold WNS -14.9 ps, TNS -1087.2 ps
    reports: route shift SS: setup WNS 173.4 ps, TNS 0.0 ps, hold WNS -5.0 ps, TNS -10.2 ps
    reports: route shift FF: setup WNS 449.8 ps, TNS 0.0 ps, hold WNS -14.9 ps, TNS -1087.2 ps
    reports: route 63640 cells, 4191 clock buffers, 12711 hold cells, 98439 fill, cell area 10578 um2, 43.5% of the rows

The stage then stopped in its wire-length report (``dbWire getLength``
returns no number in this OpenROAD), after it had written ``final.odb``,
``final.def``, ``final.v`` and ``final.spef``. Make deleted ``route.odb``
as the target of a failed recipe. The cell line above was printed by the
stage's own counting code, run alone on ``final.odb``. The report now
counts only the router's violations.

.. list-table::
   :header-rows: 1

   * - figure
     - global route (grt)
     - repaired
     - routed, extracted
   * - setup WNS / TNS, func, SS
     - -65.4 ps / -4,588 ps
     - -10.2 ps / -49 ps
     - -13.7 ps / -168 ps
   * - hold WNS / TNS, FF
     - -23.0 ps / -1,874 ps
     - -18.1 ps / -2,705 ps
     - -14.9 ps / -1,087 ps
   * - overflow
     - 0
     - 0
     - 0
   * - router violations
     -
     -
     - 0

The worst setup path runs from an egress entry to the egress head register
(``u_egress.g_entry[19].entry[220]`` to ``u_egress.head_beat[230]``,
-13.4 ps), and the worst hold paths are the scan paths between egress
entries whose gated trees arrive apart, as in run top-r1.

The report of design rules lists 30 slew misses against the 320 ps limit.
The worst are four buffers of the ``scan_en`` tree (up to 1,296 ps) and
the ``scan_en`` and ``scan_mode`` ports themselves (407 ps and 334 ps).

Not done or not checked
-----------------------

- The routed repair stage (``flow/top/eco.tcl``, ``make top-eco``) ran on
  this database with 6 threads. On the extracted wires it added 997 cells
  and read setup +11.0 ps and hold +10.3 ps at SS and +5.0 ps at FF before
  legalization, and marked 2,009 nets to route again. Its detailed route
  had reached half of its first pass with 467 violations after 80 minutes
  and was stopped, so it wrote no database and the figures above stand.
- The slices are untimed here. Flat timing with the slices' final netlist
  and parasitics is the only timing across their boundary for this run.
- The keep-out check (``make keepout``) passes on this database, and the
  floorplan and scan check passes with 7 chains of the top traced (the
  tracer now walks through the hold repair's delay cells).
