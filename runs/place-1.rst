=========================================
place-1: both levels through placement
=========================================

The first placement of the full RTL at both levels (commit ``212cbca``,
``make leie_slice-place leie_slice-views leie_llc-place FLOW_CORES=8``, 28
minutes). The slice was placed with ``MISS_ENTRIES`` of 4, its views written
from the placed database one corner per session, and the top placed with the
four slices as macros. Timing is at SS with ideal clocks, placement
parasitics, OCV derates and uncertainty, from ``make LEVEL-report``. All
figures rest on the fakeram abstracts and are estimates.

Results
=======

The following table gives the figures of each level.

.. list-table:: place-1
   :header-rows: 1

   * - Figure
     - ``leie_slice``
     - ``leie_llc``
   * - core (um)
     - 157.032 x 141.480
     - 335.448 x 336.960
   * - cells at synthesis
     - 32,401
     - 42,565 (own logic)
   * - placed cells, taps included
     - 33,036 (3,324 taps)
     - 48,221 (2,064 taps)
   * - flops
     - 6,208
     - 12,144
   * - utilization
     - 57.7%
     - 89.8% of the band rows, slices as macros
   * - SLVT share
     - 11.9%
     - 22.7%
   * - setup WNS / TNS (ps)
     - +10.8 / 0
     - -449.6 / -26,895
   * - hold WNS (ps)
     - -4.0
     - +1.3

Diagnosis
=========

The slice meets setup at placement. Its worst path runs from the outcome
register through the write merge to the syndrome register of the bypass::

    u_data_pipeline.held_syndrome[57]$_DFF_P_/D  947.35  936.55   10.79 (MET)

The top fails on two causes. The worst endpoints are output pins reached
from ``rst_n`` through the gates that masked ready, valid and credits in
the first cycle of reset::

    cl1_rsp_valid (output)                570.00 1019.56 -449.56 (VIOLATED)
    mesh_in_credit[0] (output)            520.00  945.68 -425.68 (VIOLATED)

A path from an input pin through one gate to an output pin has 170 ps
under the port budgets, and the pins lie on three edges, so the masking
was removed (commit ``503a6ec``). The second cause is one chain of logic
from the response channel register of ``mesh_rx`` through the line read
request of ``mesh_tx`` and the half-0 arbiter of the fill buffer to the
macro address and to the pop of the response crossbar's skid buffers::

    u_fill_buffer/u_half_0/u_macro/addr_in[2] (fakeram7_64x256)  920.00 1247.02 -327.02 (VIOLATED)
    u_response_xbar/g_skid[0].u_skid/count[0]$_SDFF_PN0_/D        946.72 1265.23 -318.51 (VIOLATED)

About forty register endpoints fail, all on that chain. Every request into
the fill buffer's arbiters must come from a flop.

Cell count
==========

The plan's estimate is 104,000 placed cells. This run places 4 x 33,036 +
48,221 = 180,365, of which 15,360 are taps. ``MISS_ENTRIES`` was set to 4,
the bottom of its range, because each entry costs about 780 cells and the
count is above the estimate at any setting (design review R11). The top's
own logic is 2.7 times its estimate of 16,000, mostly the four skid buffers
of four beats (4,400 flops), the port registers and the twelve message
queues of ``mesh_tx``.

Not run
=======

No clock tree, routing or sign-off run. Hold is not repaired at placement.
