slice-eco-a1-7: the A1 loop on the placed slice of slice-place-13
=================================================================

This run took the A1 script of ``slice-eco-a1-6`` apart path by path on
the placed slice of ``slice-place-13`` (``3_place13.odb``, RTL 60fffda,
no tree) and rebuilt the parts that sat in the loop. Every figure below is
setup slack at SS in ``func`` mode on placement parasitics with an ideal
clock, from ``make slice-loop SLICE_LOOP_IDEAL=1`` on the database named.
``make slice-a1-check`` (seeds 1 to 3) passed on every form where it ran,
the last one included.

.. code-block:: text

   make slice-a1-eco   ECO_A1_START=<placed database> ECO_A1_SLICE=build/eco/<name> ECO_A1_THREADS=1
   make slice-a1-check (same variables)
   make slice-loop     SLICE_LOOP_ODB=build/eco/<name>/a1.odb SLICE_LOOP_IDEAL=1

Cause
-----

Three A1 paths missed at the start. The placed A0 reads +5.6 ps into the
credit register, +58.3 ps out of it, +23.5 ps into ``cand_cap`` and
+10.0 ps into ``cand_queued``.

Into ``cand_cap`` (-139.6 ps) the path left the completion compare and
the A0 adder at 480 ps and then ran through 17 spares. The script built
two caps after the charge, one for each pick, each from a subtractor
whose borrow chain read an XOR2 and put an inverter behind every AOI22.
The selects by ``whole`` and by ``enough`` came after the cap, an AOI22
and an inverter each, and the last NAND2 stood 29 um from its register:

.. code-block:: text

      arr   delay  cell                          fanout  wire   from drivers  to loads  step
    480.5    80.7  _128479_ XNOR2x2 (total[6])       14  36.9 um
    544.4    63.9  spare_15_15 XOR2x2                 3   3.9          8.7       3.5  rounded cap, kept and per length
    ...            9 more borrow and cap gates
    859.2    25.2  spare_268_7 INVx1                  1   7.7          0.6       7.7  whole widened
    914.3    39.5  spare_23_1 INVx1                   1  14.4          2.9      14.3  cand_cap selects
    949.5    35.2  spare_4_10 AOI22x1                 1  17.8         16.3      18.0  cand_cap selects
   1006.9    57.4  spare_31_2 NAND2x1                 1  29.8         18.0      29.4  cand_cap selects

Into ``cand_queued`` (-45.8 ps) the path was A0's own adder and
remaining bytes, with two A1 costs on it. The A1 gates read the lines of
the total from the adder's outputs, which took the root of bit 6 from
439 to 480 ps. The clear of the remaining bytes (an AND2) stood 20 um from
its driver and took 44.5 ps.

Out of the credit register (-20.5 ps) the path ended at
``u_read_scheduler.end_offset[8]``, where the script selects after the A0
D logic. That select was an OAI22 and a NAND2 (63 ps) 15 um from the
register, and the A1 gates on ``enough`` had slowed its A0 root from 287
to 320 ps.

So the causes were the logic depth that the script built and the order
of its selects, spares far from the loop registers (each gate was taken
among the drivers of its inputs), and the A1 loads on A0 nets that the
loop passes through. The last select after the A0 D pins of
``end_offset`` and ``remaining`` is a structure of the netlist (below).

Fix
---

``eco/a1_eco.tcl`` now differs in these points:

* The picks by cap and by C differ only in the beats, so one cap is built
  from the cell's beats, selected from ``cand_cap`` and the credit's low
  bits by ``enough`` (an OAI22 and an AOI22 per bit, both early). The
  credit compare left the cap's path, and the second subtractor went.
* The borrow chain reads the beats, which are registers, and the lines
  through one AOI22 or OAI22 per stage in alternating polarity, with no
  XOR2 or inverter on it. The cap bits end in a NOR2 of the inverted sum
  and the flag of fewer than 8 lines, which has a strong NOR2.
* ``cand_cap`` takes ``D = NAND2(AOI22(by_cell, cell cap, by_load, load
  cap), AOI22(by_kept, kept cap, by_whole, whole or held))``. Same queue
  enters one NOR2 ahead of that, and the whole cell, the reset and
  ``enough`` are folded into the selects, which settle earlier.
* Spares for the last gates in front of ``cand_cap``, ``cand_queued``,
  ``end_offset[8:5]`` and ``bytes_left[9:8]`` are set aside beside each
  register before the script starts (``keep_spares``), and those gates
  and the cap logic are placed at the registers (``::near``) rather than
  among their inputs' drivers.
* The low lines of the total (bits 5 to 9) and ``enough`` are read
  through buffers, and the inverse of lines 6 to 8 comes from the root.
  The select of a charged rounded cell and the clear of the remaining
  bytes take the buffered ``enough``, and the sum of head offset and Q
  reads both registers through their buffers, so that A1 puts one load on
  each of these A0 nets.
* The select of a charged rounded cell and the start of the read
  scheduler's load are strong pairs, with fire at the last gate of the
  start. The ``end_offset`` select is two NAND2 beside the register.
* The OAI22 of ``whole``'s inverse reads the A0 completion net itself.
  Reading the completion's inverse root instead put 11 loads on an A0
  NAND2x1 (100 ps) and was taken back.

.. list-table:: Loop setup slack at SS on the placed slice (ps), ideal clock
   :header-rows: 1

   * - Form
     - Into ``credit``
     - Out of ``credit``
     - Into ``cand_cap``
     - Into ``cand_queued``
     - Spares
     - Check
   * - A0, placed
     - +5.6
     - +58.3
     - +23.5
     - +10.0
     - 
     - 
   * - script of ``slice-eco-a1-6``
     - +5.6
     - -20.5
     - -139.6
     - -45.8
     - 359
     - pass
   * - one cap from the cell's beats, new borrow chain, folded selects
     - +5.6
     - -35.9
     - -44.8
     - -31.4
     - 321
     - pass
   * - and spares set aside beside ``cand_cap``
     - +5.6
     - -40.0
     - +36.5
     - -28.8
     - 322
     - not run
   * - and buffers on the low lines and ``enough``
     - +5.6
     - -29.8
     - +42.1
     - -20.0
     - 328
     - not run
   * - and strong selects, ``end_offset`` and ``remaining`` at their registers
     - +5.1
     - +7.1
     - +39.5
     - -9.4
     - 333
     - pass
   * - and the completion net for ``whole``'s OAI22
     - +5.6
     - -15.4
     - +30.6
     - -1.0
     - 336
     - not run
   * - and a strong start, ``bytes_left`` gates at their registers
     - +5.6
     - +4.2
     - +29.9
     - +1.1
     - 333
     - pass
   * - and cap bits as NOR2, line inverses from the root
     - +5.6
     - +5.2
     - +12.1
     - +1.7
     - 332
     - pass
   * - and the cap logic placed at ``cand_cap``
     - +5.6
     - +1.2
     - +46.7
     - -1.3
     - 333
     - not run
   * - and the remaining bytes' clear on the buffered ``enough``
     - +5.6
     - +9.8
     - +46.7
     - -1.4
     - 333
     - pass
   * - and the charged select on the buffered ``enough``
     - +5.6
     - +21.3
     - +46.7
     - -1.4
     - 333
     - pass
   * - and the sum of head offset and Q through the buffers (this script)
     - +5.6
     - +21.4
     - +47.0
     - +3.7
     - 349
     - pass

Figures move by 5 to 10 ps with the choice of spares alone, so the rows
without a larger step (the NOR2 caps, the clear's select) are within
that. Splitting the readers of ``whole`` between two strong inverters
read -5.6 ps into ``cand_queued``, and placing its two inverters at the
middle of their readers +2.8 ps, so neither was kept.

The worst paths now end in one or two A1 gates behind an A0 net:

.. code-block:: text

   into cand_queued[12], +3.7 ps
      arr   delay  cell                          fanout  wire   from drivers  to loads  step
    319.4    40.6  _128368_ AND2x2 (completing)       4   5.8 um
    454.8    57.8  _128374_ XNOR2x2 (total[5])        7  16.3 um
    782.8    24.5  _128655_ OA21x2 (remaining[12])    1   6.6 um
    813.0    30.2  spare_13_12 AND2x2                 2   8.8          9.3       8.0  remaining bytes of a rounded cell
    883.5          cand_queued[12] D through two A0 gates

   out of credit[1] to end_offset[8], +21.4 ps
    679.2    78.9  place21703 BUFx2 (A0 start)       25  29.0 um
    775.4    96.1  _187742_ OA211x2                   1   5.8 um
    803.5    28.2  _187743_ AOI21x1 (A0 D value)      1   9.2 um
    824.7    21.2  spare_9_5 NAND2x1                  1   6.1          9.2       6.1  end of a rounded cell
    852.5    27.8  spare_1_5 NAND2x1                  1  10.7         16.1      10.3  end of a rounded cell

   into cand_cap[3], +47.0 ps
    748.3    27.6  _198833_ INVx2 (same_queue, A0)    3  14.0 um
    779.2    30.8  spare_17_8 NOR2x2                  4   8.8          23.3      8.3  cand_cap selects
    802.6    23.5  spare_15_10 AOI22x1                1   2.4          11.0      2.2  cand_cap selects
    822.8    20.2  spare_15_6 NAND2x2                 1   2.7           4.6      3.0  cand_cap selects

Spare groups
------------

We also placed six more loop groups, four at ``cand_cap`` and two at
``end_offset`` (``SPARE_LOOP_CLUSTERS``), on a copy of the placed
database with ``make slice-a1-spares``. The groups come out of the same
3.2%, so 270 plain groups and 34 loop groups stand, and the detailed
placement behind them moved A0 cells as well.

.. code-block:: text

   [INFO FLW-0910] spares: 270 groups of 1.92 um2 (135 clustered) and 34 loop groups of 2.08 um2,
     591 um2 against 17812 um2 of logic

.. list-table:: The six groups, with the script that places the cap logic at ``cand_cap`` (ps)
   :header-rows: 1

   * - Database
     - Into ``credit``
     - Out of ``credit``
     - Into ``cand_cap``
     - Into ``cand_queued``
   * - A0 with the six groups
     - +3.3
     - +57.1
     - +18.5
     - +6.7
   * - A1 on it
     - +3.3
     - -3.9
     - +50.6
     - -5.1

The cap gains 4 ps, and the two paths that end behind an A0 net lose 4
and 5 ps, 1 to 3 ps of it in their A0 part. The worst paths do not need
more spares, so ``flow/link_slice/config.mk`` keeps its groups.

Margin
------

We keep 50 ps for the tree and the route on the A1 share of each loop
path. At the tree stage the A0 flow repairs the paths among the decision
registers to ``LOOP_MARGIN`` (100 ps). The loop then lost 27 ps from the
tree stage to global route (``slice-cts-6`` to ``slice-grt-8``), and the
detailed route, and the ECO route of the touched nets around the A0
wiring, come on top. The spare cells are never repaired, so the half of
the margin that the route does not use is what A1 may spend on a path
that the repair holds. On any other path A1 must keep the 50 ps at
placement itself, and every path must meet setup at placement.

``make slice-loop`` gives the worst path of each group, which is not the
same path in A0 and A1. The same pairs of registers, timed on both
databases the same way, show what A1 costs:

.. list-table:: A1 against A0 on the same register pairs, placed slice (ps)
   :header-rows: 1

   * - From, to
     - A0
     - A1
     - A1 cost
     - Held by the loop repair
   * - decision registers, ``credit``
     - +58.3
     - +17.2
     - 41.1
     - yes
   * - decision registers, ``cand_queued``
     - +33.1
     - +3.7
     - 29.4
     - yes
   * - ``cell_queue``, ``cand_queued``
     - +50.6
     - +3.7
     - 46.9
     - yes
   * - ``cand_queued[2]``, ``cand_queued[15]``
     - +47.8
     - +11.9
     - 35.9
     - yes
   * - decision registers, ``cand_cap``
     - +23.5
     - +52.9
     - -29.4
     - yes
   * - ``update_queued[15]``, ``cand_cap``
     - +37.9
     - +47.0
     - -9.1
     - no
   * - ``credit``, ``end_offset[8]``
     - +103.5
     - +21.4
     - 82.1
     - no

So the gate is not met. Every path meets setup at placement, and on the
paths that the repair holds A1 spends at most 46.9 ps, within the 50. But
the path from the credit register to the read scheduler's ``end_offset``
lies outside the repair and keeps 21.4 ps where 50 are kept, and into
``cand_queued`` A1 has 3.7 ps at placement and needs that repair for
its 50. From the
selector and the table into ``cand_cap`` A1 is better than A0, whose own
+37.9 ps is short of 50 as well.

Room for A1
-----------

Two structures of A0 cost A1 most of this. The first is the completion
compare. A1 widens ``whole`` with a rounded cap when nothing completes,
and A0's fire logic reads ``whole`` for the pages of the cell, so fire
now waits for the compare (the A0 net leaves it at 319 ps). That is 41
ps into the credit register and 47 ps from ``cell_queue`` into
``cand_queued``, where the new ``whole`` (400 ps, 17 readers) enters an
A0 AO221 of the fire logic that took 60.6 ps. If A0 registered the
compare for the next cycle (the completion that the table registers at
the edge against the candidate's next queue), ``whole`` would settle from
flops as it does in A0.

The second is the whole cell's outcome. Synthesis used A0's rule that a
whole cell has no line, so it builds the whole cell's end from Q's
partial line alone and its remaining bytes from the lines of the total.
A1 then selects after the A0 value of ``end_offset[8:5]`` (two NAND2, 49
ps) and clears ``remaining[15:5]`` after the adder (an AND2, 30 ps). The
other 29 of the 82 ps into ``end_offset[8]`` are A1 loads on the A0 nets
of that path: 11 ps on the A0 gate in front of the select, 9 ps on fire
and its buffer, and 4 ps each on the credit register's QN and on
``enough``. If A0 kept the whole cell's byte count, end and remaining
bytes in a block that synthesis keeps whole, as ``slice_cap_count`` does
for the loaded cap, A1 would only widen ``whole``, and the steps for the
bytes, remaining bytes and end of a rounded cell (110 spares) would go.

Both are RTL changes of A0, with this record as their reason, and
neither was made here. A smaller step on the flow side would add
``u_read_scheduler.end_offset`` and ``bytes_left`` to ``LOOP_REGISTERS``,
so that the tree stage holds the A0 part of the path into them to 100 ps
as well.

Spare cells
-----------

.. code-block:: text

   a1_eco: spare cells by step: rounded cap, kept and per length 92, rounded cap of the whole cell 35,
     whole widened 15, bytes of a rounded cell 12, remaining bytes of a rounded cell 13, end of a
     rounded cell 85, rounded cap of a loaded queue 49, cand_cap selects 32, bytes left of a rounded
     cell 3, credit overflow term 1, STATUS clear 7, STATUS bit 8 read 5
   a1_eco: 349 spare cells used, 553 nets touched, 228 in loop groups
   a1_eco: spare to its inputs' drivers: median 3.5 um, 90% 10.5 um, farthest 23.7 um
   openroad -threads 1 -exit eco/a1_eco.tcl: 10.83 s elapsed, 344104 KB peak
   seed 1 to seed 3: a1_check: PASS

.. list-table:: Spare cells by step
   :header-rows: 1

   * - Step
     - ``slice-eco-a1-6``
     - This script
   * - rounded cap, kept and per length (with the beats and buffers)
     - 112
     - 92
   * - rounded cap of the whole cell
     - 33
     - 35
   * - whole widened
     - 24
     - 15
   * - bytes, remaining bytes and end of a rounded cell
     - 91
     - 110
   * - rounded cap of a loaded queue
     - 53
     - 49
   * - ``cand_cap`` selects
     - 28
     - 32
   * - bytes left of a rounded cell
     - 5
     - 3
   * - overflow term, clear and read
     - 13
     - 13
   * - total
     - 359
     - 349

The buffers in front of the sum of head offset and Q are the 16 cells
more than in the form before it. By type the script takes 40
``AND2x2``, 30 ``AOI22x1``, 32 ``BUFx2``, 32 ``INVx1``, 12 ``INVx3``, 61
``NAND2x1``, 23 ``NAND2x2``, 40 ``NOR2x1``, 18 ``NOR2x2``, 7 ``OAI22x1``,
14 ``OR2x2``, 9 ``XOR2x1``, 30 ``XOR2x2`` and one ``SDFHx1``. Of the loop
groups' strong cells 4 ``NAND2x2``, 4 ``NOR2x2``, 25 ``INVx3`` and 17
``XOR2x2`` are left within 30 um of the decision registers. No cell was
added, moved or resized.

What failed or was not run
--------------------------

* The gate: out of the credit register +21.4 ps at placement, on a path
  outside the loop repair, where 50 ps are kept. Into ``cand_queued`` the
  +3.7 ps rest on A0's repair at the tree stage. The A0 changes above
  were not made.
* No tree or route was built on the A1 database. The figures rest on
  placement parasitics and an ideal clock.
* The six extra loop groups were placed on a copy of the placed database,
  not by the flow, and were not kept.
* The check is random simulation over three seeds, not a proof. The layer
  XOR, LVS, equivalence and sign-off of A1 did not run.
