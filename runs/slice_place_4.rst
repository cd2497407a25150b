slice-place-4: write buffer select without the cell read
========================================================

The RTL of commit 871c08d was placed by the flow's ``base`` variant in the
same 151.2 x 302.4 um outline as ``slice-place-3``. The write buffers now
choose their entry and write data without the late cell read, keep a flag
for a row change, and register the bank rule's flags. Setup repair after
detailed placement was left out again by the flow's rule (4,001 failing
endpoints at that point, above its limit of 1,000).

.. image:: link_slice_place4.png
   :width: 150

.. list-table::
   :header-rows: 1

   * - Figure (SS, func, ideal clocks)
     - slice-place-3 (RTL b826792)
     - slice-place-4 (RTL 871c08d)
   * - cells
     - 133,681
     - 133,701
   * - flops
     - 18,449
     - 18,521
   * - utilization before spares
     - 52.7%
     - 52.5%
   * - setup WNS (ps)
     - -310
     - -171
   * - setup TNS (ns)
     - -1,021
     - -117
   * - failing endpoints
     - 9,612
     - 4,046
   * - hold WNS at FF, before the tree (ps)
     - -9.1
     - -9.2

.. code-block:: text

   u_selector.last[2]$_SDFF_PN1_/D                        881.41 1052.09 -170.69 (VIOLATED)
   g_buffer[1].u_write_buffer.g_entry[6].line[90]$_DFF_P_/D  882.52 1031.51 -148.99 (VIOLATED)
   g_buffer[1].u_write_buffer.g_entry[6].line[117]$_DFF_P_/D 882.53 1027.31 -144.78 (VIOLATED)

The SRAM write data pins no longer appear among the worst endpoints. The
worst path now runs from the allocator's link operation register
(``u_allocator.second_op``) through the link fill, the candidate's page
check and the charge into the selector's last pick, 25 cells and 170 ps
short. The write buffers' entry lines still miss by up to 149 ps through
the merge (the capture register, the byte select by offset and the
256-bit entry load). Both need RTL work: the fill should reach the charge
from a register, and the merged line should be registered before it is
written back into its entry.

Not checked in this run: the clock tree, routing and IR drop. Hold at FF is
before the tree and only indicative.
