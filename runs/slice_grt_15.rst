slice-grt-15: global route of the slice of main's RTL, timing met
=================================================================

``make slice-global-route FLOW_THREADS=8`` at f63eb67 on the tree of
``slice-cts-10`` (RTL 60fffda): the first route, the move of late clock
groups to earlier taps, three repair passes, then the SRAM re-tap.
Global-route parasitics, so every figure is an estimate.

.. code-block:: text

   Total          4862201       2059490           42.36%             0 /  0 /  0
   [INFO FLW-0924] clock tree slow          19619      452.0      431.1      494.7       63.6
   [INFO FLW-0940] Before repair at global route: setup_wns_slow_ps        -319.9
   [INFO FLW-0959] Late groups round 1: 3 moved, skew 54.8 ps at SS, 49.1 ps at FF.
   [INFO FLW-0954] Repair pass 1 at global route, after its route: setup -336.9 ps (380 failing), hold -30.9 ps at FF, 194 slew and capacitance violations.
   [INFO FLW-0954] Repair pass 2 at global route, after its route: setup -111.4 ps (94 failing), hold 5.0 ps at FF, 18 slew and capacitance violations.
   [INFO FLW-0954] Repair pass 3 at global route, after its route: setup 5.6 ps (0 failing), hold 5.0 ps at FF, 0 slew and capacitance violations.
   [INFO FLW-0955] Repair at global route met setup, hold, slew and capacitance in pass 3.
   [INFO FLW-0924] clock tree slow          19619      445.3      418.0      514.7       96.7
   [INFO FLW-0924] clock tree fast          19619      276.5      261.8      334.5       72.7

For the first time the rebuilt slice meets setup (+5.6 ps, no failing
endpoint) and hold (+3.6 ps at FF, both modes) on global-route
parasitics, with no slew, capacitance or fanout violation, no overflow and
the credit loop at +114.8 ps. The worst endpoints are still write buffer
1's select registers, now at +5.6 ps where ``slice-grt-13`` read -83.4 ps
(review row 48).

The move of late groups did what the trim could not: three of write
buffer 3's entry gates went to earlier taps and the spread fell from 63.6
to 54.8 ps at SS, with FF unchanged at 49.1 ps. But the spread after the
passes and the SRAM re-tap is 96.7 ps at SS. The late tail is 128
registers behind write buffer 3's capture gates (490 to 515 ps, against
472.8 ps for the 99th percentile), whose tap lies on ``clknet_3_5_0_clk``.
That net's wire into ``clkbuf_leaf_56_clk`` took 80.8 ps on the first
route and 117.2 ps at the end. Its pins did not move, but its route did:

.. code-block:: text

   clknet_3_5_0_clk guides, first route:  M4 30 um, M5 45 um, M6 92 um
   clknet_3_5_0_clk guides, end of stage: M3 43 um, M4 94 um, M5 13 um, M6 45 um

The passes' incremental routes changed the guides of 2,532 of the 3,859
clock nets (most of them leaf nets whose registers the legalization
moved), and 14 nets gained 10 um or more of M3, below the clock nets'
lowest layer M4. Only 32 of the tree's buffers and gates moved, none by
more than 2 um. So the incremental router reroutes tree nets that nothing
touched, and it does not keep them on the clock layers.

The SRAM re-tap brought eight SRAMs into their window but left the link
RAM at 10.7 ps of advance at FF (17.3 at SS), after two moves. Hold took
2,024 buffers, 24 over the gate's 2,000.

.. list-table:: Gate for the detailed route, global-route parasitics after repair
   :header-rows: 1

   * - Item
     - Gate
     - ``slice-grt-13`` (RTL 7102a86)
     - ``slice-grt-15`` (RTL 60fffda)
   * - overflow
     - 0
     - 0
     - 0
   * - skew at SS
     - 60 ps or less
     - 87.2 ps
     - 96.7 ps (54.8 before the passes)
   * - SRAMs ahead at SS and FF
     - 20 to 50 ps
     - 9.8 to 29.5 ps
     - 10.7 to 51.8 ps (link RAM 10.7 at FF, bank 3 low 51.8 at SS)
   * - hold buffers
     - fewer than 2,000
     - 1,777
     - 2,024
   * - setup WNS at SS, func
     - -30 ps or better
     - -83.4 ps
     - +5.6 ps
   * - slew and capacitance violations
     - none
     - none
     - none
   * - credit loop at SS
     - +78 ps, 100 aimed
     - +104.6 ps
     - +114.8 ps

The gate is missed on skew, on the link RAM's window and by 24 hold
buffers, all three from the clock. Setup, hold, slew and capacitance are
met, so the detailed route was started on this database
(``slice-route-3``) to get the first routed slice of main's RTL to the
post-route stages; the clock items stay open against it. The stage took
141 min at 8 threads with 5.7 GB.

.. image:: link_slice_grt15.png
   :width: 300
   :alt: link_slice after the global-route stage of slice-grt-15

The database after the stage (``flow/lib/picture.tcl`` and
``picture.py``): the four SRAM columns in grey, the two channels between
them, spare cells in green and the inner edge's pins in red at the south.

Next: keep the tree nets' routes through the passes (or move late groups
again after the last pass, with a hold pass behind it), and read why the
incremental router leaves the clock layers.
