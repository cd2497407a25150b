slice-place-18: placement of the decision RTL after 143e1d1
=========================================================

``make slice-place FLOW_THREADS=8`` at 766cade, from synthesis: the
decision RTL whose caps stop at the pages with known links and before the
first full write buffer, whose candidate gives up its turn while it waits,
and whose selector takes unlinked and parked queues last. The flow is that
of ``slice-place-17``. Placement parasitics, so every figure is an
estimate.

.. code-block:: text

   cells                145969
   flops                20635
   utilization_pct      57.7
   slvt_pct             2.7
   spare_area_pct       3.20
   setup_wns_slow_ps    -6.4
   setup_tns_slow_ps    -8.4
   setup_failing        3
   hold_wns_fast_ps     -7.1

.. list-table:: Against the placement of 143e1d1
   :header-rows: 1

   * - Figure
     - ``slice-place-17`` (143e1d1)
     - ``slice-place-18``
   * - cells
     - 140,097
     - 145,969
   * - utilization
     - 56.1%
     - 57.7%
   * - setup at SS
     - +0.3 ps, 0 failing
     - -6.4 ps, 3 failing
   * - stage time at 8 threads, synthesis included
     - 95 min
     - 82 min

The credit loop, judged by ``make slice-loop SLICE_LOOP_ODB=<3_place.odb>
SLICE_LOOP_IDEAL=1`` against its 100 ps margin (the tree stage repairs it,
so the placed figures are only a start):

.. code-block:: text

   into_credit_ps           6.9
   into_credit_from         u_registers.command_data[1]$_DFF_P_/QN
   from_credit_ps           55.4
   into_cap_ps              -6.4
   into_cap_path            u_allocator.fill_queue[0]$_DFF_P_/QN to u_decision.cand_cap[1]$_DFFE_PP_/D
   into_queued_ps           11.8
   into_queued_path         u_selector.select_queue[0]$_DFFE_PP_/QN to u_decision.cand_queued[15]$_DFFE_PP_/D

The placed slice of 60fffda read +23.5 ps into ``cand_cap`` in the same
way (``slice-eco-a1-8``). The worst path into the cap now starts at the
link fill's queue, since a fill makes a page's link known and so raises
the cap. Every starting register of a path below 100 ps into the credit,
``cand_cap`` or ``cand_queued`` was listed with a scratch script on the
same database (``find_timing_paths``, ideal clock):

.. list-table:: Worst slack by starting register (ps), placed
   :header-rows: 1

   * - Start
     - Into
     - Slack
     - In the tree stage's loop set
   * - ``u_allocator.fill_queue``
     - cap, credit, queued
     - -6.4, +40.3, +85.2
     - no
   * - ``u_decision.cand_after_valid``
     - cap
     - +1.7
     - yes
   * - ``u_selector.select_queue``
     - cap, queued
     - +2.4, +11.8
     - yes
   * - ``u_registers.command_data``
     - credit
     - +6.9
     - yes
   * - ``u_allocator.fill_page``
     - cap, queued
     - +11.8, +95.6
     - no
   * - ``u_decision.cand_next_page``
     - cap, queued
     - +19.0, +96.1
     - yes
   * - ``u_queue_table.update_queued``
     - queued
     - +41.6
     - no
   * - ``credit_valid``
     - credit
     - +63.8
     - no
   * - ``u_queue_table.g_queue`` (the per-queue table)
     - cap
     - +82.0
     - no

The tree stage holds only paths among its loop registers, so the four
outside starts of the fill, the update and the credit's valid joined
``LOOP_REGISTERS`` (e10e00c) before ``slice-cts-16``. The per-queue table
stays outside, since it holds about 3,000 flops whose own paths would then
be held as well; its +82.0 ps is the one start below the margin that the
tree stage does not see.

.. figure:: link_slice_place18.png
   :width: 200

   The slice after placement: SRAM columns in grey, cells in blue, spare
   cells in green, pins in red.
