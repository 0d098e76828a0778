=========================================
route-14: the top on slice-8
=========================================

Route-14 is the top built by ``make leie_llc-final FLOW_CORES=12`` from
synthesis, in a checkout of commit ``6e2dac7`` whose build folder held
slice-8's build (copied in, its stamps rewritten for the checkout's path
and its databases touched in stage order, so that ``make`` took them as
built). The top's RTL and flow are route-13's; only the slices' RTL and
layout changed. Timing rests on the fakeram abstracts and is an estimate.

1. Stages
=========

Synthesis to placement took 9 minutes, the tree 8, global route 25 and
the detailed route's eight passes 47.
The following table compares the stages with route-13's. The global
route is shown in ``runs/leie_llc_route-14_grt.png`` (``make
leie_llc-image REPORT_STAGE=5_1_grt``).

.. list-table:: Route-14 against route-13
   :header-rows: 1

   * - Figure
     - route-13
     - route-14
   * - hold buffers after the tree
     - 2,748
     - 2,012 (3,620 endpoints)
   * - cells after global route
     - 60,210
     - 59,371
   * - global-route overflow
     - 553, 507 of it two port nets
     - 63, 52 of it on M6
   * - setup at global route (its parasitics)
     - -109.3 ps
     - -141.8 ps
   * - detailed route, violations after 8 passes
     - 24
     - 39
   * - repair round's extraction
     - setup -157.7 ps, hold -32.5 ps
     - setup -161.3 ps, hold -29.5 ps
   * - repair round's hold buffers, nets rerouted
     - 1,575, 3,542
     - 1,633, 3,700

The scan reorder after the tree cut the links across leaves from 665 to
730 per chain to 124 to 225. The detailed route's passes left 42,486,
10,218, 8,243, 950, 321, 158, 82 and 39 violations. The repair round's
setup repair resized 506 cells (372 by threshold only), cloned 12 and
swapped pins on 15, and ended at +11.4 ps against its 15 ps margin
(RSZ-0062); its hold repair inserted 1,633 buffers and reached its
margin; slew repair inserted 68 buffers on 140 nets.

2. The round's route
====================

The round's route of the 3,700 nets does not converge. Its passes left
51,811, 13,138, 10,362, 8,218, 7,512, 7,130, 6,919 and 6,767 violations,
about ten minutes each, against 8,243 to 950 in the stage's own fourth
pass. After its eighth pass the violations were shorts (1,004 on M2, 577
on M3, 905 on M4), end-of-line keep-outs (642, 499 and 954) and spacing,
nearly all on M2 to M4, the band's lower layers. Where they lie was not
read. One candidate cause is the round's hold repair, which runs without
the delay cells (``flow/scripts/route_eco.tcl`` is shared with the slice)
and inserted 1,633 buffers; at the tree the delay cells had taken the
hold buffers from 3,114 to 1,985 (``runs/route-13.rst``). It has not been
tried.

3. Not run
==========

At the time of this record the round's route was in its ninth pass, and
route-14 had no fill, final stage, GDS or sign-off run. The own checks
across both levels (``make scan-shift reset-sim flat-timing clock-tree
utilization slvt-share leie_llc-check-final``) have not run on it. The
cause of the round's congestion was read from the router's violation
table only, not from a congestion map or a picture.

4. The round's hold buffers, read afterwards
============================================

Route-14's databases were read again with OpenROAD's timer, both corners
loaded (``5_1_grt.odb`` on the global-route estimate,
``5_2_route_eco_before.odb`` on the round's own SPEF). The global-route
stage had repaired slew and capacitance only (``grt_pre.tcl`` left timing
repair out), and its 1,216 slew buffers and routes left hold where the
tree's repair had put it at 10 ps or more.

.. list-table:: Hold before the round
   :header-rows: 1

   * - Figure
     - global route (estimate)
     - round's extraction
   * - worst hold
     - -27.4 ps
     - -29.5 ps
   * - endpoints under 0 ps
     - 407
     - 393
   * - endpoints under 15 ps
     - 2,268
     - 2,067

The worst path in both runs from ``cl1_req_addr[30]`` into
``u_port_1/g_entry[1].stored[30]`` at SS: the input delay's reference
register (``u_port_3/g_response_entry[0].data[181]``) is clocked at 485.4
ps early, the port register at 579.6 ps late. The 393 endpoints under 0 ps
on the extraction are all register D pins: port 0 127, port 1 105,
``u_mesh_tx`` 55, ``u_response_xbar`` 37, port 2 35, ``u_mesh_rx`` 20,
port 3 14. The top's registers came 13 to 17 ps later on the extraction
than on the estimate (module means at SS, for example port 0 552.6 to
569.4 ps, ``u_mesh_tx`` 540.8 to 556.3 ps). So the round's 1,633 hold
buffers mended paths that were short before the detailed route, and the
global-route stage is where they belong (route-15).
