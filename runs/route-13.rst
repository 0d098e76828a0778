=============================================================================
route-13 trials: hold buffers on scan links, and the fill buffer SRAMs
=============================================================================

The machine that held the earlier layouts was replaced, so its cache was
empty. The trials of this record took the top from synthesis to global
route on slice-7's global-route database (``runs/slice-7.rst``), whose
timing views were written from that stage (``make leie_slice-views
SLICE_VIEW_SOURCE=5_1_grt``, placement parasitics, one corner to a
session). The slice's clock latency in such a view is an estimate, so the
trials judge cell counts, hold repair and overflow; their slack is not
the slack of a top on the routed slice. Each trial ran in a checkout of
its own with a build folder of its own, at 4 or 5 threads, beside
slice-7's routing stage. Timing rests on the fakeram abstracts and is an
estimate. Overflow is the global router's own table after its first
route (before the slew repair that follows it); slack at global route is
ORFS's FLW-0009 line, on the global route's parasitics. Cells are the
detailed placer's own count (its ``Total cells`` line, taps included), so
they do not compare with ``make slvt-share``'s counts.

1. Where the hold buffers went
==============================

Trial t0 is commit ``fec9583`` as it stands (the floorplan of route-11
and route-12, and the transition limit of ``d29dc65``). Its repair after
the tree found 7,220 endpoints short of hold and inserted 7,943 hold
buffers. Following each chain of hold buffers on ``4_cts.odb`` to the
pin that it ends on (one openroad script, not kept):

.. list-table:: Hold buffers of t0 after the tree, by the pin they feed
   :header-rows: 1

   * - Pin
     - Hold buffers
   * - flop scan input (SI)
     - 6,153
   * - flop data input (D)
     - 849
   * - other cells (input buffers of ports, placement buffers)
     - some 630
   * - fill buffer SRAM pins, slice pins, output ports
     - 0

A shift path runs from a flop's QN straight into the next flop's SI. The
chains were stitched in placement order, before the tree existed, so
most links join two leaves of the top's H-tree. At the fast corner one
such link (``u_mesh_rx/arrival_data[217]`` into
``u_mesh_rx/mreq_wdata[41]``) had its launch clock at 325.3 ps and its
capture clock at 380.8 ps. The two paths part after
``clock_tree_buffer_r1`` (at 183.4 and 206.5 ps), and below it they
differ in their buffers' loads and leaf gates (an ICGx5 of 28.8 ps
against an ICGx4 of 39.9 ps) as well as by the derates, of which the
reconvergence credit returned 24.2 ps. With its 30.0 ps clock-to-output
alone the link missed hold by 14.4 ps, and by 24.4 ps with the flow's 10
ps margin; two buffers gave it 26.5 ps. Of the 13,739 links between the
top's 13,755 flops, 11,899 joined two leaves. ``4_cts.odb`` holds 7,635
hold buffers of the 7,943 that the repair reported.

2. Trials
=========

.. list-table:: Trials from synthesis to global route
   :header-rows: 1

   * - Trial
     - Change
     - Hold endpoints, hold buffers after the tree
     - Cells after the tree, after global route
     - Overflow (M6)
     - Setup at global route
   * - t0
     - none (commit ``fec9583``)
     - 7,220, 7,943
     - 66,134, 66,991
     - 1,936 (1,238)
     - -99.1 ps
   * - d
     - fill buffer macros both R0 (pins west), the west one 4.32 um
       above the band's south edge, the east one 4.32 um below its north
       edge
     - 6,972, 7,775
     - not read
     - 18,574 (9,865)
     - not read (stopped)
   * - t1
     - chains reordered leaf by leaf after the tree (commit
       ``f9f925b``)
     - 2,717, 3,114
     - 60,059, 61,646
     - 1,632 (861)
     - -110.9 ps
   * - t2
     - t1, and the kit's delay cells (HB1 to HB4, R and L) for the hold
       pass only
     - 2,717, 1,985
     - 58,930, 60,614
     - 1,387
     - -123.6 ps
   * - e
     - t1, and the fill buffer macros in one column at the band's east
       end, both R0 (pins west), with no rows east of the column's west
       edge and the mesh pins west of it (committed as ``3c980bf``)
     - 2,242, 3,445
     - 59,418, 60,550
     - 293 (32)
     - -84.5 ps

The reorder (``flow/leie_llc/scan_reorder.tcl``, run in the top's
``cts_post.tcl`` before the repair) keeps each chain's flops, head and
tail, and visits its flops leaf by leaf: the leaves in the order in which
the chain first reached them, and within a leaf in the chain's own order.
On t0's database it took the links across leaves from 11,899 to 3,492,
and in t1 it removed 1,265 placement buffers that had fed only a scan
input. Hold repair after the tree took 75 s against 295 s. The slew
repair after global route found 803 slew and 52 capacitance violations
(t0: 633 and 4), since the scan nets lost those buffers.

Trial d put overflow at both macros' pin edges and below the band: 9,865
units on M6 and 4,487 on M4, at x = 210 to 225 um from y = 100 to 210 um
and at x = 240 to 260 um from y = 130 to 260 um, where the east macro's
pins face the west macro's upper half. The arrangement is dropped.

In t1, t2 and t0 the overflow lies where route-11's and route-12's did:
1,334 of t1's 1,610 units in its congestion report (written after the
slew repair) within x = 178 to 300 um of the band, nearly all at x = 210 to 230 um, y = 180 to 240 um, at the
west macro's pin edge (x = 218.16 um). The nets named most there are the
fill buffer's own (its repair buffers' nets, ``half_0_data`` and
``half_1_data``, the macros' read data, and ``half_*_write_data``), and the
crossbar's and the mesh interface's. Each macro's read data go both west,
to ``fb_data`` and the slices, and east, to the mesh transmitter, and its
write data come both from the crossbar in the centre and from the mesh
receiver in the east, so with the pair in the band's middle a share of
each macro's 520 nets crosses a macro on M6.

Trial e moves the pair to one column at the band's east end, flush with
the core's east edge (x = 321.408 um), both R0 with their pins west,
4.32 um inside the band's south and north edges, so that nothing lies
beyond the macros and no net crosses one. Its first floorplan stopped in
pdngen on the pocket of rows under the south macro::

    [WARNING PDN-0178] Remaining channel (321.4080, 153.8910) - (354.8880, 154.9890) on M2 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

and with no rows east of the column's west edge its placement stopped in
detailed placement, with no site for two mesh receiver registers
(``u_mesh_rx/flit[47]`` and ``flit[227]``, DPL-0036) that had followed
their pins to the band's north edge above the column. With the mesh pins
2 um west of the column (178.8 to 319.4 um) it ran through. Setup after
the tree's repair read -42.3 ps on 81 endpoints (t1: -91.5 ps on 494),
and the global route's demand fell from 2,913,396 to 2,697,637 (7.4%).
Of its 290 units in the congestion report, 19 lie in the band's east half
and 252 in one column of gcells without capacity over slice 1 (x =
217.17 um), all of one port net, ``cl1_req_addr[11]``, from its pin; a
column of the same kind held ``cl1_rsp_data[101]`` in t1 and t2 after
their slew repair.

A probe of the global route alone on t1's ``4_cts.odb`` (no pin access,
no repair) read 1,385 units with clock nets on M4 to M6 and 1,316 with
clock nets on M2 to M7 (route-10's setting): the clock layers are not
what raised the overflow after route-10.

3. On slice-7's routed views
============================

Route-13 proper is ``make leie_llc-final FLOW_CORES=12`` at commit
``3c980bf`` (the reorder, the delay cells and the east column), on
slice-7's layout and final views copied in and given the checkout's
stamps, so that make rebuilt nothing of the slice. Synthesis to global
route took 55 minutes at 6 threads (``make leie_llc-grt``). The figures
against trial e, which had the global-route views and no delay cells:

.. list-table:: Route-13 to global route
   :header-rows: 1

   * - Figure
     - Trial e
     - Route-13
   * - links across leaves, before and after the reorder
     - 11,778 and 3,236
     - 11,761 and 3,220
   * - hold endpoints and hold buffers after the tree
     - 2,242 and 3,445
     - 4,263 and 2,748 (delay cells)
   * - setup after the tree's repair (placement parasitics)
     - -42.3 ps
     - -52.8 ps, worst ``u_slice_0/fb_data[207]``
   * - cells after the tree, after global route
     - 59,418, 60,550
     - 58,970, 60,210
   * - overflow (M5, M6, M7)
     - 293 (3, 32, 255)
     - 553 (257, 38, 256)
   * - setup at global route, TNS
     - -84.5 ps
     - -109.3 ps, -3,087 ps (t1: -7,697 ps)

Of route-13's 549 units in its congestion report, 507 belong to two port
nets alone, ``mesh_out_flit[36]`` and ``cl1_req_addr[12]``, each in one
column of gcells without capacity from its pin across a slice, as in
trial e. Its worst setup endpoints at global route are the east
macro's write data (``u_fill_buffer/u_half_1/u_macro/wd_in[128]``,
-109.3 ps, from the response skid's ``head_valid`` in the centre), 24
request crossbar write data registers and 24 mesh transmitter flit
registers. The top's clock tree put the slices' mean at 507.0 ps and the
top's registers' at 482.1 ps, and the SRAMs' pins at 471.0 ps. The
top's floorplan and scan check (``scripts/check_floorplan.tcl`` on
route-13's ``3_place.odb``, as ``make leie_llc-check`` runs it) failed
only ``pins/clk`` (61 of 62 passed): it still wanted the clock pin in the
centre channel's mouth, where it stood before route-5. With the check
holding the pin to the west edge at the band's middle (commit
``d3e8810``) it passes 63 of 63, the 16 chains at 859 and 860 flops and
all 13,755 flops chained. Its routing stage was started on this
database; it is given in section 5.

.. image:: leie_llc_route-13_grt.png
   :width: 420

The picture (``make leie_llc-image REPORT_STAGE=5_1_grt``) shows the
globally routed top: the fill buffer column at the band's east end, the
band's cells west of it, and the mesh pins (orange, north edge) ending
2 um west of the column.

4. Findings
===========

- The fill buffer pair's hot spot is gone with the column at the band's
  east end (trial e: 293 units of overflow against 1,632 in t1, 32 on M6
  against 861), and setup at global route improved with it (-84.5 ps
  against -110.9 ps).
- Most of the top's hold buffers were scan links between leaves. The
  reorder removes some 4,800 hold buffers and 1,265 placement buffers
  from the top, 9% of its cells. The delay cells remove 1,129 more.
- In t1 and t2 the congestion report after the slew repair holds a
  column of 234 units over slice 1 from one port net,
  ``cl1_rsp_data[101]``, on gcells of no capacity; t0 had none.
- Setup at global route did not improve with the cell count: -99.1,
  -110.9 and -123.6 ps, led by the response skid head gates' enables
  from ``u_mesh_rx/arrival_write`` through the fill buffer, and by 104
  request crossbar write data registers (t1).
- The top's repair round on the routed database runs its hold repair
  without the delay cells, since its commands are shared with the
  slice's round (``flow/scripts/route_eco.tcl``).

5. Route-13's routing stage
===========================

``make leie_llc-final FLOW_CORES=12`` continued from route-13's global
route. Its detailed route took 55 minutes for its eight passes:

.. list-table:: Router's violations after each pass
   :header-rows: 1

   * - Run
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - route-13
     - 42,330
     - 10,409
     - 8,596
     - 794
     - 289
     - 83
     - 24
     - 24
   * - route-11
     - 47,010
     - 
     - 
     - 
     - 
     - 
     - 
     - 3,451

against 412 for route-10 after eight passes. The repair round then read
its own extraction::

    route_eco: round 1 of 1, extraction: setup -157.7 ps, hold -32.5 ps, slew/cap violations yes
    route_eco: 3542 nets to route again

(route-11: -250.8 ps and -83.9 ps, 11,620 nets; route-10: -173.9 ps and
-70.4 ps). Slew repair found 158 slew violations; setup repair resized
434 cells (336 by threshold only), cloned 4, swapped pins on 22, and
left +7.2 ps as its worst figure against its 15 ps margin (RSZ-0062);
hold repair inserted 1,575 buffers (route-11: 5,138) and reached its 15
ps margin. The round's route of the 3,542 nets was in its first pass
when this record was written.

6. Not run
==========

No trial went past global route. Route-13's round route, fill, final
stage and GDS had not ended when this record was written; nothing of
route-13 has been read by sign-off, and the own checks across both
levels have not run on it.
