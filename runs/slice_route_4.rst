slice-route-4: the detailed route of the rebuilt slice, clean in seven passes
============================================================================

``make slice-route FLOW_THREADS=8`` on the global route of
``slice-grt-16`` (RTL 60fffda, flow 6bf7ec4, clean build
``slice-build-1``), alone on the machine but for two small A1 runs.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 55274.
   [INFO DRT-0267] cpu time = 02:28:42, elapsed time = 00:19:46, memory = 40566.94 (MB), peak = 41717.77 (MB)
   [INFO DRT-0199]   Number of violations = 8621.
   [INFO DRT-0199]   Number of violations = 7218.
   [INFO DRT-0199]   Number of violations = 195.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:40:27, elapsed time = 01:10:25, memory = 36908.04 (MB), peak = 44312.13 (MB)
   Elapsed time: 1:18:03[h:]min:sec. CPU time: user 33226.03 sys 1164.09 (734%). Peak memory: 45375624KB.

The router reached zero violations in its seventh pass, the first clean
detailed route of the slice since it was rebuilt (``slice-route-2`` of
the older RTL ended with 18 on M5 at the south edge, and ``slice-route-3``
on ``slice-grt-15`` was stopped after its second pass). The first pass
started from about the same count as ``slice-route-3`` (55,274 against
56,114), so the time comes from the machine: 20 min for the first pass
here against 50 min beside other runs. Memory is as in
``slice-drt-memory-1``: the first pass grows with the routed area to
40.6 GB and the second peaks at 44.3 GB, so nothing of size can run
beside the route.

.. image:: link_slice_route4.png
   :width: 300
   :alt: link_slice after the detailed route of slice-route-4

The routed database (``flow/lib/picture.tcl`` and ``picture.py`` on
``5_2_route.odb``): the four SRAM columns in grey, spare cells in green,
the inner edge's pins in red at the south and north.

On extracted parasitics (OpenRCX, read once per corner) the routed slice
reads setup -79.6 ps at SS on 1,801 endpoints (-44.8 ns in all), hold
-5.3 ps at FF on 17 endpoints, 241 pins over their slew limit and the
loop at +105.3 ps, where global route estimated -15.6 ps on 8 endpoints
(``slice-grt-16``). These are the figures that the post-route ECO stage
starts from (``slice-eco-1``).
