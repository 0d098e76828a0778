==========================================================
held-1: messages held behind later beats, GetS payload
==========================================================

A Data or MemWrite leaves its slice only once the beats of its line have
been credited back from the top's skid buffer into the fill buffer. The
slice stamped each such message with a 5-bit count of the response beats
pushed so far, and held the head of its response or memory queue while
bit 4 of (beats credited - stamp) was set. A message that waited while 16
or more later beats were credited read as not yet credited and waited for
another 16 beats, which never came once the slice itself waited on that
channel. Its response-channel (or memory-channel) space then stayed at
zero, so the cluster hung. A message waiting behind the head was exposed
in the same way.

Separately, a replica miss's GetS carried the read request's write data
and byte enables in payload bits [127:64] and [135:128].

1. Tests
========

Four steps were added to the deadlock run of the bench, which keeps the
bench at its twelve runs (``+test=`` takes a list). The mesh model now
checks the unused payload bits of every flit the block sends, and takes
its router buffer count per channel.

.. list-table:: New bench steps
   :header-rows: 1

   * - Step
     - Drives
     - Fails on the RTL of ``e5ee972`` with
   * - ``held_data``
     - router buffers 6/6/2; four GetS hit in slice 2 while the router
       keeps its channel-2 credits, so one Data waits in the slice's own
       queue; 12 local reads (24 beats); an Inv behind the Data; credits
       returned
     - ``GetS for 00083a8b80 from cluster 15 not answered 500 cycles
       after the router returned its response credits``, ``no InvAck``
   * - ``held_memwrite``
     - router buffers 6/3/2; another slice's MemReads take channel 1's
       three buffers, three dirty evictions of slice 1 follow, 10 local
       reads (20 beats); credits returned
     - ``2 of 3 MemWrite sent 500 cycles after the router returned its
       invalidation credits``
   * - ``gets_payload``
     - reads of absent replica lines with write data and byte enables on
       the read, every port and read code
     - ``GetS flit 0: unused payload bits not zero`` (byte enables at
       [135:128], write data at [127:64])
   * - ``held_writeback``
     - port 0 takes no responses while a fill in slice 0 evicts a dirty
       line, so the line's beats wait behind port 0's
     - not run there; it was written for slice mutant 20 of the new
       logic, a MemWrite leaving before its beats are credited, which
       fails it with ``MemWrite at 681: line 0009c5ac00 word 2 is
       0000000000000000``

The held steps catch the old stamp only while 16 to 31 later beats are
credited: ``held_data`` fails with 8 to 15 local reads and
``held_memwrite`` with 7 to 14. The sequence for ``held_memwrite`` puts the
channel-1 buffers in another slice's MemReads rather than in four
MemWrites of one slice, because with four writebacks every outgoing slot
of the slice waits for a MemWriteAck that the holding router never sends,
and no local hit can run. Which message sits in the slice's own queue is
not visible at the ports and is inferred from the flits sent during the
hold.

2. Fix
======

Commit ``c125602`` sends write data and byte enables only with WriteReq.
Commit ``c90bd1b`` replaces the stamp: each entry of the memory and
response queues holds the number of beats not yet credited when it was
pushed, its own included (at most 10, four bits), and counts it down with
every credit to zero, whether it is the head or waits behind it. No other
counter in the RTL is compared with a stored stamp.

3. Runs
=======

``fn-1`` (``signoff run ... --only lock,design,bench,coverage,mutants -j
2`` at both levels, on the RTL of ``c90bd1b`` with the first three steps)
and ``fn-2`` (the same at ``c463df0``) gave the following figures.

.. list-table:: Bench, coverage and mutants
   :header-rows: 1

   * - Run
     - Level
     - Bench
     - Lines, branches
     - All modules
     - Control logic
   * - ``fn-1``
     - top
     - 15 of 15 items, 6,015 cycles
     - 100%, 99.84%
     - 27 of 30
     - 18 of 20
   * - ``fn-1``
     - slice
     - 15 of 15 items
     - 100%, 99.76%
     - 26 of 30
     - 16 of 20
   * - ``fn-2``
     - top
     - 15 of 15 items, 6,015 cycles
     - 100%, 99.84%
     - 27 of 30
     - 18 of 20
   * - ``fn-2``
     - slice
     - 15 of 15 items
     - 100%, 99.76%
     - 27 of 30
     - 16 of 20

The slice's survivors after ``held_writeback`` and their reasons:

.. list-table:: Survivors of the slice's draw
   :header-rows: 1

   * - Mutant
     - Finding
   * - 100
     - changes the reset value of the queue entries' beat counts; an
       entry is loaded at its push before it is ever read, and a count is
       read only while its queue holds a message, so no run can tell
       (reasoned, not proved)
   * - 14, 19, 26, 99
     - change or hold ``local_idle``, which only the configuration
       decoder's drain reads, as survivors 14, 19, 25 and 99 of
       ``runs/mutants-4.rst``
   * - 102
     - flips ``walk_grant`` during the clearing walk after reset, as
       survivor 101 of ``runs/mutants-4.rst``
   * - 104
     - ``smsg_poison`` keeps its old value beside a GetS or WriteReq, as
       survivor 103 of ``runs/mutants-4.rst``

4. Not covered
==============

``held_writeback`` catches mutant 20 through the reference model's line
check only; the ports do not show when the beats were credited, so the
wait itself is not asserted. The matching wait of a Data on channel 2 has
no step of its own that would catch it alone.
