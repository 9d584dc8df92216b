Top on the routed slice's views, run top-r3
===========================================

The top was rebuilt from its floorplan on the views of the slice of run
slice-r6 (``make top-gds``, 8 threads up to the clock tree, 14 from there),
so that the paths into the slices are timed and the tree is balanced to
the slices' internal latency. The slice is 5.8 um wider than in run
top-r2, so the die is 439.34 x 394.47 um, with channels of 5.83 um.

Changes since top-r2
--------------------

- The ``scan_en`` tree gets a buffer at the port, where the port had
  driven two trunk buffers across the die (1,296 ps of slew at SS in
  sign-off run signoff-top-1). 66 input ports that meet logic get a
  buffer beside their pin.
- The tree stage delays any slice whose registers are more than 20 ps
  early of the spine's registers, a tree buffer at a time in front of its
  clock pin. The slice's SS view gives 397.4 ps of latency (its
  ``max_clock_tree_path``)::

      cts: u_slice5/core_clk at 415.4 ps SS, 273.5 ps FF, its registers -26.5 ps from the spine's mean at SS
      cts: round 1, 4 slices delayed by a buffer
      cts: slices up to 19.1 ps off the spine's registers, with 397.4 ps of slice latency

  A first attempt stopped there, since the slices' arrivals were read
  before the timing was brought up to date after the edit.

Results
-------

::

    repair: global route, func SS: setup WNS -136.0 ps, TNS -10562.1 ps, hold WNS -29.6 ps, TNS -1884.1 ps
    repair: after hold repair, func SS: setup WNS -6.7 ps, TNS -6.7 ps, hold WNS 5.0 ps, TNS 0.0 ps
    route: 0 router violations
    reports: route func SS: setup WNS -132.8 ps, TNS -4386.3 ps, hold WNS -31.8 ps, TNS -1200.8 ps
    reports: route func FF: setup WNS 98.9 ps, TNS 0.0 ps, hold WNS -9.4 ps, TNS -215.2 ps
    reports: route 72929 cells, 4199 clock buffers, 21275 hold cells, 98424 fill, cell area 11259 um2, 44.7% of the rows

The router's violations fell 27,878, 3,801, 2,687, 110, 9, 1, 1 and 0
(56 minutes on 14 threads). Stage times were 343 s (place), 489 s (tree),
154 s (global route), 606 s (repair) and 3,345 s (route).

The worst setup endpoint in functional mode is ``u_slice3/scan_in[1]``
(-132.8 ps). The slice's timing view keeps a setup arc on its scan inputs,
which the top's functional mode does not switch off, although
``scan_en`` is held low there. The next are the update engine's command
queue for slice 4 (-38.0 ps). Hold misses by 31.8 ps at SS.

Not done or not checked
-----------------------

- No repair ran on the routed top; ``make top-eco`` was not run on this
  database.
- The scan inputs' functional setup arcs from the slice view were not
  given an exception.
