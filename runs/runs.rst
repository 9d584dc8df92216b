Runs
====

Each run is recorded in its own file where it decided something. Times are
at SS (0.63 V, 100 C) in functional mode, with placement parasitics and
ideal clocks unless the record says otherwise. Areas are standard-cell area
without taps and macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - record
   * - slice-p1
     - slice
     - placement, two scan chains
     - +3.0 ps
     - 0
     - -7.1 ps
     - 22 (trial route)
     - not routed
     - 3,870 um2
     - slice-p2.rst
   * - slice-p2
     - slice
     - placement
     - +2.6 ps
     - 0
     - -7.0 ps
     - not routed
     - not routed
     - 3,806 um2
     - slice-p2.rst
   * - top-s1
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 7,501 um2
     - top-s1.rst
   * - top-p1
     - top
     - placement on a stand-in slice abstract
     - not kept
     -
     -
     -
     -
     -
     - top-p2.rst
   * - top-p2
     - top
     - placement
     - +109.0 ps
     - 0
     - -10.5 ps
     - not routed
     - not routed
     - 8,952 um2
     - top-p2.rst
   * - bench-m1
     - top
     - mutants, 25 of 30 and 13 of 20
     -
     -
     -
     -
     -
     -
     - bench-m2.rst
   * - bench-m2
     - top
     - mutants, 27 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
     - bench-m2.rst
   * - bench-m3
     - slice
     - mutants, 27 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
     - bench-m2.rst
   * - bench-m4
     - both
     - core reset checks; mutants 27 of 30 and 19 of 20 at each level
     -
     -
     -
     -
     -
     -
     - bench-m4.rst
   * - top-c1
     - top
     - clock tree, setup and hold repair
     - -44.3 ps
     - -630 ps
     - -5.2 ps (FF)
     -
     -
     -
     - top-g1.rst
   * - top-g1
     - top
     - global route
     - -55.0 ps
     -
     - -18.8 ps (FF)
     - 0
     - not routed
     -
     - top-g1.rst
   * - top-c2
     - top
     - clock tree after the egress enable change
     - +2.3 ps
     - 0
     - -6.1 ps (FF)
     -
     -
     -
     - top-r1.rst
   * - top-g2
     - top
     - global route
     - -74.7 ps
     - -5,264 ps
     - -24.1 ps (FF)
     - 0
     - not routed
     -
     - top-r1.rst
   * - top-r1
     - top
     - repair on global routes; detailed route stopped unfinished
     - -11.4 ps
     - -227 ps
     - -6.7 ps (FF)
     - 0
     - not reached
     -
     - top-r1.rst
   * - slice-c1
     - slice
     - clock tree, setup and hold repair
     - -2.1 ps
     - -2.1 ps
     - +6.4 ps (SS), -1.4 ps (FF)
     -
     -
     - 4,373 um2
     - slice-c1.rst
   * - slice-r1
     - slice
     - global route, stopped after 1,095 s without a result
     -
     -
     -
     - not reached
     - not routed
     -
     - slice-c1.rst
   * - slice-r2
     - slice
     - repair on global routes, stopped in the second global route
     - -5.4 ps (repaired, first routes)
     - -15,871 ps
     - -68.8 ps
     - 0 (first route)
     - not routed
     -
     - slice-r3.rst
   * - top-r2
     - top
     - detailed route, slices untimed
     - -13.7 ps
     - -168 ps
     - -14.9 ps (FF)
     - 0
     - 0 (router)
     - 10,578 um2
     - top-r2.rst
   * - slice-r3
     - slice
     - detailed route, stopped after 22 iterations
     - -247.4 ps (second global route)
     - -18,151 ps
     - -127.9 ps
     - 0
     - 585 (router, stalled)
     -
     - slice-r3.rst
   * - slice-r4
     - slice
     - detailed route bounded to five iterations, extracted
     - -300.1 ps
     - -48,116 ps
     - -92.5 ps (FF)
     - 0
     - 3,498 (router)
     - 4,425 um2
     - slice-r3.rst
   * - signoff-slice-1
     - slice
     - full sign-off run, FAIL
     - -298.6 ps
     -
     - -96.0 ps (FF)
     -
     - 264 (deck), 141 shorts (LVS)
     - 4,425 um2
     - signoff.rst
   * - cov-top, cov-slice
     - both
     - sign-off coverage check, lines and branches 99.6% and 99.2% (top), 100% (slice)
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - flat-1
     - both
     - flat timing at SS and FF, top-r2 with slice-r4
     - -380.0 ps
     - -316,930 ps
     - -331.5 ps (SS)
     -
     -
     -
     - signoff.rst
   * - signoff-top-1
     - top
     - full sign-off run, FAIL
     - -295.5 ps
     -
     - -369.0 ps (SS)
     - 0
     - 227 (deck), 1 short (LVS)
     - 10,578 um2
     - signoff.rst
   * - slice-r5
     - slice
     - rows at 52%, routed, repaired on the extracted wires, routed again
     - -82.9 ps
     - -1,057 ps
     - -5.4 ps (FF)
     - 0
     - 0 (router)
     - 4,490 um2
     - slice-r5.rst
   * - slice-r6
     - slice
     - as slice-r5, taps with the floorplan's halo
     - -165.1 ps
     - -13,219 ps
     - +0.9 ps (FF)
     - 0
     - 0 (router)
     - 4,494 um2
     - slice-r5.rst
   * - top-r3
     - top
     - routed and extracted on the views of slice-r6
     - -132.8 ps
     - -4,386 ps
     - -31.8 ps (SS)
     - 0
     - 0 (router)
     - 11,259 um2
     - top-r3.rst
   * - signoff-slice-4
     - slice
     - full sign-off run of slice-r6, OPEN (slack, electrical)
     - -163.5 ps
     -
     - +0.9 ps (FF)
     - 0
     - 0
     - 4,494 um2
     - signoff.rst
   * - signoff-top-2
     - top
     - full sign-off run of top-r3, FAIL
     - -131.2 ps
     -
     - -31.8 ps (SS)
     - 0
     - 1 (M3.S.6)
     - 11,259 um2
     - signoff.rst
   * - flat-2
     - both
     - flat timing at SS and FF, top-r3 with slice-r6
     - -487.5 ps
     - -105,912 ps
     - -88.5 ps (SS)
     -
     -
     -
     - signoff.rst
   * - flat-3
     - both
     - flat timing at SS and FF, top-r13 after its mend stage with slice-r16
     - +27.7 ps
     - 0
     - -76.5 ps (SS, egress head register); -0.2 ps (SS) and -4.0 ps (FF) across slice edges
     -
     -
     -
     - signoff.rst

   * - slice-r7
     - slice
     - trials of the repair stage on slice-r6's routed wires, changed nets routed only
     - -257.7 ps (trial A)
     -
     - -0.3 ps (FF)
     -
     - 3,114 (router, trial A)
     -
     - slice-r7.rst
   * - ir-1
     - both
     - IR check at the workload's power on slice-r6 and top-r3, slice fed at the top's vias
     -
     -
     -
     -
     -
     -
     - ir-1.rst
   * - kit-eco-1
     - slice
     - kit-update ECO on a stand-in copy of slice-r6 with planted barred cells, two rounds
     - -44.7 ps
     - -200.9 ps
     - +5.0 ps (FF)
     -
     - 0 (router)
     -
     - kit-eco-1.rst
   * - slice-r8
     - slice
     - current RTL, write gates on the SRAM leaves, routed; repair's new route stopped
     - -221.6 ps (routed, before repair)
     - -12,250 ps
     - -175.0 ps (SS)
     - 0
     - 0 (router); 15,400 in the stopped new route
     - 4,929 um2
     - slice-r8.rst
   * - top-r4
     - top
     - closure trials on copies of top-r3: scan ports cut in functional mode, scan_en trunk, slice hold derate, routed repair to its route
     - -38.0 ps (scan paths gone); +16.1 ps after repair, before its route
     -
     - -51.6 ps (SS, derated views)
     -
     - 5,283 (router, stopped after one pass)
     -
     - top-r4.rst
   * - top-r5
     - top
     - closure flow on the current top RTL and the slice-r6 views, routed, routed repair, GDS
     - -13.1 ps routed (sign-off); -121.4 ps after the repair's route
     - -8,412 ps (after repair)
     - -29.4 ps (SS, routed); -4.7 ps (SS, after repair)
     - 0
     - 0 (router)
     - 11,541 um2 (routed)
     - top-r5.rst
   * - slice-r9
     - slice
     - slice-r8's tree on resistance-aware global routes, routed, repaired with a route of every net from fresh guides, GDS, views, sign-off run signoff-slice-5
     - -81.3 ps routed; -100.3 ps after repair (sign-off)
     - -2,161 ps routed; -824 ps after repair
     - -39.2 ps (FF, routed); -29.3 ps (FF, after repair, sign-off)
     - 0
     - 1 (router), 1 in sign-off
     - 4,961 um2
     - slice-r9.rst
   * - top-r6
     - top
     - resistance-aware global routes on views of slice-r9's route; stopped in the repair stage
     - -15.8 ps after the first global route
     - -114.6 ps
     - -47.7 ps (SS, global route)
     - 87 after repair
     - not routed
     - 9,098 um2 (placed)
     - top-r6.rst
   * - slice-r10
     - slice
     - slice-r9's placement, write gates climbing the register tree, routed, repaired with a second round on the fresh global routes, GDS, views, sign-off runs signoff-slice-6 and signoff-slice-7
     - -42.5 ps routed; -47.5 ps after repair
     - -313.9 ps routed; -109.0 ps after repair
     - -24.6 ps (FF, routed); 0.0 ps (FF, after repair)
     - 0
     - 4 (router), 1 after repair
     - 4,963 um2
     - slice-r10.rst
   * - top-r7
     - top
     - spine's last two M5 strap pairs left out and horizontal layers derated 15%, on views of slice-r9's repaired slice; stopped in the repair stage
     - -9.2 ps after the first global route
     - -88.3 ps
     - -50.8 ps (SS, global route)
     - 175 after repair
     - not routed
     - 9,094 um2 (placed)
     - top-r7.rst
   * - top-r8
     - top
     - trial on interim slice views (floorplan abstract, timing from the slice's tree stage); constraints read before the repair stage's global routes, modes read with the scan-port cuts taken off; detailed route stopped after its first pass
     - -21.6 ps after the first global route; -7.6 ps after repair
     - -189.0 ps; -25.1 ps after repair
     - -23.1 ps (SS, global route); -3.0 ps (FF, after repair)
     - 0 after repair
     - not routed
     - 9,094 um2 (placed)
     - top-r8.rst
   * - slice-r11
     - slice
     - built by make from synthesis; repeaters on wires over 80 um at the global route and in the routed repair; GDS, views, sign-off run signoff-slice-8
     - -80.8 ps routed; -5.6 ps after repair
     - -250.4 ps routed; -5.6 ps after repair
     - -21.3 ps (FF, routed); -4.1 ps (FF, after repair)
     - 0
     - 3 (router), 1 after repair
     - 5,098 um2
     - slice-r11.rst
   * - top-r9
     - top
     - on slice-r11's views and the mended flow; stopped in the repair stage's hold repair
     - -8.8 ps after the first global route; +10.5 ps after setup repair
     - -52.2 ps
     - -54.9 ps (SS, global route)
     - 0 (first global route)
     - not routed
     - 9,103 um2 (placed)
     - top-r9.rst
   * - top-r10
     - top
     - top-r9 continued on slice-r11's views: repair stage, detailed route; the second global route has no overflow; the route, run twice, was stopped in its fourteenth and seventh passes
     - +2.2 ps after repair
     - 0.0 ps after repair
     - -11.9 ps (FF, after repair)
     - 0
     - 13 (router, fourteenth pass, stopped)
     - 9,103 um2 (placed)
     - top-r10.rst
   * - slice-r12
     - slice
     - built by make from synthesis; slew repair with scan_en free; new patch stage after the routed repair, with a route of the changed nets only
     - -58.5 ps routed; -6.2 ps after the routed repair; +34.2 ps after the patch
     - 0.0 ps after the patch
     - -1.3 ps (FF, after the patch)
     - 0
     - 3 (router), 2 after the routed repair, 13 after the patch
     - 5,118 um2
     - slice-r12.rst
   * - kit-eco-2
     - slice
     - kit-update ECO's first round on slice-r12 as the frozen slice; second round, GDS and sign-off not run
     - +16.6 ps
     - 0.0 ps
     - +4.9 ps (FF)
     -
     - 6 (router)
     - 5,122 um2
     - kit-eco-2.rst
   * - slice-r13
     - slice
     - patch stage again on slice-r12's routed repair, with midway buffers on slew loads and rerouting of the nets near the router's violations
     - +34.0 ps before the patch's route
     - 0.0 ps
     - +5.0 ps (FF, before the patch's route)
     -
     - 15 after the first route; 663 in the first neighbour round when stopped
     -
     - slice-r13.rst
   * - slice-r14
     - slice
     - patch stage with every guided net routed again on its kept guides, on slice-r12's routed repair; no sign-off
     - +29.6 ps after the patch
     - 0.0 ps
     - -1.8 ps (FF, one endpoint)
     -
     - 0 (router)
     - 5,118 um2
     - slice-r14.rst
   * - slice-r15
     - slice
     - mend stage on slice-r14's patch: a delay cell before the one hold miss and one buffer for the slew loads, with a route of their nets alone
     - +29.6 ps
     - 0.0 ps
     - +4.2 ps (FF), +17.9 ps (SS)
     -
     - 0 (router)
     - 5,118 um2
     - slice-r15.rst
   * - kit-eco-3
     - slice
     - kit-update ECO, both rounds, GDS and views on slice-r15 as the frozen slice; sign-off run signoff-slice-eco-1 FAIL on 5 slew pins at SS (326.5 ps) and the missing record
     - +10.4 ps
     - 0.0 ps
     - +5.0 ps (FF)
     -
     - 0 (router)
     - 5,122 um2
     - kit-eco-3.rst
   * - top-r11
     - top
     - the top again from its floorplan on slice-r15's views; repair stage, detailed route capped at six passes, routed to 2 violations; its routed repair's route stopped on DRT-1231 at five untouched flops and did not converge
     - -44.7 ps routed (-9.9 ps after repair)
     - -4.0 ns routed
     - -11.2 ps (FF, routed)
     - 0
     - 2 (router)
     - 9,106 um2 (placed)
     - top-r11.rst
   * - kit-eco-4
     - slice
     - kit-update ECO on slice-r15 with slew drivers sized up; sign-off run signoff-slice-eco-2 FAIL on four nets of the resized flop left without wires
     - +10.6 ps
     - 0.0 ps
     - +5.0 ps (FF)
     -
     - 0 (router); 4 nets open
     - 5,122 um2
     - kit-eco-4.rst
   * - kit-eco-5
     - slice
     - kit-update ECO on slice-r15 with bare nets routed and open nets checked; first round wired every net, 4 router shorts left after two violation rounds; second round and sign-off not run
     - +10.9 ps
     - 0.0 ps
     - +5.0 ps (FF)
     -
     - 4 (router)
     - 5,122 um2
     - kit-eco-5.rst
   * - slice-r16
     - slice
     - the slice by make from synthesis in an empty build folder on the constraints with the clock gates' test enables held at 0 in shift mode, at slice-r15's thread counts; repeats slice-r15 figure for figure; sign-off run signoff-slice-13 SIGNOFF PASS
     - +29.6 ps
     - 0.0 ps
     - +4.2 ps (FF), +17.9 ps (SS)
     -
     - 0 (router)
     - 5,118 um2
     - slice-r16.rst
   * - top-r12
     - top
     - the top from synthesis on the current RTL and slice-r16's views, to global route only; the egress outputs gated with the synchronized core reset miss setup by up to 71 ps after the tree; shift-mode constraint check clean
     - -32.4 ps (global route), -69.4 ps (tree)
     - -2.7 ns (global route)
     - -63.3 ps (SS, global route)
     - 0
     - not routed
     - 9,183 um2 (placed)
     - top-r12.rst
   * - top-r13
     - top
     - the top from synthesis on the egress port register's RTL and slice-r16's views; repair stage, detailed route to its pass limit (7 violations), routed repair with every net routed again on its guide to 0 violations and 0 slew pins, then the mend stage (323 port buffers, one delay cell resized, 158 hold cells) with every net routed again to 0 violations
     - +40.8 ps after the mend stage (-44.9 ps after the routed repair, -34.8 ps routed, -12.6 ps after repair)
     - 0 after the mend stage (-90.9 ps after the routed repair)
     - +1.3 ps (FF, after the mend stage; -13.2 ps after the routed repair)
     - 0
     - 0 (router)
     - 11,736 um2 (routed, before the routed repair)
     - top-r13.rst
   * - top-r14
     - top
     - the top from synthesis on the RTL in which the fabric reset clears the record of broadcast sends, and slice-r16's views; repair stage, detailed route to its pass limit (7 violations); routed repair stopped in its route at 15 violations after seven passes
     - -2.8 ps routed (-0.2 ps after repair); shift mode -21.6 ps routed
     - -3.2 ps routed
     - -11.2 ps (FF, routed)
     - 0
     - 7 (router)
     - 11,791 um2 (routed)
     - top-r14.rst
