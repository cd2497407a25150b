slice-grt-16: global route of the rebuilt slice, spread kept through the passes
===============================================================================

``make slice-global-route FLOW_THREADS=8`` at 6bf7ec4 on the tree of
``slice-cts-11`` (RTL 60fffda, clean build ``slice-build-1``): the first
route, the move of late clock groups, three repair passes, the move of
late groups again after the passes (new), then the SRAM re-tap. The stage
now also counts the tree nets above the leaves whose guides run below M4,
after the first route and after each pass. Global-route parasitics, so
every figure is an estimate.

.. code-block:: text

   Total          4862196       2058524           42.34%             0 /  0 /  0
   [INFO FLW-0924] clock tree slow          19619      447.8      424.5      540.9      116.4
   [INFO FLW-0959] Late groups round 1: 14 moved, skew 57.9 ps at SS, 42.6 ps at FF.
   [INFO FLW-0959] Late groups round 2: 2 moved, skew 55.0 ps at SS, 42.6 ps at FF.
   [INFO FLW-0960] Clock layers on the first route: 7 of 1733 tree nets above the leaves have more than 10 um of guides below M4.
   [INFO FLW-0954] Repair pass 1 at global route, after its route: setup -124.7 ps (257 failing), hold -1.8 ps at FF, 84 slew and capacitance violations.
   [INFO FLW-0960] Clock layers after repair pass 1: 15 of 1733 tree nets above the leaves have more than 10 um of guides below M4.
   [INFO FLW-0954] Repair pass 2 at global route, after its route: setup -56.4 ps (45 failing), hold 5.0 ps at FF, 0 slew and capacitance violations.
   [INFO FLW-0954] Repair pass 3 at global route, after its route: setup -15.6 ps (8 failing), hold 5.0 ps at FF, 0 slew and capacitance violations.
   [INFO FLW-0959] Late groups round 1: 3 moves gave 54.0 / 42.4 ps at SS / FF against 55.9 / 41.4, undone.
   [INFO FLW-0924] clock tree slow          19619      446.0      422.1      478.0       55.9
   [INFO FLW-0924] clock tree fast          19619      277.1      262.2      303.6       41.4
   [INFO FLW-0943] Loop slack after repair at global route: 105.0 ps at SS (margin 100 ps).

The first route of this tree spread 116.4 ps at SS (63.6 ps in
``slice-grt-15`` on the tree of ``slice-cts-10``, whose loop set was
smaller). Sixteen late groups moved to earlier taps in two rounds and
brought it to 55.0 ps, and this time the spread stayed there through the
passes: 55.9 ps at SS and 41.4 ps at FF at the end, within the 60 ps of the
gate for the first time after global route.

The count of tree nets with wire guides below M4 shows where the reroute
happens. Seven nets had them after the first route and the late-group
moves, among them the nets that took moved gates (``clknet_leaf_11_clk``,
37.0 um, and ``clkbuf_trim_1_108_net32667``, 24.5 um), and pass 1's
incremental route took the count to 15, with ``clknet_3_6_0_clk`` at
48.5 um. Passes 2 and 3 changed none. So the incremental router does
route tree nets below the clock layers, both the nets that an edit
touches and some that it does not, but here the nets it moved did not
carry the late tail. The moves after the passes found three candidates,
whose round made FF 1 ps worse, and were undone.

Setup ends at -15.6 ps on 8 endpoints, all ``port_select`` registers of
write buffer 1 (review row 48), where ``slice-grt-15`` ended at +5.6 ps.
The path starts at ``u_admission.write_first`` and crosses the die on a
chain of placement buffers, one 29.3 fF wire taking 97.7 ps; the repair
stopped on it in each pass. Hold is met (+3.8 ps at FF) with 2,012 hold
buffers.

.. list-table:: Gate for the detailed route, global-route parasitics after repair
   :header-rows: 1

   * - Item
     - Gate
     - ``slice-grt-15``
     - ``slice-grt-16``
   * - overflow
     - 0
     - 0
     - 0
   * - skew at SS
     - 60 ps or less
     - 96.7 ps
     - 55.9 ps
   * - SRAMs ahead at SS and FF
     - 20 to 50 ps
     - 10.7 to 51.8 ps
     - 10.9 to 50.4 ps (link RAM 10.9 at FF, 17.8 at SS; bank 3 low 50.4 at SS)
   * - hold buffers
     - fewer than 2,000
     - 2,024
     - 2,012
   * - setup WNS at SS, func
     - -30 ps or better
     - +5.6 ps
     - -15.6 ps (8 endpoints)
   * - slew and capacitance violations
     - none
     - none
     - none
   * - credit loop at SS
     - +78 ps, 100 aimed
     - +114.8 ps
     - +105.0 ps (108 registers)

The gate is met on skew, setup, slew, capacitance, overflow and the loop,
and missed by 12 hold buffers and on the link RAM's advance at FF (10.9
ps against 20), so the detailed route (``slice-route-4``) started on this
database, with the link RAM and the write buffer 1 select left to the
post-route stages. The stage took 49 min at 8 threads (pin access 5.5
min, first route 4.1 min, three passes about 33 min) with 5.9 GB, against
141 min for ``slice-grt-15`` on a machine shared with other runs.
