=============================================================================
route-10: the global router sees M7 over the slices
=============================================================================

The tenth pass takes the top from synthesis at commit ``e71fa0a`` in a
checkout and build folder of its own, on the slice-3 layout with its round
(``signoff-13``), whose build folder was copied in and given the stamps of
the present inputs so that ``make`` would not build the slice again. Under
those inputs ``make`` builds slice-5 instead, which misses setup by 4.6 ps
(``runs/slice-5.rst``), so the top stands on the signed-off slice and not
on what its own commit would build. It holds every change
of ``runs/route-9.rst`` and the response buffer (``80e5eae``), the global
router's layers and channel capacity (``9787885``, ``e71fa0a``) and the
clock branches' overshoot rule (``0a8a6b9``). ``make leie_llc-grt
FLOW_CORES=10`` ran to the global route and ``make leie_llc-route
FLOW_CORES=12`` through the detailed route into the repair round, which was
stopped (section 4). The final stage and sign-off ran on the detailed
route without the round. Timing rests on the fakeram abstracts and is
an estimate.

1. Placement and clock tree
===========================

The moves took 1,791 cells to the band's edges, 928 of them registers
(route-9: 3,040 and 1,344). The response data registers are no longer
among them: they reach their pins through the response buffer's
multiplexer, and ``port_registers.tcl`` follows buffers and inverters only.
The tree stage (22 minutes) built 1,983 leaves; the SRAMs' branch stopped
at nine delay buffers, 453.4 ps against the 456.9 ps aimed at, where
route-9's tenth buffer had overshot by 19.6 ps. Setup repair worked on
1,308 endpoints and left -156.9 ps on 190, TNS -3.6 ns (route-9: -200.4 ps
on 611, TNS -22.0 ns); hold repair inserted 8,901 buffers (9,780).

2. Global route
===============

The router's own lines after five extra iterations, against route-9's::

    Layer         Resource        Demand    Total Overflow (route-9)
    M2             1254968        463973        14      (88)
    M3             1478343        637559        16   (3,717)
    M4             1402059        645187        65     (283)
    M5             1270541        399826        15  (11,598)
    M6             1028933        383153       325     (697)
    M7             2291546        417043         3 (162,379)
    M8                   0             0         0
    Total          8726390       2946741       438 (178,762)

The following picture shows route-10's global-route database (``make
leie_llc-image REPORT_STAGE=5_1_grt``): registers red, other cells blue,
the four slices and the two fill buffer SRAMs grey, port pins orange.

.. image:: leie_llc_route-10_grt.png
   :width: 420

The wire length is 1.853 m (route-9: 1.955 m). The slew and capacitance
repair found 485 slew violations (route-9: 1,004) and inserted 630 buffers,
and ``grt_post.tcl`` moved 5 guides over the slices to M7 (route-9: 54).
The stage took 25.5 minutes.

``make leie_llc-report REPORT_STAGE=5_1_grt`` (placement parasitics, the
platform's clock wire figure) against route-8 and route-9:

.. list-table:: After the global route
   :header-rows: 1

   * - Item
     - route-8
     - route-9
     - route-10
   * - setup at SS, WNS
     - -173.8 ps
     - -198.8 ps
     - -93.8 ps
   * - setup at SS, TNS
     - -22.1 ns
     - -16.0 ns
     - -1.2 ns
   * - hold, WNS
     - -18.1 ps
     - -18.2 ps
     - -6.8 ps
   * - cells (flops)
     - 63,089 (12,679)
     - 69,965 (13,743)
     - 67,477 (13,755)
   * - SLVT share
     - 14.2%
     - 16.7%
     - 13.9%

The worst path runs from ``cl0_rsp_ready`` into port 0's ``rsp_valid``
flop. The input reaches the port's logic through four wire buffers (1,228.8
ps), and the flop, which drives its pin and so stands at the band's edge,
is clocked at 438.3 ps against the reference register's 522.9 ps. The next
are ``cl0_rsp_data[159]`` at its pin (-74.2 ps), from a response data
register that no longer stands below its pin, and the enables of the mesh
receiver's flit gates (-62.3 ps).

3. Findings for the next pass
=============================

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
   * - the response data registers are not moved to the band's edge below
       their pins, and ``cl0_rsp_data[159]`` misses by 74.2 ps
     - ``port_registers.tcl`` to follow the response buffer's multiplexer
       to both entries
   * - ``rsp_valid`` stands at the band's edge, clocked 85 ps before the
       reference register, and ``cl0_rsp_ready`` reaches it 93.8 ps late
     - not decided
   * - the mesh receiver's flit gate enables miss by 62.3 ps
     - not decided

4. Detailed route and the round
===============================

The routing stage (12 threads, in a fresh session, the stop having ended
the first attempt) ran the router's eight passes in 86 minutes. The
following table gives its violations after each pass.

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - route-10
     - 41,591
     - 9,418
     - 7,897
     - 869
     - 479
     - 448
     - 419
     - 412

The repair round (``route_eco.tcl``) then read its own extraction: setup
-173.9 ps at SS, ``u_fill_buffer/fb_data[35]`` into slice 2, and hold
-70.4 ps at FF, slice 1's response data into the response skids. Setup
repair resized 942 cells (568 of them by threshold only), cloned 38 and
left -101.1 ps on 28 endpoints; hold repair inserted 5,349 buffers and
reached +15.0 ps. The round routed 11,723 nets again, and its router's
first pass stood at 62,729 violations at 90% after 32 minutes. It was
stopped there, so that its threads could serve route-11 and this run's
sign-off. Its database before the round (``5_2_route_eco_before.odb``,
the detailed route's) took fill and the final stage, with the GDS, at 4
threads.

The hold misses come from the clock arrivals after extraction. The
top's registers are clocked through the tree of ``clock_tree.tcl``, built
and balanced on M5's wire figure, where their mean at SS was 476.9 ps. In
sign-off's extraction (section 5) the mean is 520.7 ps and the port
registers at the band's edges reach 597.2 ps
(``u_mesh_tx/mesh_out_flit[130]``), so that inputs with no minimum delay
reach them too early; on the round's extraction at FF the response skids
are clocked at 407.8 ps against slice 1's launch from its clock pin at
136.6 ps and a view clock-to-output of 213.5 ps. In the global route's
guide file, the guides of 506 clock nets found by name (the tree's own
buffers and gated clocks; script not kept, and not every clock net) lay
mostly on M2 to M5 (5,318, 4,436, 8,275 and 6,245 um against 899 um on
M6), and M2 and M3 have about twice M5's resistance.
Commit ``5d23a9e`` keeps clock nets on M4 to M6 in the global route.
Commit ``04f44e5`` keeps the wires of threshold swaps in the round.

5. Sign-off
===========

``signoff run signoff/leie_llc.toml -j 4`` (run ``signoff-18``) ran from
the checkout of ``e71fa0a`` on the final layout without the round, with
slice-3's sign-off (``signoff-13``) under it. The following table sets it
against route-8's ``signoff-14``.

.. list-table:: Sign-off at the top, route-10 against route-8
   :header-rows: 1

   * - Check
     - signoff-14 (route-8, with no round)
     - signoff-18 (route-10, without its round)
   * - slack, setup
     - -250.8 ps at SS on 604 of 29,736 endpoints, TNS -49.2 ns; -113.4
       ps at TT (109); -40.8 ps at FF (11)
     - -179.2 ps at SS on 1,141 of 32,162 endpoints, TNS -55.2 ns; TT
       and FF pass
   * - slack, output setup
     - -149.8 ps at SS on 32
     - -101.9 ps at SS on 18 (``cl2_rsp_data[151]`` from port 2's read
       pointer)
   * - slack, hold
     - -15.7 ps at SS (67), -15.9 ps at TT (72), -19.5 ps at FF (106)
     - -77.0 ps at SS (998), -75.9 ps at TT (1,547), -75.7 ps at FF
       (2,165), worst ``cl1_req_be[7]`` into port 1's request queue
   * - clocks, port skew (50 ps from the mean)
     - passes
     - 76.5 ps at SS on 549 of 3,722 port registers
       (``u_mesh_tx/mesh_out_flit[130]`` at 597.2 ps, mean 520.7 ps),
       69.5 ps at TT, 66.6 ps at FF
   * - clocks, clock pin slew (60 ps at TT)
     - passes
     - 66.4 ps on 4 pins (``u_mesh_rx/arrival_data[84]``)
   * - electrical, slew (320 ps)
     - 421 pins at SS, worst 973.2 ps
     - 180 pins at SS, 53 at TT, 51 at FF, worst 490.8 ps at port 2's
       response entry data[188]
   * - routing
     - 32 of 36 items fail, 1,256 router violations
     - 29 of 33 items fail, 445 violations in sign-off's check, 441 of
       them at the first fill buffer SRAM's pin edge (x = 210 to 225 um)
   * - lvs
     - 107 shorts, one joining VDD and VSS
     - 80 shorts, none joining VDD and VSS
   * - ir
     - 1.99% VDD, 1.85% VSS
     - passes (the grid of commit ``5da9534``)
   * - drc
     - 128 markers on 12 rules
     - ended by a stop after 156 of its 303 windows; no verdict
   * - equiv, crossings, grid, bench, coverage, gatesim, power, sdc and
       the rest
     - pass
     - pass

Slack, routing, LVS and electrical stay open under their pending rows. The
IR row no longer had a miss under it, which ``ir`` reports as a failure;
the row is removed. Port skew and clock pin slew fail without a pending
row. The remaining routing violations lie at the pin edge of the first
fill buffer SRAM, whose some 520 pins on M4 face the band's middle; the
second, whose pins face the east margin, has none.

The following picture shows the final layout (``make leie_llc-image
REPORT_STAGE=6_final``): registers red, other cells and fill blue, the
slices and the fill buffer SRAMs grey, the rows cleared in front of the
SRAMs' pin edges white, port pins orange.

.. image:: leie_llc_route-10.png
   :width: 420

6. Own checks
=============

The project's own checks ran from the same checkout on the routed netlists
and parasitics of both levels (slice-3 under route-10 without its round).
The following table sets them against route-8.

.. list-table:: Own checks, route-10 against route-8
   :header-rows: 1

   * - Check
     - route-8
     - route-10
   * - ``make clock-tree``, insertion at SS
     - 580.9 ps (a fill buffer SRAM's clock pin)
     - 610.5 ps (a response skid register), FAIL
   * - ``make clock-tree``, port register skew at SS
     - 88.5 ps
     - 141.8 ps, FAIL
   * - ``make clock-tree``, FF
     - 363.4 ps, 48.3 ps, PASS
     - 414.1 ps, 108.2 ps, FAIL
   * - ``make utilization``
     - slice 57.5%, band rows 27.8%
     - slice 57.5%, band rows 30.4%
   * - ``make slvt-share``
     - top 14.2% (63,089 cells), block 10.7%
     - top 13.9% (67,477 cells), block 10.7% (251,525 cells)
   * - ``make flat-timing``, func at SS
     - setup -270.2 ps, hold -4.5 ps
     - setup -375.0 ps (``u_fill_buffer/fb_data[35]`` into slice 2's
       fill staging check), hold -70.7 ps (``cl1_req_be[7]``)
   * - ``make flat-timing``, func at FF
     - setup -46.0 ps, hold -19.5 ps
     - setup +53.4 ps, hold -80.3 ps
   * - ``make flat-timing``, shift at SS
     - setup +5,121.8 ps, hold +7.1 ps
     - setup +5,304.6 ps, hold -67.0 ps
   * - ``make scan-shift``
     - PASS, 16 chains (37,511 flops)
     - PASS, 16 chains (38,587 flops)
   * - ``make reset-sim``
     - PASS, 16 control outputs known in cycles 0 to 199
     - PASS, the same

Flat timing reads 196 ps more setup miss than the top's sign-off on
``fb_data[35]``: the slice's view gives the pin a setup time, and flat the
path runs on through the slice to its fill staging registers, with a
slew at the pin that the round's extraction read as 1,182 ps.

7. Findings for the next pass
=============================

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
   * - the top's registers are clocked later after extraction than on M5's
       wire figure, most of all at the band's edges (port skew 76.5 ps,
       insertion 610.5 ps), and inputs miss hold by 77.0 ps
     - clock nets on M4 to M6 (``5d23a9e``, route-11)
   * - the repair round's hold buffers (5,349) and rerouted nets (11,723)
       put its router's first pass at 62,729 violations
     - threshold swaps keep their wires (``04f44e5``); the clock layers
       should take most of the hold misses away
   * - 441 of sign-off's 445 routing violations lie at the pin edge of the
       first fill buffer SRAM, whose pins face the band's middle: 158 M6
       shorts, 130 end-of-line violations on M4 to M6 and 42 cut spacings, at
       x = 218 to 221 um (the edge and just over the macro) in two groups
       at y = 180 to 200 um and 220 to 240 um
     - not decided
   * - ``fb_data[35]`` reaches slice 2 at a slew of 1,182 ps behind a
       buffer that drives 102.9 fF
     - not decided

8. Not run
==========

- The repair round's route was stopped in its first pass; no layout
  holds the round.
- The deck check of ``signoff-18`` was ended by a stop (the session's end)
  after 156 of its 303 windows had written their results; it has no
  verdict, and the windows' results were not counted against sign-off's
  rules.
