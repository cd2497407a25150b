slice-place-25 and slice-cts-23: the mended RTL misses setup on the allocator's fill
===================================================================================

We placed the RTL of edff433 (the mends of review rows 73 to 76) with the
flow and floorplan of ``slice-place-24``, by ``make slice-place``,
``make slice-loop SLICE_LOOP_IDEAL=1`` and ``make slice-cts`` at 8
threads, to judge the mends' new logic before any route.

.. code-block:: text

   cells                158387
   utilization_pct      61.7
   setup_wns_slow_ps    -66.7
   setup_tns_slow_ps    -10576.7
   setup_failing        921
   u_queue_table.g_queue[40].behind_q$_SDFFE_PP0P_/D  888.71  955.38  -66.67 (VIOLATED)

Cause
-----

Almost every failing endpoint of the placement is the queue table's new
``behind_q`` flag of one of the 48 queues (row 76), and every one starts
at ``u_allocator.fill_queue``. The path spends 315 ps in the buffer tree
of ``fill_queue`` (fanout over 300 loads across the table), about 300 ps
in the compare of the link write with the queue's known pages, and 209 ps
on one cloned buffer's wire out to the queues:

.. code-block:: text

     34   29.4   38.0   43.5  315.0 v place39356/Y (BUFx10_ASAP7_75t_L)
      1    7.8   51.7   64.6  619.0 v _271338_/Y (OR5x2_ASAP7_75t_SL)
      6   11.8   49.8  209.4  900.4 v clone41250/Y (BUFx4_ASAP7_75t_SL)
                             955.4   data arrival time

After the tree the same start point leads the whole report and three of
the loop's four ends:

.. code-block:: text

   setup_wns_slow_ps        -83.7        (1,466 failing, u_read_scheduler.read_row)
   into_credit_ps           33.2         from u_allocator.fill_queue[1]
   into_cap_ps              4.6          from u_allocator.fill_queue[1]
   into_queued_ps           41.8         from u_allocator.fill_queue[1]

The 6,910 cells that the mends add sit in the channels between the macro
columns as well as in the north band (``link_slice_place25.png``), as the
queue table did in ``slice-grt-21``.

.. image:: link_slice_place25.png
   :width: 150

Fix
---

Not made yet. The fill (queue, page, link) should be registered once
more beside the queue table, so that the table, the stage, the candidate
and the read scheduler take it from a copy that is near them, with the
one-cycle lag carried through the page checks; the ``behind`` compare
then starts from that copy. The route of this placement was not tried,
since ``slice-grt-21`` already fails on the same nets.

Not checked: the hold misses of the tree (17 endpoints at -12.7 ps), and
the other new paths of the mends one by one.
