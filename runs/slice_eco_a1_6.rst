slice-eco-a1-6: the A1 script on the placed slice of slice-place-13
===================================================================

This was the first run of ``eco/a1_eco.tcl`` on a database of the RTL
with the loaded queue's cap counted apart (review row 46), the placed
slice of ``slice-place-13`` with no tree (``3_place13.odb``, RTL 60fffda,
flow ea5a6ba):

.. code-block:: text

   make slice-a1-eco   ECO_A1_START=.../3_place13.odb ECO_A1_SLICE=build/eco/a1_x ECO_A1_THREADS=3
   make slice-a1-check (same variables) ECO_A1_SEEDS="1 2 3"

The net match and the script ran through, but the next-state check
failed in every seed, in two bits of the read scheduler:

.. code-block:: text

   a1_check: 36 bits differ, 34 in the A0 baseline, 2 in vectors where the baseline agrees (7 vectors), ...
     differs: u_read_scheduler.bytes_left[8] in 7 vectors, first [424, 1488, 1496, 1988, 2136, 2312]
     differs: u_read_scheduler.bytes_left[9] in 7 vectors, first [424, 1488, 1496, 1988, 2136, 2312]

Cause
-----

Every failing vector charges a rounded cell of 4 lines and a partial one.
In vector 424 of seed 1 the candidate holds 130 bytes with ``cand_cap`` 5,
the credit is 45, nothing completes, and ``whole``, ``rounded``,
``enough`` and ``fire`` are all high. The cell carries 130 bytes, so the
A1 RTL loads ``bytes_left`` with 98. The netlist loaded 866, which is 98
with bits 9 and 8 set. Seed 1 charges 9 such cells, and the 7 out of
reset all fail. Rounded cells of 1 to 3 and 5 to 7 lines pass.

Bits 9 and 8 of ``bytes_left`` are the borrow of ``cell_bytes - 32``. In
A0 that borrow is set only for a one-beat cell of fewer than 32 bytes. The
placed netlist builds it from ``bytes[5]``, ``bytes[6]`` and a term of its
own for bytes 7 and 8 (``_069890_``), made from ``enough``, the cap,
``credit[2]`` and the inverse of ``whole``. The script sets
``bytes[7:5]`` for a rounded cell, so the first two were right (0 and 0
for 130 bytes). The term reads ``whole`` through an AND2 (``_128529_``,
``enough`` and not ``whole``) that also feeds the remaining bytes.
``a1_nets.py`` therefore moves that reader to the A1 ``whole``, and the
term read 0 although bit 7 of the cell's bytes is 1. Only a cell of 4
lines has bytes 6 and 5 both clear, so only 129 to 159 bytes failed. The
check and the A0 netlist are right. The ECO missed a second use of a
shared gate.

Fix
---

A rounded cell of a line or more has 1 to 223 bytes left after its first
beat, so bits 9 and 8 of its load are always 0. A new last step of the
length rule ANDs the D pins of ``bytes_left[9:8]`` with the NAND of the
start of a charged rounded cell (as already built for ``end_offset``) and
A0's inverse of ``whole``. A cell of fewer than 32 bytes, which A1 also
counts as rounded, keeps the borrow. The step comes after the ``cand_cap``
selects, so every earlier step takes the same spares as before. The
netlist differs from the failing one only in the five new gates and the
names of the later steps' nets.

.. code-block:: text

   a1_eco: spare cells by step: rounded cap, kept and per length 112, rounded cap of the whole cell 33,
     whole widened 24, bytes of a rounded cell 12, remaining bytes of a rounded cell 13, end of a rounded
     cell 66, rounded cap of a loaded queue 53, cand_cap selects 28, bytes left of a rounded cell 5,
     credit overflow term 1, STATUS clear 7, STATUS bit 8 read 5
   a1_eco: 359 spare cells used, 564 nets touched, 239 in loop groups
   seed 1 to seed 3:
   a1_check: 34 bits differ, 34 in the A0 baseline, 0 in vectors where the baseline agrees (0 vectors), ...
   a1_check: PASS

.. list-table:: Before and after, placed slice of ``slice-place-13``
   :header-rows: 1

   * - Figure
     - Script at ea5a6ba
     - With the clear of ``bytes_left[9:8]``
   * - spare cells
     - 354 (353 gates, one flop)
     - 359 (358 gates, one flop)
   * - nets touched, cells in loop groups
     - 557, 234
     - 564, 239
   * - ``make slice-a1-check``, new differences
     - 2 bits in 7, 4 and 3 vectors (seeds 1 to 3)
     - none in seeds 1 to 3
   * - into ``bytes_left[9:8]`` at SS (ps)
     - +89.2, +89.6
     - +44.2, +41.8
   * - into the credit register, out of it (ps)
     - +5.6, -19.1
     - +5.6, -20.5
   * - into ``cand_cap``, into ``cand_queued`` (ps)
     - -139.5, -45.8
     - -139.6, -45.8

The new cells are 2 ``INVx1``, one ``NAND2x1`` and 2 ``NAND2x2``. Slack
is setup at SS in ``func`` mode on placement parasitics with an ideal
clock (``make slice-loop SLICE_LOOP_IDEAL=1``, and the same report to the
``bytes_left`` D pins). The A0 placed slice reads +5.6 ps into the credit
register, +58.3 ps out of it, +23.5 ps into ``cand_cap`` and +10.0 ps into
``cand_queued``, and +140.0 ps into ``bytes_left[9:8]``. In A1 the worst
``bytes_left`` path starts at the completion compare (``cell_queue[2]``).
A first form of the fix sat beside the ``end_offset`` loads. It passed the
check as well and read -120.7 ps into ``cand_cap``, because the later
steps then took other spares. That gain comes from the spare choice alone,
so it was not kept.

What failed or was not run
--------------------------

* The A1 paths into ``cand_cap`` (-139.6 ps), into ``cand_queued``
  (-45.8 ps) and out of the credit register (-20.5 ps) miss setup at
  placement, before the 50 ps that the margin keeps for the tree and the
  route. This fix does not change them.
* No tree or route was built on the A1 database, and the layer XOR, LVS,
  equivalence and sign-off of A1 did not run.
* The check is random simulation over three seeds. Seed 1 charged rounded
  cells of every line count from 1 to 7, but only 1 or 2 cells of 5 and 6
  lines.
