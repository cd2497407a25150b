slice-synth-4: the write buffer's read ahead at synthesis
=========================================================

A merge behind a merge of its own row now reads in that merge's idle cycle
(design review row 70). In the RTL this takes the row compare (``fresh``
of the next entry) out of ``waiting``, and nothing else changes. We ran
``make slice-synth`` on the RTL before (7a5cffc) and after (1a5a0ad), with
the speed script of ABC and with the area script of the ``ci`` variant,
and timed each netlist in OpenSTA at SS with an ideal clock, no wires,
30 ps of setup uncertainty and 5% OCV (10% on the SRAMs). The write
buffer was also synthesized alone, with the flow's libraries, ABC's speed
script and the same target of 941 ps.

Worst setup slack with the speed script, before and after:

.. code-block:: text

   write buffer to registers, macros     130.2  g_buffer[3].u_write_buffer.head[1] -> g_buffer[3].u_write_buffer.port_select[4]
   write buffer to registers, macros      84.8  g_buffer[3].u_write_buffer.head[1] -> g_buffer[3].u_write_buffer.port_select[2]
   into cand_cap                        -157.1  u_selector.select_queue[1] -> u_decision.cand_cap[1]
   into cand_cap                        -207.5  u_selector.select_queue[1] -> u_decision.cand_cap[0]

.. list-table:: Worst setup slack (ps) at SS without wires
   :header-rows: 1

   * - Paths
     - speed, before
     - speed, after
     - area, before
     - area, after
   * - within the write buffers (into ``port_select``)
     - +130.2
     - +84.8
     - +38.8
     - +45.2
   * - write buffer to other registers
     - +155.8
     - +101.9
     - +69.3
     - +9.8
   * - write buffer to the bank SRAMs
     - +227.7
     - +189.4
     - +261.4
     - +221.6
   * - into the credit register
     - +79.2
     - +83.3
     - +12.7
     - +71.5
   * - into ``cand_cap``
     - -157.1
     - -207.5
     - -186.9
     - -128.6
   * - into ``cand_queued``
     - +91.7
     - +82.1
     - +18.2
     - +44.9
   * - cells
     - 144,506
     - 145,247
     - 141,801
     - 141,813

Alone, the write buffer keeps +331.3 ps before and +337.8 ps after
(11,924 and 11,941 cells). The paths out of the buffer into other
registers start at ``busy`` and ``filled``, whose logic did not change, and
none of the loop's paths passes the changed gates. Yet those endpoints
move by 40 to 60 ps between the two netlists, in both directions,
depending on the ABC script. We take that as ABC's spread on the flattened
slice, and the read ahead as costing nothing that synthesis can measure.
The buffer's ``port_select`` paths have to be watched at placement, where
they failed by a few ps once before (``slice-cts-12``).

Not run: placement of either RTL.
