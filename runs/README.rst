====
Runs
====

Each run that decided something has a record beside this file. The
following table gives the figures of every run. Figures from placement rest
on the fakeram abstracts, which are typical-only, and are estimates.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``place-1``
     - ``212cbca``
     - ``leie_slice``
     - global and detailed placement
     - +10.8
     - 0
     - -4.0
     - not routed
     - not run
     - 22,217 (core)
   * - ``place-1``
     - ``212cbca``
     - ``leie_llc``
     - global and detailed placement
     - -449.6
     - -26,895
     - +1.3
     - not routed
     - not run
     - 113,033 (core)
   * - ``place-2``
     - ``14f2637``
     - ``leie_slice``
     - global and detailed placement
     - +10.8
     - 0
     - -4.0
     - not routed
     - not run
     - 22,217 (core)
   * - ``place-2``
     - ``14f2637``
     - ``leie_llc``
     - global and detailed placement
     - -16.3
     - -28
     - +5.1
     - not routed
     - not run
     - 113,033 (core)
   * - ``cts-1`` d
     - ``5542166``
     - ``leie_slice``
     - clock tree and repair
     - +0.8
     - 0
     - +10.0 (margin met)
     - not routed
     - not run
     - 22,217 (core)
   * - ``cts-2``
     - ``5542166``
     - ``leie_llc``
     - clock tree trials (latency only)
     - not repaired
     - 
     - 
     - not routed
     - not run
     - 113,033 (core)
   * - ``route-1``
     - ``99294ba``
     - ``leie_slice``
     - GDS, full sign-off (``signoff-1``)
     - -78.0
     - -2,859
     - -1.0
     - 0 (global route)
     - 0 (19,937 stock markers)
     - 22,217 (core), 5,628 cells
   * - ``route-1``
     - ``e3a3646``
     - ``leie_llc``
     - clock tree and setup repair; global route started
     - -48.9 (placement estimate)
     - -553
     - not repaired
     - not routed
     - not run
     - 113,033 (core)
   * - ``cts-3``
     - ``8efd2a2``
     - ``leie_llc``
     - clock tree trials (latency only)
     - not repaired
     - 
     - 
     - not routed
     - not run
     - 113,687 and 132,392 (die)
   * - ``route-2``
     - ``596480f``
     - ``leie_slice``
     - GDS, full sign-off (``signoff-5``)
     - -21.1
     - -130.9
     - -1.4
     - 0 (global route)
     - 0
     - 24,619 (die), 5,899 cells
   * - ``route-2`` a
     - ``8efd2a2``
     - ``leie_llc``
     - clock tree and setup repair; global route stopped with overflow
     - -23.2 (placement estimate)
     - 
     - not repaired
     - not converging
     - not run
     - 132,392 (die)
   * - ``route-2`` a2
     - ``8efd2a2`` with the pin and fill buffer changes of ``6f8623b``
     - ``leie_llc``
     - global route on the placement
     - not read
     - 
     - 
     - 216,799
     - not run
     - 132,392 (die)
   * - ``route-2`` b
     - ``596480f``
     - ``leie_llc``
     - clock tree and setup repair; global route stopped with overflow
     - -70.4 (placement estimate)
     - 
     - not repaired
     - 11,577 after 10 extra iterations
     - not run
     - 148,893 (die)
   * - ``route-3``
     - ``1613227``
     - ``leie_llc``
     - global route and slew repair; crossings over the slices moved to
       M7; detailed route running (two of 12 passes at landing)
     - -111.3 (placement estimate)
     - -1,534
     - -175.3 (not repaired)
     - 13,375 after 5 extra iterations, 12,594 of it over the slices
     - 11,447 router violations after two passes
     - 148,893 (die)
   * - ``route-4``
     - ``0b9e548``
     - ``leie_llc``
     - detailed route (four passes), final stage, GDS; sign-off run
       ``signoff-6``
     - -235 (SS, sign-off)
     - -60,900 (SS, sign-off)
     - -210 (SS, sign-off; not repaired)
     - 13,375 after 5 extra iterations (route-3's global route)
     - 1,376 router violations after four passes; 67 DRC markers, 104
       LVS shorts
     - 148,893 (die)
   * - ``route-5``
     - ``130a16e``
     - ``leie_llc``
     - detailed route (four passes), final stage, GDS; sign-off runs
       ``signoff-7`` (FAIL) and ``signoff-9`` (OPEN)
     - -345.3 (SS, sign-off); -175.6 at global route on placement
       parasitics
     - -101,500 (SS, sign-off)
     - -34.4 (SS), -29.9 (FF, sign-off)
     - 170,617 by the router's per-layer table after 5 extra iterations,
       143,505 of it on M7
     - 1,104 router violations after four passes; 93 DRC markers, 85
       LVS shorts
     - 148,893 (die)
   * - ``route-6``
     - ``1646896``
     - ``leie_llc``
     - detailed route (eight passes), final stage, GDS; sign-off run
       ``signoff-10``
     - -232.2 (SS, sign-off); -156.9 at global route on placement
       parasitics
     - -90,500 (SS, sign-off)
     - -26.3 (SS), -54.8 (FF, sign-off)
     - 191,305 by the router's per-layer table after 5 extra iterations,
       168,550 of it on M7
     - 2,407 router violations after eight passes; 296 DRC markers, 162 LVS
       shorts
     - 148,893 (die)
   * - ``route-7``
     - ``9d5c2cc``
     - ``leie_llc``
     - detailed route (eight passes), final stage, GDS; sign-off run
       ``signoff-11`` (OPEN)
     - -346.5 (SS, sign-off); -83.1 at global route on placement
       parasitics
     - -168,500 (SS, sign-off)
     - -54.6 (SS), -68.2 (FF, sign-off)
     - 191,733 by the router's per-layer table after 5 extra iterations,
       171,198 of it on M7
     - 2,011 router violations after eight passes; 190 DRC markers on the
       deck's sampled windows, 144 LVS shorts
     - 148,893 (die)
   * - ``route-8``
     - ``df5071b``
     - ``leie_llc``
     - synthesis to GDS on slice-3's layout; sign-off run ``signoff-14``
       (FAIL on two stale pending rows, open on seven checks)
     - -250.8 (SS, sign-off); -173.8 at global route on placement
       parasitics
     - -49,170 (SS, sign-off)
     - -15.7 (SS), -19.5 (FF, sign-off)
     - 173,501 by the router's per-layer table after 5 extra iterations,
       158,736 of it on M7
     - 1,256 router violations after eight passes; 128 DRC markers on the
       deck's sampled windows, 107 LVS shorts
     - 148,893 (die)
   * - ``slice-3``
     - ``2a8678a``
     - ``leie_slice``
     - detailed route (clean), final stage, GDS, views; sign-off runs
       ``signoff-12`` (FAIL on three rows no longer needed) and
       ``signoff-12b`` (slack, electrical and ir)
     - -15.3 (SS, sign-off); +40.5 at global route
     - -143.3 (SS, sign-off)
     - +11.8 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 24,619 (die), 57.5% utilization
   * - ``slice-3``, repair round
     - ``06ec848``
     - ``leie_slice``
     - repair round on slice-3's routed database (a trial outside
       ``make``), final stage, GDS, views; sign-off run ``signoff-13``
       (PASS, recorded)
     - +13.1 (SS, sign-off); +11.7 on the round's extraction
     - 0
     - +11.9 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 24,619 (die)
   * - ``slice-4``
     - ``73303d4``
     - ``leie_slice``
     - synthesis to GDS and views by ``make``, the repair round in the
       routing stage; sign-off run ``signoff-15`` (FAIL on slack)
     - -1.3 (SS, sign-off); +14.7 on the round's extraction
     - -2.0 (SS, sign-off)
     - +11.8 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 24,619 (die), 57.5% utilization
   * - ``slice-5``
     - ``776b80f``
     - ``leie_slice``
     - synthesis to GDS and views by ``make``, the round aiming 30 ps past
       the setup limit; sign-off run ``signoff-17`` (FAIL on slack)
     - -4.6 (SS, sign-off); +31.5 on the round's extraction
     - -4.6 (SS, sign-off)
     - +11.9 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 24,619 (die)
   * - ``s5r2``
     - ``776b80f``, round of ``bef3ebe`` (stop at zero slack)
     - ``leie_slice``
     - a second repair round on slice-5's routed database in a session of
       its own, every net routed again, fill, final stage; sign-off run
       ``signoff-19`` (FAIL on slack)
     - -0.2 (SS, sign-off); +6.1 on the round's extraction (+1.7 before)
     - -0.2 (SS, sign-off)
     - +13.3 on the round's extraction
     - 0
     - 0 router violations after the fourth pass; DRC and LVS pass
     - 24,619 (die)
   * - ``slice-6``
     - ``8e720b9``
     - ``leie_slice``
     - synthesis to GDS and views by ``make``, the round repeating until
       its extraction reads half its aim (two rounds, 12 and 7 nets);
       sign-off runs ``signoff-20`` (FAIL only on a pending row with
       nothing under it) and ``signoff-21`` (PASS, at ``84623cc``)
     - +13.1 (SS, sign-off); -9.0, +1.7 and +19.4 on the rounds'
       extractions
     - 0
     - +11.9 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 24,619 (die), 57.5% utilization
   * - ``route-8r``
     - ``df5071b``, round of ``f445159``
     - ``leie_llc``
     - the repair round on route-8's detailed route in a session of its
       own; its route stopped in the eleventh pass
     - -211.4 on the round's extraction after repair (-238.1 before)
     - not run
     - +15.0 on the round's extraction (-45.1 before)
     - not run
     - 2,401 router violations after ten passes
     - 148,893 (die)
   * - ``ir-t1``, ``ir-t2b``, ``ir-t3``
     - ``5da9534`` (t3)
     - ``leie_llc``
     - route-8's database with its grid rebuilt, sign-off's ir check alone
     - not run
     - not run
     - not run
     - not routed
     - IR drop 1.27/1.33%, 1.24/1.17%, 1.07/1.04% (VDD/VSS)
     - 148,893 (die)
   * - ``grt-test``
     - ``9787885``
     - ``leie_llc``
     - the global-route stage on route-9's tree database, with M8 at no
       capacity above M7 and the channels at 30%
     - not reported
     - not reported
     - not reported
     - 1,083 by the router's per-layer table after 5 extra iterations, 24
       of it on M7; 1.885 m of wire
     - not run
     - 148,893 (die)
   * - ``route-10``
     - ``e71fa0a``
     - ``leie_llc``
     - synthesis to GDS on slice-3's layout; the repair round stopped in
       its route, fill and the final stage on the detailed route without
       it; sign-off run ``signoff-18`` (FAIL)
     - -179.2 (SS, sign-off); -93.8 at global route
     - -55,240 (SS, sign-off)
     - -77.0 (SS, sign-off), -75.7 (FF)
     - 438 by the router's per-layer table after 5 extra iterations, 3 of
       it on M7
     - 412 router violations after eight passes; 445 in sign-off's routing
       check, 441 at the first fill buffer SRAM's pin edge; 80 LVS shorts
     - 148,893 (die)
   * - ``route-11``
     - ``5d23a9e`` to global route, ``04f44e5`` from the detailed route
     - ``leie_llc``
     - synthesis to the repair round's route on slice-3's layout; the
       round's route stopped in its first pass (121,096 at 80%) as not
       converging; no final stage or sign-off
     - -250.8 (SS, the round's own extraction), -117.7 after its setup
       repair; -272.8 at global route on its parasitics (-75.5 on
       placement parasitics)
     - -1,713 (global route, placement parasitics)
     - -83.9 (the round's extraction), +9.1 after its hold repair
     - 2,404 by the router's per-layer table after 5 extra iterations,
       1,496 of it on M6 and 49 on M7; 1.902 m of wire
     - 3,451 router violations after eight passes, 2,608 of the report's
       3,462 around the first fill buffer SRAM
     - 148,893 (die)
   * - ``route-12 a``
     - ``8e720b9`` with the trial's change
     - ``leie_llc``
     - floorplan to global route on route-11's synthesis; fill buffer
       pair with its pins facing a 43.2 um channel, and the transition
       limit
     - -330.8 at global route on its parasitics; -146.0 after the tree
     - not read
     - not read
     - 8,489, 3,916 of it on M6
     - not run
     - 148,893 (die)
   * - ``route-12 b``
     - ``8e720b9`` with the trial's change (committed as ``d29dc65``)
     - ``leie_llc``
     - floorplan to global route on route-11's synthesis; the transition
       limit in the flow SDC
     - -122.4 at global route on its parasitics; -156.9 after the tree
     - -18,659 (global route, its parasitics)
     - -74.7 (global route, its parasitics)
     - 2,066, 1,342 of it on M6
     - not run
     - 148,893 (die)
   * - ``route-12 c``
     - ``8e720b9`` with the trial's change
     - ``leie_llc``
     - floorplan to global route on route-11's synthesis; fill buffer
       macros one above the other, pins west; stopped after the global
       route
     - -139.7 after the tree (placement parasitics)
     - not read
     - not read
     - 148,629, 61,193 of it on M6
     - not run
     - 148,893 (die)
   * - ``slice-7``
     - ``fec9583``
     - ``leie_slice``
     - synthesis to GDS and views by ``make`` at 6 threads on a new
       machine, slice-6's inputs; sign-off run ``signoff-22`` (PASS, 28
       checks)
     - +13.1 (SS, sign-off); -9.0, +1.7 and +19.4 on the rounds'
       extractions, as slice-6
     - 0
     - +11.9 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 24,619 (die)
   * - ``route-13 t0``
     - ``fec9583``
     - ``leie_llc``
     - synthesis to global route on slice-7's global-route views
     - -99.1 at global route on its parasitics; -91.6 after the tree
     - not read
     - +10.0 after the tree (7,943 hold buffers)
     - 1,936, 1,238 of it on M6
     - not run
     - 148,893 (die)
   * - ``route-13 d``
     - ``fec9583`` with the trial's change
     - ``leie_llc``
     - floorplan to global route on t0's synthesis; fill buffer macros
       both pins west, one low and one high; stopped after the global
       route
     - not read
     - not read
     - +10.0 after the tree (7,775 hold buffers)
     - 18,574, 9,865 of it on M6
     - not run
     - 148,893 (die)
   * - ``route-13 t1``
     - ``f9f925b``
     - ``leie_llc``
     - tree to global route on t0's placement; scan chains reordered
       leaf by leaf
     - -110.9 at global route on its parasitics; -91.5 after the tree
     - -7,697 (global route, its parasitics)
     - +10.0 after the tree (3,114 hold buffers); -33.5 at global route
     - 1,632, 861 of it on M6
     - not run
     - 148,893 (die)
   * - ``route-13 t2``
     - ``f9f925b`` with the delay cells set
     - ``leie_llc``
     - tree to global route on t0's placement; t1 and the delay cells in
       the hold pass
     - -123.6 at global route on its parasitics; -91.5 after the tree
     - not read
     - +10.0 after the tree (1,985 hold buffers)
     - 1,387
     - not run
     - 148,893 (die)
   * - ``route-13 e``
     - ``bc6b565`` with the trial's change (committed as ``3c980bf``)
     - ``leie_llc``
     - floorplan to global route on t0's synthesis; t1's reorder and the
       fill buffer macros in one column at the band's east end
     - -84.5 at global route on its parasitics; -42.3 after the tree
     - not read
     - +10.0 after the tree (3,445 hold buffers)
     - 293, 32 of it on M6, 252 from one port net
     - not run
     - 148,893 (die)
   * - ``route-13``
     - ``3c980bf``
     - ``leie_llc``
     - synthesis to detailed route by ``make`` on slice-7's layout and
       final views; repair round's route running
     - -157.7 on the round's extraction; -109.3 at global route on its
       parasitics; -52.8 after the tree
     - -3,087 (global route, its parasitics)
     - -32.5 on the round's extraction (1,575 hold buffers in the
       round); +10.0 after the tree (2,748 hold buffers)
     - 553, 507 of it from two port nets
     - 24 router violations after eight passes
     - 148,893 (die)
   * - ``slice-8``
     - ``6e2dac7``
     - ``leie_slice``
     - synthesis to GDS and views by ``make`` at 12 threads on the RTL of
       ``c90bd1b``; sign-off run ``signoff-23`` (PASS, 27 checks)
     - +20.5 (SS, sign-off); -26.5, +5.1 and +20.6 on the rounds'
       extractions
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 24,619 (die)
   * - ``route-14``
     - ``6e2dac7``
     - ``leie_llc``
     - synthesis to detailed route by ``make`` on slice-8; repair
       round's route not converging (6,767 after eight passes)
     - -161.3 on the round's extraction, +11.4 after its repair;
       -141.8 at global route on its parasitics
     - not read
     - -29.5 on the round's extraction (1,633 hold buffers in the
       round); 2,012 hold buffers after the tree
     - 63, 52 of it on M6
     - 39 router violations after eight passes
     - 148,893 (die)
   * - ``route-15``
     - ``6dcde7c``
     - ``leie_llc``
     - synthesis to ``6_final.gds`` by ``make`` on slice-8; repair
       round's route ended at 440 violations
     - -147.4 on the round's extraction, +15.3 after its repair;
       -99.5 at global route on its parasitics
     - not read
     - -7.4 on the round's extraction (46 hold buffers in the round);
       hold repaired at global route (1,869 endpoints)
     - 310, 258 of it on M3
     - 440 router violations after the round's fifteen passes
     - 148,893 (die)
   * - ``slice-8`` again (``route-16``)
     - ``d1cbe9e``
     - ``leie_slice``
     - synthesis to GDS and views by ``make`` at 12 threads from an empty
       build folder; sign-off run ``signoff-24`` (PASS, 28 checks)
     - +20.5 (SS, sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 24,619 (die)
   * - ``route-16``
     - ``d1cbe9e``
     - ``leie_llc``
     - synthesis to the repair round's route by ``make`` on that slice;
       the round's route stopped after pass 16 of 30
     - -161.3 on the round's extraction, +15.0 after its repair
     - not read
     - -5.2 on the round's extraction (36 hold buffers in the round);
       hold repaired at global route (2,268 endpoints)
     - 63
     - 82 router violations after eight passes; 366 after the round's
       sixteenth
     - 148,893 (die)
   * - ``r16-dontuse`` (trial)
     - ``048ab10``
     - ``leie_llc``
     - the repair round alone on route-16's routed database, the flow's
       cells not to use set again; stopped in its route's third pass
       (DRT-1231 handler, mended in ``900bfa4``), then run again on
       ``900bfa4`` to the route's pass 30
     - -161.3 on the round's extraction, +5.3 after its repair
     - not read
     - -5.2 on the round's extraction (34 hold buffers)
     - not run
     - 17,175 and 1,715 after the round's first two passes; 1,576
       at the end of the second run
     - 148,893 (die)
   * - ``r17-levels`` (trial)
     - ``d915e10``
     - ``leie_llc``
     - placement to the repair round's route, port registers over sixteen
       depths, from route-16's floorplan on route-16's slice views
       (``runs/route-17.rst``)
     - -185.9 on the round's extraction, +2.3 after its repair
     - not read
     - -6.4 on the round's extraction (70 hold buffers)
     - 819, 723 of it in three M7 columns over slice 3
     - 28 router violations after eight passes; 30 after the round's
       thirty
     - 148,893 (die)
   * - ``r17-routeall`` (trial)
     - ``d915e10``
     - ``leie_llc``
     - the repair round alone on r17-levels' routed database, every
       net's wires cleared after its global route; stopped after pass 15
     - -185.9 on the round's extraction, +2.3 after its repair
     - not read
     - -6.4 on the round's extraction (70 hold buffers)
     - not run
     - 10 or 11 from pass 9 to pass 15
     - 148,893 (die)
   * - ``slice-9`` (``route-17``)
     - ``0164054``
     - ``leie_slice``
     - routing stage to GDS and views by ``make`` at 8 threads, synthesis
       to global route from route-16's folder; sign-off run
       ``signoff-25`` (PASS, 28 checks)
     - +16.3 (SS, sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 24,619 (die)
   * - ``route-17``
     - ``d915e10``
     - ``leie_llc``
     - synthesis to ``6_final.gds`` by ``make`` on slice-9; no sign-off
       run
     - -160.8 on the round's extraction, -35.0 after its repair
     - not read
     - -17.1 on the round's extraction (82 hold buffers in the round)
     - 564, 260 of it on M5 and 255 on M7
     - 17 router violations after eight passes; 29 after the round's
       thirty
     - 148,893 (die)
   * - ``slice-10`` (``route-18``)
     - ``5efebd6``
     - ``leie_slice``
     - synthesis to GDS and views by ``make`` at 12 threads from an empty
       build folder; no sign-off run
     - not read
     - not read
     - not read
     - not read
     - ``make metal-rules``: no M1 to M3 gap under 18 nm, no M4 to M6
       bend over the whole GDS
     - 24,619 (die)
   * - ``route-18``
     - ``dd2768e``
     - ``leie_llc``
     - synthesis to the repair round's route by ``make`` at 12 threads
       on slice-10, with the slices' edge strips obstructed (72 strips);
       ended by the session's end in the round's route, not resumed
     - not read
     - not read
     - not read
     - 564, 260 of it on M5 and 255 on M7
     - 94 router violations after eight passes, 49 of them shorts with
       the strip obstructions; the round at 722 when recorded
     - 148,893 (die)
   * - ``route-19``
     - ``8027c00``
     - ``leie_llc``
     - global route to GDS by ``make`` at 13 threads on slice-10, from
       route-18's tree stage, with guides over the slices moved to free
       rows; running when recorded
     - not read
     - not read
     - not read
     - 564, 260 of it on M5 and 255 on M7 (the stage's route before the
       move, as in route-18)
     - not read
     - 148,893 (die)
   * - ``route-9``
     - ``5da9534``
     - ``leie_llc``
     - synthesis to global route on slice-3's layout; detailed route
       stopped in its third pass (57,421 and 18,072 after two)
     - -198.8 at global route on placement parasitics
     - -15,983 (global route)
     - -18.2 (global route)
     - 178,762 by the router's per-layer table after 5 extra iterations,
       162,379 of it on M7
     - not run
     - 148,893 (die)

The function runs are given in the following table.

.. list-table:: Function runs
   :header-rows: 1

   * - Run
     - Commit
     - Check
     - Result
   * - ``bench-1``
     - ``09dcca8``
     - bench, top
     - 9 of 10 runs, 102.4 bytes per cycle
   * - ``bench-2``
     - ``fe1c97e``
     - bench, top
     - 10 of 10 runs, 128 bytes per cycle, hit latency 9
   * - ``mutants-1``
     - ``a8dde43``
     - mutants, top
     - 19 of 30 caught
   * - ``mutants-2``
     - ``c479984``
     - mutants, top
     - 27 of 30 and 18 of 20 caught
   * - ``mutants-3``
     - ``8a4d24d``
     - bench and mutants, top
     - all runs pass, 27 of 30 and 18 of 20 caught
   * - ``cov llc-2``
     - ``7d86509``
     - coverage, top and slice
     - lines 100%, branches 99.8% (top); 100% and 99.7% (slice)
   * - ``cex final-1``
     - ``f4dd63c``
     - bench, mutants and coverage, top
     - 12 of 12 runs pass, 27 of 30 and 18 of 20 caught, coverage unchanged
   * - ``signoff-1``
     - ``a3ee024``
     - bench, gatesim and mutants, slice
     - 12 runs pass through the top at every slice, gate-level runs pass,
       24 of 30 and 15 of 20 caught (the slice's own draw)
   * - ``mutfix slice-1``, ``llc-1``
     - ``f4cd2c3``
     - bench, coverage and mutants, slice and top
     - 12 runs pass; slice 27 of 30 and 15 of 20, top 27 of 30 and 18 of
       20 caught; coverage unchanged
   * - ``mutants-4``
     - ``7db9b3d``, ``5e2d144``
     - bench, coverage and mutants, top and slice
     - 12 runs pass; top 27 of 30 and 18 of 20, slice 27 of 30 and 17 of
       20 caught; lines 100%, branches 99.83% (top) and 99.74% (slice)
   * - ``mutants-5``, ``mutants-6``
     - ``5bf0a84``, ``a308238``
     - bench, coverage and mutants, top
     - 15 of 15 items pass; 26 of 30 and 18 of 20 caught, then 27 of 30
       and 18 of 20 with the qualifiers' reset check; lines 100%,
       branches 99.83%
   * - ``cov-queue``, ``mutants-7``
     - ``809e275``
     - bench, coverage and mutants, top
     - 15 of 15 items pass, 6,015 cycles; lines 100%, branches 99.83%;
       27 of 30 and 18 of 20 caught, no survivor in the request queue
   * - ``cov-response``, ``mutants-8``
     - ``80e5eae``
     - bench, coverage and mutants, top
     - 15 of 15 items pass, 6,015 cycles; lines 100%, branches 99.83%;
       27 of 30 and 18 of 20 caught, no survivor in the response buffer;
       a probe with entry 1's qualifier reset changed passed the bench,
       since those bits reach the pins only while ``rsp_valid`` is low,
       which the interface leaves open
   * - ``verify-rsp-valid``
     - ``4757af8``
     - bench, coverage and mutants, top; equivalence of the port with
       its parent
     - 15 of 15 items pass, 6,015 cycles; lines 100%, branches 99.83%;
       27 of 30 and 18 of 20 caught (no mutant on the changed line). The
       old and new ``leie_cluster_port`` side by side from reset, every
       output equal: proved by SymbiYosys (abc pdr, and k-induction at
       depth 12), with ``rsp_valid == (response_count != 0)`` and a count
       below 3 asserted; two wrong versions of the line fail at steps 7
       and 9. Reset-free states, as after a scan shift, are outside the
       proof
   * - ``fn-1``
     - ``c90bd1b``
     - bench, coverage and mutants, both levels (``runs/held-1.rst``)
     - 15 of 15 items pass at each level, 6,015 cycles; top lines 100%,
       branches 99.84%, 27 of 30 and 18 of 20 caught; slice 100% and
       99.76%, 26 of 30 and 16 of 20
   * - ``fn-2``
     - ``c463df0``
     - bench, coverage and mutants, both levels, with ``held_writeback``
     - 15 of 15 items pass at each level, 6,015 cycles; top as ``fn-1``;
       slice 100% and 99.76%, 27 of 30 and 16 of 20
