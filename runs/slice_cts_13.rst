slice-cts-13: the rebuilt slice's placement and tree with the RTL of rows 58 to 60
=================================================================================

``make slice-global-route FLOW_THREADS=12`` on main at 5e8dceb, alone on
the machine, from synthesis: the first build of the slice with the RTL of
review rows 58 to 60, the synthesis of row 56, the ``scan_out`` buffers of
row 55 and the loop set of e72c2c8. Placement gave exactly the figures of
``slice-place-15`` (134,217 cells, 53.9%, setup -0.5 ps on one endpoint),
which ran the same RTL at four threads. The tree stage followed; the
global route had started when the session ended.

.. code-block:: text

   [INFO FLW-0911] Scan: 4 scan_out ports buffered with BUFx2_ASAP7_75t_L.
   [INFO FLW-0934] Loop of 135 registers, slack -27.0 ps at SS, held to 841 ps during repair.
   [INFO FLW-0950] Setup repair round 4: worst slack -42.0 ps (was -56.2), 16 endpoints failing.
   [INFO FLW-0950] Setup repair round 5: worst slack -49.8 ps (was -42.0), 16 endpoints failing.
   [INFO FLW-0939] Hold repair in free mode, round 1: 5.0 ps at worst, 0.0 ns in all, 1382 hold buffers.
   [INFO FLW-0935] Loop slack after repair: 51.8 ps at SS (margin 100 ps).

.. list-table:: After the tree, placement parasitics
   :header-rows: 1

   * - Figure
     - ``slice-cts-12`` (RTL 60fffda)
     - ``slice-cts-13``
   * - setup WNS at SS, failing
     - -6.6 ps, 12
     - +13.9 ps, 0
   * - hold WNS at FF, hold buffers
     - +3.5 ps, 1,655
     - +2.0 ps, 1,382
   * - loop (135 registers) at SS
     - +73.9 ps
     - +51.8 ps
   * - skew SS / FF
     - 62.0 / 34.1 ps
     - 62.8 / 39.4 ps
   * - SRAMs ahead at SS / FF
     - 
     - 24.9 to 57.0 / 21.9 to 37.0 ps (bank 3 over 50 at SS)

Setup now passes after the tree with 13.9 ps to spare and 273 fewer hold
buffers, where the older RTL left 12 endpoints failing. The loop is the
cost: the repair stalled on the same path as in ``slice-cts-12``, from
``u_selector.select_queue[0]`` into ``u_decision.cand_queued[14]``, but
with ``select_queue[0]`` clocked at 500.9 ps against a mean of 458.3 ps,
and its fifth round made the worst slack 7.8 ps worse. The selector change
of row 59 moved ``take`` to the D pins of ``select_queue``, so the
flops' clock and placement differ from the older tree.

The slice of main after its tree stage (macros grey, cells blue, spares
green, pins red):

.. image:: link_slice_cts13.png
   :alt: link_slice after the tree stage of slice-cts-13

Not run: the global route and everything after it on this tree (the
session ended during the global route), the A1 script on this database.
