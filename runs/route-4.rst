==============================================
route-4: the top routed and through sign-off
==============================================

The fourth pass takes the top from its global route of route-3
(``5_1_grt``, unchanged) through detailed routing and the final stage to
its first full sign-off run (``signoff-6``, both modes, every corner). The
slice is unchanged from route-2 (``596480f``, ``signoff-5``). Timing,
power and IR drop rest on the fakeram abstracts and are estimates.

1. Detailed route
=================

The detailed route now stops after its fourth pass
(``DETAILED_ROUTE_END_ITERATION=3`` in ``flow/flow.mk``; the router counts
its passes from 0). It ran on 14 threads in 3 h 35 min, peak 25.6 GB. The
router's own lines::

    [INFO DRT-0199]   Number of violations = 62236.
    [INFO DRT-0199]   Number of violations = 11447.
    [INFO DRT-0199]   Number of violations = 8649.
    [INFO DRT-0199]   Number of violations = 1376.

.. list-table:: Detailed route passes
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations after it
   * - 1
     - 54
     - 62,236
   * - 2
     - 77
     - 11,447
   * - 3
     - 54
     - 8,649
   * - 4
     - 30
     - 1,376

The fourth pass, the first of the router's later kind, removed 84% of what
the third had left, so the cap of four passes, chosen before that was
known, left violations that more passes would likely have removed. The
wire is 1,512,560 um with 907,733 vias. ``flow/scripts/drc_regions.py`` sorts
the router's report (``5_route_drc.rpt``) by region, with the slices'
and the fill buffer SRAMs' outlines (``--band 151.2 267.84 --box slice_0
0.432 4.32 168.048 151.2 --box slice_1 177.768 4.32 345.384 151.2 --box
slice_2 0.432 267.84 168.048 414.72 --box slice_3 177.768 267.84 345.384
414.72 --box fill_0 218.16 186.048 251.41 232.848 --box fill_1 260.064
186.048 293.314 232.848``)::

    region          M2   M3   M4   M5   M6   M7   V2   V3   V4   V5   V6  total
    band           341  173  132   31   26    6    6   25   15    2    4    761
    edge of fill_0   0    0    0    4   48    0    0    0    0    7    0     59
    edge of slice_0  1    2    1    0    0    0    0    0    0    0    0      4
    edge of slice_1  1    3    3    2   39    3    0    0    0    0    5     56
    edge of slice_3  0    0    0    0    2    0    0    0    0    0    0      2
    elsewhere        0    0    0    1    0    0    0    0    0    0    0      1
    over slice_0     0    0    0    0  125   68    0    0    0    0   29    222
    over slice_1     0    0    0    0  126   34    0    0    0    0   27    187
    over slice_3     0    0    0    0   42   23    0    0    0    0   19     84

Over the slices, 493 violations (36%) are on M6, M7 and V6, most of them
shorts and cut spacing against VDD and VSS: the port and mesh crossings
come down from M7 to M6 over the slices and meet supply shapes there,
whether the top's straps and vias or the slices' own was not traced
(sign-off lists ``cl0_req_addr[23]`` against
VDD at x = 46.84 um every 51.84 um up slice 0). Slices 0 and 1 carry ports
0 and 1, slice 3 the mesh; slice 2 has none. In the band, 761 are of the
kinds that the later passes remove (end-of-line keep-out, shorts and
spacing on M2 to M4), with a cluster at the west edge of the first fill
buffer SRAM (x = 216 to 232 um), where its pins are.

2. Final stage
==============

``make leie_llc-final`` wrote the top's GDS, merged with the slice's, its
netlist and its parasitics in 17 minutes. The flow's own static drop with
supplies on every M9 strap is 0.94% on VDD and 1.11% on VSS.

3. Sign-off
===========

``signoff run signoff/leie_llc.toml -j 10 --out build/signoff/leie_llc``
(run ``signoff-6``) took 72 minutes, most of it in ``drc``, and ended in
SIGNOFF FAIL: 17 checks passed, ``levels`` is open (the slice's own run
is open), and the checks in the following table failed. Their misses were
written into ``signoff/pending`` after the run, so a new run ends in
SIGNOFF OPEN if nothing else fails. Every other check passed or had
nothing to judge.

.. list-table:: Sign-off misses at the top (signoff-6)
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -235 ps at SS (1,277 of 28,325 endpoints), -106 ps at TT,
       -27 ps at FF; output setup -171 ps at SS; hold -210 ps at SS, -197
       ps at TT, -195 ps at FF (2,251 to 3,856 endpoints); pulse width -133
       ps at 12 registers
     - setup: ``mesh_in_valid`` into the enable of the clock gate copy
       ``u_mesh_rx/u_flit_gate.u_icg_split1``, whose clock comes some 220 ps
       before the registers' mean; hold: the tree's spread (section 5);
       pulse width: the leaf net of ``u_mesh_rx/hold_slot[3]``, whose clock
       pin sees 598 ps of slew
   * - clocks
     - port registers up to 141 ps from their mean at SS (1,296 of 2,701
       more than 50 ps), 122 ps at TT, 119 ps at FF; clock slew 598 ps at
       TT against 60 (368 pins)
     - the tree's spread (section 5) and the leaf net above
   * - electrical
     - 426 pins over the 320 ps slew limit at SS, worst 689 ps on the
       input of a repair buffer ``wire24024``
     - not traced; the worst are buffers that the slew repair put on long
       wires at global route
   * - routing
     - 30 of 34 items fail (29 rule items and 260 shorts), with the
       router's 1,376 violations
     - section 1
   * - lvs
     - 104 shorts
     - the router's shorts (section 1)
   * - ir
     - 2.06% on VDD and 2.17% on VSS against 1.6%, inside slices 0 and 2
       at (84.24, 78.48) and (84.24, 340.17)
     - not traced; the worst points are inside the slices, and the slice
       alone reads 0.52% (signoff-5)
   * - structure
     - 7 constant outputs, 15 unread inputs
     - header fields of the flit that the Leie-LLC Interface Specification,
       section 3.1, sends as zero or ignores on receipt; listed under
       ``[[allow]]`` after this run (``signoff-6b``)
   * - crossings
     - 8 crossings from ``u_slice_*.fbrd_slot`` into
       ``u_fill_buffer.fill_slot``
     - the slice ties ``fbrd_slot[5:2]`` low, so its view has no arc for
       them; listed as static after this run (``signoff-6b``)
   * - equiv, rtl
     - the slices' 16 ``scan_in`` pins differ from the synthesized netlist
       and the RTL; rtl also finds ``u_mesh_tx.send_read_slot[4]`` and
       ``[5]`` different from the RTL
     - scan stitching rewires the slices' scan inputs; for
       ``send_read_slot``, the likely cause, not traced, is that the
       mesh transmitter's queue stores the constant slice number in two
       bits per entry, which synthesis removes

   * - drc
     - 67 markers on 9 rules: M4.AUX.3 (10), M4.S.1 (10), M4.S.2 (18),
       M6.S.2 (6), M7.AUX.3 (6), M7.S.2 (2), V4, V5 and V6 spacing (6, 3,
       6)
     - the router's misses in the band, most at the west edge of the first
       fill buffer SRAM; the deck sees fewer than the router reports
   * - record
     - no row in ``runs/signoff.csv`` for the top
     - recorded once the level passes

``signoff-6b`` (``--only structure,crossings,equiv,rtl``) ran after the
configuration listed the flit's unused header bits and the slices' tied
slot bits: structure and crossings pass. A trial entry that named the
slices' scan inputs under ``[[inserted]]`` ports stopped equiv and rtl
with ``[[inserted]] ports: u_slice_*/scan_in* matches no port of the final
netlist``: the key takes only the top's own ports, so the rewired scan
inputs of a macro cannot be declared. That entry was taken out, and the
two items stand in ``signoff/pending`` as 'tool:' rows, with the scan
shift through every chain beside them.

4. Own checks on the routed top
===============================

.. list-table:: Own checks on the routed netlists and layouts
   :header-rows: 1

   * - Check
     - Result
   * - ``make utilization``
     - PASS: slice 57.2% against 56% +/- 2; top 76.3% of its core with
       the slices, its band rows 25.5%
   * - ``make slvt-share``
     - PASS: slice 9.8%, top 21.8%, block 12.6% of 234,968 cells
   * - ``make flat-timing``
     - FAIL: setup -279.6 ps at SS (func), -53.8 ps at FF; hold -209.8 ps
       at SS and -194.5 ps at FF; in shift mode setup passes and hold is
       -209.8 ps
   * - ``make clock-tree``
     - FAIL: insertion 712.5 ps at SS and 512.1 ps at FF against 580 ps,
       latest at ``u_mesh_tx/ofree_valid[1]``; port register skew 259.8
       ps at SS and 190.4 ps at FF against 100 ps, over both levels
   * - ``make scan-shift``
     - PASS: 16 chains of 2,344 flops, 37,507 flops, on the routed
       netlists of both levels
   * - ``make reset-sim``
     - PASS: 16 control outputs known in cycles 0 to 199 after 8 reset
       cycles; the first attempt stopped at compilation, because the
       script named its copies of both levels' netlists after their
       folders, which are both ``base`` for the final netlists; the copies
       are now numbered

5. The top's clock tree
=======================

A trial report of each register's clock arrival at SS, grouped by the
clock gate above it, on the tree database (``4_cts``, placement
parasitics; its script was a trial and is not kept in the repository),
shows where the top's spread comes from: the clock pins of the 207 clock gates
are reached at 297.6 to 497.0 ps, each gate's own tree adds two buffer
levels (some 100 ps), and the 594 registers without a gate are reached
through 13 buffers at 477.0 to 614.4 ps. The tree builder takes the
gates as macro sinks, clusters them in groups of up to four over as much
as 335 um, and delays the ungated registers to balance them. A trial hold report on the global route database (FF, the first 5,000
failing endpoints, script not kept) found most of them inside one unit
(962 in the response crossbar, 940 in the mesh receiver, 506 in the mesh
transmitter), the worst on scan inputs between neighbours of one chain;
sign-off counts 2,251 to 3,856 failing endpoints a corner (section 3).

Three trials on the top's placed database (one thread each, beside the
detailed route, in trial folders; t2's gate copying was a trial copy of
``flow/leie_llc/cts_pre.tcl`` that is not kept) changed the tree
builder's input:

.. list-table:: Clock tree trials (registers' arrival at SS, placement parasitics)
   :header-rows: 1

   * - Trial
     - Change
     - Gates' clock pins (ps)
     - Registers (ps)
     - Setup after repair
   * - route-3
     - none
     - 297.6 to 497.0
     - 420.3 to 620.2, mean 513.8
     - -60.1 ps
   * - t1
     - gates clustered by up to 10 within 50 um
       (``-macro_clustering_size``, ``-macro_clustering_max_diameter``)
     - 255.9 to 502.0
     - 397.7 to 614.1, mean 504.7
     - -113.2 ps
   * - t2
     - each gate copied until it drives at most 24 registers (604 gates)
     - 404.3 to 512.2
     - 503.9 to 657.6, mean 561.6
     - -70.0 ps
   * - t3
     - t2 and ``-no_insertion_delay``
     - 355.8 to 532.9
     - 355.2 to 621.2, mean 482.6
     - -126.2 ps

None was kept. Smaller gates narrowed the gates' spread (t2) but the
builder then delayed every register further. The tree above the gates has
to be the top's own (section 6).

6. Findings for the next pass
=============================

.. list-table:: Findings
   :header-rows: 1

   * - Finding
     - Change
   * - the detailed route's fourth pass removed 84% of what was left
     - at least six passes; the first three take about three hours, so the
       top's route starts first in a session
   * - 493 violations over the slices, on M6, M7 and V6 against VDD
       and VSS
     - the crossings drawn on M7 before global routing, on tracks clear of
       the top's M7 straps and with no M6 over a slice
   * - the top's gates are reached over 200 ps apart, and the ungated
       registers through 13 buffers
     - a trunk of the top's own along the band with the gates and the
       ungated registers' leaf buffers at its taps, then the builder only
       below the taps
   * - hold fails by up to 210 ps on 2,251 to 3,856 endpoints
     - hold repair once the tree is balanced
   * - the gate enables from ports and band registers miss setup by up
       to 235 ps, since a gate's clock comes before its registers'
     - gate copies near their registers (t2) with the trunk above
   * - ``send_read_slot[5:4]`` differs from the RTL in sign-off's rtl check
     - the mesh transmitter's queues keep the slice number out of their
       entries, as the response queue already does
   * - IR drop 2.06% and 2.17% inside slices 0 and 2 against 1.6%
     - the slice's grid, which reads 0.52% alone against 0.4%, and the
       top's bumps over the slices
