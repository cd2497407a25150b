slice-cts-10: the tree on the slice of main's RTL
==================================================

``make slice-cts FLOW_THREADS=8`` at ea5a6ba on the placement of
``slice-place-13`` (RTL 60fffda), the first tree stage with the heavy
branch split (review row 49). Placement parasitics throughout.

.. code-block:: text

   [INFO FLW-0928] 44 clock gates cloned into 420 beside their registers, with 340 enable and test enable buffers.
   [INFO FLW-0938] Tree as built: skew 105.5 ps at SS, 56.0 ps at FF.
   [INFO FLW-0929] 12 heavy branches split with 12 driver copies: skew 105.5 ps at SS, 56.0 ps at FF.
   [INFO FLW-0931] Skew trim round 4: 15 buffers, step up to 20.6 ps, skew 55.0 ps at SS, 31.4 ps at FF.
   [INFO FLW-0933] Before repair: setup_wns_slow_ps        -161.5
   [INFO FLW-0950] Setup repair round 3: worst slack 5.7 ps (was -10.1), 0 endpoints failing.
   [INFO FLW-0939] Hold repair in free mode, round 1: 5.0 ps at worst, 0.0 ns in all, 1654 hold buffers.
   [INFO FLW-0927] setup_wns_slow_ps        8.3
   [INFO FLW-0927] hold_wns_fast_ps         3.5
   [INFO FLW-0935] Loop slack after repair: 117.1 ps at SS (margin 100 ps).

   corner    registers    mean_ps     min_ps     max_ps    skew_ps
   slow          19619      432.4      420.2      482.2       62.0
   fast          19619      266.8      256.1      290.2       34.1

With the write buffers' select registers picked at the register (review
row 48), the tree stage meets setup (+8.3 ps, no failing endpoint) and
hold (+3.5 ps at FF in both modes) for the first time since the slice was
rebuilt, with 1,654 hold buffers and the credit loop at +117.1 ps.

The tree as built spread 105.5 ps at SS, against 72.5 ps on the placement
of ``slice-place-12``, so the trim needed 661 buffers in four rounds
(40 in ``slice-cts-9``) and the mean insertion delay rose from 406.8 to
432.4 ps. The branch split found 12 branches over 16 leaf buffers and did
not change the skew on placement parasitics, as expected, since it aims
at the wire that only the route sees. The SRAM taps that came after the
trim moved the skew from 55.0 to 62.0 ps, and two SRAMs stay under their
window at FF (bank 3 low 16.0 ps, the link RAM 18.9 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-cts-9`` (RTL 7102a86)
     - ``slice-cts-10`` (RTL 60fffda)
   * - skew SS / FF (ps), mean at SS
     - 54.7 / 33.7, 406.8
     - 62.0 / 34.1, 432.4
   * - trim buffers
     - 40
     - 661
   * - SRAM advance SS / FF (ps)
     - 28.5 to 47.5 / 19.5 to 29.1
     - 24.6 to 42.9 / 16.0 to 29.6
   * - hold buffers, hold WNS at FF
     - 1,519, -8.7 ps
     - 1,654, +3.5 ps
   * - setup WNS at SS (ps), failing
     - -50.2, 35
     - +8.3, 0
   * - credit loop at SS
     - +116.2 ps
     - +117.1 ps

The stage took 61 min at 8 threads with 3.3 GB. Not read here: why the
tree as built spreads 33 ps more than on the placement before.
