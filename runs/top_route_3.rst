top-route-3: the top's detailed route to its pass limit
=======================================================

``make top-route TOP_THREADS=4 TOP_ROUTE_THREADS=9`` with the slice's tree
views of ``slice-cts-11`` named as ``SLICE_VIEW_ODB``. It first ran the
top's global route again, since its scripts had changed since
``top-grt-11`` (``top-grt-12``, every figure the same at the same four
threads), and was stopped once while the slice's route ECO routed alone.
The detailed route then ran beside sign-off runs and a slice placement.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28293.   (first pass)
   [INFO DRT-0199]   Number of violations = 6002.
   [INFO DRT-0199]   Number of violations = 4486.
   [INFO DRT-0199]   Number of violations = 1164.
   [INFO DRT-0199]   Number of violations = 943.
   ...
   [INFO DRT-0199]   Number of violations = 711.     (tenth pass, the limit)
   Viol/Layer          M3     V3     M4     M5
   CutSpcTbl            0     51      0      0
   EOL                  0      0      5     32
   Metal Spacing       12      0    138     82
   Short               15      4    154     56
   eolKeepOut          16      0    108     38
   Elapsed time: 1:57:05 ... Peak memory: 21425588KB

Layout
------

.. image:: fabric_ingress_route3.png
   :alt: fabric_ingress after the detailed route of top-route-3

The routed top (made by ``flow/lib/picture.tcl`` and ``picture.py``): eight
slices in grey, the spine and west column of standard cells in blue,
spares in green, pins in red along the edges.


Cause
-----

705 of the 711 violations name VSS and a port: 349 on the west edge
(shorts, end-of-line keep-outs and cut spacing on M3, V3 and M4 between the
pipe pins and VSS), 69 on the north and 65 on the south edge (M5 shorts and
end-of-line spacing between adapter pins and VSS), and a few on the east.
The top's M5 grid started at an offset of 0.3 um, so its first strap pair
and the M2 to M5 vias at every rail stood beside the west pins' M4 shapes,
which reach 0.192 um into the die. The adapter pins stand straight out
from the slices' own pins, and nothing kept them off the top's M5 straps,
whose ends stop just inside the north and south edges. The slice had the
same fault on its inner edge and keeps its pins clear of its straps since
``slice-signoff-1``.

Fix
---

decd55f starts the top's M5 grid 2 um in from the west edge
(``TOP_M5_STRAPS``) and moves an adapter pin to the nearer side of a strap
pair when it would stand on it or within 0.25 um of it. A scratch check
(every edge pin's distance to any supply shape on its own layer or M5) found
2,570 pins within 0.2 um of a supply shape on the floorplan of this run and
none on the floorplan of decd55f, which was built from the same synthesis
in a scratch work area. The top has not been placed or routed with it.

Not run
-------

The top's route ECO, final stage, GDS and sign-off, and the flat timing
with eight routed slices: the top must first be built again against the
rebuilt slice's views, and its floorplan changed with decd55f.
