top-route-4: the top routed with its edge pins clear of the supply grid
=======================================================================

``make top-global-route`` and ``make top-route`` with the flow of e10e00c
(floorplan of decd55f), from the tree of ``top-cts-13`` against the slice
views of ``slice-cts-16``, 6 threads for the global route (``top-grt-14``)
and 8 for the detailed route.

Global route
------------

.. code-block:: text

   setup_wns_slow_ps        4.3
   hold_wns_fast_ps         -2.5
   hold_failing             3        (shift mode)
   hold_buffers             7055     (input ports 6,425, scan 388, top 167, slice to top 75)
   Clock pins above 60 ps of slew at SS: 10 of 11941, worst 69.3 ps at clkload561/A.
   Elapsed time: 1:29:40 ... Peak memory: 6457628KB

Setup is met on global-route parasitics. Hold misses by 2.5 ps on three
shift-mode paths, and ten clock pins of the top's tree exceed the 60 ps
slew aim.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18626.   (first pass)
   [INFO DRT-0199]   Number of violations = 4220.
   [INFO DRT-0199]   Number of violations = 3244.
   [INFO DRT-0199]   Number of violations = 131.
   [INFO DRT-0199]   Number of violations = 46.
   Viol/Layer          M5
   Metal Spacing        8
   Short               10
   eolKeepOut          28
   Elapsed time: 2:50:42 ... Peak memory: 20933800KB

With the top's M5 grid 2 um in from the west edge and the adapter pins
off the straps, the 705 violations between VSS and edge pins of
``top-route-3`` are gone. All 46 that remain are on M5 at the north and
south edges, each between two neighbouring adapter pins (for example
``adapter_data[197]`` and ``adapter_data[198]`` at x = 158.18 um, y =
743.04 um). Reading the pins of the floorplan showed 114 of the 1,120
adapter pins on each edge off the M5 track grid, every one a pin moved
off a strap pair, and 13 pairs per edge closer than 48 nm edge to edge,
some overlapping: two pins under one strap pair were both moved to the
same side, or one landed beside its neighbour.

Fix
---

74c0e75 places each adapter pin on an M5 track: the nearest free track to
the slice pin, outside the strap pairs and their 0.25 um margin, with two
tracks between pin centres. On this floorplan every pin then sits on the
grid, the smallest gap between pins is 72 nm and none is beside a strap.
The next top run from its floorplan takes it.

Not checked
-----------

No final stage, extraction or sign-off ran on this database, and it is
against the slice of ``slice-cts-16``, which is not the slice to be
signed off.
