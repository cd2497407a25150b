slice-place-2: placement of the pipelined slice
===============================================

The RTL of commit 4b4fe4d (admission in three cycles, registered
queue-table writes, eight-entry write buffers) was placed by the flow's
``base`` variant in a 151.2 x 302.4 um outline. Setup repair after detailed
placement was left out by the flow's own rule, because more than 1,000
endpoints failed. The flow settings of this run were not committed as
they stood; commit 235adbd holds them with the larger outline that this run
called for.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-place-1 (RTL 009f8a3)
     - slice-place-2 (RTL 4b4fe4d)
   * - cells
     - 103,227
     - 146,935
   * - flops, all scan
     - 14,412
     - 18,110
   * - cell area (um2)
     - 13,664
     - 18,872
   * - utilization
     - 50.2%
     - 55.4%
   * - setup WNS at SS (ps)
     - -572
     - -291
   * - setup TNS at SS (ns)
     - -1,463
     - -401
   * - failing endpoints
     - 4,922
     - 11,021

Worst groups after placement:

.. code-block:: text

   group                       fail  worst    start                                end                                   levels
   u_queue_table.fetch_page       8  -291 ps  u_queue_table.update_head_offset[1]  u_queue_table.fetch_page[0]               26
   u_queue_table.fetch_chain      1  -244 ps  u_queue_table.update_head_offset[1]  u_queue_table.fetch_chain                 25
   u_allocator.free_pages         7  -212 ps  u_admission.admit_held_queue[1]      u_allocator.free_pages[6]                 25
   u_decision.credit              8  -202 ps  u_decision.cell_queue[0]             u_decision.credit[0]                      25
   queue held_q                 430  -114 ps  u_admission.admit_held_queue[1]      u_queue_table.g_queue[7].held_q[7]        20
   queue queued_q               347  -107 ps  u_completion.complete_queue[0]       u_queue_table.g_queue[33].queued_q[15]    23

The pipelining took the worst path from -572 to -291 ps, still far beyond
what repair can close. The link fetch paths were -92 ps at synthesis, so
placement added about 200 ps of wire: both ends sit in the north band,
53 um apart, behind 26 levels. The credit registers of the decision loop
were placed in the west channel, 150 um from the queue table that feeds
them and from the credit pins on the north edge, and the loop's 25 levels
carry that wire too. The next steps are fewer levels in the link fetch scan
and the decision loop, and a fence that holds the decision, selector and
read scheduler in the north band. At 55.4% the outline was too small, and
the flow moved to 155.52 x 311.04 um.

Not checked in this run: the clock tree, routing and IR drop.
