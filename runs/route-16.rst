=========================================================
route-16: both levels again from an empty build folder
=========================================================

Route-16 is the whole block built again by ``make`` in a checkout of
commit ``d1cbe9e`` with an empty build folder: ``make leie_slice-final
leie_slice-views FLOW_CORES=12`` (begun at ``8ac6299``, whose slice inputs
are the same), then ``make leie_llc-final FLOW_CORES=12`` beside the
slice's sign-off run. The top differs from route-15 in its repair round:
the round's incremental global route gets the stage's slice blockages and,
after it, the stage's crossing move (``flow/leie_llc/eco_grt.tcl``), it
writes the cells that it moved or added and the nets that it routes again
(``5_2_route_eco_moves.rpt``), and its detailed route may run to pass 30
in place of 15. Timing rests on the fakeram abstracts and is an estimate.

1. Slice
========

The slice's build repeated slice-8's (``runs/slice-8.rst``): its rounds
ended at setup +20.6 ps and hold +12.3 ps on their extraction, and
``signoff run signoff/leie_slice.toml -j 3`` (``signoff-24``, 31 minutes)
ends::

    SIGNOFF PASS leie_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with slice-8's figures: setup +20.494 ps, hold +9.555 ps, 32,757
synthesized cells, 407,331 um of wire, 55.812 mW. The build took 1 hour
37 minutes, so the slice on this RTL is rebuilt from committed files alone.

2. Top stages
=============

Synthesis to placement took 9 minutes, the tree 8, global route 56 and the
detailed route's eight passes 37. The tree's hold pass found 3,620
endpoints and inserted 2,012 buffers, as in route-14 and route-15. The
global route left 63 units of overflow (route-14: 63; route-15's record
gives 310, read from its log), slew repair inserted 1,216 buffers in 603
nets, and the hold repair found 2,268 endpoints under 15 ps and took 1,802
seconds, the cells rising from 59,371 to 60,960 (the tool's closing line
counts 4 hold buffers). The crossing move after it moved 4 guides on 4
nets to M7. The detailed route's passes left 44,162, 10,861, 8,947,
1,258, 429, 251, 154 and 82 violations.

3. Repair round
===============

The round's extraction read setup -161.3 ps and hold -5.2 ps, with slew
violations. Slew repair inserted 71 buffers in 145 nets, setup repair
reached +15.0 ps on 1,143 endpoints (476 cells resized, 348 of them by
threshold only, 11 cloned, pins swapped on 20), and hold repair inserted
36 buffers on 48 endpoints, to +10.0 ps. Legalization gave
a total displacement of 2,361.8 um and a largest one of 129.8 um. The
round routes 581 nets whose pins changed; the round's report lists 672
nets without wires (those and nets that had none), 118 added cells and 30
moved cells.

The round's report shows two things:

- 68 of the 118 added cells are ``HB1xp67``, the kit's weakest delay cell,
  as slew buffers. The routing stage loads its database with an empty
  list of cells not to use (``report_dont_use`` read there), so the round
  could take the weak cells that the flow bars for the router's pin
  access. Commit ``048ab10`` sets the list again in the round
  (``flow/scripts/route_eco.tcl``); slice-8's round had sized one cell to
  ``NAND2x1p5`` the same way.
- 48 of the added cells lie between x = 150 and 200 um, 23 of them within
  20 um of the band's south edge, and 129 of the 672 nets reach into the
  box x = 150 to 200 um, y = 151 to 175 um, by the centre channel's
  mouth, where the pins of port 1 cross slice 1 at x = 176 to 202 um to
  their hold buffers and registers, beside the slices' own pins. The
  crossing move found no guide to move: the global route, with the slice
  blockages, put the round's port crossings on M7 itself.

The round's route ran its passes at 23,877, 5,857, 4,619, 3,345, 2,956,
2,542, 2,216, 2,031, 1,799, 1,504, 841, 605, 449, 386, 373 and 366
violations (route-15, without the stage's treatment: 23,185 to 466 in
fifteen). It was stopped after pass 16, about ten minutes a pass, and its
build with it, for the trial of section 4.

4. Trial of the round at commit 048ab10
=======================================

Route-16's routed database before its round
(``5_2_route_eco_before.odb``, written by the round at its start) was
given the round of commit ``048ab10``, which sets the flow's list of cells
not to use again, in a session of its own (``make ... run`` with the
route stage's settings, 12 threads, trial ``r16-dontuse``). Its extraction
read route-16's figures (setup -161.3 ps, hold -5.2 ps). Without the weak
cells the repair inserted 70 slew buffers in 145 nets (of the 132 added
cells 72 are ``BUFx2`` and 26 stronger buffers, the other 34 the hold
pass's ``HB4xp67``, the level's delay cells), resized 604 cells (203 up, 401 by
threshold), cloned 23, swapped pins on 61 and reached setup +5.3 ps on
its extraction in place of +15.0 ps; hold repair inserted 34 buffers to
+10.0 ps. It routed 745 nets again. Its route's first two passes left
17,175 and 1,715 violations, in 9.5 and 7.6 minutes, against route-16's
23,877 and 5,857.

In its third pass the router stopped on a pin without an access point
(DRT-1231, the scan enable pin of a register in
``u_mesh_tx/g_slice[1].u_request_queue``), and the round's handler, which
routes that pin's net again, did not find the pin: the database keeps the
netlist's escapes in the name, as the router prints it, and the handler
took them out. Commit ``900bfa4`` looks the name up as given first.

The trial started again on that commit repeated the round and the
route's first two passes, stopped on the same pin, found it and took the
wires of its net (``net22867``), and the route then began anew:
18,743, 3,263, 2,567, 1,855, 1,709, 1,624, 1,591 and 1,584 violations,
and from there between 1,576 and 1,588 to its last pass, 1,576 at the
end (1 hour 16 minutes for the route after the restart, by the router's
count). Of its placed markers, 747
lie at the band's south edge between x = 125 and 200 um, y = 150 to 175
um (298 of them at x = 175 to 200 um), the centre channel's mouth again;
end-of-line keep-outs (616) and shorts (520) lead. Barring the weak
cells took the first passes lower, but the mouth stays where the route
stops converging.

``runs/leie_llc_route-16_trial.png`` shows the trial's routed database
with the router's 1,576 violations drawn over it in green, each widened
by 1 um (``make leie_llc-image FLOW_BUILD=<trial folder>
REPORT_STAGE=5_2_route_trial IMAGE_DRC=<its 5_2_route_eco_drc.rpt>``, made
with the commit that adds the drawing of violations). They gather at
the band's south edge on both sides of the centre channel's mouth, in the
band's middle at x = 150 to 200 um, and along the centre channel's edges
down between slices 0 and 1; one long marker runs over slice 3 at x =
about 305 um.

5. Not run
==========

The top has no final database, no sign-off run and no own checks from
this build. The next top build takes commits ``048ab10`` and ``900bfa4``;
``048ab10`` changes the round's cells and therefore the slice's routing
stage too.
