======================================================
slice-4: the slice built by make with its repair round
======================================================

The fourth slice run builds the slice from synthesis with ``make
leie_slice-views`` (5 threads) at commit ``73303d4``, whose configuration
runs the repair round on the routed database inside the routing stage
(``flow/leie_slice/route_eco.tcl``, ``LEIE_ROUTE_ECO = 1``). Slice-3's
round had run as a trial on its routed database outside ``make``
(``runs/slice-3.rst``). The run took about 4 h 25 min, 3 h 37 min of it in
the routing stage. Timing rests on the fakeram abstracts and is an estimate.

1. Detailed route and the round
===============================

The router's passes left 17,538, 3,323, 2,669, 63, 14, 14, 7 and 0
violations, slice-3's counts pass by pass. The round's extraction read
setup -9.0 ps and hold +13.4 ps at the stage's corners, as the trial did.
The following table compares the two rounds.

.. list-table:: The repair round in the routing stage and as a trial
   :header-rows: 1

   * - Item
     - slice-3, trial outside make
     - slice-4, in the routing stage
   * - setup on the round's extraction, after repair
     - +11.7 ps
     - +14.7 ps (43 endpoints repaired)
   * - cells resized
     - 13
     - 6 (2 upsized, 4 to a faster threshold)
   * - nets routed again
     - 35
     - 19
   * - router after the round
     - 494, 314, 305, 5, 0
     - 218, 9, 5, 0
   * - sign-off, setup at SS
     - +13.1 ps (``signoff-13``)
     - -1.3 ps on 4 of 13,343 endpoints (``signoff-15``)

The two rounds started from the same figures and repaired to the same 10
ps past the limit, but chose different moves; why was not traced. The
stage's round left -1.3 ps on sign-off's extraction, from
``u_control.outcome[12]`` to ``u_data_pipeline.held_syndrome[49]``. The
abstract (``leie_slice.lef``) is the same as slice-3's, byte for byte; the
timing views and the netlist differ.

2. Sign-off
===========

``signoff run signoff/leie_slice.toml -j 4`` (run ``signoff-15``, about 40
minutes) ended in SIGNOFF FAIL with 27 checks passed and slack failed:
setup at SS -1.3 ps on 4 endpoints (TNS -2.0 ps), hold +11.8 ps at FF, no
slew pin, routing, DRC, LVS, IR drop, clocks, bench, gate-level bench,
coverage and mutants pass. The miss stands in ``signoff/pending``.

3. Not run
==========

- No top has been built on slice-4; route-8 uses slice-3's layout.
- A wider margin in the round, or its run in a fresh session as the
  trial had it, was not tried.
