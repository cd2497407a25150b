slice-grt-13: global route of the slice with the select registers
=================================================================

``make slice-global-route FLOW_THREADS=8`` at ab76dc1 on the tree of
``slice-cts-9`` (RTL 7102a86), the chain's last stage: the first global
route, the skew trim on its parasitics, the repair in passes, then the
SRAM re-tap.

.. code-block:: text

   Total          4862120       2034183           41.84%             0 /  0 /  0
   [INFO FLW-0924] clock tree slow          19614      424.3      394.6      495.9      101.3
   [INFO FLW-0924] clock tree fast          19614      266.8      247.3      322.8       75.6
   [INFO FLW-0940] Before repair at global route: setup_wns_slow_ps        -123.6
   [INFO FLW-0956] Skew trim round 1: 1067 buffers, step up to 85.5 ps, skew 87.2 ps at SS, 70.8 ps at FF.
   [INFO FLW-0956] Skew trim round 3: 2 buffers, step up to 85.5 ps, skew 87.2 ps at SS, 70.8 ps at FF.
   [INFO FLW-0953] Repair pass 1 at global route: setup -83.9 ps at the end of its repair.
   [INFO FLW-0954] Repair pass 1 at global route, after its route: setup -101.9 ps (356 failing), hold 5.0 ps at FF, 0 slew and capacitance violations.
   [INFO FLW-0954] Repair pass 2 at global route, after its route: setup -83.4 ps (69 failing), hold 5.0 ps at FF, 1 slew and capacitance violations.
   [INFO FLW-0954] Repair pass 3 at global route, after its route: setup -83.4 ps (40 failing), hold 5.0 ps at FF, 0 slew and capacitance violations.
   [INFO FLW-0943] Loop slack after repair at global route: 104.6 ps at SS (margin 100 ps).

No overflow. The passes hold what they repair: the route after the third
pass reads what the repair left, with hold met (+5.0 ps at FF, 1,777 hold
buffers) and no slew or capacitance violation. All 40 failing endpoints
are the select registers of write buffers 1 and 3 (review row 48), and
the repair stalls on them in every pass at -83.4 ps:

.. code-block:: text

                      473.3  473.3   clock network delay (propagated)
    58.7  532.0 ^ u_allocator.cache_count[1]$_SDFFE_PN0P_/QN
    36.1  898.5 v _164042_/Y (AND4x2_ASAP7_75t_SL)      pushed row compare
   122.2 1055.9 v place23656/Y (BUFx12f_ASAP7_75t_SL)   20.1 fF
    77.3 1133.1 v _164068_/Y (AND3x4_ASAP7_75t_SL)
          1418.9  g_buffer[1].u_write_buffer.port_select[2]$_SDFF_PN0_/D
                      427.7 1368.7   clock network delay (propagated)
                             -83.9   slack (VIOLATED)

The late term is the pushed row's compare with the buffer's last row,
behind the allocator's page cache, not the pop. RTL 60fffda now picks the
select by that compare at the register.

The tree misses on global-route parasitics. The first route spreads the
registers over 101.3 ps at SS, from heavy level-6 branch nets of the
register tree (one BUFx12 driving 26 leaf buffers over 205 um of route
above the queue table, where the average branch has 12 over 109 um;
analysis of ``slice-grt-10``'s database). The trim took it to 87.2 ps
with 1,077 buffers: one of its buffers stepped a group by 85.5 ps, past
the latest register, and the later rounds then found almost nothing to
trim. The trim also took the SRAM clock pins for early registers and
delayed them, so that after the re-tap they lie 13.1 to 29.5 ps ahead at
SS and 9.8 to 24.2 ps at FF, five of nine below the 20 ps window. The trim
now leaves macro clock pins out (``flow/lib/skew_trim.tcl``).

.. list-table:: Gate for the detailed route, global-route parasitics after repair
   :header-rows: 1

   * - Item
     - Gate
     - ``slice-grt-13``
   * - overflow
     - 0
     - 0
   * - skew at SS
     - 60 ps or less
     - 87.2 ps (69.8 at FF)
   * - SRAMs ahead at SS and FF
     - 20 to 50 ps
     - 13.1 to 29.5 at SS, 9.8 to 24.2 at FF
   * - hold buffers
     - fewer than 2,000
     - 1,777 (hold +5.0 ps at FF)
   * - setup WNS at SS, func
     - -30 ps or better
     - -83.4 ps (40 endpoints, review row 48)
   * - slew and capacitance violations
     - none
     - none
   * - credit loop at SS
     - +78 ps, 100 aimed
     - +104.6 ps

The gate is not met, so no detailed route ran. The stage took 142 min at
8 threads (5.7 GB): the first route 30 min, the trim 33 min (its first
incremental route, with 1,067 new buffers, 25 min), the three passes 76
min. Not done here: the source of the 85.5 ps step was not read.
