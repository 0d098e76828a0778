======================
Leie-LLC Design Review
======================

The plan was reviewed before any design work by reviewers who had only the statement of work and the plan. They worked concrete cases through it and reported the faults they could show. The decisions that later extended the plan, on message channels, miss buffer limits, configuration, poison and reset, were reviewed again in the same way. Every fix below is part of the Leie-LLC Specification. Tests are runs of the top-level testbench, named by their plusargs, or runs of the protocol models under ``make model``. ``+test=secded`` injects single and double bit errors through the SRAM models.

The findings are given in the following table.

+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| No. | Failing case                             | Severity | Fix                                    | Test or run                    |
+=====+==========================================+==========+========================================+================================+
| R1  | Tag and data macros both read on even    | serious  | Data and check-bit macros read on odd  | ``+test=workload``, hits in    |
|     | edges, so a hit takes 9 cycles in phase  |          | edges and write on even edges.         | both phases,                   |
|     | and 10 out of phase.                     |          |                                        | ``hit_latency_cycles`` at most |
|     |                                          |          |                                        | 9                              |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R2  | Partial writes from two ports to one     | serious  | Data write-back register with a bypass | ``+test=write_merge``, slice   |
|     | line in consecutive slots lose the first |          | of the data and check words for the    | pipeline model                 |
|     | write's bytes or its check byte.         |          | same line.                             |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R3  | An evicted home line loses its sharer    | serious  | Eviction through the invalidation      | message model with two lines   |
|     | vector, and a re-read can overtake its   |          | engine in an outgoing slot held until  | in one set, ``+test=eviction`` |
|     | MemWrite.                                |          | MemWriteAck, requests wait behind open | with a reordering mesh         |
|     |                                          |          | evictions and writebacks.              |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R4  | A GetS to a written home line leaves a   | serious  | A GetS makes a writable home line      | ``+test=upgrade``, home write, |
|     | sharer that the next write does not      |          | read-only again, an upgrade clears the | remote GetS, home write        |
|     | invalidate.                              |          | vector.                                |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R5  | A read that joins a miss marked by an    | serious  | A marked miss takes no further         | ``+test=inv_race``, message    |
|     | Inv returns data older than a completed  |          | requests, later misses send their own  | model                          |
|     | write.                                   |          | GetS.                                  |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R6  | A reset of the block alone clears its    | serious  | Router end reset with ``rst_n``,       | ``+test=reset``, minimum       |
|     | buffers while the router still holds     |          | ``mesh_tx`` starts at zero credits,    | resets in traffic, in the      |
|     | credits and flits.                       |          | chip stops traffic first.              | reset walk and back to back    |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R7  | Stopping mesh requests during a          | serious  | Stop ports and new replica misses,     | ``+test=config`` with cross    |
|     | configuration change deadlocks two       |          | keep serving the mesh, wait only for   | GetS outstanding               |
|     | clusters, and with only the ports        |          | what was open.                         |                                |
|     | stopped, remote traffic can keep the     |          |                                        |                                |
|     | drain from ending.                       |          |                                        |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R8  | A ninth upgrade, a full miss buffer or a | serious  | A lookup issues only with every        | ``+test=upgrade`` with full    |
|     | held request reaches the tag compare     |          | resource that its outcomes can need    | miss buffers, slice pipeline   |
|     | with no place to go.                     |          | reserved, among them a miss entry and, | model                          |
|     |                                          |          | for a write, an engine credit.         |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R9  | A partial write hides a double-bit       | serious  | Poisoned words with a fixed pattern, a | ``+test=poison``,              |
|     | error, and lines on the mesh carry no    |          | poison bit on each line flit.          | ``+test=secded``               |
|     | error mark.                              |          |                                        |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R10 | The top's share of the drop limit fails  | serious  | Each bump modelled under its 16 um     | sign-off IR check at both      |
|     | with one source point per bump.          |          | pad, limit shared as 1.6% top and 0.4% | levels                         |
|     |                                          |          | slice.                                 |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R11 | A cell count tuned at synthesis grows by | minor    | Count after synthesis and after        | cell counts in the run table   |
|     | about 20% with hold buffers at           |          | repair. Both levels synthesize well    |                                |
|     | placement.                               |          | above the plan, so ``MISS_ENTRIES`` is |                                |
|     |                                          |          | 4.                                     |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R12 | The slices' inner corners cannot all     | minor    | Each inner corner meets the band       | the top's floorplan check on   |
|     | meet at the die centre.                  |          | beside the centre channel.             | its final layout in ``make     |
|     |                                          |          |                                        | signoff``                      |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R13 | Change-order mesh pins spread over the   | minor    | Pins packed from the centre of the     | ``leie_llc-eco`` global route  |
|     | east edge overflow the 10 um channel.    |          | east edge northward.                   | without overflow, planned; the |
|     |                                          |          |                                        | change order is not started    |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| M1  | The stock SRAM models OR new data into a | serious  | The project's own SRAM models, in      | ``+test=write_merge``, writes  |
|     | word, and the 64x256 model is an empty   |          | which a write replaces the word.       | of ones then zeros             |
|     | stub.                                    |          |                                        |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| S1  | Two clusters that miss on each other's   | serious  | Replica misses and forwarded writes    | ``+test=deadlock`` with cross  |
|     | lines fill their miss buffers and        |          | use at most ``MISS_ENTRIES`` - 1       | misses, message model with a   |
|     | deadlock.                                |          | entries, and blocked cluster requests  | second home                    |
|     |                                          |          | do not block mesh requests.            |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| S2  | MemRead on the request channel waits     | serious  | MemRead and MemWrite travel on the     | ``+test=deadlock`` with        |
|     | behind the GetS that caused it and       |          | invalidation channel.                  | channel 0 or 1 held, message   |
|     | deadlocks the mesh.                      |          |                                        | model with finite channels     |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| S3  | A request accepted before a change of    | serious  | Ports stop, and every accepted request | ``+test=config`` with lines    |
|     | rotational ID makes another address hit  |          | finishes before the new ID applies.    | that differ only in bits 7:6   |
|     | the wrong line.                          |          |                                        |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| S4  | A reset of one cluster alone loses dirty | serious  | Config with flush and ConfigAck before | ``+test=reset``, flush then    |
|     | data and sharer tracking.                |          | an isolated reset.                     | reset                          |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| S5  | No fixed check byte alone marks every    | serious  | Fixed data and check byte pair,        | ``+test=poison``,              |
|     | poisoned word.                           |          | partial writes to such words           | ``+test=secded``               |
|     |                                          |          | discarded.                             |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
| S6  | Initial credits are lost while the other | serious  | No credit pulse before cycle 8,        | ``+test=reset``, credits       |
|     | end is still in reset.                   |          | counting the first cycle with          | counted on held channels       |
|     |                                          |          | ``rst_n`` high as cycle 0.             |                                |
+-----+------------------------------------------+----------+----------------------------------------+--------------------------------+
