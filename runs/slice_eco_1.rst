slice-eco-1: the first route ECO on the routed slice, out of memory
==================================================================

``make slice-route-eco FLOW_THREADS=8`` on the router's database of
``slice-route-4``, the first run of the post-route ECO stage at the
slice's size (it had run only on ORFS's gcd). The first attempt stopped
at once on a port among the unannotated drivers (STA-0100, fixed in
d860ff8 by looking the port's net up by name); the second ran until the
kernel killed it.

.. code-block:: text

   [INFO FLW-0977] Before the route ECO: setup_wns_slow_ps        -79.6
   [INFO FLW-0977] Before the route ECO: setup_failing            1801
   [INFO FLW-0977] Before the route ECO: hold_wns_fast_ps         -5.3
   [INFO FLW-0977] Before the route ECO: hold_failing             17
   [INFO FLW-0977] Before the route ECO: slew_violations          241
   [INFO FLW-0977] Before the route ECO: loop_setup_slow_ps       105.3
   [INFO FLW-0950] Setup repair round 1: worst slack -25.0 ps (was -59.6), 278 endpoints failing.
   [INFO FLW-0950] Setup repair round 2: worst slack -18.3 ps (was -25.0), 43 endpoints failing.
   [INFO FLW-0950] Setup repair round 3: worst slack -28.5 ps (was -18.3), 8 endpoints failing.
   [INFO RSZ-0032] Inserted 65 hold buffers.
   [INFO FLW-0978] Route ECO: 115 cells added, 568 resized, 0 moved, 0 removed, 1524 nets to route again.
   [INFO DRT-0199]   Number of violations = 12659.
   Out of memory: Killed process 22323 (openroad.bin) total-vm:50225604kB, anon-rss:49007124kB

Extraction of the routed slice took 2.5 min in a session of its own. On
its parasitics the slice reads setup -79.6 ps at SS on 1,801 endpoints,
hold -5.3 ps at FF and 241 slew violations (``slice-route-4``). The
slew repair took setup to -59.6 ps, and three setup rounds (sizing and
buffering only, with the changed nets estimated from placement) to -18.3
ps on 43 endpoints before the third round made it worse again (-28.5
ps), and the bounded repair does not go back to the better round. Hold
took 65 buffers. In all 115 cells were added and 568 resized, and 1,524
nets had to be routed again.

The detailed router then routed those nets in the same session, which
already held the timer and the parasitics of 138,000 nets. Its first
pass left 12,659 violations, as it reroutes neighbours of every changed
net, and its memory grew as in the full route, to 45.4 GB within the
pass. With the timer the session reached 49 GB on the 47 GB machine, and
the kernel killed it in the second pass, after 35 min. It also killed a
global route of the top that ran beside it (``top-grt-10``), whose
oom_score_adj had been raised so that it would go first.

So the stage has to route in a session of its own, with neither the timer
nor the parasitics loaded, and even then its router takes the memory of
the full route. The slice went to the final stage on the router's own
database (``SLICE_ROUTE_ECO=0``, ``slice-final-1``), and its misses stay
for the next ECO. Not run: the ECO's route, its after-ECO report.
