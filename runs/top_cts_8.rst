top-cts-8: the top's tree against the views of slice-cts-9
==========================================================

``make slice-views`` on the tree database of ``slice-cts-9`` (RTL
7102a86, one corner a run), then ``make top-cts TOP_TAKE_PLACE=1
TOP_THREADS=4`` at fe63c3c on the placement of ``top-place-6``. The flow
of the tree is that of ``top-cts-7``. Placement parasitics, so every
figure is an estimate.

.. code-block:: text

   [INFO FLW-0972] Port delay in func mode: 6055 cells at the port registers.
   [INFO FLW-0939] Hold repair in func mode, round 1: 5.0 ps at worst, 0.0 ns in all, 6630 hold buffers.
   [INFO FLW-0927] setup_wns_slow_ps        4.3
   [INFO FLW-0927] hold_wns_fast_ps         3.6
   [INFO FLW-0961] Clock pins above 60 ps of slew at SS: 0 of 12003, worst 57.8 ps at u_config_unit.command_valid[3]$_SDFF_PN0_/CLK.
   [INFO FLW-0968] func_scan_setup_paths_from_ports 0
   [INFO FLW-0968] shift_scan_hold_wns_fast_ps      3.6

   corner    registers    mean_ps     min_ps     max_ps    skew_ps
   slow           9369      840.6      823.9      854.8       30.9
   fast           9369      553.2      541.5      564.5       23.0

Each slice's registers, at the pin's arrival plus the mean insertion
delay of the slice's view, land 2.0 to 3.3 ps after the top's earliest
register and 27.6 to 28.9 ps before its latest at SS. Setup, hold in both modes and the 60 ps clock
slew are met, no shift path is timed in func, and the hold cells are
6,151 at the input ports and 479 elsewhere.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-cts-7`` (views of ``slice-cts-5``)
     - ``top-cts-8`` (views of ``slice-cts-9``)
   * - spread SS / FF (ps)
     - 28.6 / 23.0
     - 30.9 / 23.0
   * - setup at SS, func (ps)
     - +2.9
     - +4.3
   * - hold at FF, func / shift (ps)
     - +3.6 / +2.1
     - +3.6 / +3.6
   * - hold buffers
     - 6,686
     - 6,630
   * - time
     - 16 min, 4 threads
     - 23 min, 4 threads beside other runs, 2.7 GB

Its global route (``top-grt-8``, repair in passes) was still running at
the landing.
