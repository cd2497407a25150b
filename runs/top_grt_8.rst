top-grt-8: the top's global route against the views of slice-cts-9
==================================================================

``make top-global-route TOP_TAKE_PLACE=1 TOP_THREADS=4`` at fe63c3c on
the tree of ``top-cts-8``, with the repair in passes and the SDC read
again after them (review rows 47 and 50). Global-route parasitics, so
every figure is an estimate.

.. code-block:: text

   Total          ...                                                0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1928465 um
   Repair pass 1 at global route, after its route: setup -125.5 ps (323 failing), hold -46.0 ps at FF, 138 slew and capacitance violations.
   Repair pass 2 at global route, after its route: setup 4.2 ps (0 failing), hold -10.3 ps at FF, 6 slew and capacitance violations.
   Repair pass 3 at global route, after its route: setup 4.2 ps (0 failing), hold -10.3 ps at FF, 6 slew and capacitance violations.
   Repair at global route ended after pass 3: setup moved 0.0 ps and no slew or capacitance violation went.
   [INFO FLW-0927] setup_wns_slow_ps        3.5
   [INFO FLW-0927] hold_wns_fast_ps         -10.5
   [INFO FLW-0927] hold_failing             3
   [INFO FLW-0927] hold_buffers             7728
   [INFO FLW-0961] Clock pins above 60 ps of slew at SS: 71 of 12004, worst 130.6 ps at clkbuf_level15360/A.

   corner    registers    mean_ps     min_ps     max_ps    skew_ps
   slow           9369      875.3      845.0      936.1       91.1
   fast           9369      584.2      561.7      635.8       74.1

The top meets setup on global-route parasitics for the first time (+3.5
ps, no failing endpoint), and the stage ran to its end with the SDC read
back after the passes. Hold misses by 10.5 ps at FF on three
``pass_in_data`` inputs of the east pass-through stage, whose registers
are clocked late against the tree's mean, as in ``top-grt-7``. The tree
spreads 91.1 ps at SS on this route against 30.9 ps on placement
parasitics, and 71 clock pins exceed 60 ps of slew (the broadcast level
buffer ``clkbuf_level15360`` at 130.6 ps), so the top's tree has the same
gap between placement and global-route parasitics as the slice's
(review row 49). Six slew or capacitance violations remained after the
last pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-grt-7`` (tree of ``top-cts-7``)
     - ``top-grt-8`` (tree of ``top-cts-8``)
   * - setup at SS (ps)
     - -6.9 (2)
     - +3.5
   * - hold at FF (ps)
     - -18.1 (52)
     - -10.5 (3)
   * - hold buffers
     - 7,706
     - 7,728
   * - spread SS / FF (ps), clock pins over 60 ps
     - 87.3 / 69.1, 51
     - 91.1 / 74.1, 71
   * - time
     - 143 min, stopped by FLW-0969
     - 156 min, 4 threads, 6.5 GB

Not run: the top's detailed route, which waits for the slice's.
