slice-route-6: detailed route of slice-grt-18, stopped before it converged
==========================================================================

``make slice-route FLOW_THREADS=8`` on the global route of
``slice-grt-18`` (RTL 143e1d1, flow b36d440 with repair margins at global
route). The router's own lines:

.. code-block:: text

   [INFO DRT-0267] ... pin access     cpu time = 02:08:32, elapsed time = 00:16:08, memory =  2095.71 (MB)
   [INFO DRT-0267] ... track assignment                    elapsed time = 00:01:14, memory =  5589.68 (MB)
       Completing 100% with 37045 violations.
   [INFO DRT-0267] cpu time = 06:37:11, elapsed time = 00:52:42, memory = 41337.51 (MB), peak = 42322.96 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 6397 violations.
   [INFO DRT-0267] cpu time = 07:18:33, elapsed time = 00:58:11, memory = 41642.30 (MB), peak = 44687.20 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 4709 violations.
   [INFO DRT-0267] cpu time = 05:12:50, elapsed time = 00:41:35, memory = 41362.37 (MB), peak = 44687.20 (MB)
   [INFO DRT-0195] Start 3rd optimization iteration.

The run was stopped in its third optimization pass, about three hours
after it started, since it could not reach a final stage and sign-off
within the session. ``slice-route-5``, the same RTL routed from the global
route of ``slice-grt-17`` without margins, ended with 0 violations in 1 h
26 min at the same thread count. This route started from 791 more hold
buffers and a slice that global route had reworked in three passes, and
its first pass alone took 53 minutes.

No cause was read from the layout: the congestion map and the violation
markers of this run were not examined before it was stopped. The next
slice route goes back to the global route without margins, as the README
says, and the margins stay in the flow's settings until a converged route
judges them.
