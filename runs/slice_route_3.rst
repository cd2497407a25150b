slice-route-3: detailed route of the slice of main's RTL
========================================================

``make slice-route FLOW_THREADS=8`` at 2678677 on the global route of
``slice-grt-15`` (RTL 60fffda), alone on the machine, started although
that route missed the gate on its clock items (96.7 ps of spread at SS,
the link RAM 10.7 ps ahead at FF, 2,024 hold buffers), because setup,
hold, slew and capacitance were met and the post-route stages need a
routed slice of main's RTL.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 56114.      first pass, 49 min 55 s, peak 41.7 GB
   [INFO DRT-0199]   Number of violations = 9317.       second pass, 47 min 34 s, peak 44.5 GB

The first two passes took 97 minutes at 8 threads and 44.5 GB at their
peak, against 43 GB for ``slice-route-1`` at the same thread count
(``slice-drt-memory-1``). The router stops after ten passes. At this
record the third pass was running, so no routed database, final stage,
GDS or sign-off run of this slice exists yet.
