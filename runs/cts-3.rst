================================================
cts-3: the top's tree with its clock gates split
================================================

Trials of the top's clock tree, each a clock tree stage of its own on a
copy of a placed top. Latencies are at SS on placement parasitics with the
platform's wire figures, read by ``report_clock_latency`` or, where marked,
as the latest register's clock arrival. They rest on the fakeram abstracts
and on slice views without routing, so the figures are estimates.

Wire figures
============

The flow passed ``flow/scripts/set_rc.tcl`` as ``SET_RC_TCL``, which this
ORFS does not read: it reads ``LAYER_PARASITICS_FILE`` and otherwise the
platform's ``setRC.tcl``. Every estimate before commit ``8efd2a2`` (place-1
to route-1, cts-1 and cts-2) was therefore made with the platform's clock
wire figure of 51 ohm/um, not with the M5 figure that the file set. With
that figure the slice's tree was estimated at a register mean of 310 ps
(cts-1) and signed off at 305 ps (signoff-1), so the platform's figure
stays.

Clock gates split by place
==========================

The latest registers of the top sat behind clock gates whose registers
follow the slice pins along the band. One response skid entry of slice 1
ran from its gate at x = 201 um to a leaf at x = 328 um::

    u_response_xbar/g_skid[1].u_skid/g_entry[1].u_gate.u_icg  ICGx1  201.1 163.9  arr=458.4
    wire18775                                                 BUFx16f 190.2 155.0  arr=580.5
    clkbuf_leaf_9_u_response_xbar/g_skid[1]...entry_clk       BUFx12 328.3 158.2  arr=724.2

``flow/leie_llc/cts_pre.tcl`` copies such a gate: its registers are split
by x into groups of equal count no wider than ``LEIE_GATE_SPAN``, and each
group gets a copy of the gate on the same clock, enable and test enable,
placed at its centre. The following table gives the trials on the placed
top of route-1 (band of 51.84 um).

.. list-table:: Gate split on the route-1 placement
   :header-rows: 1

   * - Trial
     - Gates split, copies
     - Builder's delay buffers
     - Earliest register (ps)
     - Latest register (ps)
   * - no split
     - none
     - 60
     - 260
     - 738
   * - ``LEIE_GATE_SPAN`` 40 um
     - 59, 173
     - 79
     - 261
     - 666
   * - ``LEIE_GATE_SPAN`` 30 um
     - 68, 244
     - 76
     - not read
     - 666 (latest arrival)

The flow takes 40 um. The latest register at 666 ps was then on the
ungated tree, behind a leaf buffer that drove registers on both sides of
the fill buffer macros (141 ps for one leaf net).

On the placed top with the 77.76 um band (route-2 trial) the split made 146
copies of 56 gates, and the latest register arrived at 570 ps with the
builder's defaults and 565 ps with a buffer every 50 um
(``CTS_BUF_DISTANCE``); the flow keeps the defaults. The tree stage of the
flow then gave a registers' mean of 472.6 ps.

Slice branch
============

The slices' clock pins were reached at 307.5 ps, with their own trees
(226 to 379 ps in the views from the slice's tree stage) some 610 ps on
average and about 687 ps at the latest, over the 580 ps insertion limit.
Of the 307.5 ps, the 147 um wire from the clock port up the centre channel,
which has no rows for a buffer, took 88 ps on route-1's placement with the
gates split (a timing report of that database), and the unbuffered 166 um
branch to the north slices' pins comes to about 100 ps by an Elmore
estimate at the platform's clock wire figure. A repeater every 40 um on
each branch (18 BUFx12) made it worse, 330.8 ps: a BUFx12 stage took 21
to 24 ps in the timing reports, against some 6 ps of wire that a 40 um
segment saves by the same estimate. The trial was dropped.
