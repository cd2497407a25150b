top-cts-2: the top's tree on the placement of the current top RTL
=================================================================

The placed database of ``top-place-5`` went through the top's tree stage
unchanged from ``top-cts-1`` (tree builder with BUFx12 LVT buffers,
balanced against the slice clock pins' insertion delay from the views of
``slice-cts-2``, setup repair in func mode, hold repair with a 5 ps
margin), at three threads beside the slice's detailed route.

.. code-block:: text

   [INFO FLW-0924] clock tree slow           9369     1048.3      973.9     1219.8      245.8
   [INFO FLW-0924] clock tree fast           9369      654.1      604.6      790.1      185.5
   [INFO FLW-0930] Slice clock u_slice0   clknet_leaf_3_clk                480.9     322.5
   [INFO FLW-0930] Slice clock u_slice5   clknet_leaf_9_clk                454.4     302.8
   [INFO RSZ-0094] Found 1650 endpoints with setup violations.
   [INFO FLW-0927] setup_wns_slow_ps        -95.3
   [INFO FLW-0927] hold_wns_fast_ps         -153.9
   [INFO FLW-0927] hold_failing             599

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-cts-1``
     - ``top-cts-2``
   * - skew among the top's registers, SS / FF (ps)
     - 184.9 / 144.4
     - 245.8 / 185.5
   * - mean insertion, SS (ps)
     - 1,086
     - 1,048
   * - slice clock pins, SS (ps)
     - 488 to 556
     - 454 to 531
   * - setup WNS at SS, func (ps)
     - -168.9
     - -95.3 (24 failing)
   * - hold WNS at FF (ps)
     - -176.3 (1,418 failing)
     - -153.9 (599 failing)
   * - hold buffers
     - 19,351
     - 22,443
   * - time, threads, memory
     - 21 min, 5, 2.6 GB
     - 29 min, 3, 2.6 GB

The same stock tree on a new placement spread the top's registers even
wider. Setup repair started at -247 ps at the west pass-through stage's
clock gate enable and then worked through the door feed registers, whose
clock comes late on branches stretched to the slices' insertion. The
hold misses are again scan inputs and door registers between branches of
different latency (worst ``u_pass_west.out_valid`` SI). This confirms the
reading of ``top-cts-1``: buffers cannot mend a tree whose branches differ
by 250 ps, and the cure is the spine trunk of the specification with the
slice's own insertion cut. The database goes on to routing anyway, so that
the first full sign-off of the top can be read, and both misses are listed
in ``signoff/pending``.
