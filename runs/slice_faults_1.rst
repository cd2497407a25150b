slice-faults-1: five RTL faults, their bench cases and the mended RTL
=====================================================================

Each fault of review rows 62 to 66 got a bench case that fails on the RTL of
e49f0a6, run at both steppings (A1 through the patched copy), with
Verilator seeds 1 to 3 giving the same figures because the run files fix
their inputs.

.. list-table::
   :header-rows: 1

   * - Fault (row)
     - Run, phase
     - e49f0a6
     - 143e1d1
   * - ``QUEUES`` = 96 (62)
     - ``queues96`` (own build)
     - queue 81 leaves as 17, then "first page for a queue with queued bytes"
     - passes, A0 and A1
   * - completion queue overflow (63)
     - ``cells``, ``completion_overflow``
     - assertion "completion queue overflow"
     - passes
   * - idle slot behind a grown candidate (64)
     - ``cells``, ``grown_candidate`` (16 trials)
     - gaps of 2 to 6 edges in 11 of 16 (A0), 6 of 16 (A1)
     - passes, no gap
   * - aligned 60-byte burst (65)
     - ``burst``
     - 21.8% (A0), 10.7% (A1) against 33%
     - 21.2% (A0), 10.7% (A1), fails
   * - ``PAGE_LIMIT`` above 256 (66)
     - ``credit``, ``page_limit_clamp``
     - ``DROP_FULL`` 1, ``DROP_LIMIT`` 0 on six links
     - passes

The burst was read with a scratch count of the decision on link 0 over its
559 edges (not committed): 60 charges, 65 edges with a cell in progress,
171 with no candidate, 43 with the candidate's first bank busy and 218
held by a full bank that the cell reaches. Every held candidate had a cap
of 3 to 8 lines from offset 62, so it reached all four banks, and bank 3,
where the round's merges go, was full. The per-bank full level therefore
gains nothing here, and the miss stands in ``signoff/pending``.

In the twelve bench runs of 143e1d1 the completion queue held at most 3
packets and its oldest waited at most 6 cycles, so the stop never engaged
(scratch count). The twelve runs keep their figures (``fabric_gbps`` 841.9,
``mix_gbps`` 740.1, ``credit_to_beat_cycles`` 8).
