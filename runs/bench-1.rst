=================================
bench-1: first bench on full RTL
=================================

The first run of the top-level bench on the integrated RTL (commit
``09dcca8``, ``signoff run signoff/leie_llc.toml --only lock,design,bench``)
failed one run of ten and missed the throughput goal::

    FAIL  bench        12 of 13 items passed, 60 s
            fail run/test=reset: BENCH FAIL cycle 1507: mesh_out_valid high in reset
    figures: bench_peak_gbps=102.4 bench_hit_latency_cycles=9

Diagnosis
=========

The output registers of the ports, the mesh transmitter and the credit
return are reset by the first pin register, so in the first cycle with
``rst_n`` low they still showed the state from before reset, and a request
accepted in that cycle was lost. The throughput of 102.4 bytes per cycle is
four fifths of 128. The slice's response queue of four beats and the four
skid credits at the top did not cover the credit loop of five cycles, so
each slice sent four beats in five cycles.

Fix
===

``clP_req_ready``, ``clP_rsp_valid``, ``mesh_out_valid`` and
``mesh_in_credit`` are now ANDed with the pin, and the slice's response
queue holds five beats. Both changes are in commit ``fe1c97e``.

The following table gives the figures before and after.

.. list-table:: Bench before and after
   :header-rows: 1

   * - Figure
     - bench-1 (``09dcca8``)
     - bench-2 (``fe1c97e``)
   * - runs passed
     - 9 of 10
     - 10 of 10
   * - ``bench_peak_gbps``
     - 102.4
     - 128
   * - ``bench_hit_latency_cycles``
     - 9
     - 9
