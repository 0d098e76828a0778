=====================================================
slice-8: the slice on the RTL of the held-message fix
=====================================================

The slice's RTL changed in commits ``c125602`` and ``c90bd1b``
(``runs/held-1.rst``), so the slice was built again from synthesis by
``make leie_slice-final leie_slice-views FLOW_CORES=12``, in a checkout
whose RTL and stage inputs equal those of ``6e2dac7`` (its ``flow.mk``
lacked only the final-check targets), with an empty build folder. Its
stage inputs other than the RTL are slice-7's. The thread count is 12 (slice-7:
6), and ``make signoff`` now builds the slice at 12. Timing rests on the
fakeram abstracts and is an estimate.

1. Stages
=========

Synthesis to global route took 18 minutes, and the whole build 1 hour 45
minutes (slice-7: 23 minutes and 3 hours 16 minutes at 6 threads). The
detailed route left 16,666 violations after its first pass, 3,193 after
the second and 0 after its seventh. The repair rounds read::

    route_eco: round 1 of 3, extraction: setup -26.5 ps, hold 12.3 ps, slew/cap violations none
    route_eco: 13 nets to route again
    route_eco: round 2 of 3, extraction: setup 5.1 ps, hold 12.3 ps, slew/cap violations yes
    route_eco: 8 nets to route again
    route_eco: round 3 of 3, extraction: setup 20.6 ps, hold 12.3 ps, slew/cap violations none
    route_eco: round 3 not needed

Each round's route ended with no violation (1,183 and 892 in their first
passes). The three timing views were written one corner to a session.

2. Sign-off
===========

``signoff-23`` (``signoff run signoff/leie_slice.toml -j 3 --record``, at
commit ``6e2dac7``, 30 minutes, beside the top's build) ends::

    SIGNOFF PASS leie_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The following table compares its figures with slice-7's ``signoff-22``.

.. list-table:: Slice sign-off figures
   :header-rows: 1

   * - Figure
     - slice-7 (``signoff-22``)
     - slice-8 (``signoff-23``)
   * - setup at SS
     - +13.1 ps
     - +20.5 ps
   * - hold (worst corner)
     - +11.9 ps
     - +9.6 ps at FF
   * - synthesized cells
     - 32,395
     - 32,757
   * - placed cells
     - 46,013
     - 46,565
   * - cell area
     - 5,972.1 um2
     - 6,000.1 um2
   * - utilization
     - 57.5%
     - 57.6%
   * - wire, vias
     - 404,871 um, 494,034
     - 407,331 um, 492,954
   * - power
     - 55.7 mW
     - 55.8 mW
   * - port register skew at SS
     - 41.3 ps
     - 32.4 ps (limit 50 ps)

The run was made with ``--record``, so its ``record`` check wrote these
figures into ``runs/signoff.csv`` in place of slice-6's and compared
nothing. The mutation check's survivors are those of ``fn-2``
(``runs/held-1.rst``). The deck ran on 51 of the die's 255 windows.

3. Checks
=========

``make leie_slice-check-final`` (``scripts/check_floorplan.tcl`` on
``6_final.odb``) passed 51 of 51. The own checks across both levels run
with the top (``runs/route-14.rst``).
