top-place-5: the top placed again at the current top RTL
========================================================

The doors now take bits 17:0 of each slice's answer (review row 24), so
the top was synthesized and placed again from scratch, against the slice
views of ``slice-cts-2`` (the tree database, placement parasitics). The
flow is that of ``top-place-4`` (two threads, beside the slice's detailed
route).

.. code-block:: text

   cells                48694
   flops                9369
   spare_area_pct       3.20
   setup_wns_slow_ps    -1.5
   setup_tns_slow_ps    -3.3
   setup_failing        4
   hold_wns_fast_ps     -8.6

.. image:: fabric_ingress_place5.png
   :width: 300
   :alt: fabric_ingress after placement (top-place-5)

The 112 answer registers whose inputs were constant are gone (144 answer
flops remain, 18 per door), and 433 cells fewer are placed than in
``top-place-4``. The four failing endpoints are door feed registers of
slices 1 and 7, fed from the broadcast select registers in the west
column, within 1.5 ps, as in the earlier runs before their last repair
pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-place-4``
     - ``top-place-5``
   * - cells
     - 49,127
     - 48,694
   * - setup WNS at SS, func (ps)
     - +0.4
     - -1.5
   * - failing setup endpoints
     - 0
     - 4
   * - hold WNS at FF, before the tree (ps)
     - -9.0
     - -8.6
   * - time, placement stages
     - about 60 min
     - 65 min (global 8, repair 50, detailed 7), 2.3 GB

Not checked here: the early sign-off check on this database, which CI
runs on the slice only.
