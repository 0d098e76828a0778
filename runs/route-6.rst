=============================================================================
route-6: port registers at the band's edge, bump-fed grid, slice chains first
=============================================================================

The sixth pass takes the top from synthesis again. Its changes answer
route-5's sign-off (``signoff-9``): the port paths that missed setup by up
to 345 ps, the clock tree that came some 50 ps late against the slices in
extraction, the slices' scan inputs that differed from the RTL, and an IR
drop that the configuration measured with every M9 strap as a supply. The
slice is unchanged from route-2 (``596480f``, ``signoff-8``). Timing, power
and IR drop rest on the fakeram abstracts and are estimates.

1. Changes and their reasons
============================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Every register fed by a south or north input pin, or driving such
       an output pin, through buffers and inverters only, is moved with
       the pin's own cell to the band's edge below its pin before
       resizing; the buffers between are removed
       (``flow/leie_llc/port_registers.tcl``, commit ``1646896``)
     - the placer had put port 1's request queue some 150 um west of its
       pins and the mesh output flit registers at the band's middle, so
       such paths added 300 to 500 ps of band wire to a crossing of 190
       to 290 ps (route-5, section 2)
   * - ``rsp_valid`` and ``rsp_ready`` of ports 0 and 1 within 6 um of the
       centre channel (``flow/leie_llc/pins.tcl``)
     - ``rsp_ready`` steps the response crossbar's skid counters in the
       cycle that it arrives; ``cl1_rsp_ready`` stood 50 um east of the
       channel and its path missed by 345 ps
   * - Each top chain starts at its slice and ends on the top's flops
       (``flow/leie_llc/scan_order.tcl``)
     - the RTL drives the slices' scan inputs from the top's scan inputs;
       the shared stitching put the top's flops ahead of the slice, and
       rtl and equiv found the 16 pins different
   * - ``LEIE_CLOCK_LEAD`` of -30 ps for the top (20 ps before)
     - in route-5's extraction the top's registers came some 50 ps later
       against the slices' than the estimate gave (section 2)
   * - M8 and M9 straps at a 10 um pitch (20 um), the M9 offset putting
       two straps of each rail under every bump pad
       (``flow/leie_llc/pdn.tcl``, commit ``09b60eb``)
     - IR drop 2.06% and 2.17% against 1.6% (route-5, section 3)
   * - Sign-off fed at the chip's bumps (``[power]`` in
       ``signoff/leie_llc.toml``, written by ``scripts/bump_sources.tcl``)
     - section 12 of the specification and review finding R10 model each
       bump as the points under its 16 um pad; the configuration fed
       every M9 strap instead
   * - The flat sessions release the gates' test enables in one call
       (``scripts/flat_design.tcl``, commit ``ea7f7a3``)
     - the shift sessions ran past 30 minutes (route-5, section 4)

2. Trial with and without the port register moves
=================================================

The level ran twice from synthesis to global route, side by side, on the
same commit: the run kept (``build/flow``, 8 threads) and a control
without ``port_registers.tcl`` (``build/flow-b``, 6 threads, the hook's
variable left empty on the command line). Both were judged by ``make
leie_llc-report REPORT_STAGE=5_1_grt`` (placement parasitics, the
platform's clock wire figure).

.. list-table:: Global route, with and without the moves
   :header-rows: 1

   * - Item
     - route-5
     - control (no moves)
     - route-6
   * - setup at SS, WNS
     - -175.6 ps
     - -201.7 ps
     - -156.9 ps
   * - setup at SS, TNS
     - -10.1 ns
     - -5.1 ns
     - -9.8 ns
   * - hold at FF, WNS
     - -44.1 ps
     - -36.8 ps
     - -26.0 ps
   * - overflow (M7)
     - 170,617 (143,505)
     - 173,296 (147,489)
     - 191,305 (168,550)
   * - wire length
     - 1.648 m
     - 1.633 m
     - 1.765 m
   * - cells
     - 63,302
     - 61,883
     - 61,818

The moves took 2,940 cells to the band's edges, 1,311 of them registers,
and removed 685 buffers (``3_4_place_resized.log``). Port 1's request
queue now stands at x = 182 to 212 um on the band's south edge (65 to 119
um in route-5) and the mesh input flit registers on its north edge; a
part of the mesh output flit registers and of the response data registers
of ports 0 and 1 are fed or read through logic with more than one input,
and were not moved. The moves gained 45 ps of WNS at global route but
doubled the TNS of the control and added 7% of wire and 21,000 of
overflow, most of it on M7. The run went on with them.

3. Clock tree
=============

With ``LEIE_CLOCK_LEAD`` at -30 ps the trunk got two delay buffers
(five in route-5): the slices' mean is 501.3 ps and the registers' mean
459.1 ps on the stage's estimate (M5's wire figures). Setup repair after
the tree left -105.0 ps on 226 endpoints (1,067 before; route-5 -84.6 ps
on its tenth), and hold repair inserted 8,245 buffers (10,019).

On the stage's database, with the same figures, the gate copies and leaf
buffers came at 364.0 to 456.2 ps, the registers' 5th to 95th percentile
at 422.5 to 451.6 ps. The early ones are small leaves: 168 of 1,494 were
more than 15 ps before the median, most of them ICGx1 copies with a
single register, which no smaller size can slow (script in the build
cache, not kept).

Two trials from route-6's placement, in folders of their own with copies
of the level's scripts (not kept as runs):

.. list-table:: Clock tree trials on route-6's placement
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - C
     - a padding buffer (BUFx2) between an early leaf at its smallest
       size and its registers, one a round
     - 270 buffers on 288 leaves, which then came at 401.6 to 421.2 ps
       (median 406.6 ps); setup after the stage -92.1 ps on 195
       endpoints; at global route WNS -96.4 ps, TNS -4.1 ns, hold -26.0
       ps (route-6: -156.9 ps, -9.8 ns, -26.0 ps); now in
       ``clock_tree.tcl`` (commit ``6d4fdbc``)
   * - D
     - C with the platform's clock wire figure (51 ohm/um) in place of
       M5's, and a lead of +20 ps
     - the slices' pins at 248.1 to 251.1 ps, their mean 552.8 ps, the
       registers' mean 581.9 ps after five trunk delay buffers: over the
       580 ps limit on the mean alone; at global route WNS -102.1 ps, TNS
       -6.8 ns, hold -57.6 ps

Route-5's extraction put the registers' mean at 578 ps at SS (sign-off's
figure), where the platform's figure had estimated 586 ps and M5's 527
ps, so the platform's figure is the one that extraction follows (trial
D). With it, the slices' pins come at about 250 ps, and with the slice's
own latest register 349.2 ps behind its pin the insertion limit of 580
ps is out of reach through the present branches; section 8 takes this up.

4. Power grid and the bump model
================================

Sign-off's IR check had fed each rail over every M9 strap, where section
12 of the specification and review finding R10 call for the chip's bumps:
on the 40 um grid, VDD from (20, 20) um and VSS staggered by 20 um, each
bump as points on the rail's M9 straps under its 16 um pad. The
configuration now holds that table (90 VDD and 80 VSS bumps, 900 and 800
points), written from the floorplan by ``scripts/bump_sources.tcl``.

Trials rebuilt only M8 and M9 (and for v3 one M7 pair) on route-5's routed
database by pdngen and ran ``signoff run ... --only ir`` on it (scripts in
the build cache, not kept):

.. list-table:: IR drop trials on route-5's database
   :header-rows: 1

   * - Trial
     - Grid
     - Sources
     - VDD
     - VSS
   * - route-5
     - M8 and M9 1.6 um at a 20 um pitch
     - every M9 strap
     - 2.06%
     - 2.17%
   * - pitch 10
     - M8 and M9 1.6 um at a 10 um pitch
     - every M9 strap
     - 1.47%
     - 1.56%
   * - bumps
     - as pitch 10
     - bumps
     - 2.42%
     - 1.92%
   * - v1 (route-6)
     - as pitch 10, M9 offset 3.37 um (two straps under each pad)
     - bumps
     - 2.14%
     - 1.98%
   * - v2
     - v1 with M8 and M9 2.0 um wide (pdngen's limit on M8)
     - bumps
     - 1.99%
     - 1.85%
   * - v3
     - v2 with one M7 pair over each slice's centre line
     - bumps
     - 1.84%
     - 1.90%

The worst point stays at a slice's centre line in every trial, since
sign-off draws each slice's current at the middle of its M6 pins. Route-6
carries v1; sign-off on it reads 2.14% and 1.98% (section 6), the same as
the trial.

5. Detailed route
=================

``make leie_llc-route`` (12 threads, eight passes, 1 h 38 min, peak 14.1
GB). The router's own lines::

    [INFO DRT-0199]   Number of violations = 59050.
    [INFO DRT-0199]   Number of violations = 17233.
    [INFO DRT-0199]   Number of violations = 15625.
    [INFO DRT-0199]   Number of violations = 4019.
    [INFO DRT-0199]   Number of violations = 3004.
    [INFO DRT-0199]   Number of violations = 2638.
    [INFO DRT-0199]   Number of violations = 2486.
    [INFO DRT-0199]   Number of violations = 2407.

``flow/scripts/drc_regions.py`` on the router's report (boxes as in
route-4)::

    region          M2   M3   M4   M5   M6   M7   V2   V3   V4   V5   V6  total
    band           281  306  425  280  103    8   21   52   62   18    8   1564
    edge of fill_0   1    2    1    8  169    0    0    0    0   16    1    198
    edge of slice_1  1    1    1    0    0    0    0    0    0    0    0      3
    edge of slice_3  0    0    0    0    4    0    0    0    0    0    0      4
    over fill_0      0    0    0   23  164    2    0    0    0   26    3    218
    over slice_0     0    0    0    0  144   67    0    0    0    0   18    229
    over slice_1     0    0    0    0   33   18    0    0    0    0   17     68
    over slice_3     0    0    0    0   71   30    0    0    0    0   22    123

Against route-5 (1,104 after four passes: 630 in the band, 13 at
``fill_0``, 413 over the slices) the band's count rose to 1,564 and the
first fill buffer SRAM's to 416, most of them M6 shorts and end-of-line
keep-outs; the passes after the fourth removed only 1,612. The moves of
section 2 put some 1,300 registers and their pin cells into the band's
edge rows under the crossings, and the global route's overflow rose with
them; the congestion around ``fill_0`` was not traced.

6. Final stage, sign-off and own checks
=======================================

``make leie_llc-final`` (12 threads, 8 minutes); the flow's drop with
supplies on every M9 strap is 0.88% on VDD and 0.99% on VSS. ``signoff
run signoff/leie_llc.toml -j 8 --out build/signoff/leie_llc`` (run
``signoff-10``) against route-5's ``signoff-9``:

.. list-table:: Sign-off at the top, route-6 against route-5
   :header-rows: 1

   * - Check
     - signoff-9 (route-5)
     - signoff-10 (route-6)
   * - slack, setup at SS
     - -345.3 ps, 1,807 of 29,636 endpoints, TNS -101.5 ns; -170.6 ps
       at TT, -72.4 ps at FF
     - -232.2 ps, 1,591 of 29,602 endpoints, TNS -90.5 ns; -53.5 ps at
       TT (33 endpoints), FF passes
   * - slack, output setup
     - -117.9 ps at SS on 25 outputs, -5.2 ps at TT
     - -144.1 ps at SS on 27, -88.1 ps at TT and -56.3 ps at FF on
       ``mesh_out_flit[272]``
   * - slack, hold
     - -34.4 ps at SS (132), -29.9 ps at FF (1,349)
     - -26.3 ps at SS (117), -41.7 ps at TT (163), -54.8 ps at FF (693)
   * - clocks, port skew (50 ps from the mean)
     - passes
     - one register at 64.3 ps (``u_port_1/rsp_data[142]``)
   * - clocks, clock pin slew (60 ps at TT)
     - 89.5 ps on 32 pins
     - 81.0 ps on 37 pins
   * - electrical, slew (320 ps)
     - 374 pins at SS, worst 900.5 ps
     - 418 pins at SS, worst 748.1 ps (``wire33523``, the first buffer
       of a crossing)
   * - routing
     - 31 of 35 items fail
     - 34 of 38 items fail
   * - lvs
     - 85 shorts
     - 162 shorts
   * - ir
     - 2.06% VDD, 2.17% VSS (every M9 strap a supply)
     - 2.14% VDD, 1.98% VSS (fed at the bumps)
   * - equiv
     - open: the slices' 16 scan inputs ('tool:' row)
     - passes
   * - rtl
     - open: 117 registers undecided with the slices' scan inputs
       differing, and the same 16 pins ('tool:' row)
     - every item passes; 117 compare points rest on 20,000 random
       cycles (a note)
   * - drc
     - 93 markers on 12 rules
     - 296 markers on 13 rules, most at the band's south edge beside the
       centre channel (x = 177 to 185 um) and at the west edge of the
       first fill buffer SRAM

The worst setup path is no longer a port input. It runs from the response
skid's read pointer ``u_response_xbar/g_skid[1].u_skid/read_pointer[1]``
(clocked at 532.4 ps) into ``u_port_1/rsp_data[8]`` (1,432.0 ps), now at
the band's south edge, and into the fill buffer SRAM's write data; the
pointer selects 256 data bits through a buffer tree, and the data path
takes some 1,090 ps. The port input paths that led in route-5
(``cl1_rsp_ready``, -345.3 ps; ``cl1_req_wdata``, -329.3 ps) are no longer
among the worst. The hold misses at FF are scan inputs between the
response skid's entries; at SS the worst is an input of port 0's request
queue, which now stands a crossing's length from its pin.

The run took 81 minutes, ending with ``drc``, and ended in SIGNOFF FAIL
with 20 checks passed: the rows of
``leie_llc:rtl:registers``, ``leie_llc:rtl:macros`` and
``leie_llc:equiv:macros`` now fail their checks ("nothing fails under
the pending row"), and the port skew failed without a row. The three rows
are removed, a row for the port skew is added, and every other row of the
top carries signoff-10's figures. ``signoff run signoff/leie_llc.toml
--only rtl,equiv,clocks -j 8 --out build/signoff/leie_llc-10b`` (run
``signoff-10b``, 23 minutes) then gave rtl and equiv PASS and clocks OPEN:
every miss of the top is listed. A full run with these rows has not been
made.

The project's own checks on the routed netlists and parasitics of both
levels:

.. list-table:: Own checks, route-6 against route-5
   :header-rows: 1

   * - Check
     - route-5
     - route-6
   * - ``make flat-timing``, func at SS
     - setup -299.9 ps, hold -70.8 ps
     - setup -268.3 ps, hold -24.6 ps
   * - ``make flat-timing``, func at FF
     - setup -48.2 ps, hold -47.5 ps
     - setup -43.3 ps, hold -54.8 ps
   * - ``make flat-timing``, shift
     - timed out after 1,800 s
     - setup +5,208.3 ps at SS, hold -24.6 ps at SS and -54.8 ps at FF
   * - ``make clock-tree``, insertion at SS
     - 633.1 ps (a top register)
     - 597.0 ps (``u_slice_3/u_data_pipeline.held_check[49]``)
   * - ``make clock-tree``, port register skew at SS
     - 109.6 ps
     - 133.1 ps (earliest ``u_port_1/rsp_data[142]``)
   * - ``make clock-tree``, FF
     - 394.0 ps, 80.2 ps, PASS
     - 372.6 ps, 90.4 ps, PASS
   * - ``make scan-shift``
     - PASS, 16 chains of 2,344 flops
     - PASS, 16 chains of 2,344 flops (37,507 flops)
   * - ``make reset-sim``
     - PASS
     - PASS, 16 control outputs known in cycles 0 to 199
   * - ``make utilization``
     - slice 57.2%, band rows 27.4%
     - slice 57.2%, band rows 27.0%
   * - ``make slvt-share``
     - top 17.5%, block 11.8%
     - top 17.8%, block 11.9%

Sign-off's mean clock arrival at SS is 478.1 ps for the top's registers
(578.0 ps in route-5), against 459.1 ps on the tree stage's estimate.

7. Findings for the next pass
=============================

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
   * - the worst setup paths run from the response skid's read pointer
       through the 256-bit select into the port's response registers and
       the fill buffer SRAM (about 1,090 ps)
     - repair reaches only the worst tenth of the endpoints
       (``TNS_END_PERCENT``); a register of the pointer for each
       destination would need an RTL change with this report as its
       reason
   * - the moved port registers crowd the band's south edge beside the
       centre channel (x = 176 to 185 um), where the router's shorts and
       cut spacing gather, and the band's violations rose from 630 to
       1,564
     - spread the moved cells over more rows than the 3 um inset, and
       leave the response handshake pins a few microns off the channel's
       mouth
   * - early leaves (one register on an ICGx1) give the port skew miss and
       the capturing registers of the worst port paths
     - leaf padding, now in ``clock_tree.tcl`` (trial C)
   * - extraction follows the platform's clock wire figure, not M5's
       (section 3); with it the slices' pins come at about 250 ps and
       their latest register past 580 ps
     - faster slice branches (wider or higher clock wires, fewer
       stages) and a slice tree with less spread than its 141 to 349 ps
   * - with the bump model the drop is 2.14% and 1.98%, at the slices'
       centre lines
     - M8 and M9 2.0 um wide (trial v2: 1.99% and 1.85%), now in
       ``pdn.tcl`` with its bump table for the next pass; straps over the
       slices' centre lines (trial v3) not yet
   * - hold at FF fails on scan inputs between the response skid's entries
     - stitch within a leaf, or a hold margin on scan inputs

8. Not run or not checked
=========================

- No full sign-off run was made with the updated pending rows; only rtl,
  equiv and clocks were run again (``signoff-10b``).
- The leaf padding (commit ``6d4fdbc``) and the 2.0 um M8 and M9 straps
  (commit ``1f1af6f``) rest on the trials of sections 3 and 4 only; no
  detailed route or full sign-off has run with them.
- Trials C and D stopped at global route; trial D's clock figure is not
  in the flow.
- The congestion at the first fill buffer SRAM's pins and the partly moved
  mesh output flit and response data registers were not traced.
