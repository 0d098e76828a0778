=====================================================================
route-17: port registers over sixteen depths; slice built again
=====================================================================

Route-17 tries one change at the top, port 0's and port 1's registers
spread over sixteen depths in place of eight (``LEIE_PORT_REGISTER_LEVELS``,
commit ``d915e10``), in a trial from route-16's floorplan, and builds the
block again with it. The slice is built again first, since commit
``048ab10`` changed its routing stage. Timing rests on the fakeram
abstracts and is an estimate.

1. Cause read from route-16
===========================

Route-16's global-route database was read cell by cell near the centre
channel's mouth (an OpenROAD script over the database, not committed):

- In the band's rows from 153.4 to 164 um at x = 125 to 200 um there were
  580 to 690 cells in each 2.16 um of height, against some 300 above
  them: port 0's cells (950 in the box x = 125 to 200, y = 151.2 to
  164 um), the response skid buffers (699), port 1's (357) and the mesh
  transmitter's (216); 1,367 flops and 579 hold buffers in the box up to
  y = 175 um.
- The slices' pins on the band's edge crowd at x = 140 to 150 and 195 to
  205 um, up to 100 signal pins in 5 um, and escape into the band
  through those rows.
- 53 of the main route's 82 violations lay at x = 140 to 170, y = 150
  to 160 um, and 747 of the round trial's 1,576 at x = 125 to 200,
  y = 150 to 175 um (route-16, trial r16-dontuse), 298 of them at x = 175
  to 200 um.

Cell area in the band's first 12 um at placement, per 5 um of x from 100
to 240 um: 0.57 to 0.78 with eight depths (route-16), 0.34 to 0.56 with
sixteen (trial r17-levels). Over the first 24 um it stayed at 0.35 to
0.59: the cells moved inward, not away.

2. Trial r17-levels
===================

Commit ``d915e10``'s configuration, run by ORFS's own targets from
route-16's floorplan database (the route-16 slice views, commit
``d1cbe9e``'s slice), 7 threads beside the slice's build, in a folder
outside the build:

- Placement moved 5,284 cells to the band's edges, 2,091 of them
  registers, over 16 depths. The tree's hold pass found 3,592 endpoints
  and inserted 2,316 buffers (route-16: 3,620 and 2,012).
- Global route left 819 units of overflow (route-16: 63), 723 of them in
  three M7 columns over slice 3 from the end of the mesh pins (x = 217,
  254 and 266 um), against one column over slice 1 in route-16. The
  stage took 65 minutes, hold repair 1,791 s of it.
- The main detailed route's eight passes left 42,439, 9,787, 7,718, 680,
  151, 46, 28 and 28 violations (route-16: 44,162 to 82).
- The round's extraction read setup -185.9 ps (a response skid's clock
  gate enable) and hold -6.4 ps, with slew violations up to 851 ps on
  the mesh outputs. Slew repair inserted 72 buffers in 137 nets, setup
  repair reached +2.3 ps on its 1,262 endpoints short of its 15 ps margin
  (689 resized, 19 cloned, 55 pin swaps), hold repair inserted 70
  buffers to +10.2 ps; 826 nets were routed again. Its route's passes
  left 23,633, 3,628, 2,542, 1,023, 509, 381, 265, 202, 135, 95, 60,
  34, 34 and then 30 from pass 12 to its last, pass 30 (67 minutes in
  all on 7 threads; trial r16-dontuse ended at 1,576).
- The 30 left: 14 in the band (at x = 156 to 165, y = 158 to 170 um on
  M2 and M3, one at x = 204 um) and 16 over slice 0 on M6 and M7, at
  x = 155.2 to 156.0, y = 107 to 111 um and along its east edge at
  x = 167.5, y = 36 to 67 um. The first are port 0's output crossings
  ``cl0_rsp_data[141]`` and ``[120]``, whose wires step from M7 onto M6
  over slice 0 (shorts with the slice, with VDD and VSS, and with
  ``cl0_rsp_data[225]`` on M7); global route had left horizontal
  overflow on those two nets at x = 155 um. The others are
  ``scan_out[2]`` and ``scan_out[5]``, from the centre channel's mouth,
  on M6 at 0.033 um from slice 0's edge (metal spacing). Neither cause
  has a fix yet.

So the spread ends the round's failure to converge at the mouth; what is
left is a few tens of markers, over half of them over slice 0.

3. Trial r17-routeall
=====================

Commit ``d915e10`` can have the round clear every net's wires after its
global route and route all from the guides (``LEIE_ECO_ROUTE_ALL = 1``
in ``flow/leie_llc/eco_grt.tcl``, off in the flow). Run on trial
r17-levels' routed database before its round (6 threads), the round's
repairs were those of section 2, 62,952 nets lost their wires, and the
route's passes left 45,282, 10,249, 8,348, 697, 222, 48, 36, 35, 35,
then 10 or 11 from pass 9 to pass 15, where it was stopped to free the
cores (about 70 minutes of routing). It ended no cleaner than the
incremental round in its time, and its timing after the route was not
read.

4. Slice
========

``make leie_slice-final leie_slice-views FLOW_CORES=8`` at commit
``0164054``. Synthesis to global route were taken from route-16's build
folder: their stamps, which hash the inputs' content and the sources'
paths, matched once the checkout was reached by route-16's path (the
stamps of synthesis name each source by its absolute path, so a checkout
elsewhere rebuilds from synthesis); the routing stage ran again for
``048ab10``. The extraction before its third round read setup +10.2 ps
and hold +12.3 ps, and that round routed 4 nets again. ``signoff run signoff/leie_slice.toml -j 3``
(``signoff-25``) ends::

    SIGNOFF PASS leie_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +16.258 ps (signoff-24: +20.494 ps), hold +9.561 ps, 32,757
synthesized cells, 407,336 um of wire and 55.808 mW; ``runs/signoff.csv``
holds these figures.

5. Top build
============

``make leie_llc-final FLOW_CORES=8`` at commit ``d915e10`` on that slice,
begun at 03:53 in the build's clock. Placement moved 5,285 cells, the
tree's hold pass found 3,613 endpoints and inserted 2,168 buffers, and
global route (53 minutes) left 564 units of overflow (M5 260, M7 255,
M6 43), slew repair inserted 1,109 buffers in 569 nets and hold repair
1,131 buffers for 1,600 endpoints. The main route's eight passes left
42,533, 9,461, 7,849, 854, 155, 42, 17 and 17 violations. The round's
extraction read setup -160.8 ps and hold -17.1 ps, with slew
violations; slew repair inserted 84 buffers in 147 nets, setup repair
ended at -35.0 ps with 5 endpoints failing, the worst
``cl1_rsp_data[184]`` (508 cells resized, 4 buffers, 25 cloned, 96 pin
swaps), and hold repair inserted 82 buffers to +10.0 ps; 822 nets were
to be routed again. Port 1's response outputs leave registers that the
sixteen depths put up to 8.6 um further from the band's edge than eight
did; whether that is the cause is not read. The round's route ended at 29
violations (the same from its last passes to pass 30), and the build
reached ``6_final.gds`` at 07:07 in the build's clock. The top's sign-off
and the own checks were not run on it.

6. Picture
==========

``runs/leie_llc_route-17_trial.png`` is trial r17-levels' routed database
after its round (``5_2_route.odb``), drawn by ``flow/scripts/layout_image.tcl``
and ``layout_image.py`` with the round's router report, whose 30
violations are in green: a few in the band's lower rows west of the
centre channel's mouth, a cluster over slice 0 at x = 155 um, y = 107 to
111 um, and a row along slice 0's east edge by the centre channel.
