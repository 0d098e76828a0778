=================================================
route-3: the top's wires over the slices on M7
=================================================

The third pass takes the top from its floorplan of route-2 (trial b) to
detailed routing. The slice is unchanged from route-2 (``596480f``); the
top reads its views from the routed slice (``6_final``). Timing, power and
IR drop rest on the fakeram abstracts and are estimates.

1. Global route over the slices
===============================

In route-2 the global router put the vertical runs of the port and mesh
wires over a slice on M3 and M5, where the slice's abstract obstructs every
layer up to M6, and left M7 mostly free. Trials on route-2 trial b's tree
database (``4_cts``), each global route without extra iterations unless
stated, gave the following.

.. list-table:: Global route trials on trial b's tree database
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - g1
     - none
     - M3 overflow 76,691, M5 127,979, M7 69,591; the guide of
       ``cl0_rsp_data[5]`` runs on M5 from the pin to y = 152 um
   * - g2
     - routing blockages over each slice's outline on M2 to M6
     - M3 6,706, M5 20,370, M7 247,195; the same guide runs on M7
   * - h1
     - blockages of the abstract's own obstruction rectangles, which stop
       about 0.5 um short of the outline
     - the guide is back on M5
   * - g5
     - g2 with extra iterations
     - 13,479 after 5, 12,951 after 10; 12,151 of the 13,479 were vertical
       over the slices, in gcells without capacity
   * - p1
     - blockages on the outline on M1 to M6 (``grt_pre.tcl``), pins at
       least 3 tracks apart
     - 13,923 after 5
   * - p2
     - as p1, guides written after 5 extra iterations
     - 165 nets keep guides on M3 or M5 inside a slice (some 18,000 um),
       against 76,000 um of M7 over the slices
   * - c1
     - g2's blockages with the alternative router (``-use_cugr``)
     - 57,383 overflow by its own count, 20,501 nets with overflow

The guides show each crossing as one segment on one layer from the die
edge into the band. The likely cause, which was not traced in the
router's code, is that the layer of such a segment is chosen for its whole
length, so that where M7 is short at any point the whole segment goes
lower, over the slice as well. Blockages make the slices' layers count as
full and cut the M3 and M5 overflow from 204,670 to 27,076, but about a
fifth of the guide length over the slices stays on M3 and M5 (p2).

The top's global route stage now does three things.

- ``flow/leie_llc/grt_pre.tcl`` places routing blockages over each slice's
  outline on the layers that its abstract obstructs.
- The router stops after five extra iterations and writes its database
  with the overflow reported (``-allow_congestion``), since the overflow
  over the slices barely moves with more.
- ``flow/leie_llc/grt_post.tcl`` moves the part of every M3 or M5 guide
  that lies over a slice to M7, with a guide stack at each end down to the
  layer it came from, and removes the blockages before the database is
  written, so that the detailed router sees the slices as their abstract
  gives them. On a global route of trial b's database with these
  blockages and no extra iterations it moved 718 guides of 468 nets in 17
  seconds, and left 571 horizontal guides over
  the slices, which it cannot move (no horizontal layer above M6 is for
  signals).

The pin placer had packed up to 78 port pins into 10 um of the south edge.
The top's pins are now at least three tracks apart
(``PLACE_PINS_ARGS``). Trial p1 shows no gain in overflow from it, and it is
kept because it spreads the crossings over more M7 tracks.

2. Clock branches to the slices
===============================

The four slices were clocked from one trunk buffer at the top of the
channel, whose net reached all four slices' pin buffers, some 400 um of
wire by a Steiner estimate. In a timing report on trial b's tree database
the far end came 167 ps after the trunk. Each slice
now has a branch buffer of its own beside the trunk, and a repeater every
100 um on the way to its pin buffer (``LEIE_CLOCK_BRANCH_GROUPS``,
``LEIE_CLOCK_REPEAT``). The slices' clock pins came at 343.9 ps at the
latest, against 364.4 ps in trial b; the midpoint of the shortest and
longest clock paths in the slice's routed view is 245.2 ps. The top's
registers' mean is 513.8 ps. These figures are the midpoints of the rise
and fall arrivals at SS on placement parasitics, taken on the tree
database with the sign-off command's own SDC helper (``clock_arrival``).

3. The top's run
================

The top was built from synthesis with the slice's routed views. Its
floorplan check passes (62 of 62, ``make leie_llc-check``). The stages are
given in the following table.

.. list-table:: Top stages
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to placement
     - floorplan check 62 of 62
     - 15 min
   * - clock tree and repair
     - registers 420.3 to 620.2 ps, mean 513.8 ps, slices' clock pins
       253.5 ps (south) to 343.9 ps (north) at SS; setup -60.1 ps after the worst tenth
       was repaired (988 failing endpoints)
     - 9 min
   * - global route and repair
     - 13,375 overflow in the router's congestion report, 12,594 of it
       vertical over the slices in gcells without capacity (its per-layer
       table sums 163,028 over the layers, M7 133,385); 537 nets repaired
       for slew and capacitance; 106 guides of 103 nets moved to M7 over
       the slices, 75 horizontal guides over the slices left; setup -111.3
       ps, hold -175.3 ps on placement parasitics (``make leie_llc-report
       REPORT_STAGE=5_1_grt``)
     - 29 min

The global route stage ran three times. In the first, the flow's
incremental route after the slew repair took the router's defaults of 50
extra iterations with no overflow allowed, and was still iterating after
15 minutes; it was stopped, since it would have stopped the stage at its
end. The incremental routes now get one extra iteration and keep the
overflow. The second ran all its repairs and stopped at its last
parasitics estimate::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

A trial on trial b's database showed that the antenna repair, which finds
no diode to insert, clears the global routes. The top's stage now leaves
it out, and leaves out the setup repair, which in that run had worked for
630 seconds with the worst slack still at -78.0 ps. The third run is the
one in the table.

The top's netlist from global routing, with the slice's routed netlist,
passes the scan shift (16 chains of 2,344 flops, 37,507 flops in all, 228
seconds) and the four-state reset simulation (16 control outputs known in
cycles 0 to 199 after 8 reset cycles). Both are to be run again on the
routed netlist.

4. Detailed route
=================

The top's detailed route runs on 14 threads, capped at 12 passes
(``ROUTE_SETTINGS_leie_llc`` in ``flow/flow.mk``). Its first pass took 60
minutes and ended with 62,236 violations, against 14,993 for the slice's
first pass. The following table gives them by kind and layer, as the
router reports them.

.. list-table:: Violations after the first pass
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Vias
   * - end-of-line keep-out
     - 9,864
     - 1,926
     - 3,278
     - 1,272
     - 1,586
     - 3,798
     - 
   * - short
     - 3,281
     - 1,432
     - 2,331
     - 1,150
     - 3,257
     - 1,858
     - 997
   * - metal spacing
     - 947
     - 2,646
     - 2,126
     - 765
     - 279
     - 1,466
     - 
   * - end of line
     - 1,968
     - 554
     - 637
     - 233
     - 65
     - 821
     - 
   * - cut spacing
     - 
     - 
     - 
     - 
     - 
     - 
     - 6,386
   * - recheck
     - 2,955
     - 2,348
     - 1,227
     - 482
     - 199
     - 47
     - 29 (M1)

The router's wire after the first pass is 1,513,455 um, 152,583 um of it
on M7. The second pass took 87 minutes and left 11,447 violations
(slice: 2,577 after 32 minutes). At landing the third pass was running;
the slice's passes after its second took 17, 10 and then a few minutes
each.

5. Findings for the next pass
=============================

.. list-table:: Findings
   :header-rows: 1

   * - Finding
     - Change
   * - the global router still leaves 12,594 of overflow over the slices,
       and about a fifth of the guide length over the slices on M3 or M5
       until ``grt_post.tcl`` moves it
     - the crossings as wires of their own before global routing: each
       port pin's M7 run over its slice is fixed by the floorplan, so it
       can be drawn there and left out of the router's problem
   * - the top's registers come at 514 ps on average and the latest at
       620 ps, with delay buffers that the tree builder adds to balance
       the gated subtrees
     - a trunk of the top's own along the band, with the clock gates at
       its taps, in place of the builder's tree above the gates
   * - the north slices' clock pins come 90 ps after the south ones
       (343.9 against 253.5 ps), the height of the band
     - the slices' branches start at the band's middle rather than at the
       channel's top
   * - hold is not repaired at the top (-175.3 ps on placement
       parasitics)
     - hold repair once the registers and the slices are balanced
   * - the detailed route's first pass took 60 minutes with 62,236
       violations
     - less wire in the band's centre, and the crossings drawn first
