slice-cts-16: the tree of slice-place-18 cannot hold the credit loop
==================================================================

``make slice-cts FLOW_THREADS=8`` at e10e00c on the placement of
``slice-place-18`` (the decision RTL after 143e1d1). The loop set now also
holds the link fill's queue and page, the queue table's registered update
and the credit's valid, 182 registers in all. Placement parasitics with
the built tree, so every figure is an estimate.

.. code-block:: text

   [INFO FLW-0924] clock tree slow          20635      412.5      394.2      454.0       59.8
   [INFO FLW-0924] clock tree fast          20635      255.0      240.8      274.8       34.0
   [INFO FLW-0934] Loop of 182 registers, slack -53.4 ps at SS, held to 841 ps during repair.
   [INFO FLW-0950] Setup repair round 1: worst slack -136.6 ps (was -153.4), 263 endpoints failing.
   [INFO FLW-0950] Setup repair round 4: worst slack -119.1 ps (was -123.4), 239 endpoints failing.
   [INFO FLW-0950] Setup repair round 5: worst slack -125.7 ps (was -119.1), 259 endpoints failing.
   [INFO FLW-0951] Setup repair ended: the worst slack moved -6.6 ps in round 5
   [INFO FLW-0935] Loop slack after repair: -24.9 ps at SS (margin 100 ps).

The tree itself is as good as before (59.8 ps of spread at SS, SRAM clocks
20.4 to 43.4 ps ahead, 1,447 hold buffers). The repair is not. With the
loop held to 841 ps it stalled 125.7 ps short of that limit, and the stage
ended with setup -67.3 ps on 157 endpoints, worse than the -53.4 ps it
started from, since the repair keeps its last round and not its best.

``make slice-loop`` on the tree database:

.. code-block:: text

   into_credit_ps           7.0
   into_credit_from         u_allocator.fill_queue[0]$_DFF_P_/QN
   from_credit_ps           58.6
   into_cap_ps              -29.0
   into_cap_path            u_allocator.fill_queue[1]$_DFF_P_/QN to u_decision.cand_cap[2]$_DFFE_PP_/D
   into_queued_ps           -4.1
   into_queued_path         u_selector.select_queue[1]$_DFFE_PP_/QN to u_decision.cand_queued[14]$_DFFE_PP_/D

The worst path into ``cand_cap`` has 28 levels of logic. The link fill's
queue is compared with the candidate's and the selected queue of all 48
queues (about 150 ps of buffers on its fanout alone), that sets the
candidate's known-page flags, and the room and the cap follow from those in
the same cycle. The worst path into ``cand_queued`` reads the selected
queue's snapshot through the 48-way table read and adds the completion.
No repair of placement or sizing can take 125 ps out of such paths, so the
cause is in the RTL: the decision after 143e1d1 lets a link fill and the
known pages decide the cap within the cycle.

.. list-table:: After the tree, same flow, placement parasitics
   :header-rows: 1

   * - Figure
     - ``slice-cts-15`` (143e1d1)
     - ``slice-cts-16``
   * - setup at SS
     - -13.4 ps
     - -67.3 ps, 157 failing
   * - hold at FF
     - +3.2 ps, 1,655 hold buffers
     - +4.3 ps, 1,447 hold buffers
   * - loop at SS
     - +71.4 ps (135 registers)
     - -24.9 ps (182 registers)
   * - spread at SS / FF
     - 80.9 / 43.1 ps
     - 59.8 / 34.0 ps
   * - stage time, 8 threads
     - 39 min
     - 35 min

The global route that followed (``slice-grt-19``) was stopped within ten
minutes of its start, since a route of this RTL could not meet the loop.
The decision is being restructured so that the cap and the byte count come
from registered state only, and the slice is placed again once that lands.
The top's tree and route go on against this slice's views
(``slice-views`` of this database), since the slice's ports and their
timing views do not depend on the loop.
