slice-build-1: the slice from a clean work area, with each stage's time
=======================================================================

The machine's build folder was empty at the start of this run, so ``make``
rebuilt the slice from its sources: synthesis, floorplan, placement and
the tree at 978912f (RTL 60fffda), the global route at 6bf7ec4. The top
followed on the slice's views beside it (``top-build-1``). The stages ran
from ``make slice-place``, ``make slice-cts`` and ``make
slice-global-route``, chained by a shell script, with the placement at 12
threads, the tree at 11 and the global route at 8.

Placement: ``slice-place-14``
-----------------------------

Placement at 12 threads gave the database of ``slice-place-13`` (8
threads) figure for figure, so the rebuilt placement stands for that run.

.. code-block:: text

   cells                134689
   utilization_pct      54.0
   spare_area_pct       3.20
   setup_wns_slow_ps    0.9
   setup_failing        0
   hold_wns_fast_ps     -8.3

Tree: ``slice-cts-11``
----------------------

The tree stage is that of ``slice-cts-10`` with the read scheduler's
``end_offset`` and ``bytes_left`` added to the loop registers (108
registers in all), since the A1 select lands in front of them too
(``slice-eco-a1-7``). Its figures equal ``slice-cts-10``'s but for the
loop's.

.. code-block:: text

   [INFO FLW-0938] Tree as built: skew 105.5 ps at SS, 56.0 ps at FF.
   [INFO FLW-0934] Loop of 108 registers, slack -0.2 ps at SS, held to 841 ps during repair.
   [INFO FLW-0950] Setup repair round 3: worst slack 5.7 ps (was -8.9), 0 endpoints failing.
   [INFO FLW-0939] Hold repair in free mode, round 1: 5.0 ps at worst, 0.0 ns in all, 1654 hold buffers.
   [INFO FLW-0935] Loop slack after repair: 116.3 ps at SS (margin 100 ps).

   corner    registers    mean_ps     min_ps     max_ps    skew_ps
   slow          19619      432.4      420.2      482.2       62.0
   fast          19619      266.8      256.1      290.2       34.1

Setup +8.3 ps, hold +3.5 ps at FF in both modes, 1,654 hold buffers. On
this database the A1 script was run and timed (``slice-eco-a1-8``): the
credit register's path into ``end_offset[8]`` now keeps +120.4 ps with
A1's cells, where it kept +21.4 ps on the placement.

Stage times
-----------

From the ORFS logs (elapsed time and peak memory of each step). The
machine ran the top's stages, a landing test run and the A1 runs beside
them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Peak memory
   * - synthesis (Yosys, ABC)
     - 1
     - 4.1 min
     - 1.0 GB
   * - floorplan, macros, taps, power grid
     - 12
     - 1.2 min
     - 1.4 GB
   * - global placement (timing- and routability-driven)
     - 12
     - 35.2 min (248% CPU)
     - 2.5 GB
   * - placement repair and detailed placement
     - 12
     - 5.1 min
     - 2.0 GB
   * - tree and its repair
     - 11
     - 17.2 min
     - 3.4 GB
   * - views of the placed slice, three corners
     - 3
     - 1.1 min
     - 
   * - views of the tree, three corners
     - 4
     - 1.8 min
     - 
