slice-cts-9: the tree on the slice with the select registers
============================================================

The tree stage of the chain that made ``slice-place-12`` (RTL 7102a86),
``make slice-cts FLOW_THREADS=8`` at 7c35c33. Placement parasitics
throughout.

.. code-block:: text

   [INFO FLW-0928] 44 clock gates cloned into 425 beside their registers, with 340 enable and test enable buffers.
   [INFO FLW-0938] Tree as built: skew 72.5 ps at SS, 42.3 ps at FF.
   [INFO FLW-0931] Skew trim round 2: 2 buffers, step up to 19.1 ps, skew 54.7 ps at SS, 33.7 ps at FF.
   [INFO FLW-0934] Loop of 79 registers, slack -15.2 ps at SS, held to 841 ps during repair.
   [INFO FLW-0950] Setup repair round 1: worst slack -56.6 ps (was -115.2), 89 endpoints failing.
   [INFO FLW-0950] Setup repair round 3: worst slack -53.8 ps (was -53.4), 31 endpoints failing.
   [INFO FLW-0951] Setup repair ended: the worst slack moved -0.4 ps in round 3; ...
   [INFO FLW-0939] Hold repair in free mode, round 1: 5.0 ps at worst, 0.0 ns in all, 1519 hold buffers.
   [INFO FLW-0927] setup_wns_slow_ps        -50.2
   [INFO FLW-0927] setup_failing            35
   [INFO FLW-0927] hold_wns_fast_ps         -8.7
   [INFO FLW-0935] Loop slack after repair: 116.2 ps at SS (margin 100 ps).

   corner    registers    mean_ps     min_ps     max_ps    skew_ps
   slow          19614      406.8      385.2      439.9       54.7
   fast          19614      252.8      236.6      270.3       33.7

The tree meets its skew aim, every SRAM but one lies in its window (31 to
48 ps ahead at SS, the link RAM 19.5 ps ahead at FF against 20), the
credit loop keeps 116.2 ps, and 1,519 hold buffers are fewer than in
``slice-cts-8``. The repair stalls at -53.8 ps on the select registers of
write buffer 1, whose next state waits for the pop decision behind the
allocator's page cache count (about 850 ps of logic and two long wires),
and the tree adds 53 ps against it: the allocator's register is clocked at
435 ps, write buffer 1's select registers at 382 ps, near the earliest
leaf of the slice.

.. code-block:: text

                      435.0  435.0   clock network delay (propagated)
    57.5  492.6 ^ u_allocator.cache_count[1]$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_SL)
    75.1  958.2 v place23654/Y (BUFx12f_ASAP7_75t_SL)
   101.4 1059.5 v _164068_/Y (AND3x4_ASAP7_75t_SL)
         1338.2   g_buffer[1].u_write_buffer.port_select[2]$_SDFF_PN0_/D
                      382.1 1323.1   clock network delay (propagated)
                            -50.2   slack (VIOLATED)

Hold is 8.7 ps short at FF on five scan hops into ``u_writer.carry`` and
write buffer 2's entries, left to the repair at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-cts-8`` (RTL 8860673)
     - ``slice-cts-9`` (RTL 7102a86)
   * - skew SS / FF (ps)
     - 55.0 / 33.9
     - 54.7 / 33.7
   * - SRAM advance SS / FF (ps)
     - 31.0 to 49.6 / 23.1 to 30.3
     - 28.5 to 47.5 / 19.5 to 29.1
   * - hold buffers, hold WNS at FF
     - 1,689, +1.6 ps
     - 1,519, -8.7 ps (5 scan hops)
   * - setup WNS at SS (ps), failing
     - -6.0, 1
     - -50.2, 35 (write buffer select registers)
   * - credit loop at SS
     - +114.7 ps
     - +116.2 ps
   * - time
     - 53 min, 8 threads
     - 41 min, 8 threads, 3.1 GB

Not checked here: global-route parasitics (``slice-grt-13``) and the A1
loop on this tree.
