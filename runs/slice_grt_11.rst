slice-grt-11: repair at global route in passes
==============================================

The global route stage of ``slice-grt-10`` again, on the same tree
database (``slice-cts-8``, RTL 8860673), with the repair in passes of
``flow/lib/grt_passes.tcl`` (review row 47): each pass repairs slew and
capacitance, setup in func mode and hold, legalizes, routes its changes
and reads the timing on that route; another pass follows while anything
fails and the last pass gained. The run used its own work area, six
threads, and the flow of ab76dc1 without the skew trim.

.. code-block:: text

   [INFO FLW-0940] Before repair at global route: setup_wns_slow_ps        -99.6
   [INFO RSZ-0038] Inserted 72 buffers in 43 nets.
   [INFO FLW-0950] Setup repair round 2: worst slack 3.8 ps (was -16.1), 0 endpoints failing.
   [INFO RSZ-0032] Inserted 154 hold buffers.
   Repair pass 1 at global route, after its route: setup -115.4 ps (126 failing), hold -2.8 ps at FF, 69 slew and capacitance violations.
   [INFO RSZ-0038] Inserted 20 buffers in 12 nets.
   [INFO FLW-0950] Setup repair round 1: worst slack -4.4 ps (was -30.6), 2 endpoints failing.
   [INFO RSZ-0032] Inserted 68 hold buffers.
   Repair pass 2 at global route, after its route: setup -23.8 ps (10 failing), hold 3.9 ps at FF, 0 slew and capacitance violations.
   [INFO FLW-0950] Setup repair round 1: worst slack 3.8 ps (was -23.8), 0 endpoints failing.
   Repair pass 3 at global route, after its route: setup 3.8 ps (0 failing), hold 5.0 ps at FF, 0 slew and capacitance violations.
   Repair at global route met setup, hold, slew and capacitance in pass 3.

The first pass ends as ``slice-grt-10`` did, at -115.4 ps after its
route. On that route the second pass's slew repair buffers 12 nets, which
alone takes setup to -30.6 ps: the loss came from a few nets whose routes
the first repair had not seen (the rotator's ``capture_beat`` fanout), not
from the legalization, which moved no cell more than 18.4 um. The third
pass meets setup, hold, slew and capacitance on its own route. The figures
of the passes time the credit loop against its 100 ps margin.

The SRAM re-tap after the passes then moved bank 3's upper SRAM to a later
tap, and the final reports read -26.5 ps on 44 of its write data pins from
write buffer 3's ``head`` (the class of review row 42, which RTL 7102a86
removes):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-grt-10``
     - ``slice-grt-11``
   * - setup at SS after the last route (ps)
     - -115.4 (324 endpoints)
     - +3.8 before the re-tap, -26.5 after it (44, bank 3 write data)
   * - hold at FF (ps), hold buffers
     - -2.8, 1,843
     - -0.3 (one endpoint), 1,912
   * - slew and capacitance violations
     - 69
     - 0
   * - skew SS / FF (ps)
     - 77.8 / 57.9
     - 77.8 / 57.9
   * - SRAMs outside 20 to 50 ps
     - link RAM 50.3 ps at SS
     - link RAM 50.3 ps at SS
   * - credit loop (ps)
     - +96.5
     - +97.9
   * - time
     - 78 min, 8 threads
     - 132 min, 6 threads beside other runs (each incremental route 10 to 15 min)

Skew on global-route parasitics is unchanged, because nothing in the
stage trims it: the registers spread 96.4 ps at SS on the first route
(write buffer 0's gated entry leaves at 422 to 433 ps, queue table leaves
up to 500 ps), so the stage now trims skew on that route before the
passes (``slice-grt-12``). The re-tap's loss on bank 3 stays a risk for
any SRAM whose tap moves after the last pass.
