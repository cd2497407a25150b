slice-grt-18: global route of the slice of 143e1d1 with repair margins
======================================================================

``make slice-global-route FLOW_THREADS=8`` at b36d440 on the tree of
``slice-cts-15`` (RTL 143e1d1, built from synthesis on a new machine). The
flow is that of ``slice-grt-17`` with one change: the repair passes aim at
40 ps of setup slack, 10 ps of hold slack and 20% of slew margin, since
extraction after the detailed route of that slice read setup 40.8 ps and
hold 6.6 ps worse than global route and found 301 pins over their slew
limit (``slice-eco-4``). Global-route parasitics, so every figure is an
estimate.

.. code-block:: text

   Total          4856126       2064235           42.51%             0 /  0 /  0
   [INFO FLW-0940] Before repair at global route: setup_wns_slow_ps        -45.0
   [INFO FLW-0940] Before repair at global route: hold_wns_fast_ps         -18.8
   [INFO FLW-0941] Loop of 135 registers, slack 13.2 ps at SS, held to 841 ps during repair.
   [INFO FLW-0954] Repair pass 1 at global route, after its route: setup -35.1 ps (18 failing), hold -13.9 ps at FF, 0 slew and capacitance violations.
   [INFO FLW-0954] Repair pass 2 at global route, after its route: setup -31.1 ps (30 failing), hold 9.8 ps at FF, 0 slew and capacitance violations.
   [INFO FLW-0954] Repair pass 3 at global route, after its route: setup -41.2 ps (33 failing), hold 10.0 ps at FF, 0 slew and capacitance violations.
   [INFO FLW-0955] Repair at global route ended after pass 3: setup moved -10.1 ps and no slew or capacitance violation went.
   [INFO FLW-0943] Loop slack after repair at global route: 55.4 ps at SS (margin 100 ps).

The pass figures are slack with the 135 loop registers held to 841 ps
(the clock less the loop's 100 ps margin), so -40.2 ps there is +59.8 ps
against the clock. The repair aimed at +40 ps and no pass reached its
target. Every pass ended on the same loop path, the candidate load from
``u_selector.select_queue[1]`` into ``u_decision.cand_queued[11]`` or
``[13]`` (27 cells, all SLVT but the end flops). Pass 1's hold repair,
aimed at +10 ps, inserted 881 hold buffers. Passes 2 and 3 lost ground:
pass 2's setup repair ended worse than its own round 2 (-28.5 ps after
-22.4 ps), and pass 3's single round took the loop path from -31.1 to
-40.2 ps, so the stage kept a state that was worse than one it had
reached. The stage ended with setup
+6.2 ps at SS and hold +4.0 ps at FF on the global route (the SRAM re-tap
after the passes took back some of the hold margin), with 2,713 hold
buffers.

.. list-table:: Without and with the margins, same RTL, global-route parasitics
   :header-rows: 1

   * - Item
     - ``slice-grt-17`` (no margins)
     - ``slice-grt-18`` (40 / 10 / 20%)
   * - setup at SS
     - +10.0 ps, 0 failing
     - +6.2 ps, 0 failing
   * - hold at FF
     - +3.1 ps
     - +4.0 ps
   * - hold buffers
     - 1,922
     - 2,713
   * - credit loop at SS (margin 100 ps)
     - +70.0 ps
     - +55.4 ps
   * - clock spread at SS / FF
     - not recorded
     - 90.0 / 56.7 ps
   * - stage time at 8 threads
     - 47 min
     - 108 min

The margins cost 791 hold buffers, 14.6 ps of loop slack and an hour, and
left setup 3.8 ps lower on global-route parasitics. Whether they pay back
after extraction is the question that ``slice-route-6`` answers. The
clock spread of 90.0 ps at SS is over the gate's 60 ps. The moves of late
clock groups were tried twice and undone both times (81.4 and 93.5 ps
after the moves).

Not run: a route of the same tree with hold margin alone, which would tell
the two margins apart.

.. figure:: link_slice_grt18.png
   :width: 200

   The slice after this global route: SRAM columns in grey, cells in
   blue, spare cells in green, pins in red (``flow/lib/picture.tcl`` and
   ``picture.py`` on ``5_1_grt.odb``).
