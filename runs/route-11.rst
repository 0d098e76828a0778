=============================================================================
route-11: response registers at their pins, clock nets on M4 to M6
=============================================================================

The eleventh pass takes the top from synthesis in a checkout and build
folder of its own, on the slice-3 layout with its round (``signoff-13``),
whose build folder was copied in and given the stamps of the present
inputs, as for route-10. Synthesis, floorplan, placement, tree and global
route ran at commit ``5d23a9e``; the checkout then moved to ``04f44e5``,
whose only change to the top's stages is the repair round's script, for
the routing stage. Timing rests on the fakeram abstracts and is an
estimate.

1. Changes and their reasons
============================

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``f477725``
     - ``port_registers.tcl`` follows an output's cone of logic to its
       registers, at most six cells deep, nets of more than eight sinks
       left out
     - route-10's ``cl0_rsp_data[159]`` missed by 74.2 ps at global route
       from a response register in the band's middle
   * - ``4757af8``
     - ``rsp_valid`` loads from the count and ``rsp_ready`` through one
       gate
     - route-10's worst path at global route, ``cl0_rsp_ready`` into port
       0's ``rsp_valid`` through the count's sum, -93.8 ps
   * - ``5d23a9e``
     - clock nets on M4 to M6 in the global route
     - route-10's registers were clocked later after extraction than on
       M5's wire figure (``runs/route-10.rst``, section 4)
   * - ``04f44e5``
     - the repair round keeps the wires of threshold swaps
     - 568 of route-10's 942 resizes in the round were threshold swaps,
       each of which routed its nets again

2. Placement, tree and global route
===================================

``port_registers.tcl`` took 619 output pins through a cone of logic and
moved 5,248 cells to the band's edges, 2,080 of them registers (route-10:
1,791 and 928). The tree stage (22 minutes at 8 threads) put the slices'
mean 34.7 ps after the registers' mean (507.1 and 472.4 ps on M5's
figure). Setup repair left -64.5 ps on 46 endpoints, worst
``u_mesh_tx/mesh_out_flit[44]`` (route-10: -156.9 ps on 190); hold repair
inserted 9,991 buffers (8,901).

The router's own lines after five extra iterations, against route-10's,
are given in the following table.

.. list-table:: Global route overflow by layer
   :header-rows: 1

   * - Layer
     - Demand
     - Overflow
     - route-10
   * - M2
     - 455,077
     - 211
     - 14
   * - M3
     - 634,595
     - 68
     - 16
   * - M4
     - 612,966
     - 442
     - 65
   * - M5
     - 474,268
     - 138
     - 15
   * - M6
     - 378,440
     - 1,496
     - 325
   * - M7
     - 459,273
     - 49
     - 3
   * - Total
     - 3,014,619
     - 2,404
     - 438

The router found 2,383 clock nets, given M4 to M6; where their guides
lie was not checked. M5's demand rose by 74,442 against route-10. The wire length is 1.902 m (1.853 m).
Slew and capacitance repair found 667 slew and 5 capacitance violations
and inserted 783 buffers. The stage took 43 minutes at 8 threads.

``make leie_llc-report REPORT_STAGE=5_1_grt`` (placement parasitics, the
platform's clock wire figure) against route-10 is given in the following
table.

.. list-table:: After the global route
   :header-rows: 1

   * - Item
     - route-10
     - route-11
   * - setup at SS, WNS
     - -93.8 ps
     - -75.5 ps
   * - setup at SS, TNS
     - -1.2 ns
     - -1.7 ns
   * - hold, WNS
     - -6.8 ps
     - -14.4 ps
   * - cells (flops)
     - 67,477 (13,755)
     - 68,573 (13,755)
   * - SLVT share
     - 13.9%
     - 14.6%

The worst path runs from ``cl1_req_valid`` into port 1's ``req_ready``
flop: the input crosses a slice through four buffers and reaches
the port's logic at 1,309.0 ps, and the flop is clocked at 485.4 ps
against the input's reference at 563.3 ps. The next are the mesh
transmitter's flit registers (-63.7 ps, ``mesh_out_flit[44]``).
``rsp_valid`` no longer shows among the worst.

3. Detailed route and the round
===============================

The first attempt at the routing stage (10 threads) was ended by a stop
after the router's second pass. The second (9 threads, on a machine that
was also running the slice's build and the trials of route-12) ran the
router's eight passes in 2 hours 44 minutes. The following table gives
its violations after each pass against route-10's.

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
   * - route-11
     - 47,010
     - 20,436
     - 19,387
     - 6,977
     - 5,005
     - 4,235
     - 3,684
     - 3,451
   * - route-10
     - 41,591
     - 9,418
     - 7,897
     - 869
     - 479
     - 448
     - 419
     - 412

Of the 3,462 markers in the router's report after pass 7, 2,608 lie in
the window x = 200 to 240 um, y = 160 to 260 um around the first fill
buffer SRAM (its pin edge at x = 218.16 um), and 317 at the band's south
edge beside the centre channel (x = 140 to 160 um, y = 140 to 160 um);
801 are M6 shorts. The global route's overflow lay in the same window
(2,051 of the 2,215 units in its congestion report within 40 um of that
pin edge). The cause is read in ``runs/route-12.rst``, section 1.

The repair round (``route_eco.tcl``) read its own extraction: setup
-250.8 ps at SS and hold -83.9 ps (route-10: -173.9 and -70.4 ps), with
slew or capacitance violations. Slew repair inserted 202 buffers in 344
nets. Setup repair resized 1,850 cells, 1,158 of them by threshold only,
cloned 39, swapped pins on 83 and left -117.7 ps on 35 endpoints, worst
``u_slice_0/fb_data[204]``; hold repair inserted 5,138 buffers and
reached +9.1 ps against its margin of 15 ps. The round routed 11,620
nets again. Its router's first pass stood at 90,352 violations at 60%
and 121,096 at 80%, some 57 minutes after the round began (route-10's
round: 62,729 at 90% after 32 minutes). It was stopped there as not
converging, so that its threads could serve route-12.

4. Findings for the next pass
=============================

- Route-11 is worse than route-10 at each step after placement: overflow
  2,404 against 438, 3,451 router violations after eight passes against
  412, and setup -250.8 ps and hold -83.9 ps on the round's extraction
  against -173.9 and -70.4 ps. With clock nets on M4 to M6 the round's
  extraction read hold 13.5 ps worse than route-10's; the port
  registers' clock arrivals were not read. Which of the three changes
  of section 1 raised the overflow was not separated; the overflow lies
  where route-10's did (``runs/route-12.rst``, section 1).
- The round at the top touches too many nets (11,620 in route-11, 11,723
  in route-10) for its route to converge in a session: both times the
  router's first pass rose past the detailed route's own first pass. The
  round needs a layout whose extraction is near its aim, or fewer
  changes (hold buffers, 5,138 here, are most of them).

5. Not run
==========

- The round's route was stopped (section 3). Fill, the final stage, the
  GDS, sign-off and the own checks did not run on route-11, and no
  picture of it was taken.
