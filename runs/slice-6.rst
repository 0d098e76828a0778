=============================================================================
slice-6: the slice by make, with the repeating repair round
=============================================================================

Slice-6 builds the slice from synthesis to GDS and views with ``make
leie_slice-final leie_slice-views FLOW_CORES=6``, in a checkout of commit
``8e720b9`` with an empty build folder of its own, on a machine that was
also running route-11's routing stage and the trials of route-12. It is
the first build by ``make`` of the repair round that repeats until its own
extraction reads half of its 30 ps aim, up to three rounds, and keeps the
wires of threshold swaps (commits ``bef3ebe`` and ``04f44e5``). Timing
rests on the fakeram abstracts and is an estimate.

1. Stages
=========

Synthesis to global route took some 35 minutes. The routing stage took 4
hours 56 minutes at 6 threads: the detailed route 2 hours 46 minutes to 0
violations, and the rounds 2 hours 9 minutes. The following table gives
each round's own extraction and what it changed.

.. list-table:: Repair rounds of slice-6
   :header-rows: 1

   * - Round
     - Extraction, setup at SS
     - Extraction, hold
     - Changes
     - Nets routed again
   * - 1
     - -9.0 ps
     - +13.4 ps
     - 15 resized (10 by threshold only); +31.5 ps on its estimate
     - 12
   * - 2
     - +1.7 ps
     - +13.3 ps
     - 6 resized (5 by threshold only), 1 cloned, pins swapped on 1;
       +31.7 ps on its estimate
     - 7
   * - 3
     - +19.4 ps
     - +13.3 ps
     - none: the extraction read more than half of the 30 ps aim
     - 0

Fill, the final stage and the GDS took 3 minutes; the three timing views
were written one corner to a session.

2. Sign-off
===========

The first run (``signoff-20``, ``signoff run signoff/leie_slice.toml -j
6``, at commit ``8e720b9``) passed 27 checks and failed one: ``slack``,
only because the pending row for the slice's setup at SS, written for
slice-5's miss, had nothing under it. Its figures: setup slack at SS
+13.1 ps, hold +11.9 ps, 27,658 timed endpoints, cell area 5,972.1 um2,
405 mm of wire, 55.7 mW. The deck check ran on 51 of the die's 255
windows. Commit ``84623cc`` removes the row, and the second run
(``signoff-21``, ``-j 12 --record``, at that commit) is given in section
4.

3. Own checks
=============

``make utilization`` and ``make slvt-share`` in slice-6's checkout, with
route-10's top database for the top's lines (not this slice's copies):
the slice's utilization is 57.5% against 56% +/- 2 (6,078.6 um2 of cells
and taps, 7,876.3 um2 of SRAM, 24,280.9 um2 of core), and its SLVT share
9.5% (4,374 of 46,013 cells). ``make leie_slice-image
REPORT_STAGE=6_final`` gave a picture identical, byte for byte, to
``runs/leie_slice_route.png``. The flat timing, clock tree, scan shift
and reset checks need the top built on this slice, and were not run.

4. Second sign-off run
======================

``signoff-21`` (``signoff run signoff/leie_slice.toml -j 12 --record``, at
commit ``84623cc``, 16 minutes) ends::

    SIGNOFF PASS leie_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with the figures of the first run: setup slack at SS +13.1 ps, hold +11.9
ps, cell area 5,972.1 um2, 404,871 um of wire, 55.7 mW. ``--record``
wrote them to ``runs/signoff.csv`` in place of slice-3's (signoff-13:
+13.1 ps, +11.9 ps, 5,971.9 um2). The slice as built by ``make`` from
synthesis is signed off; it is not yet the slice under a top layout
(route-10 and route-12 use slice-3's layout, copied in).
