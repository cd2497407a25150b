top-cts-10: the top's tree cut by region, against the views of slice-cts-10
==========================================================================

``make top-cts TOP_TAKE_PLACE=1 TOP_THREADS=4 FLOW_THREADS=4`` on the
placement of ``top-place-6`` with the views of ``slice-cts-10`` (made by
``make slice-views`` at ba824b7), the first run of the region cut of
``top-cts-9`` in the flow's own work area. Placement parasitics.

The first attempt at c3f5696 stopped at its last report:

.. code-block:: text

   [ERROR FLW-0969] The func SDC read back gives -4.7 ps of setup slack, not -5.3 ps.

The shift report reads the shift SDC and then the func SDC again, and
stops when the func slack moves, since that would mean the two modes'
constraints leaked into each other. Here the cause was the port budgets,
which follow the tree's mean arrival: the stage read its SDC before the
repair, and the 6,799 hold buffers moved the mean. The stage now reads
its SDC again after the repair, as the global-route stage does after its
passes (review row 50), and the second attempt at 5ba8c93 ran through.

.. code-block:: text

   [INFO FLW-0940] Clock trunk: 8 slice taps and 44 register groups on 8 register fork nodes, 26 region roots.
   [INFO FLW-0933] Before repair: setup_wns_slow_ps        -95.6
   [INFO FLW-0927] setup_wns_slow_ps        -5.3
   [INFO FLW-0927] setup_failing            4
   [INFO FLW-0927] hold_wns_fast_ps         4.7
   [INFO FLW-0927] hold_buffers             6799
   [INFO FLW-0961] Clock pins above 60 ps of slew at SS: 0 of 12036, worst 50.9 ps at clkbuf_trunk_registerwe_1/A.

   corner    registers    mean_ps     min_ps     max_ps    skew_ps
   slow           9369      875.3      851.6      890.8       39.2
   fast           9369      576.1      560.2      587.2       27.0

The four failing endpoints are two east pass-through output registers
(-5.3 and -4.4 ps) and two of door 7's feed registers (-0.8 and
-0.3 ps). Hold is met in both modes, and the shift mode meets setup and
hold on the scan paths (no scan path is timed at the functional period).
The spread is 39.2 ps at SS against 30.3 ps in ``top-cts-9`` with the
views of ``slice-cts-9``: the slices' clock now arrives about 25 ps
later (mean insertion 432.4 against 406.8 ps), and the trunk balances
the top's registers against it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-cts-8`` (views of ``slice-cts-9``)
     - ``top-cts-10`` (views of ``slice-cts-10``, region cut)
   * - spread SS / FF (ps)
     - 30.9 / 23.0
     - 39.2 / 27.0
   * - setup at SS (ps), failing
     - +4.3, 0
     - -5.3, 4
   * - hold at FF (ps), hold buffers
     - +3.6, 6,630
     - +4.7, 6,799
   * - clock pins over 60 ps
     - 0
     - 0 (worst 50.9 ps)

The stage took 19 min at 4 threads with 2.8 GB. Not run: its global
route, which waits for a session where it can run beside the slice's
stages without the slice's detailed route.
