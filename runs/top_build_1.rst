top-build-1: the top from a clean work area, beside the slice's rebuild
=======================================================================

The top followed the slice of ``slice-build-1`` down the flow from an
empty build folder: synthesis, floorplan and placement against the views
of the placed slice (``make top-place TOP_THREADS=3``, run beside the
slice's tree), the tree against the views of ``slice-cts-11`` (``make
top-cts TOP_THREADS=4``), then the global route (``make
top-global-route TOP_THREADS=4``), all at 978912f to 6bf7ec4.

Placement: ``top-place-7``
--------------------------

.. code-block:: text

   cells                48675
   flops                9369
   utilization_pct      6.3
   spare_area_pct       3.20
   setup_wns_slow_ps    0.1
   hold_wns_fast_ps     -8.7

.. image:: fabric_ingress_place7.png
   :width: 300
   :alt: fabric_ingress after the placement of top-place-7

The placed top (``make top-picture``): the eight slices in grey in two
rows, the spine between them with the crossbar, pass-through and skid
registers, spare cells in green and the pins in red on the west and east
edges.

Tree: ``top-cts-11``
--------------------

.. code-block:: text

   [INFO FLW-0940] Clock trunk: 8 slice taps and 44 register groups on 8 register fork nodes, 28 region roots.
   [INFO FLW-0933] Before repair: setup_wns_slow_ps        -98.9
   [INFO FLW-0950] Setup repair round 2: worst slack 9.5 ps (was -23.8), 0 endpoints failing.
   [INFO FLW-0939] Hold repair in shift mode, round 1: 5.0 ps at worst, 0.0 ns in all, 6763 hold buffers.
   [INFO FLW-0927] setup_wns_slow_ps        -1.6
   [INFO FLW-0927] setup_failing            2
   [INFO FLW-0927] hold_wns_fast_ps         4.3
   [INFO FLW-0961] Clock pins above 60 ps of slew at SS: 0 of 12049, worst 50.9 ps at clkbuf_trunk_registerwe_1/A.

   corner    registers    mean_ps     min_ps     max_ps    skew_ps
   slow           9369      875.0      852.7      893.0       40.4
   fast           9369      575.9      561.0      588.3       27.3

Against the views of ``slice-cts-11`` the tree meets hold (+4.3 ps at FF
in both modes, 6,763 hold buffers, 6,325 of them at the input ports) and
misses setup by 1.6 ps on two endpoints, where ``top-cts-10`` missed by
5.3 ps on four. No clock pin is over 60 ps of slew at SS, and the shift
mode meets setup and hold on the scan paths (no scan path is timed at
the functional period).

Global route: ``top-grt-9``, stopped by an error
------------------------------------------------

.. code-block:: text

   [INFO FLW-0963] Before repair at global route: setup_wns_slow_ps        -211.4
   [INFO FLW-0953] Repair pass 1 at global route: setup -4.2 ps at the end of its repair.
   [INFO RSZ-0046] Found 384 endpoints with hold violations.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'input647/Y'.

The port delay cells (``hold_port*``) were dont_touch through the whole
pass since ``top-grt-8``, so that the setup repair would not take them
out. The hold repair then met an input buffer whose loads were all such
cells, found no load that it could move behind a new buffer, and stopped
the stage after 24 min. The cells are now dont_touch only while slew
and setup are repaired (d9457a0), and the post-route ECO stage frees its
kept cells before its hold repair for the same reason. The global route
runs again after the slice's detailed route, since the two do not fit in
memory together.

Global route: ``top-grt-11``
----------------------------

The third attempt ran at d9457a0 beside the slice's final stage and its
sign-off runs. The second (``top-grt-10``) was killed by the kernel after
20 min, when the slice's route ECO took the machine's memory; its
oom_score_adj had been raised so that it, and not the ECO, would go.

.. code-block:: text

   [INFO FLW-0954] Repair pass 1 at global route, after its route: setup -131.0 ps (194 failing), hold -7.5 ps at FF, 132 slew and capacitance violations.
   [INFO FLW-0954] Repair pass 2 at global route, after its route: setup -19.2 ps (146 failing), hold 4.9 ps at FF, 13 slew and capacitance violations.
   [INFO FLW-0954] Repair pass 3 at global route, after its route: setup -29.7 ps (44 failing), hold 5.0 ps at FF, 8 slew and capacitance violations.
   [INFO FLW-0924] clock tree slow           9369      906.9      882.8      939.6       56.8
   [INFO FLW-0924] clock tree fast           9369      604.5      588.7      630.2       41.5
   [INFO FLW-0961] Clock pins above 60 ps of slew at SS: 3 of 12064, worst 66.2 ps at clkbuf_trunk_registerww_1/A.
   [INFO FLW-0962] Hold buffers, input_ports: 6774

The hold repair now runs through with the port cells free, and hold is
met in both modes (+4.2 ps at FF) with 7,423 hold buffers (6,774 at the
input ports), without overflow. Setup ends at -29.1 ps on 42 endpoints,
all east pass-through output registers (``u_pass_east.out_data``), the
class that missed by 5.3 ps after ``top-cts-10``; the third pass made it
worse (-19.2 to -29.7 ps) and the stage stopped at its limit of three.
Three trunk buffers' inputs read 62 to 66 ps of slew against 60.

.. list-table:: Stage times, from the ORFS logs
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Peak memory
   * - synthesis and floorplan
     - 3
     - 1.5 min
     - 0.9 GB
   * - placement (global 2.0 min, repair 17.8 min, detailed 2.1 min)
     - 3
     - 22.3 min
     - 2.3 GB
   * - tree and its repair
     - 4
     - 7.4 min
     - 2.8 GB
   * - global route up to the error (``top-grt-9``)
     - 4
     - 24.5 min
     - 6.3 GB
   * - global route with three passes (``top-grt-11``)
     - 4
     - 55.1 min
     - 6.5 GB
