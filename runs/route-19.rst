=====================================================================
route-19: guides kept off the slices; sign-off runs the own metal deck
=====================================================================

Route-19 follows route-18 on the top's M3 gap and M6 bends (the GDS of
commit ``5efebd6``): it reads why the global router's guides led the
detailed router into the slices, moves those guides, and makes the gap
and bend rules part of sign-off's own drc run. The slice is slice-10
(commit ``5efebd6``'s slice, built in route-18), whose build folder this
run found intact. Timing rests on the fakeram abstracts and is an
estimate.

1. Cause read from route-18
===========================

Route-18's global-route database (``5_1_grt.odb``) and its main route's
report (``5_route_drc.rpt``, 94 violations) were read with OpenROAD and
Python scripts (not committed):

- 40 nets had 106 guides on M4 to M6 that lay wholly inside a slice's
  outline (99 on M6), where the abstract obstructs every layer up to M6.
  Over a slice only M7 is free, and it runs north and south, so a step
  between two M7 columns there has no legal layer.
- The global router's congestion report held 552 overflowing gcells:
  507 in one M7 column over slices 1 and 3 (x = 217.17 to 217.74 um, two
  nets) and 42 horizontal ones at nil capacity over the slices: port
  nets stepping between two M7 columns some 2.5 um inside the slices'
  south and north edges (y = 6.8 to 8.0 and 411.5 to 413.8 um), and nets
  stepping from an M7 column over slice 0 or 1 into the centre channel,
  such as ``cl0_rsp_data[199]`` on M6 at y = 126.5 um from x = 167.01 to
  169.29 um.
- The main route's M6 shorts at slice 0's east edge are with the slice's
  M6 supply stripes (``VDD``, ``VSS``) and its obstruction, at
  x = 167.16 to 167.51 um: the detailed router, held to those guides, put
  the step on M6 over the slice. Without the strip obstructions
  (route-17) the same steps ended on the stripes' ends at
  x = 167.508 um, which is where the GDS of ``5efebd6`` bent on M6.

The global route alone, run again on that database with the stage's
layers and blockages (4 threads, without the stage's pin access), left
30 units of overflow after five extra iterations (M6 26) and none after
sixteen of twenty-five, which took 22 minutes against 4; the stage's
repairs and their incremental routes come on top of that, so the
iterations were not raised.

2. Fix
======

``flow/leie_llc/grt_post.tcl`` (section "Jogs over the slices") moves
each horizontal guide below M7 whose row lies over a slice to the
nearest row of gcells wholly outside the slices (the die's margin or the
band), with an M7 guide down each end column between the two rows, a via
stack at each end of the new row, and a via stack at an old end that
lies outside the slices. A one-gcell horizontal guide of a via stack over
a slice moves the same way; the lower guides left at the old ends over a
slice are removed, and a guide over a pin of its net stays. A net whose
guides would fall into more groups than before (layers touching on one
level or overlapping on neighbouring levels) keeps its own guides and is
named in the log.

Commit ``3e0b435`` had no via stack at the old ends outside the slices:
on route-18's database it moved 88 guides and 174 stack gcells of 103
nets and left no guide below M7 over a slice, but in the build the
detailed route stopped on DRT-0218 (guides not connected) for seven
nets, whose guides this grouping reads as two groups. Commit
``8027c00`` adds the stack and the grouping check; on a global route run
again from that build's database (5 iterations, a trial) it moved 32
guides and 89 stack gcells of 55 nets, kept none, and left no net's
guides in more than one group.

3. Own metal deck under sign-off
================================

Sign-off's drc check runs a project's own KLayout decks (``[decks] own``)
over the whole GDS: on a copy of slice-10's GDS with the bad-input case's
M3 gap and M6 bend added outside the die
(``tests/cases/metal_rules_gap_bend``), ``signoff run --only drc`` with a
trial deck listed gave its report one ``gap_M3`` and one ``bend_M6``
marker, while its run of the flow's deck went window by window. The
rules of ``scripts/metal_rules.py`` now stand in
``signoff/rules/metal.drc``, listed in both sign-off configurations, and
``make metal-rules`` runs that deck. On that case it ends::

    metal_rules leie_slice gap/M3 1 gaps under 18 nm, first at (-4.991, -5.000)
    metal_rules leie_slice bend/M6 1 bends, first at (-7.032, -4.984)
    metal_rules leie_slice FAIL

and on slice-10's own GDS it passes with no marker. A layer from M1 to
M6 with no shape stops the deck with an error, and ``make metal-rules``
fails then (tried on a GDS holding M2 alone).

4. Top build
============

``make leie_llc-final FLOW_CORES=13`` on slice-10 with commit
``8027c00``'s flow, from route-18's tree-stage database, begun at 09:03
in the build's clock. Its results are not in yet.
