=====================================================================
route-18: metal gaps and bends that sign-off's drc does not measure
=====================================================================

Route-18 answers two faults found in the top's GDS as built by ``make``
from a clean checkout of commit ``5efebd6`` (12 threads): an M3 gap under
the kit's 18 nm at (156.305, 158.743) um, in the band above slice 0, and
M6 bends (the kit's M6.AUX.3) at (167.508, 115.200), (167.508, 124.224)
and (167.508, 128.512) um, along slice 0's east side. Sign-off's drc
check passed neither to its report: on a die of over 36 windows of 10 um
it reads 36 of them or a fifth, and the flow's ASAP7 deck that it runs
leaves out of M1.S.1 to M3.S.1 every polygon that has an edge of 36 nm or
less (``signoff help decks``; the deck's own rule text). That GDS was not
at hand in this run; the build folder was empty.

1. Own check
============

``scripts/metal_rules.py`` (``make metal-rules``) reads each level's
whole GDS with KLayout's deep mode and counts two rule groups only: gaps
under 18 nm between any two edges of M1, M2 or M3, at any edge length,
and bends (concave corners, as the deck's M4.AUX.3 to M7.AUX.3 find
them) on M4 to M7, up to the level's top routing layer. A layer that
holds no shape, a GDS that can't be read or a second top cell stops it
with an error. ``make physical-tests`` runs it on the slice's GDS with
one M3 gap of 10 nm and one M6 bend added outside the die
(``tests/cases/metal_rules_gap_bend``), and it must name both places.

Its first run on that case found the M6 bend and no gap: the spacing was
given in database units, and the slice's GDS has 4,000 of them to the
micron, so it measured 4.5 nm. The figure is now converted from the
GDS's unit, and the case found both places. The stock cell libraries'
GDS (``asap7sc7p5t_28_R``, ``_L``, ``_SL``) hold no M1 to M3 gap under
18 nm, read cell by cell with the same measure.

2. Slice
========

``make leie_slice-final leie_slice-views FLOW_CORES=12`` at commit
``5efebd6`` from an empty build folder (slice-10). ``make metal-rules
METAL_RULES_LEVELS=leie_slice`` on its ``6_final.gds`` ends::

    metal_rules leie_slice gap/M1 0 gaps under 18 nm
    metal_rules leie_slice gap/M2 0 gaps under 18 nm
    metal_rules leie_slice gap/M3 0 gaps under 18 nm
    metal_rules leie_slice bend/M4 0 bends
    metal_rules leie_slice bend/M5 0 bends
    metal_rules leie_slice bend/M6 0 bends
    metal_rules leie_slice bend/M7 not read, above the level's top layer M6
    metal_rules leie_slice PASS

The slice's sign-off was not run on this build.

3. Cause of the bends
=====================

The slice's abstract (``write_abstract_lef -bloat_occupied_layers``, the
flow's) obstructs M1 to M6 over the bounding box of the slice's shapes,
x = 0.54 to 167.076 um and y = 0 to 146.363 um in the slice's own
coordinates, read from the abstract of slice-10's placement. Its outline
is 167.616 by 146.88 um, so strips of 0.54 um on the west and east sides
and 0.517 um on the side away from the pins are open to the top's router
on the slice's own layers. In slice 0 (MX at x = 0.432 um) the east strip
runs from x = 167.508 to 168.048 um, and the slice's M6 supply stripes
end at x = 167.508 um: the faults' x. The three y figures lie on M6
tracks at 3 nm, 3 nm and 35 nm inside the lower edge of a supply stripe,
which fits a top M6 wire ending on a stripe's end; the faulty GDS itself
was not read, so this is reasoned, not seen. The route-17 trial had shown top wires there (``scan_out[2]`` and
``[5]`` on M6 at 0.033 um from slice 0's stripe ends, runs/route-17.rst,
section 2). The global route's slice blockages cover the whole outline,
but ``grt_post.tcl`` removed them before detailed routing.

The top's M3 gap lies in the band, in the cluster of router violations
that the route-17 trial left at x = 156 to 165, y = 158 to 170 um on M2
and M3; whether the detailed router reported that gap is not read, and
no change here is aimed at it.

4. Fix
======

``flow/leie_llc/grt_post.tcl`` now adds routing obstructions over each
slice's open strips, on each layer that its abstract obstructs, after it
removes the global router's blockages, and leaves them in the database
for the detailed route and the repair round's route (a strip that already
has its obstruction is not added again). Tried on a database of the four
slices placed as ``macros.tcl`` places them (an OpenROAD script, not
committed): 72 strips, 3 for each slice and layer, slice 0's on M6 at
x = 0.432 to 0.972 and 167.508 to 168.048 um and y = 4.32 to 4.717 um;
a second run added none. Routing obstructions are not streamed into the
GDS (the platform's layer settings leave blockages out).

5. Top build
============

``make leie_llc-final FLOW_CORES=12`` on slice-10 with commit
``dd2768e``'s flow, begun at 02:10 in the build's clock. Its global route
stage printed::

    grt_post: 24 slice blockages removed
    grt_post: 72 edge strip obstructions added over the slices' open margins

Global route left 564 units of overflow (M5 260, M7 255, M6 43), as in
route-17. The main route's eight passes left 42,529, 9,673, 7,750, 753,
193, 152, 122 and 94 violations (route-17: 42,533 to 17). 49 of the 94
are shorts with the new strip obstructions, of 11 nets: port 0's
response outputs ``cl0_rsp_data[117]``, ``[199]``, ``[205]``, ``[209]``
and ``[218]``, ``cl1_req_addr[28]``, ``cl1_req_tag[2]``,
``mesh_out_flit[149]``, ``scan_in[3]`` and ``[11]`` and
``strap_cluster_id[1]``, on M2 to M6 at slice 0's east strip
(x = 167.5 to 168.05 um) and slice 1's west strip (x = 177.77 to
178.3 um). The global router's guides cross those strips, since its
blockages stop at the outline and its cells straddle it, and the detailed
router keeps to the guides. So the strips as obstructed here do not yet
serve: the guides have to keep off them too, or the obstructions have to
be there for the global router's own route. The repair round's route
stood at 2,038 and then 722 violations after its first passes when this
record was written; the top's GDS, its metal rules and its sign-off are
not read.

6. Picture
==========

``runs/leie_llc_route-18_main.png`` is route-18's database after its main
route (``5_2_route_eco_before.odb``), drawn by ``make leie_llc-image
REPORT_STAGE=5_2_route_eco_before`` with the main route's report, whose
94 violations are in green: most of them along slice 0's east edge and
slice 1's west edge in the centre channel, a few in the band's lower rows
by the channel's mouth and on the slices' far edges.
