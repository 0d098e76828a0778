=========================================
route-15: hold repair after global route
=========================================

Route-15 is the top on slice-8, built by ``make leie_llc-final
FLOW_CORES=12`` at commit ``6dcde7c`` in the checkout and build folder of
route-14, so that the slice's stamps matched and only the top ran again,
from synthesis. It differs from route-14 in two places: the global-route
stage repairs hold (``flow/leie_llc/grt_pre.tcl``, margin 15 ps, with the
kit's delay cells), and the repair round on the routed database works to a
hold margin of 10 ps in place of 15 (``flow/leie_llc/config.mk``). Timing
rests on the fakeram abstracts and is an estimate.

1. Why
======

Route-14's global-route stage repaired slew and capacitance only, and its
database read hold at -27.4 ps with 2,268 endpoints under 15 ps, nearly
all register inputs from the cluster and mesh ports. The round's 1,633 hold
buffers mended those, and their route did not converge
(``runs/route-14.rst``, section 4).

A first trial at commit ``110bd13`` gave the global-route stage a hold
margin of 20 ps and left the round at 15 ps. The repair found 10,252
endpoints short of 20 ps and had worked through 2,860 of them in 20
minutes when it was stopped; that run has no other figure.

2. Stages
=========

Synthesis, placement and the tree repeated route-14's: the tree's hold pass
found 3,620 endpoints and inserted 2,012 buffers, as there. The global route
left 310 units of overflow, 258 of them on M3 (read from the stage's log;
route-14's record gives 63). Slew repair inserted 1,188 buffers in 617
nets. The hold repair found 1,869 endpoints under 15 ps and took 1,904
seconds; the cells rose from 59,343 to 60,810, though the tool's closing
line counts 7 hold buffers. Read afterwards on the stage's database with
both corners loaded, two endpoints were left under 15 ps, both under 0:
``mesh_in_flit[34]`` into ``u_mesh_rx/flit[34]`` at -41.7 ps (its
reference register clocked at 470.4 ps, the capturing one at 529.1 ps, at
SS) and a response skid register of ``u_response_xbar`` at -8.4 ps, which
the repair could not move. Setup on the same estimate read -99.5 ps, at the
second fill buffer macro's write data.

The detailed route's eight passes left 44,357, 11,412, 9,521, 1,393, 486,
316, 169 and 45 violations in 46 minutes. Of the 40 markers that the
router's report gives with a place, 22 were shorts on M6, 22 lay over
slices 0 and 1 (11 of them against the slice's obstruction) and 18 in the
band.

3. Repair round
===============

.. list-table:: Round against route-14's
   :header-rows: 1

   * - Figure
     - route-14
     - route-15
   * - round's extraction, setup
     - -161.3 ps
     - -147.4 ps
   * - round's extraction, hold
     - -29.5 ps
     - -7.4 ps
   * - setup endpoints repaired, end slack
     - 1,195, +11.4 ps
     - 802, +15.3 ps
   * - hold buffers in the round
     - 1,633
     - 46 (56 endpoints), +10.4 ps
   * - slew buffers in the round
     - 68
     - 80 (154 nets)
   * - nets routed again
     - 3,700
     - 564
   * - route's passes
     - 51,811, 13,138, 10,362, 8,218, 7,512, 7,130, 6,919, 6,767
     - 23,185, 6,167, 5,166, 3,788, 3,232, 3,025, 2,730, 2,499, 2,295,
       1,890, 1,236, 968, 820, 653, 466; 440 at its end

The setup repair resized 371 cells (274 by threshold only), cloned 8 and
swapped pins on 21. Legalizing the new and resized cells among the locked
ones moved them 3,125 um in all, one cell by 129.5 um.

So the hold buffers were not the round route's whole trouble: with a
seventh of the nets, the round's first pass still stood at 23,185
violations, shorts and end-of-line keep-outs on M2 to M6 as in route-14.
The round's route ran its fifteen passes and ended at 440 violations;
the flow then went on through fill to ``6_final.gds``. Of the 375 markers
that the router's report gives with a place, 334 lie in the band and 328
between x = 150 and 200 um, about the mouth of the centre channel between
slices 0 and 1; end-of-line keep-outs on M4 (78) and M2 (63) and shorts on
M6 (40) lead. Why the round's few nets crowd that place was not read.

4. Picture
==========

``runs/leie_llc_route-15.png`` shows the final database (``make
leie_llc-image REPORT_STAGE=6_final`` at commit ``b75665c``): registers in
red, other cells and fill in blue, the slices and the fill buffer macros in
grey, pins in orange. It draws cells only, not the router's violations.

5. Not run
==========

Route-15's final database was not judged: no sign-off run, no own checks
across the levels (``make scan-shift reset-sim flat-timing clock-tree
utilization slvt-share leie_llc-check-final``), no timing read on the
final parasitics. With 440 router violations left, the
routing and LVS checks cannot pass. The next step is the round's crowding
at the centre channel's mouth: where its 564 nets and the moved cells lie,
and whether they want the crossing treatment that the stage's own global
route gets (``grt_post.tcl``).
