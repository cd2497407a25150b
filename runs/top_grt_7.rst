top-grt-7: the top's repair at global route in passes
=====================================================

The global route stage of ``top-grt-6`` again, on the same tree database
(``top-cts-7`` with the slice views it was built on), with the repair in
passes of ``flow/lib/grt_passes.tcl`` (review row 47), in a work area of
its own at four threads, flow of ab76dc1. Global-route parasitics, so
every figure is an estimate.

.. code-block:: text

   [INFO RSZ-0038] Inserted 305 buffers in 168 nets.
   [INFO FLW-0950] Setup repair round 4: worst slack 8.0 ps (was -3.2), 0 endpoints failing.
   Repair pass 1 at global route, after its route: setup -112.9 ps (147 failing), hold -17.0 ps at FF, 113 slew and capacitance violations.
   [INFO RSZ-0038] Inserted 80 buffers in 51 nets.
   [INFO FLW-0950] Setup repair round 2: worst slack 10.0 ps (was -14.3), 0 endpoints failing.
   Repair pass 2 at global route, after its route: setup -29.7 ps (8 failing), hold -18.1 ps at FF, 13 slew and capacitance violations.
   Repair pass 3 at global route, after its route: setup -6.9 ps (2 failing), hold -18.1 ps at FF, 13 slew and capacitance violations.
   Repair at global route ended at its limit of 3 passes.
   [ERROR FLW-0969] The func SDC read back gives -9.1 ps of setup slack, not -6.9 ps.

As on the slice (``slice-grt-11``), the first pass ends where
``top-grt-6`` ended, and the passes after it recover the loss: setup from
-112.9 to -6.9 ps on two ``u_framer.staged_data`` endpoints of pipe 1, and
the slew and capacitance violations from 113 to 13.

The stage then stopped on its own guard: the shift mode's report reads the
flow's SDC back and must find the same func setup slack, but the port
budgets follow the tree's mean arrival, which the passes' routes had moved
since the SDC was read at the start of the stage. The SDC is now read again
after the last pass (``flow/fabric_ingress/grt_report.tcl``), so the
reports and the guard see the same budgets. No database was written.

Hold stays at -18.1 ps at FF on 52 ``pass_in_data`` inputs of the east
pass-through stage. The repair cannot add delay there within its setup
margin, since those registers are clocked 69 ps after the tree's mean
(639 against 570 ps at FF) while the input budget follows the mean. The
registers still spread 87.3 ps at SS and 69.1 at FF (107.8 and 87.3 in
``top-grt-6``), and 51 clock pins lie above 60 ps of slew at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-grt-6``
     - ``top-grt-7``
   * - setup at SS after the last route (ps)
     - -112.9 (147 endpoints)
     - -6.9 (2)
   * - hold at FF (ps)
     - -17.0 (160 endpoints)
     - -18.1 (52)
   * - hold buffers
     - 7,375
     - 7,706 (6,385 at input ports)
   * - clock spread SS / FF (ps), pins over 60 ps
     - 107.8 / 87.3, 55
     - 87.3 / 69.1, 51
   * - time
     - 81 min, 4 threads
     - 143 min, 4 threads beside other runs, stopped by FLW-0969

Not run: the top's detailed route, which waits for the slice's.
