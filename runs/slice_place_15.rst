slice-place-15: the slice placed with the RTL of review rows 58 to 60
====================================================================

``make slice-place FLOW_THREADS=4`` in a work area of its own at ccad03f,
whose slice RTL holds the writer's registered push selects (row 58,
2842920), the selector's take at its D pins (row 59, bf62923), the
rotation in admission's decision stage (row 60, 4b85709) and the synthesis
that keeps the RTL's registers (row 56, 76629f0). It ran beside the top's
detailed route and three sign-off runs. Figures are at SS with an ideal
clock and placement parasitics, against ``slice-place-14`` (RTL 60fffda).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-place-14``
     - ``slice-place-15``
   * - cells, flops
     - 134,689, 19,619
     - 134,217, 19,765
   * - utilization
     - 54.0%
     - 53.9%
   * - setup WNS, failing
     - +0.9 ps, 0
     - -0.5 ps, 1 (``u_queue_table.update_want`` from ``added_bytes``)
   * - write buffer line registers below 60 ps of slack
     - 1,592
     - 292
   * - worst into a line register
     - +6.0 ps
     - +7.7 ps

The line registers below 60 ps were timed in a scratch session on each
placed database and grouped by start point:

.. code-block:: text

   slice-place-14   u_admission.write_offset     979 endpoints, worst  +7.2 ps
                    u_admission.write_first      480 endpoints, worst  +6.0 ps
                    u_admission.write_valid      100 endpoints, worst +36.1 ps
                    u_admission.write_line        33 endpoints, worst +35.7 ps
   slice-place-15   u_writer.second_select       292 endpoints, worst  +7.7 ps

So the rotation and the writer's bank choice no longer start a path near
the limit. What is left runs from the writer's registered select through
``push_valid`` and the entry's ``load_push`` into the 256-bit D mux of the
entry, with a long wire from the writer to write buffer 1 and a daisy
chain of four placement buffers on the select:

.. code-block:: text

   u_writer.second_select[1] QN                           95.1
   place23509, place23507 BUFx10 (wire to write buffer 1) 219.5
   _159362_ AND2x2 (push_valid)                           334.1
   _162458_ OR4x2 (load_push, entry 4)                    453.4
   place21103 BUFx5 (15), place21102 BUFx5 (36),
   place21101 BUFx5 (33), place21100 BUFx3 (32)           814.2
   _162735_ AO21x1                                        874.5  line[133] D, required 882.2

Global placement took 47 minutes at 4 threads (35 at 12 in
``slice-place-14``), the whole stage about an hour.

A register of each entry's push select inside the write buffer, loaded a
cycle ahead from the writer's next selects, was tried on a copy of this
RTL and timed after synthesis at SS without wires. It takes
``second_select`` off the line registers, but the worst path into them
moves to ``first_select`` through the push data select (442.2 ps against
429.7 ps), the new flops' own input path takes 742.0 ps, and the slice
gains 1,214 cells, so the change was not taken. Its side-by-side runs
showed that no run fills a write buffer to the push into its head in the
cycle that writes the head's merge (``signoff/pending``).

Not run: the tree, routing and any timing with a built clock on this
RTL.
