==========================================
mutants-1: mutant check before fault runs
==========================================

The first mutant check of the top (commit ``a8dde43``, ``signoff run
signoff/leie_llc.toml --only mutants``) caught too few of the mutants drawn
over all modules::

    FAIL  mutants      1 of 2 items passed, 862 s
            fail all: 63.333 % (at least 85), 19 of 30 caught (2 others proved equivalent)

Diagnosis
=========

Six survivors sat in the SEC-DED path (syndrome, correction, the check
byte of a fill and the write bypass of the data pipeline). The bench never
disturbed a stored word, so a wrong syndrome was only seen when it also
changed clean data. Three more were in the configuration walk, the
arbitration between mesh and cluster requests, and the check macro's
address, whose aliasing the bench's few sets did not show.

Fix
===

The SRAM models can flip stored bits on a read at an address that the
bench arms, and the new ``+test=secded`` run reads every line with single
data and check-bit errors and checks double errors word by word. The flush
of ``+test=config`` now waits on slow acknowledgements, and
``+test=deadlock`` holds channel 1 and checks that a mesh request is served
within 200 cycles among local hits (commit ``c479984``).

The following table gives the scores before and after.

.. list-table:: Mutant scores
   :header-rows: 1

   * - Draw
     - mutants-1 (``a8dde43``)
     - mutants-2 (``c479984``)
     - goal
   * - all modules
     - 19 of 30
     - 27 of 30
     - 26
   * - control logic
     - passed
     - 18 of 20
     - 14

Survivors
=========

Three mutants of the all-modules draw survive in mutants-2. The read-only
bit of way 1 is written but never read, since upgrades are decided from
the sharer class. ``local_idle`` of slice 1 stuck at 1 changes nothing that
the ports see, because the drain also waits for every port's count of open
requests. The fill read arbiter of the fill buffer turned into fixed
priority changes only the order of fill reads, for which the specification
gives no bound. The two control survivors differ only when a WriteAck
arrives for an entry that is not waiting for one.
