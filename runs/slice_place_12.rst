slice-place-12: the slice with the write buffers' select registers
==================================================================

``make slice-place FLOW_THREADS=8`` at 7c35c33, from synthesis: RTL
7102a86, whose write buffers hold their port select in registers of their
own (``port_select``, ``port_merging``, ``port_offset``, loaded from the
next state, review row 42), on top of the registered cap of
``slice-place-11``. Flow settings as in ``slice-place-11``. Two trial
global routes ran beside it, so global placement took 70 minutes.

.. code-block:: text

   [INFO FLW-0901] Scan: 19030 flops swapped to SDFH.
   Took 4207 seconds: global_placement -density 0.62 ... -routability_driven -timing_driven ...
   [INFO FLW-0950] Setup repair round 1: worst slack -116.0 ps (was -259.3), 654 endpoints failing.
   [INFO FLW-0950] Setup repair round 4: worst slack -28.6 ps (was -52.9), 9 endpoints failing.
   [INFO FLW-0950] Setup repair round 7: worst slack -20.1 ps (was -20.6), 7 endpoints failing.

   cells                136513
   utilization_pct      54.4
   slvt_pct             3.1
   spare_area_pct       3.20
   setup_wns_slow_ps    -21.0
   setup_failing        7
   hold_wns_fast_ps     -9.2

The select registers take 1.7 points of utilization back: the 256-bit
data select no longer hangs on the far control, so placement needs fewer
buffers (136,513 cells against 143,755). The worst paths are now the new
registers' own next state in write buffer 1, from the allocator's page
cache count through the pop decision:

.. code-block:: text

    53.0   53.0 ^ u_allocator.cache_count[1]$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_SL)
    90.9  543.9 v place23656/Y (BUFx12f_ASAP7_75t_SL)          19.8 fF
    75.1  619.0 v _164068_/Y (AND3x4_ASAP7_75t_SL)
    47.6  781.6 v _190377_/Y (OA211x2_ASAP7_75t_SL)
          899.7   g_buffer[1].u_write_buffer.port_select[2]$_SDFF_PN0_/D   slack -21.0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-place-11`` (RTL 8860673)
     - ``slice-place-12`` (RTL 7102a86)
   * - flops swapped to scan
     - 18,974
     - 19,030
   * - setup WNS at SS before repair (ps)
     - -184.1
     - -259.3
   * - setup WNS at SS placed (ps), failing
     - -0.6, 1
     - -21.0, 7 (write buffer 1 ``port_select``)
   * - placed cells, utilization
     - 143,755, 56.1%
     - 136,513, 54.4%
   * - spares, SLVT
     - 3.21%, 1.6%
     - 3.20%, 3.1%
   * - time
     - 61 min placement at 8 threads
     - 13 min synthesis and floorplan, 88 min placement at 8 threads beside two trials

.. image:: link_slice_place12.png
   :width: 150

Not checked here: the A1 loop on this placement.
