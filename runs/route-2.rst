===========================================================
route-2: slice at the 56% outline, top band sized for wires
===========================================================

The second full pass. The slice was rebuilt from synthesis at the recorded
outline for 56% (commits ``8efd2a2`` to ``596480f``) and signed off
(``signoff run signoff/leie_slice.toml``, runs ``signoff-2`` to
``signoff-5``, see 1.2). The top went through three floorplans in this pass. Timing,
power and IR drop rest on the fakeram abstracts and are estimates.

1. Slice
========

The slice's flow changes of this pass, each with the figure of route-1
that called for it:

- outline 167.616 x 146.88 um, for 56% at route-1's routed cell area;
- clock pin fixed at the middle of the band edge (it was 40 um from the
  west corner, and the top's branch to the four pins took 315 ps);
- repair before detailed routing aims 40 ps past the period
  (``SETUP_SLACK_MARGIN``), since route-1 lost 78.5 ps from the global
  route estimate to sign-off;
- slew and capacitance repair keep 20% margin (134 slew misses in
  route-1);
- threshold swaps on the routed database (``flow/scripts/vt_swap.tcl``).

The stages are given in the following table.

.. list-table:: Slice stages
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to placement
     - utilization 52.9% at placement (``check_floorplan``)
     - 10 min
   * - clock tree and repair
     - registers' mean 301.7 ps at SS, SRAM clock pins 341.4 ps (no delay
       buffer needed, 40 ps after the mean)
     - 8 min
   * - global route and repair
     - no overflow (M2 39%, M3 45%, M4 to M6 19 to 26%), setup +36.1 ps
       against a 40 ps aim, 247 hold buffers
     - 10 min
   * - detailed route
     - 0 violations after the last pass (14,993 after the first)
     - 91 min
   * - repair round on the routed database
     - stopped: see 1.1
     - 
   * - threshold swaps
     - setup -15.7 to +16.6 ps, hold +1.1 to +3.4 ps on its own
       extraction, 193 cells swapped
     - 5 min

1.1 Repair round on the routed database
---------------------------------------

``flow/scripts/route_repair.tcl`` read setup -15.7 ps, hold +1.1 ps and 25
slew misses, repaired them (25 buffers on 23 slew nets, 11 cells resized
for setup, 203 hold buffers) and destroyed the wires of the 902 nets it
touched. Its detailed route then stood at 753,652 violations halfway
through the first pass, at 20 GB::

    route_repair: 902 nets to route again
        Completing 50% with 753652 violations.

It was stopped. The round now runs only with ``ROUTE_REPAIR=1``; the
cause of the violations was not found. The threshold swaps took its place:
they change no wire, since a cell's flavors share outline and pins.

1.2 Sign-off
------------

Four full runs were made on the slice in this pass. ``signoff-2`` ran on
the detailed route as the flow wrote it. ``signoff-3`` and ``signoff-4``
ran after the threshold swaps, with and without flops among the swapped
cells, and both failed ``lvs`` with the same 12 M2 wires missing from the
GDS beside SDFHx1 flops::

    fail gds/wires: 12 wires, vias or pins of the database are missing from
    the GDS: on M2 at 50.736 1.737 um, on M2 at 80.934 7.443 um, ...

The unswapped database, read and written back in a session of its own and
taken through the final stage again, passed ``lvs`` (``signoff run
--only lvs``), so the swaps are off (``VT_SWAP=1`` runs them).
``signoff-5`` ran on that database and is the pass's result for the
slice: 24 checks pass and four stay open.

.. list-table:: Slice sign-off (signoff-2 figures; signoff-5 on the same layout)
   :header-rows: 1

   * - Check
     - Figure
   * - slack (open)
     - setup -21.1 ps at SS, 15 of 13,343 endpoints, -130.9 ps in all;
       hold -1.4 ps at FF on one scan input (route-1: -78.0 ps and -1.0 ps)
   * - electrical (open)
     - 5 pins over the 320 ps slew limit at SS, worst 327.6 ps; 6 at FF,
       worst 321.8 ps (route-1: 134, worst 407 ps)
   * - ir (open)
     - 0.517% on VDD and 0.499% on VSS against 0.4%, at the SRAM clock
       buffer of data macro 0 (45.576, 141.21), 5 um inside the core
   * - record (open)
     - no row in ``runs/signoff.csv`` until the level passes
   * - clocks
     - latency 311 ps at SS, skew 97 ps, port skew 37 ps, clock slew 28 ps
       (the same in signoff-5)
   * - drc, lvs, routing
     - 0 router violations, 20,677 markers of the rules that stock blocks
       break too, LVS clean on the traced metal
   * - power
     - 55.6 mW on the workload, 48.6 mW of it in the SRAMs
   * - size
     - 45,138 placed cells, 5,899 um2 of cells, 412 mm of wire

The project's own checks on the routed slice netlist: the scan shift of 4
chains of 1,552 flops passes (``scripts/scan_shift.sh``), the four-state
reset simulation passes (13 control outputs known from the first cycle
after reset), the utilization is 57.2% against 56% +/- 2 and the SLVT share
9.8% (``make utilization``, ``make slvt-share``, with the top's tree
database of trial b standing in for the unrouted top).

The IR hotspot did not move with the buffer: the drop is the clock
buffer's own current at that point of the grid, not the outermost row.

2. Top
======

The top was taken to global routing three times in this pass, each on the
slice's views from its tree stage (``4_cts``), through the flow's own
steps. None reached detailed routing with the stock global router. The
clock tree figures are in ``cts-3.rst``. The following table gives the
trials.

.. list-table:: Top trials
   :header-rows: 1

   * - Trial
     - Floorplan
     - After the tree (SS, placement parasitics)
     - Global route
   * - a
     - band 77.76 um, fill buffer pins facing each other, ports 0 and 1 on
       120 um of the south edge
     - registers' mean 472.6 ps, slice pins 307.5 ps, setup -23.2 ps
       (tenth of 829 endpoints repaired)
     - overflow after 5 extra iterations, worst at the fill buffer macros'
       shared pin channel and at the port pins on the south and north
       edges; stopped
   * - a2
     - as a, fill buffer pins outward, ports 0 and 1 on 110 um each side
       of the channel
     - not built (global route on the placement)
     - 216,799 after 10 extra iterations, demand 51% of the derated
       resources (M2 60,217, M3 71,604, M4 40,156, M5 23,953, M6 16,907,
       M7 3,962)
   * - b
     - band 116.64 um, 0.10 of M4 to M7 kept back in place of 0.25,
       4.32 um margins at the south and north edges, die 355.32 x 419.04 um
     - registers' mean 516.6 ps, slice pins 364.4 ps, setup -70.4 ps
     - 13,055 after 5 extra iterations, 11,577 after 10; stopped at 13

A band of 116.64 um with a row pair of margin (between a2 and b) moved the
overflow out of the band: at the fifth extra iteration 32,032 of 33,370
were in gcells without capacity, over the slices and along the die edges.
The margins of trial b gave the port pins room to step aside, but the
vertical overflow over the slices stayed. The global router puts the
vertical runs over a slice on M3 and M5, which the slice's obstruction
covers, and leaves M7 mostly free. In trial b's guides the runs over
slice 0 were::

    M3 128 boxes, M5 122 boxes, M7 40 boxes

A guide of ``cl0_rsp_data[5]`` runs on M5 from the pin at the die edge to
y = 152 um, across the slice. Four trials in sessions of their own on
trial b's tree database showed the following.

- A region adjustment of 1.0 on M2 to M6 over each slice: 117 M5 boxes
  over slice 0, overflow unchanged in kind.
- The top's M7 straps removed: M7 demand fell from 213,859 to 126,681 and
  M5's overflow rose from 74,682 to 135,473; the straps are not the cause.
- The alternative global router (``global_route -use_cugr``): 1 minute 15
  seconds, no M3 or M5 box over slice 0 and 289 on M7, a total wire
  overflow of 68,161 by its own count; the flow's repair after global
  routing then stopped (RSZ-0074, no tree from the global routes).

- Global-route reductions of 0.6 on M3 and M5 everywhere: M7's share
  over slice 0 rose (M3 130, M5 75, M7 89 boxes), M7's own overflow rose
  to 120,519 with no extra iteration; no gain.

The cause, a layer assignment that ignores the obstruction, is that of
the router's known behaviour with guides under obstructed layers; no
setting here has removed it. A detailed route from the alternative
router's guides, without the repair after global routing, was started at
the end of the pass (trial b3, see below).

Trial b3 takes trial b's tree database through the alternative global
router without the repair after it (``GLOBAL_ROUTE_ARGS = -use_cugr
-allow_congestion -verbose``, ``SKIP_INCREMENTAL_REPAIR = 1``) into
detailed routing, capped at 20 passes. The alternative router reported
68,161 of wire overflow by its own count and 1,794,521 um of wire. These
settings are a trial, run through the flow's steps with the settings on
the command line, and are not in the flow's files. At landing its detailed route was still in its first
pass, at 60% with 50,228 violations after about 50 minutes on 8 threads,
which points to several hours for the first passes alone.

3. Findings for the next pass
=============================

.. list-table:: Findings
   :header-rows: 1

   * - Finding
     - Change
   * - the top's wires over the slices are assigned to layers under the
       slices' obstructions by the global router
     - the outcome of trial b3; if it does not route, ports 0 and 1 and
       the mesh pins moved to where they reach the band without crossing
       a slice, or slices that leave M6 to the top over their inner half
   * - the slices' registers come about 667 ps after the clock port
     - a buffer in the channel for the port's 147 um climb (the channel
       has no rows), and the slice's own tree, 226 to 379 ps in its view
   * - the slice's last setup, hold and slew misses after routing
     - an ECO that reroutes only what it touches; the repair round's
       route and the threshold swaps both failed here (sections 1.1 and
       1.2)
   * - IR drop at one SRAM clock buffer
     - a smaller buffer there, or a denser grid beside the data macros
