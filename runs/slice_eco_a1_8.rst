slice-eco-a1-8: the A1 script on the tree database of slice-cts-11
==================================================================

We ran the A1 script of ``slice-eco-a1-7`` unchanged on a copy of the
tree database of ``slice-cts-11`` (RTL 60fffda, flow 6bf7ec4). That tree
stage held the 108 loop registers, now with the read scheduler's
``end_offset`` and ``bytes_left``, to 100 ps of setup margin. Every figure
below is setup slack at SS in ``func`` mode with the built tree
(propagated clock). The database has no SPEF, so ``make slice-loop``
estimated the parasitics from placement, the clock nets included.

.. code-block:: text

   make slice-a1-eco   ECO_A1_START=<copy>/4_cts.odb ECO_A1_SLICE=build/eco/a1_cts ECO_A1_THREADS=1
   make slice-a1-check (same variables, seeds 1 to 3)
   make slice-loop     SLICE_LOOP_ODB=<copy>/4_cts.odb
   make slice-loop     SLICE_LOOP_ODB=build/eco/a1_cts/a1.odb

The script needed no change for a tree database. The spare flop that
takes the overflow flag has its clock pin on a leaf net of the tree
(``clknet_leaf_160_clk_regs``), and the net match found every signal
that the script reads. The check passed in all three seeds, and it
failed as expected when given the A0 netlist against the A1 RTL.

.. code-block:: text

   [INFO FLW-0934] Loop of 108 registers, slack -0.2 ps at SS, held to 841 ps during repair.
   [INFO FLW-0935] Loop slack after repair: 116.3 ps at SS (margin 100 ps).
   a1_nets: u_decision.whole: 25 readers take the A1 value, 14 keep A0, 1 reach both
   a1_nets: 1309 signal bits found, 339 not found, 137602 nets simulated, 75 RTL register bits without a flop of the same name
   a1_eco: overflow flag in spare_272_1
   a1_eco: spare cells by step: rounded cap, kept and per length 92, rounded cap of the whole cell 34,
     whole widened 16, bytes of a rounded cell 12, remaining bytes of a rounded cell 13, end of a
     rounded cell 86, rounded cap of a loaded queue 49, cand_cap selects 32, bytes left of a rounded
     cell 3, credit overflow term 1, STATUS clear 7, STATUS bit 8 read 6
   a1_eco: 351 spare cells used, 556 nets touched, 236 in loop groups
   a1_eco: spare to its inputs' drivers: median 3.3 um, 90% 10.4 um, farthest 23.7 um
   seed 1 to seed 3: a1_check: 34 bits differ, 34 in the A0 baseline, 0 in vectors where the baseline agrees (0 vectors), ...
   seed 1 to seed 3: a1_check: PASS

Given the A0 netlist in place of the A1 one (seed 1), the check reads:

.. code-block:: text

   a1_check: 250 bits differ, 34 in the A0 baseline, 229 in vectors where the baseline agrees (3184 vectors), ...
   a1_check: FAIL

``make slice-loop`` on the copy of the tree database (A0), then on the A1
database:

.. code-block:: text

   parasitics               estimated from placement
   clock                    propagated
   into_credit_ps           14.3
   from_credit_ps           74.2
   into_cap_ps              11.2
   into_cap_path            u_selector.select_queue[2]$_DFFE_PP_/QN to u_decision.cand_cap[1]$_DFFE_PP_/D
   into_queued_ps           10.1
   into_queued_path         u_selector.select_queue[0]$_DFFE_PP_/QN to u_decision.cand_queued[14]$_DFFE_PP_/D

   into_credit_ps           14.3
   into_credit_from         credit_count[3]$_DFF_P_/QN
   from_credit_ps           68.3
   from_credit_to           u_registers.credit_overflows[7]$_SDFFE_PP0P_/D
   into_cap_ps              45.6
   into_cap_path            u_decision.cand_cap[2]$_DFFE_PP_/QN to u_decision.cand_cap[1]$_DFFE_PP_/D
   into_queued_ps           -20.2
   into_queued_path         u_selector.select_queue[2]$_DFFE_PP_/QN to u_decision.cand_queued[14]$_DFFE_PP_/D

.. list-table:: Loop setup slack at SS (ps), worst path of each group
   :header-rows: 1

   * - Database
     - Into ``credit``
     - Out of ``credit``
     - Into ``cand_cap``
     - Into ``cand_queued``
   * - A0, placed, ideal clock (``slice-eco-a1-7``)
     - +5.6
     - +58.3
     - +23.5
     - +10.0
   * - A1, placed, ideal clock (``slice-eco-a1-7``)
     - +5.6
     - +21.4
     - +47.0
     - +3.7
   * - A0, tree database of ``slice-cts-11``
     - +14.3
     - +74.2
     - +11.2
     - +10.1
   * - A1 on it
     - +14.3
     - +68.3
     - +45.6
     - -20.2
   * - A1 on it, worst path through a spare
     - +98.5
     - +98.5
     - +45.6
     - +67.4

The gate is not met. A1 misses the 50 ps into ``cand_cap`` by 4.4 ps and
into ``cand_queued`` by 70.2 ps, where it also fails setup. Into the
credit register the worst path is A0's own (+14.3 ps, no spare on it, and
every credit bit reads the same in A0 and A1). Only the group out of the
credit register keeps 50 ps.

Cause
-----

The tree stage repairs the paths among the loop registers, and
``make slice-loop`` reports the worst path into or out of them from any
register. On this database the worst A0 path of three groups starts
outside the repaired set: ``credit_count`` and ``u_registers.credit_max``
into the credit register, and ``u_selector.select_queue`` into
``cand_cap`` and ``cand_queued``. A0 itself reads +10.1 to +14.3 ps there,
so no A1 script can give these groups 50 ps until A0 does.

We timed register pairs on both databases with ``find_timing_paths`` in
the setup of ``make slice-loop``, and give the half perimeter of each
net's pins as its wire. Among the 108 loop registers this reads +115.0
ps in A0 (the tree stage itself read 116.3 ps) and +38.7 ps in A1. The
table holds the pairs of ``slice-eco-a1-7`` and three more, the worst
held pair and the two worst pairs from the selector.

.. list-table:: A1 against A0 on the same register pairs, tree database of ``slice-cts-11`` (ps)
   :header-rows: 1

   * - From, to
     - A0
     - A1
     - A1 cost
     - Held by the loop repair
   * - decision registers, ``credit``
     - +115.0
     - +98.5
     - 16.5
     - yes
   * - decision registers, ``cand_queued``
     - +127.9
     - +77.9
     - 50.0
     - yes
   * - ``cell_queue``, ``cand_queued``
     - +127.9
     - +86.7
     - 41.2
     - yes
   * - ``cand_queued[2]``, ``cand_queued[15]``
     - +133.1
     - +89.0
     - 44.1
     - yes
   * - decision registers, ``cand_cap``
     - +140.8
     - +45.6
     - 95.2
     - yes
   * - ``cand_queued[4]``, ``cand_after_page[2]``
     - +191.0
     - +38.7
     - 152.3
     - yes
   * - ``credit``, ``end_offset[8]``
     - +233.1
     - +120.4
     - 112.7
     - yes
   * - ``update_queued[15]``, ``cand_cap``
     - +101.5
     - +108.2
     - -6.7
     - no
   * - ``select_queue[2]``, ``cand_cap[1]``
     - +11.2
     - +64.9
     - -53.7
     - no
   * - ``select_queue[2]``, ``cand_queued[14]``
     - +18.0
     - -20.2
     - 38.2
     - no

So the new loop registers did their part. The path from the credit
register to ``end_offset[8]``, which kept 21.4 ps at placement, now has
+120.4 ps. But two held paths keep less than 50 ps in A1 (+38.7 and
+45.6 ps), and on one path that the repair does not hold A1 turns A0's
+18.0 ps into a setup failure.

Into ``cand_queued`` the worst A1 path has no spare on it. The step for
the rounded cap of a loaded queue reads ``load_completing`` from its A0
root, a NOR3x1 (``_198810_``) that also lies on A0's paths from the
selector into ``cand_queued[15:7]``. The five gates of ``cap_added[4:0]``
take its load from 6 to 11 pins, its delay from 34.0 to 60.0 ps, and the
BUFx2 behind it from 68.3 to 78.5 ps. Every path through it into
``cand_queued[15:7]`` loses 38 ps, so ``cand_queued[15]`` reads -14.7 ps
and ``cand_queued[13]`` +7.4 ps. The inverse of ``load_completing`` has an
A0 root of its own (``_079359_``, an OR3x1 with two loads), which A0 uses
for the same cap.

.. code-block:: text

   into cand_queued[14], -20.2 ps (A0 +18.0 ps on the same pair)
      arr   delay  cell                                 fanout   hpwl  net
    877.1    17.6  _129106_ INVx1                            2    1.7 um
    937.4    60.0  _198810_ NOR3x1 (load_completing)        11   17.8 um  A0: 6 loads, 34.0 ps
   1018.6    78.5  place25461 BUFx2                         18   11.4 um  A0: 68.3 ps
    ...            12 more A0 gates
   1375.1          cand_queued[14] D

Into ``cand_cap`` the borrow chain waits for ``enough``. The script reads
its inverse (``_078458_``, an AND2x2 with 21 A0 loads over 48 um) through
a buffer, and that net settles at 907 ps, 130 ps after ``enough`` itself
(``_078519_``), because it sits behind a NAND2x1 with a 39 um wire. The
beats' select, the borrow chain and the cap then take 409 ps in 12
spares. At placement the worst path into ``cand_cap`` came from
``same_queue`` instead (+47.0 ps).

.. code-block:: text

   into cand_cap[1], +45.6 ps
      arr   delay  cell                                 fanout   hpwl  step
    803.4    63.8  _128167_ NAND2x1                          3   38.8 um
    906.7   102.2  _128168_ AND2x2 (enough, inverse)        22   48.0 um
    973.2    65.7  spare_10_2 BUFx2                          6   12.8 um  rounded cap, kept and per length
   1006.8    32.1  spare_267_8 AOI22x1                       1   10.8 um  beats
    ...            4 borrow gates, then the XOR2 and NAND2 of the lines above the beats
   1244.9    42.9  spare_10_13 OR2x2                         3   13.3 um  fewer than 8 lines
   1276.9    31.3  spare_2_7 NOR2x1                          1   13.1 um  cap bit
   1297.1    19.1  spare_13_9 AOI22x1                        1    0.9 um  cand_cap selects
   1315.6    18.4  spare_15_5 NAND2x1                        1    0.5 um  cand_cap selects

The worst held path runs from ``cand_queued[4]`` through the partial line
into the widened ``whole`` (five spares up to the strong INVx3 with 10
readers), and from there through A0's fire and same-queue logic into
``cand_after_page[2]``. On the way, the same-queue root that the
``cand_cap`` selects read (``_198827_``, a NAND2x1) went from 2 loads and
17.9 ps to 4 loads, 23.9 um and 48.8 ps. In A0 this pair has +191.0 ps,
because A0's ``whole`` does not depend on the candidate's byte count. The
same two loads cost 54.6 ps from ``update_queued[13]`` into
``cand_queued[0]`` (+104.3 to +49.7 ps), a path that the repair does not
hold.

.. code-block:: text

   cand_queued[4] to cand_after_page[2], +38.7 ps
      arr   delay  cell                                 fanout   hpwl
    753.4    62.6  _182135_ AND5x1                           3    3.7 um
    774.2    20.5  spare_262_4 NOR2x1                        1    2.1 um  whole widened
    ...            3 more spares
    892.7    33.3  spare_4_3 INVx3 (whole)                  10   22.9 um  whole widened
    ...            7 A0 cells, fire among them
   1116.7    48.8  _198827_ NAND2x1 (same_queue, inverse)    4   23.9 um  A0: 2 loads, 17.9 ps
    ...            7 A0 cells
   1316.2          cand_after_page[2] D

Out of the credit register the worst path (+68.3 ps) ends at
``u_registers.credit_overflows[7]`` through A0 gates alone. It loses 5.9
ps, most of it to two A1 loads on the register's QN.

Room for A1
-----------

Three changes of the script are worth trying, none of them made here.
``cap_added`` can read the inverse root of ``load_completing``, so that
the five gates leave the selector's path into ``cand_queued``. The beats'
select can take the inverse of ``enough`` from the root that settles 130
ps earlier. The ``cand_cap`` selects can read ``same_queue`` through a
buffer of their own, as the script already does for ``enough`` and the
lines. None of them lifts the three groups whose worst A0 path starts
outside the loop registers. That needs ``u_selector.select_queue``,
``credit_count`` and ``u_registers.credit_max`` in ``LOOP_REGISTERS``, or
a separate rule for the A1 share of those paths.

.. list-table:: Time and peak memory, one thread each (two for the timing)
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - A0 netlist from the database
     - 1.2 s
     - 0.24 GB
   * - A0 and A1 references (Yosys)
     - 46 s and 49 s
     - 0.59 GB
   * - net match (``a1_nets.py match``)
     - 21 s
     - 0.68 GB
   * - ``eco/a1_eco.tcl``
     - 4.5 s
     - 0.35 GB
   * - ``make slice-a1-check``, three seeds
     - 123 s
     - 1.21 GB
   * - ``make slice-loop``, A0 and A1
     - 57 s and 50 s
     - 1.76 GB

What failed or was not run
--------------------------

* The gate: into ``cand_cap`` +45.6 ps, into ``cand_queued`` -20.2 ps,
  and +38.7 ps on a held path, where 50 ps are kept. Into the credit
  register A0's own +14.3 ps stands.
* No change of the script was tried. The three above are untested.
* Every figure rests on placement parasitics of the tree database. No
  route of the A1 database was made and no SPEF was read.
* Only setup at SS was timed. Hold of the A1 database and the FF corner
  were not.
* The check is random simulation over three seeds, not a proof. The layer
  XOR, LVS, equivalence and sign-off of A1 did not run.
