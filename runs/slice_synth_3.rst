slice-synth-3: one read port in the bank write buffers
======================================================

A synthesis of each slice unit on its own (Yosys ``synth``, generic gates)
showed where the 147,000 cells of ``slice-synth-2`` go. The four bank write
buffers held 72,000 of the 122,000 generic gates, and the queue table
27,000. Each buffer read its entries through three 8:1 ports of 256 bits
(head, next and the entry whose merge data was arriving), and every port
became an AND-NAND tree.

Merge data only ever arrives for the head or the entry behind it, and
never in the cycle of an early write, so one port can serve plain, early
and merged writes. The price is that a plain head write waits one cycle
when the next entry's merge data arrives. The write buffer search
(``model/write_buffer/search.py``) reaches 8 entries with this rule, up
from 7, which is the depth, so the buffer keeps its eight entries with no
spare. All eleven bench runs pass with unchanged figures, and two new RTL
assertions (merge data only for the head or next, no early write in a cycle
with merge data) never fired.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-synth-2 (RTL 4b4fe4d)
     - slice-synth-3 (RTL 4a53dde)
   * - generic gates per write buffer
     - 18,064
     - 7,442
   * - synthesized cells (flow, speed script)
     - 146,866
     - 121,802
   * - flops
     - 18,110
     - 18,098
   * - cell area with macros (um2)
     - 28,400
     - 26,050

Both counts come from the flow's committed synthesis settings. No timing
was read at this stage. The slice is still far over the size bar of the limits
(1.5 times 46,000 synthesized cells), see ``signoff/pending``.
