=============================================================================
route-12 trials: the fill buffer SRAMs' places and a transition limit
=============================================================================

Three trials took the top from floorplan to global route, each in a
checkout of commit ``8e720b9`` with its change left uncommitted, a build
folder of its own, route-11's synthesis (its ``1_synth.odb``; for the
trials with the transition limit, its ``1_synth.sdc`` with the limit's
line added, since synthesis reads the SDC only for the clock) and
route-11's copy of the slice-3 layout. Each ran ORFS's stages directly at
3 threads, beside route-11's routing stage and the slice's build. Timing
rests on the fakeram abstracts and is an estimate. Slack at global route
is read on the global route's parasitics (``estimate_parasitics
-global_routing``, the figure that ORFS prints as FLW-0009), which for
route-11 is -272.8 ps against -75.5 ps from ``make leie_llc-report`` on
placement parasitics.

1. Reading route-11's congestion
================================

Route-11's global route left 2,215 units of overflow in its congestion
report, 2,051 of them within 40 um of the first fill buffer SRAM's pin
edge (x = 218.16 um) and 20 um of its ends, and its detailed route left
2,608 of its 3,462 violations in that window (``runs/route-11.rst``,
section 3). The SRAMs block M1 to M4 (their LEF's obstructions), and M8
has no capacity in the top's global route, so M6 is the only horizontal
layer above them. Counting the global route's guides that cross a north-south
line between y = 180 and 240 um (one openroad script on
``5_1_grt.odb``, not kept):

.. list-table:: Guides across a north-south line, y = 180 to 240 um
   :header-rows: 1

   * - Line
     - M2
     - M4
     - M6
   * - x = 216 um, in front of the west SRAM's pins
     - 153 to its pins, 368 others
     - 160 to its pins, 554 others
     - 13 to its pins, 49 to the east SRAM's, 502 others
   * - x = 235 um, over the west SRAM
     - 28, 11, 211 (above and below it)
     - 42, 26, 154 (above and below it)
     - 117 to its pins, 48 to the east SRAM's, 463 others

Of the nets whose M6 guides cross the west SRAM's middle (y = 186 to 233
um) without a pin on either SRAM, almost all are the fill buffer's own,
with pins from x = 180 to 300 um: the logic in front of the west macro's
pins (facing west) and the logic in front of the east macro's pins
(facing east) are one unit, and talk across both macros. 182 of the east
macro's 520 connected nets reach west of x = 250 um, and 185 of the west
macro's reach east of x = 252 um (``3_place.odb``). The fill buffer's
write data come from the response crossbar at the centre
(``line_write_data``, four lines of 256 bits) and from the mesh receiver
(``arrival_data``, 256 bits), and its read data go to the slices' pins
beside the centre channel and to the mesh transmitter.

A proxy of the flow (pins copied from route-11, placement without timing
or repair, no tree, the flow's global route settings) left 181 units of
overflow and none at the SRAMs with route-11's floorplan, so it cannot
judge a floorplan here; the trials ran the flow's own stages.

2. Trials
=========

.. list-table:: Trials against route-11
   :header-rows: 1

   * - Run
     - Change
     - Setup after the tree (placement parasitics)
     - Hold buffers
     - Overflow (M6)
     - Setup at global route
   * - route-11
     - none
     - -64.5 ps, 46 endpoints
     - 9,991
     - 2,404 (1,496)
     - -272.8 ps, TNS -17.3 ns
   * - a
     - the pair mirrored with its pins facing a shared channel of 43.2 um
       (west macro MY at x = 200.88 um, east macro R0 at x = 277.34 um),
       and the transition limit
     - -146.0 ps, 209 endpoints
     - 9,446
     - 8,489 (3,916)
     - -330.8 ps
   * - b
     - the transition limit (``set_max_transition 320 [current_design]``
       in the flow SDC) alone
     - -156.9 ps, 218 endpoints
     - 9,300
     - 2,066 (1,342)
     - -122.4 ps, TNS -18.7 ns
   * - c
     - both macros R0 with their pins west toward the centre, one above
       the other at x = 218.16 um, 4.32 um from the band's edges and
       14.26 um apart; no transition limit
     - -139.7 ps, 466 endpoints
     - 8,636
     - 148,629 (61,193; M4 58,179, M2 18,912)
     - not read (stopped in the repair after the global route)

Trial a moved the hot spot rather than removing it: 6,667 of the 8,157
units in its congestion report lie at x = 190 to 215 um, at the west
macro's back edge (x = 200.88 um), where the crossbar's and the slices'
nets now cross that macro to reach the channel. The arrangement is
dropped.

Trial b's first placement repair found 1,481 slew violations (route-11:
853). At global route it read -122.4 ps against -272.8 ps. Route-11's
worst endpoints there were response registers of port 2 (-272.8 ps, a D
pin at 813.7 ps of slew in route-11's extraction) and slice inputs
(``u_slice_0/mreq_be[4]`` -142.3 ps, ``fb_data[204]`` -134.8 ps); trial
b's 20 worst hold no slice input, and are led by ``arrival_write`` into
the clock gate enables of response skid 1 (-122.4 ps), which route-11
also had at -122.8 ps. Setup after the tree read worse (-156.9 against
-64.5 ps) on placement parasitics, which do not see the long wires that
the limit buffers. Commit ``d29dc65`` adds the limit to the top's flow
SDC.

Trial c closed the band's east half to east-west wires: the column
blocks M1 to M4 over 93.6 of the band's 116.64 um, and 59,450 of the
61,701 units in its congestion report lie at x = 200 to 260 um, over and
beside the column, between y = 140 and 280 um. Its
wire grew to 2.112 m (route-11: 1.902 m). The arrangement is dropped.

3. Findings
===========

- The fill buffer's two macros hold 1,046 pins and sit in a band of
  116.64 um whose east half also carries the crossbars' and the mesh
  interface's wires. Each arrangement tried (pins outward, facing, and
  stacked) sends a large flow over or around a macro; the outward pair
  of route-11 overflowed least. Arrangements not tried: the macros
  offset north and south and apart east and west, both pins west, so
  that the east macro's logic lies above the west macro rather than
  behind it; the pair moved west toward the crossbars; a taller band.
- Route-12 (``make leie_llc-grt`` at commit ``d29dc65``, on the slice-3
  layout copied in and given the present stamps, as for route-10 and
  route-11) keeps route-11's floorplan and adds the transition limit.
  It was running when this record was written.

4. Not run
==========

- No trial went past global route, and none was judged by the detailed
  router. Trial c was stopped in the repair that follows its global
  route, once its overflow had been read.
