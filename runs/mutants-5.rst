========================================================
mutants-5: response spare register and a reset check
========================================================

Commit ``5bf0a84`` gives each cluster port a spare response register, so
that ``clP_rsp_ready`` reaches no clock gate enable and nothing that the
response crossbar sees (``rtl/leie_cluster_port.sv``; reason in
``runs/route-8.rst``, section 3). The mutant draw moved with the RTL.
``signoff run signoff/leie_llc.toml`` ran with ``--only
lock,design,bench,coverage`` (run ``cov-port``) and with ``--only
lock,design,bench,mutants -j 2`` (run ``mutants-5``) on that commit, and
with the bench check below (commit ``a308238``) as ``mutants-6``. The
slice's RTL did not change, and its draw was not run.

1. The new survivor
===================

Mutant 9 of the new draw inverts bit 8 of the reset value of port 3's
response qualifiers, so ``cl3_rsp_tag[5]`` comes out of reset high. The
port's handshake and every response are unchanged. Section 5 of the
interface document gave no value for the qualifiers in reset, so no check
could see it. The section now gives them as zero from cycle 4 of reset
until the port's first response, which is what the RTL does, and the
bench's port model checks it in every reset and for every port. With the
reset value changed to ``9'h100`` in a copy of the checkout, every bench
run failed on that check in cycle 3 of the bench, cycle 4 of the first
reset (``BENCH FAIL cycle 3: port 0: rsp_tag 32, rsp_last 0, rsp_status
0 in reset or before the first response``).

2. Scores
=========

The following table gives the runs' figures. The draw of ``mutants-6`` is
that of ``mutants-5``, row by row.

.. list-table:: Mutant scores and coverage, top
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control logic
     - Lines, branches
   * - ``cov-port`` (``5bf0a84``)
     - 15 of 15 items
     - not run
     - not run
     - 100%, 99.83%
   * - ``mutants-5`` (``5bf0a84``)
     - 15 of 15 items
     - 26 of 30 (86.7%)
     - 18 of 20
     - not run
   * - ``mutants-6`` (``a308238``)
     - 15 of 15 items
     - 27 of 30 (90%)
     - 18 of 20
     - not run

The survivors left are 21, 23, 24, 91 and 103, the mutants that
``runs/mutants-4.rst`` lists as 21, 23, 24, 91 and 102 under the draw of
that RTL. The bench's cycle count moved from 6,075 to 6,015, since a port
now takes one more beat while its pin holds one; peak throughput stays at
128 bytes per cycle and the local hit latency at 9 cycles.

3. Not run
==========

- The gate-level bench (``gatesim``) has not run on the new RTL; no
  netlist of it exists yet.
- ``rsp_last`` enters the port model as a two-state bit, so the new check
  would read an unknown value on it as zero; the bench runs on a
  two-state simulator, and the four-state reset simulation
  (``make reset-sim``) covers unknown control outputs.
