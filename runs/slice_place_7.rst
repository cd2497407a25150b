slice-place-7: the allocator change, from synthesis
===================================================

``make slice-place`` ran from synthesis at RTL 13226b6, where the free-page
cache refills from the free list while the never-used counter still runs
(review row 23), with the flow of 1a4ecfa. Global placement took 51
minutes and the placement stages with repair and spares 13 minutes, at 8
threads.

.. image:: link_slice_place7.png
   :width: 150

.. list-table::
   :header-rows: 1

   * - Figure (SS, func, ideal clocks)
     - slice-place-6 (RTL 871c08d)
     - slice-place-7 (RTL 13226b6)
   * - synthesized cells
     - 132,338
     - 132,446
   * - placed cells
     - 138,327
     - 138,463
   * - cell area
     - 18,475 um2
     - 18,446 um2
   * - utilization with spares
     - 54.3%
     - 54.2%
   * - spares
     - 3.21%
     - 3.20%
   * - SLVT cells
     - 1.0%
     - 1.6%
   * - WNS before setup repair
     - -171 ps
     - -201 ps
   * - WNS
     - -1.1 ps
     - -14.8 ps
   * - TNS
     - -2.8 ps
     - -742 ps
   * - failing endpoints
     - 4
     - 149
   * - hold WNS at FF, before the tree
     - -9.2 ps
     - -8.5 ps

.. code-block:: text

   u_bank0.u_low/wd_in[80] (fakeram_256x128)  861.00  875.76  -14.76 (VIOLATED)
   g_buffer[0].u_write_buffer.g_entry[6].line[255]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  882.34  895.09  -12.74 (VIOLATED)
   u_bank0.u_high/wd_in[74] (fakeram_256x128)  861.00  873.03  -12.03 (VIOLATED)

The allocator change is a few gates, but a new global placement lands
differently: this time bank 0's write buffer and its SRAM write data
carry the worst paths, where ``slice-place-6`` had the queue table and the
selector. Both runs are within the specification's placed bound (about
-47 ps). The write data pins will lose about 30 ps more to the SRAMs' early
clocks once the tree is built (see ``slice-cts-1``).

The scan shift check first failed on this database, on chain 2: its
netlist trace stopped at ``g_buffer[2].u_write_buffer.captured[227]``,
whose QN net setup repair had split over two buffers, one to the logic and
one to the next SI, while the simulation saw the chain shift through all
4,630 flops. The trace now looks through the buffer tree (46c1277), and all
four chains of 4,630 flops pass; the cut-chain case still fails. The
final-stage targets check passes: utilization 54.2%, SLVT 1.6%, spares
3.20% with all 614 spare flops on ``clk``.

Not checked in this run: the clock tree, routing and IR drop.
