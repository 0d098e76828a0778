=============================================================================
slice-7: the slice by make on a new machine
=============================================================================

The machine was replaced and its cache was empty, so the slice was built
again from synthesis: ``make leie_slice-final leie_slice-views
FLOW_CORES=6``, in a checkout of commit ``fec9583`` with an empty build
folder of its own. The slice's inputs are those of slice-6 (commit
``8e720b9``; only the top's flow SDC changed between them), and the
thread count is slice-6's. It ran beside the top's trials of route-13.
Timing rests on the fakeram abstracts and is an estimate.

1. Stages
=========

Synthesis to global route took 23 minutes, and the whole build 3 hours
16 minutes (slice-6: 35 minutes, and 4 hours 56 minutes for the routing
stage alone, on a busier machine). The detailed route left 17,538
violations after its first pass and 0 after its last. The repair rounds
read what slice-6's read::

    route_eco: round 1 of 3, extraction: setup -9.0 ps, hold 13.4 ps, slew/cap violations none
    route_eco: 12 nets to route again
    route_eco: round 2 of 3, extraction: setup 1.7 ps, hold 13.3 ps, slew/cap violations none
    route_eco: 7 nets to route again
    route_eco: round 3 of 3, extraction: setup 19.4 ps, hold 13.3 ps, slew/cap violations none
    route_eco: round 3 not needed

The three timing views were written one corner to a session.

2. Sign-off
===========

``signoff-22`` (``signoff run signoff/leie_slice.toml -j 8``, at commit
``fec9583``, 16 minutes) ends::

    SIGNOFF PASS leie_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with slice-6's figures: setup slack at SS +13.1 ps, hold +11.9 ps, 27,658
timed endpoints, 46,013 placed cells, cell area 5,972.1 um2, 404,871 um
of wire, 494,034 vias, 55.7 mW, utilization 57.5%. The ``record`` check
passed against ``runs/signoff.csv``, which holds slice-6's row. At the
same inputs and thread count, the build by ``make`` gave slice-6's figures
in every line compared here; the databases themselves were not compared.

3. Not run
==========

The own checks that need only the slice (``make utilization`` and ``make
slvt-share``) were not run again; they read slice-6's database, which
this one repeats. The checks across both levels need a top on this
slice, which has not reached routing (``runs/route-13.rst``).
