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
where a top M6 wire that ends on the stripe's end makes the merged shape
bend. The route-17 trial had shown top wires there (``scan_out[2]`` and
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

Its detailed route was running when this record was written; the top's
GDS, its metal rules, its router report and its sign-off are not read.
