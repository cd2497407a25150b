top-scan-1: scan shift of the top with eight slice netlists
===========================================================

``make top-global-place`` and ``make scan-sim-top`` at e494c24, four
threads, beside the slice build of main. That slice had reached IO
placement when the top started, so the top was synthesized and placed
against views of that database (``SLICE_VIEW_ODB`` naming its
``3_2_place_iop.odb``), and the slices were simulated as the netlist of
its global placement (``3_3_place_gp.odb``), the first slice database
with chains. The two have the same ports, and the scan check reads no
timing.

.. code-block:: text

   [INFO FLW-0909] Scan: 9067 flops in 4 chains of 2266 (ends 9 and 9 um from the ports), 2267 (...), 2267 (...), 2267 (...).
   netlist fabric_ingress: 67465 cells, 2 s
   netlist link_slice: 135121 cells, 5 s
   build: 710 s
   shift: 5397 cycles, 9 s
   chain  flops    inversion  simulated  via                    result
   0      2266     even       2266       -                      pass
   1      2267     odd        2267       -                      pass
   4      4796     even       4796       u_slice0/0             pass
   35     4797     odd        4797       u_slice7/3             pass
   SCAN PASS: 36 chains shift in .../3_3_place_gp.odb, 4 of fabric_ingress's own and 32 through its 8 blocks' 4 chains each

Every chain shifts after exactly the flops that the traces count, with
their inversion. The 32 slice chains reach the slices through the top's
input buffers and leave through its output buffers, and each slice chain
is passed by one top chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top's own chains
     - 4, of 2,266 and 2,267 flops
   * - slice chains through the top's ports
     - 32, of 4,796 and 4,797 flops
   * - top synthesis to global placement
     - 9.4 min at four threads, 1.2 GB
   * - Verilator build of both netlists
     - 710 s at four threads, 10.4 GB in Verilator, 12.5 GB at the peak of its C++ build
   * - shift of 5,397 cycles
     - 9 s

Not checked here: the top after its tree, where the flow stitches its
chains again by clock arrival, and the routed top, which ``make signoff``
simulates with the routed slice. The top's timing at this stage was not
read.
