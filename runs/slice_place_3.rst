slice-place-3: placement with registered fetch needs and one-port buffers
=========================================================================

The RTL of commit b826792 (one-port write buffers, registered link fetch
needs, per-queue adders, the precomputed credit loop) was placed by the
flow's ``base`` variant in the 151.2 x 302.4 um outline. Setup is judged
with the test enables held at 0, as in sign-off's functional mode. Repair
after detailed placement was left out again by the flow's rule (more than
1,000 failing endpoints).

.. image:: link_slice_place3.png
   :width: 150

.. code-block:: text

   cells                133681
   flops                18449
   cell_area_um2        17944
   core_area_um2        45641
   utilization_pct      52.7
   setup_wns_slow_ps    -310.2
   setup_tns_slow_ps    -1021364.0
   setup_failing        9612
   hold_wns_fast_ps     -9.1

The paths of slice-place-2 are gone: the link fetch is at -146 ps, the
credit loop no longer appears among the worst groups, and the admission and
completion paths pass. The new worst paths all start in the write buffers,
which the one-port change made deeper:

.. code-block:: text

   endpoints  worst     end                                      start
        8189  -272.6    g_buffer[*].u_write_buffer.g_entry[*].line  u_write_buffer.head
         512  -310.2    u_bank*.u_low/high wd_in                    u_write_buffer.head
          38  -183.1    u_selector.last, u_read_scheduler.*         u_write_buffer.count
           8  -146.5    u_queue_table.fetch_page                    u_allocator.second_op
          32  -142.5    u_read_scheduler.read_row                   u_decision.cell_queue

The entry select was driven by the early-write decision, which waits for
the cell read of the same cycle (a late input from the read scheduler) and
an 8-bit row compare, and then fanned out to 256 bits of entry muxes, the
merge and the SRAM write data. The bank rule compared the buffer counts
behind the charge. Commit 871c08d chooses the entry and the write data
without the cell read, keeps a per-entry flag for a row that differs from
the previous entry, and registers the busy and full flags from the next
count.

The picture shows the scan flops (dark) spread over the whole slice,
because the write buffers' 8,192 entry flops fill the channels between the
macro columns. The utilization of 52.7% before spares is at the target.
Hold at FF is before the clock tree and only indicative. Not checked in
this run: the clock tree, routing and IR drop.
