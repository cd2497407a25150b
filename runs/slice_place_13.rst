slice-place-13: the slice at main's RTL
=======================================

``make slice-place FLOW_THREADS=8`` at a5b0a5a, from synthesis: RTL with
the loaded queue's cap counted apart (960b9d9, review row 46, the block
``slice_cap_count`` kept whole) and the write buffers' next select picked
by the pushed row's compare (60fffda, row 48). Flow settings as in
``slice-place-12``. It ran beside the top's global route and two landing
test runs, so global placement took 86 minutes.

.. code-block:: text

   [INFO FLW-0901] Scan: 19039 flops swapped to SDFH.
   [INFO FLW-0950] Setup repair round 1: worst slack -106.4 ps (was -333.2), 1170 endpoints failing.
   [INFO FLW-0950] Setup repair round 3: worst slack 0.5 ps (was -27.2), 0 endpoints failing.
   [INFO FLW-0910] spares: 276 groups of 1.92 um2 (138 clustered) and 28 loop groups of 2.08 um2, 590 um2 against 17812 um2 of logic

   cells                134689
   utilization_pct      54.0
   slvt_pct             1.9
   spare_area_pct       3.20
   setup_wns_slow_ps    0.9
   setup_failing        0
   hold_wns_fast_ps     -8.3

The placed slice meets setup at SS: write buffer 1's select registers,
the worst endpoints of ``slice-place-12`` at -21.0 ps, now read +1.1 ps,
and no endpoint fails. The kept block went through synthesis, the
floorplan and placement unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-place-12`` (RTL 7102a86)
     - ``slice-place-13`` (RTL 60fffda)
   * - flops swapped to scan
     - 19,030
     - 19,039
   * - setup WNS at SS placed (ps), failing
     - -21.0, 7
     - +0.9, 0
   * - placed cells, utilization
     - 136,513, 54.4%
     - 134,689, 54.0%
   * - spares, SLVT
     - 3.20%, 3.1%
     - 3.20%, 1.9%
   * - time
     - 88 min placement at 8 threads
     - 10 min synthesis, 120 min placement at 8 threads beside other runs

.. image:: link_slice_place13.png
   :width: 150

Not run before the stop: its tree (the branch split's first run in the
flow) and the A1 script on this placement (row 46's figures at
placement).
