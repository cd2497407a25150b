slice-route-5: the slice of the mended RTL, from synthesis to the detailed route
==============================================================================

``make slice-route FLOW_THREADS=8`` on main at 143e1d1, from an empty build
folder: the first build with the RTL of review rows 62 to 66 (the completion
queue's stop, the cap's page limit, the full level by the banks a cell can
read, ``PAGE_LIMIT`` above 256, ``QUEUES`` from the top) on top of rows 56
and 58 to 60. The run went from synthesis to the end of the detailed route
without a stop. The placement, tree and global route are recorded here as
``slice-place-16``, ``slice-cts-14`` and ``slice-grt-17``.

.. code-block:: text

   [INFO FLW-0934] Loop of 135 registers, slack -35.7 ps at SS, held to 841 ps during repair.
   [INFO FLW-0935] Loop slack after repair: 71.4 ps at SS (margin 100 ps).
   [INFO FLW-0939] Hold repair in free mode, round 1: 5.0 ps at worst, 0.0 ns in all, 1655 hold buffers.
   [INFO FLW-0943] Loop slack after repair at global route: 70.0 ps at SS (margin 100 ps).
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:25:53[h:]min:sec. ... Peak memory: 45715140KB.

.. list-table:: Stage by stage (placement and global-route parasitics are estimates)
   :header-rows: 1

   * - Figure
     - placement (``slice-place-16``)
     - tree (``slice-cts-14``)
     - global route (``slice-grt-17``)
   * - setup WNS at SS, failing
     - +0.3 ps, 0
     - -13.4 ps, 3
     - +10.0 ps, 0
   * - hold WNS at FF, hold buffers
     - -8.3 ps (before the tree)
     - +3.2 ps, 1,655
     - +3.1 ps, 1,922
   * - loop (135 registers) at SS
     -
     - +71.4 ps
     - +70.0 ps
   * - cells, utilization
     - 140,097, 56.1%
     -
     -
   * - time at 8 threads
     - about 50 min
     - 20 min
     - 47 min

After the tree the three failing endpoints were ``u_queue_table.fetch_page``
bits, reached from the completion queue's new stop flag through the link
RAM's port choice (``link_drain``) and the fetch grant; global route's
repair met them. The worst loop path stays ``u_selector.select_queue``
into ``cand_queued`` (+51.8 ps at ``slice-cts-13``). Against the routed
slice of 60fffda (``slice-eco-3``), no write buffer line register is near
failing: the RTL changes of rows 58 and 60 hold at global route.

The detailed route ended with 0 violations after its passes (6,167, 144, 2,
0 in the last four) in 1 h 26 min at 8 threads, 45.7 GB, alone on the
machine. ``make slice-final`` then started the route ECO (``slice-eco-4``,
``SLICE_ROUTE_ECO`` is on by default), whose timing of the extracted routed
database before its repair reads:

.. code-block:: text

   [INFO FLW-0977] Before the route ECO: setup_wns_slow_ps        -30.8
   [INFO FLW-0977] Before the route ECO: setup_tns_slow_ps        -3043.2
   [INFO FLW-0977] Before the route ECO: setup_failing            292
   [INFO FLW-0977] Before the route ECO: hold_wns_fast_ps         -3.5
   [INFO FLW-0977] Before the route ECO: hold_failing             4
   [INFO FLW-0977] Before the route ECO: slew_violations          301
   [INFO FLW-0977] Before the route ECO: loop_setup_slow_ps       47.9

The routed slice of 60fffda read -79.6 ps on 1,801 endpoints at the same
point (``slice-signoff-2``). The failing endpoints were not listed before
the repair started. Not yet run: the ECO's repair and whole-block route
(about two hours), the final stage, the sign-off runs, ``make slice-loop``
and scan shift.
