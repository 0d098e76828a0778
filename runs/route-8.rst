=============================================================================
route-8: clearance at the fill buffer pins, deeper H-tree, repair figure
=============================================================================

The eighth pass takes the top from synthesis again (commit ``df5071b``,
which holds the response skid of ``7db9b3d``). It is the first top on the
slice's third pass with its repair round (``runs/slice-3.rst``, sign-off
``signoff-13``): the slice's views come from that layout, copied into the
build folder, not from a slice built by ``make`` in this run. Its changes
answer route-7's sign-off (``signoff-11``). Timing, power and IR drop rest
on the fakeram abstracts and are estimates.

1. Changes and their reasons
============================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The response skid holds its oldest beat in a register
       (``rtl/leie_response_skid.sv``, commit ``7db9b3d``)
     - route-7's worst setup path, the skid's read pointer through a
       buffer tree of 688 ps to its 275 selects (route-7, section 6)
   * - The band's rows stop 6.48 um from the pin edge of each fill buffer
       SRAM, along the edge and 6.48 um past both corners
       (``flow/leie_llc/macros.tcl``)
     - of route-7's 2,011 router violations, 896 lay in the 30 by 22 um
       window around the first SRAM's south-west corner (x = 195 to 225
       um, y = 178 to 200 um) and 176 in the 2 um square beside and below
       that corner, counted from its router report (``5_route_drc.rpt``)
       for this pass
   * - An H-tree of seven halvings, from six (``flow/leie_llc/config.mk``)
     - route-7's 30 latest registers, 610 to 621 ps at SS against a mean
       of 525 ps, sit in port 1's request queue, and the latest hangs on
       a tap that drove 50 leaves and 96 fF; section 2 gives the figures
   * - Timing repair after the tree on the platform's clock wire figure,
       the tree still built and balanced on M5's
       (``flow/leie_llc/cts_post.tcl``)
     - M5's figure hid route-7's hold misses at the slices' outputs
       (route-7, section 3); section 2 gives the figures

A first try of the clearance put a placement blockage in front of the pins.
It covered the rows' end caps, and detailed placement stopped on its own
check (``DPL-0004``, 364 cells not in rows). The rows are now cut instead.

2. Clock figures of route-7
===========================

Route-7's routed database was read three times at SS (``6_final.odb``,
script in the build cache, not kept): with sign-off's extraction
(``6_final.spef``), with placement parasitics on the platform's clock wire
figure (51 ohm/um), and with placement parasitics on M5's (19 ohm/um). The
following table gives the clock arrival at three registers.

.. list-table:: Clock arrival at SS in route-7, extraction against two estimates
   :header-rows: 1

   * - Register
     - Extraction
     - Platform figure
     - M5's figure
   * - ``u_port_1/u_request_queue.g_entry[1].stored[87]``, the latest
     - 530.2 ps
     - 490.0 ps
     - 440.0 ps
   * - ``u_port_3/u_request_queue.g_entry[1].stored[16]``
     - 434.6 ps
     - 462.9 ps
     - 417.9 ps
   * - ``u_response_xbar/g_skid[1].u_skid/read_pointer[1]``
     - 510.7 ps
     - 482.1 ps
     - 432.4 ps

Neither figure follows the extraction. M5's comes 17 to 90 ps early, the
platform's between 40 ps early and 28 ps late, so the repair after the
tree now runs on the platform's. On the latest register most of the gap
lies in one wire: the tap ``clock_tree_buffer_r100001`` (BUFx24) drives 50
leaves and 95.7 fF, and the extraction gives the stage to the leaf's gate
94.9 ps where the estimates give 53.5 and 61.1 ps. On the tap
``r110110`` (BUFx16f, 36 leaves, 90 fF) the same stage came within 3 ps in
both estimates. Six halvings give at most 64 taps; seven gave route-8 118
taps for its 1,712 leaves.

3. Placement, clock tree and global route
=========================================

``make leie_llc-grt`` (10 threads) ran floorplan to global route in 68
minutes, after synthesis (3 minutes) and the failed first try of the
clearance. The moves took 3,019 cells to the band's edges, 1,337 of them
registers, and removed 730 buffers (route-7: 2,940, 1,311 and 685). The
tree stage (21.5 minutes) built 1,712 leaves under 118 taps; the taps came
at 361.5 to 379.6 ps after sizing, the leaves at 411.6 to 429.1 ps after
222 padding buffers (median 416.5 ps; route-7 404.3 ps). With the slices'
mean at 501.2 ps the trunk got two delay buffers and the registers' mean
came to 469.6 ps. Setup repair took the worst slack from -809.9 ps on 797
endpoints to -180.7 ps on 560 (route-7: -74.9 ps on 166, on M5's figure),
and hold repair inserted 9,016 buffers on 7,530 endpoints (route-7: 8,107
on 7,107).

``make leie_llc-report`` on the tree's and the global route's databases
(placement parasitics, the platform's clock wire figure) against route-7:

.. list-table:: After the tree and the global route, route-8 against route-7
   :header-rows: 1

   * - Item
     - route-7, global route
     - route-8, tree
     - route-8, global route
   * - setup at SS, WNS
     - -83.1 ps
     - -178.7 ps
     - -173.8 ps
   * - setup at SS, TNS
     - -4.9 ns
     - -34.0 ns
     - -22.1 ns
   * - hold, WNS
     - -44.4 ps
     - +6.6 ps
     - -18.1 ps
   * - overflow (M7)
     - 191,733 (171,198)
     - not routed
     - 173,501 (158,736)
   * - wire length
     - 1.752 m
     - not routed
     - 1.808 m
   * - cells
     - 61,770
     - 62,162
     - 63,089

The worst setup paths now start at ``cl0_rsp_ready``. The input arrives 400
ps after the registers' mean of 520.6 ps, crosses slice 0 (93.7 ps at the
pin and two buffers of 116.5 ps), and reaches through port 0's handshake
and the crossbar's pops the enables of the skids' head gates and of port
0's response gate copies. A leaf gate is clocked 126 ps before its
registers (394.9 ps), and its enable check takes 43.3 ps, so the path has
401 ps where it needs 575. The skid's head gate waits on the pop, which the
skid of ``7db9b3d`` added to this path. The port's response register now
takes beats into a spare register while its pin holds one, so that
``clP_rsp_ready`` reaches no clock gate and no crossbar signal (commit
``5bf0a84``, ``runs/mutants-5.rst``). That change is not in this run; the
change order's cluster input delay of 500 ps would leave the path 100 ps
less.

4. Detailed route
=================

``make leie_llc-route`` (10 threads, eight passes, 1 h 42 min for the
router, peak 13.7 GB). The router's own lines, against route-7's::

    pass            0       1       2      3      4      5      6      7
    route-7    58,649  16,738  13,537  3,531  2,558  2,265  2,032  2,011
    route-8    56,093  14,965  13,766  3,291  2,200  1,774  1,476  1,256

``flow/scripts/drc_regions.py`` on the router's report (boxes as in
route-4)::

    region          M2   M3   M4   M5   M6   M7   V2   V3   V4   V5   V6  total
    band           198  145  232   73   35    5    4   39   22    4    3    760
    edge of fill_0   0    0    0   15   70    0    0    0    0    9    0     94
    edge of slice_0  0    0    0    0    0    1    0    0    0    0    0      1
    edge of slice_1  0    0    0    0    2    0    0    0    0    0    0      2
    over fill_0      0    0    0   10   64    2    0    0    0   16    2     94
    over slice_0     0    0    0    0   89   45    0    0    0    0   31    165
    over slice_1     0    0    0    0   53   25    0    0    0    0   16     94
    over slice_3     0    0    0    0   26   14    0    0    0    0    6     46

The band's count fell from 1,232 to 760, and the first SRAM's edge and top
from 377 to 188. By 20 um by 10 um window, 155 of the band's violations lie
at x = 200 to 220 um, y = 180 to 190 um (691 in route-7), below the first
SRAM's cleared corner, and 263 at the centre channel's mouth (x = 160 to
200 um, y = 150 to 160 um).

The final stage (``do-finish do-gds``, 10 threads, 10 minutes) ran by the
flow's own command, not by ``make``: the checkout by then held the RTL of
``5bf0a84``, which ``make`` would have taken back to synthesis. Its stamp
was written afterwards. The flow's drop with supplies on every M9 strap is
0.72% on VDD and 0.82% on VSS (route-7: 0.64% and 0.71%).

5. Sign-off
===========

``signoff run signoff/leie_llc.toml -j 8`` (run ``signoff-14``) ran from a
checkout of ``df5071b``, whose RTL is this run's, against route-7's
``signoff-11``:

.. list-table:: Sign-off at the top, route-8 against route-7
   :header-rows: 1

   * - Check
     - signoff-11 (route-7)
     - signoff-14 (route-8)
   * - slack, setup
     - -346.5 ps at SS on 2,038 of 29,601 endpoints, TNS -168.5 ns;
       -93.3 ps at TT (63); FF passes
     - -250.8 ps at SS on 604 of 29,736 endpoints, TNS -49.2 ns; -113.4
       ps at TT (109); -40.8 ps at FF (11)
   * - slack, output setup
     - -116.3 ps at SS on 21 outputs; TT and FF pass
     - -149.8 ps at SS on 32 (``mesh_out_flit[124]``); -11.2 ps at TT on
       one; FF passes
   * - slack, hold
     - -54.6 ps at SS (325), -60.8 ps at TT (727), -68.2 ps at FF (1,752)
     - -15.7 ps at SS (67), -15.9 ps at TT (72), -19.5 ps at FF (106)
   * - clocks, port skew (50 ps from the mean)
     - 31 registers, worst 76.3 ps
     - passes
   * - clocks, clock pin slew (60 ps at TT)
     - 80.6 ps on 25 pins
     - passes
   * - electrical, slew (320 ps)
     - 372 pins at SS, worst 800.9 ps
     - 421 pins at SS, worst 973.2 ps (``wire35020``, the first buffer
       of ``cl1_req_addr[0]``)
   * - routing
     - 34 of 38 items fail
     - 32 of 36 items fail
   * - lvs
     - 144 shorts
     - 107 shorts; one joins VDD and VSS through two crossings of slice 0
       on M7
   * - ir
     - 1.99% VDD, 1.85% VSS
     - 1.99% VDD, 1.85% VSS (the same grid)
   * - drc
     - 190 markers on 14 rules
     - 128 markers on 12 rules (M4 spacing 36, V5 spacing 24, M5
       spacing 18, M6 spacing 12, V4 spacing 10, V6 spacing 9, M7
       spacing 8, M4 bends 4, M6 bends 4, M7 bends 3), on the deck's 303
       of 1,512 windows; 65 at the first fill buffer SRAM's pin edge, 49
       at the centre channel's mouth
   * - equiv, rtl, power, mutants and the rest
     - pass
     - pass

The following table gives the worst groups of setup misses at SS by start
and end (``timing/func/SS``), a few small groups left out.

.. list-table:: Setup misses at SS by group
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst
   * - ``cl0_rsp_ready``, ``cl1_rsp_ready`` to the skids' head gates
     - 172
     - -250.8 ps
   * - ``clP_rsp_ready`` to the ports' response gates
     - 86
     - -218.7 ps
   * - ``clP_rsp_ready`` to the skid bodies and the response qualifiers
     - 28
     - -164.0 ps
   * - ``cl1_req_valid`` to port 1's request queue gates
     - 16
     - -153.2 ps
   * - ``mesh_out_flit`` registers to their pins
     - 10
     - -149.8 ps
   * - ``cfg_way_disable`` to slices 1 and 3
     - 5
     - -138.0 ps
   * - the skids' heads to the second fill buffer SRAM's write data
     - 56
     - -135.0 ps
   * - the mesh transmitter's ``data_due`` to its flit gate and flits
     - 79
     - -124.6 ps

The run took 82 minutes, ending with ``drc``, and ended in SIGNOFF FAIL
with 22 checks passed. ``clocks`` failed only because the pending rows of
port skew and clock pin slew no longer had a miss under them; the rows are
removed, and ``signoff run --only lock,clocks`` on the same layout with
the new pending file (run ``clocks-14b``) passes ``clocks``, 10 of 10
items. Routing, IR drop, DRC, LVS, slack, electrical and the record stay
open under their pending rows, and ``levels`` passes, as the slice under
this top passes its own sign-off (``signoff-13``).

6. Own checks
=============

The project's own checks ran from the same checkout on the routed netlists
and parasitics of both levels (slice-3 under route-8):

.. list-table:: Own checks, route-8 against route-7
   :header-rows: 1

   * - Check
     - route-7
     - route-8
   * - ``make flat-timing``, func at SS
     - setup -346.5 ps, hold -67.3 ps
     - setup -270.2 ps, hold -4.5 ps
   * - ``make flat-timing``, func at FF
     - setup +39.0 ps, hold -74.9 ps
     - setup -46.0 ps, hold -19.5 ps
   * - ``make flat-timing``, shift at SS
     - setup +5,252.6 ps, hold -67.3 ps
     - setup +5,121.8 ps, hold +7.1 ps
   * - ``make clock-tree``, insertion at SS
     - 620.7 ps (a top port register)
     - 580.9 ps (``u_fill_buffer/u_half_1/u_macro/clk``); latest register
       549.6 ps
   * - ``make clock-tree``, port register skew at SS
     - 132.5 ps
     - 88.5 ps
   * - ``make clock-tree``, FF
     - 413.2 ps, 120.4 ps, FAIL
     - 363.4 ps, 48.3 ps, PASS
   * - ``make scan-shift``
     - PASS, 16 chains (37,507 flops)
     - PASS, 16 chains (37,511 flops)
   * - ``make reset-sim``
     - PASS
     - PASS, 16 control outputs known in cycles 0 to 199
   * - ``make utilization``
     - slice 57.2%, band rows 26.9%
     - slice 57.5%, band rows 27.8%
   * - ``make slvt-share``
     - top 17.8%, block 11.9%
     - top 14.2% (63,089 cells), block 10.7% (247,137 cells)

The insertion check now fails on the second fill buffer SRAM's clock pin
alone, by 0.9 ps. The SRAMs' branch is balanced to the registers' mean
plus 30 ps (``LEIE_CLOCK_LEAD``, set for the slices' branches), and its
last delay buffer took it to 520.2 ps against the 502.5 ps aimed at. The
same late SRAM clock gives the worst hold path at FF, into its write data.

7. Findings for the next pass
=============================

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
   * - ``clP_rsp_ready`` reaches the skids' head gates and the ports'
       response gates, 400 ps into the cycle
     - the ports' spare response registers (commit ``5bf0a84``)
   * - ``cl1_req_valid`` reaches port 1's request queue gates (-153.2
       ps), and the change order raises the cluster input delay to 500
       ps
     - keep the request queue's gate enables off ``clP_req_valid``
   * - the fill buffer SRAMs are clocked 48 ps after the registers' mean
       on the estimate and fail insertion by 0.9 ps; their write data
       gives the worst hold at FF
     - the SRAMs' branch takes a lead of its own, 20 ps ahead of the
       registers (commit ``2519346``)
   * - 421 slew pins, the worst again on ``cl1_req_addr[0]``, whose
       route-7 route ran on M4 and M3 outside the slices (route-7,
       section 4)
     - guides outside the band moved to M7, as over the slices
   * - the hold and setup misses left after the route are small against
       the repair round's reach on route-7 (section 8)
     - the slice's repair round on the routed top, with the route's pass
       limit
   * - the slice as built by ``make`` misses setup by 1.3 ps
     - a wider margin in its round (``runs/slice-4.rst``)
   * - the drop stays at the slices' centre lines (1.99% and 1.85%)
     - M7 straps of both rails over each slice's centre line

8. Trial and not run
====================

The slice's repair round (``flow/leie_slice/route_eco.tcl``) ran as a trial
on route-7's routed top (``5_2_route.odb``, six threads, three router
passes allowed; script in the build cache, not kept). Its extraction read
setup -339.0 ps and hold -64.8 ps. Slew and capacitance repair inserted
333 buffers on 471 nets, setup repair took 2,183 endpoints to -43.8 ps on
35 (959 resized cells, 31 clones), and hold repair inserted 3,026 buffers
for +10 ps. Legalization moved cells by 70,929 um in all and one by 139.1
um; which cells moved that far was not traced, though a buffer put on a
crossing over a slice, which has no rows, would have to. 7,719 nets lost
their wires. The trial was stopped in the incremental global route to free
its threads for this run, so its routing and sign-off are not known.

- No slice built by ``make`` lies under this top (``runs/slice-4.rst``).
- The spare response registers of ``5bf0a84`` are not in this run.
