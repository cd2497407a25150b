slice-route-2: the first routed slice
=====================================

The slice's detailed route ran to its end on the global route of
``slice-route-1`` (the tree database of ``slice-cts-2``, RTL 13226b6, flow
of c5b89e4), alone on the machine apart from the top's placement and tree
at two and three threads, with twelve threads. The final stage (fill,
extraction, reports, GDS) followed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47903.     (first pass, 43 min)
   [INFO DRT-0199]   Number of violations = 7267.      (second pass, 43 min)
   [INFO DRT-0199]   Number of violations = 5579.      (third pass, 28 min)
   [INFO DRT-0199]   Number of violations = 159.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 18.        (passes 8 to 11)
   Viol/Layer          M5
   EOL                  5
   Metal Spacing        6
   Short                3
   eolKeepOut           4
   Elapsed time: 2:34:28 ... Peak memory: 45612356KB.

.. image:: link_slice_route2.png
   :width: 400
   :alt: link_slice after routing (slice-route-2)

The routed slice: eight 256x128 macros in four columns with the two
channels between them, the link RAM at the east end of the north band,
the inner edge (feed, configuration, clock, scan) to the south, spare
cells in green.

Twelve threads gave no gain over eight: the first pass took 43 minutes in
both runs, with about 9.7 cores busy, and the same 47,903 violations. The
router's memory grew from 5.9 GB after pin access to 44.5 GB in its first
two passes and stayed there, so it cannot share the machine with the
top's router. The 18 violations that remain are all on M5, within 0.5 um of the
south edge, each between VSS and one of nine inner-edge pins (feed_data,
feed_length, cfg_wdata, cfg_rdata): the pins stand on M5 at the die edge
beside the ends of the M5 VSS straps, and the router made no progress on
them in its last four passes. Three are shorts, which the sign-off LVS
reads as one short of VSS with feed_data[127], feed_data[185] and
feed_length[8]. The cure is in the floorplan: keep the inner-edge pins off
the M5 tracks next to the straps (or end the straps inside the core), then
clear what remains by an ECO on the routed database.

Timing after routing, with the extracted SPEF (the flow's own final
report, both modes):

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree (``slice-cts-2``, placement parasitics)
     - routed (``slice-route-2``, extracted)
   * - setup WNS at SS, func (ps)
     - -43.2
     - -261.2 (3,678 failing, TNS -137.8 ns)
   * - hold WNS at FF, func and shift (ps)
     - +1.6
     - -127.5 (5,537 failing)
   * - register skew, SS / FF (ps)
     - 117 / 74
     - 230.5 / 186.8
   * - SRAM clock advance, SS (ps)
     - 25 to 102
     - 45 to 183
   * - credit loop setup at SS (ps), ``make slice-loop``
     - -24.3 into the credit register
     - -47.0 into it, -23.8 out of it
   * - time and peak memory
     - 
     - detailed route 154 min, 45.6 GB; final stage 20 min, 7.0 GB

The routed tree is twice as skewed as the tree stage estimated, and that
explains both misses. The worst setup endpoints are write buffer entry
registers of banks 2 and 3, captured about 340 ps into the tree and
launched from registers clocked 150 to 250 ps later, and bank 0's SRAMs
are clocked 183 ps before their registers at SS. The tree was built and
repaired against clock wires estimated on M5, while the platform routes
clock nets on M4 to M6, around the macros' obstructions and through the
crowded channels, so the estimate missed the routed delay of the long
branches by 100 to 200 ps. The flow has no timing repair after global
routing (``SKIP_INCREMENTAL_REPAIR``), so nothing corrected it before the
detailed route.

For the next slice: route the clock nets on M5 and M6 only, build the tree
against that layer's resistance, read the tree's skew with global-route
parasitics before detailed routing, and repair timing there. The clock
tree items of ``slice-cts-2`` (scan restitch, gate clones, SRAM advance at
both corners) still stand.

The flow's own IR report of the final stage reads 3.55% on VDD and 1.85%
on VSS at SS with its default activity (232 mW). Sign-off computes the
drop from the workload's power; see below.
