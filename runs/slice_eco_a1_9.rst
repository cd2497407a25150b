slice-eco-a1-9: three changes of the A1 script on the tree database of slice-cts-11
====================================================================================

``slice-eco-a1-8`` left the A1 loop short of its 50 ps on the tree database
of ``slice-cts-11`` and named three changes of the script. We tried each of
them alone, then together, on the same copy of that database (RTL 60fffda,
flow 6bf7ec4). After reading the combined form we made the inverter of the
first change a strong one and ran that form alone and combined as well.
Every figure is setup slack at SS in ``func`` mode with the built tree and
placement parasitics, as in ``slice-eco-a1-8``.

.. code-block:: text

   make slice-a1-eco   ECO_A1_START=<copy>/4_cts.odb ECO_A1_SLICE=build/eco/a1_<form> ECO_A1_THREADS=1
   make slice-a1-check (same variables, seeds 1 to 3)
   make slice-loop     SLICE_LOOP_ODB=build/eco/a1_<form>/a1.odb

The groups of ``make slice-loop`` were also timed with ``find_timing_paths``
in the same setup, for the 108 loop registers among themselves and for the
paths that an A1 cell or an A1 load on an A0 net touches. The latter are
found through the output pins of the spares in use and the drivers of every
A0 net that a spare reads.

The forms
---------

.. list-table::
   :header-rows: 1

   * - Form
     - Change
   * - A
     - ``cap_added`` reads ``load_completing`` through an inverter on its
       inverse root (``_079359_``, an OR3x1) instead of loading the NOR3x1
       root (``_198810_``) on the selector's path into ``cand_queued``
   * - B
     - The inverse of ``enough`` is an inverter on the root of ``enough``
       (``_078519_``), in place of a buffer on A0's late inverse
       (``_078458_``)
   * - C
     - Both polarities of ``same_queue`` for the ``cand_cap`` selects come
       from a buffer and an inverter beside its root (``_198827_``, a
       NAND2x1), not from the root and its A0 inverter ``_198833_``
   * - A2
     - As A with a strong inverter (INVx3), since the INVx1 of A took 54.7
       ps to drive the five gates

The script now holds A2, B and C.

Results
-------

Where the worst path of a group is A0's own, the worst path that A1
touches follows in parentheses. A0's own paths are judged against A0's
repair, the others against 50 ps.

.. list-table:: Loop setup slack at SS (ps), tree database of ``slice-cts-11``
   :header-rows: 1

   * - Form
     - Into ``credit``
     - Out of ``credit``
     - Into ``cand_cap``
     - Into ``cand_queued``
     - Held registers
     - Spares
   * - A0
     - +14.3
     - +74.2
     - +11.2
     - +10.1
     - +115.0
     - 0
   * - A1 unchanged
     - +14.3 (+47.8)
     - +68.3
     - +45.6
     - -20.2
     - +38.7
     - 351
   * - A
     - +14.3 (+47.8)
     - +68.3
     - +29.7
     - +9.8 (+38.2)
     - +38.7
     - 352
   * - B
     - +14.3 (+47.8)
     - +68.3
     - +61.0
     - -20.2
     - +38.7
     - 351
   * - C
     - +14.3 (+47.8)
     - +68.3
     - +45.6
     - -20.2
     - +45.6
     - 353
   * - A, B and C
     - +14.3 (+47.8)
     - +68.3
     - +29.7
     - +9.8 (+40.9)
     - +63.0
     - 354
   * - A2
     - +14.3 (+47.8)
     - +68.3
     - +45.6
     - +9.8 (+37.0)
     - +38.7
     - 352
   * - A2, B and C
     - +14.3 (+47.8)
     - +68.3
     - +61.0
     - +9.8 (+37.0)
     - +63.0
     - 354

The next-state check passed seeds 1 to 3 in every form (``a1_check: 34 bits
differ, 34 in the A0 baseline, 0 in vectors where the baseline agrees``).
``make slice-loop`` gave the same four group figures as the table in every
form. With A2, B and C the script takes 354 spares. Of the loop's stronger
cells, INVx3 has 21 left within 30 um of the decision registers, NAND2x2 and
NOR2x2 have 4 each.

Each change does what ``slice-eco-a1-8`` expected of it. A moves the five
``cap_added`` gates off the NOR3x1, and the selector's worst path into
``cand_queued`` is A0's own again (+9.8 ps against A0's +10.1). B lets the
beats' select start from the early root of ``enough``, and ``cand_cap`` goes
from +45.6 to +61.0 ps. C lifts the held path from ``cand_queued[4]`` to
``cand_after_page[2]``, and with B the worst held path is ``cand_queued[4]``
to ``end_offset[8]`` at +63.0 ps.

A on its own cost ``cand_cap`` 16 ps, because the path from the selector
now runs through the OR3x1, one more stage than the NOR3x1, and the INVx1
behind it is slow with five loads over 15 um:

.. code-block:: text

   select_queue[3] to cand_cap[1], form A, +29.7 ps
      arr   delay  cell                                 fanout   hpwl
    916.6    54.1  _129112_ OR3x1 (load_completing, inverse)  3   11.2 um
    971.6    54.7  spare_55_7 INVx1                          5   15.4 um
   1015.3    42.0  spare_6_12 AND2x2                         2    5.7 um  cap_added
    ...            NOR2x1, 6 gates of u_cap_count, two cand_cap selects
   1330.8          cand_cap[1] D

With the INVx3 of A2, B and C the same pair reads +79.5 ps (A0 +50.1 ps).

What is left in the loop
------------------------

With A2, B and C, ``cand_cap``, the held registers and the paths out of
``credit`` keep 50 ps. Two groups do not, by 13.0 and 2.2 ps:

* Into ``cand_queued``, the inverter of A2 loads the OR3x1, which also lies
  on A0's paths from the selector into ``cand_queued[15:7]``. Those paths
  read +53.1 ps in A0 and +37.0 ps in A1 on ``cand_queued[14]``, where the
  OR3x1 goes from 2 loads to 3. With the INVx1 (A, B and C) it was +40.9
  ps. Both roots of ``load_completing`` lie on these paths, so any reader of
  it touches them.
* Into ``credit``, the overflow term of the STATUS flag reads ``_038304_``
  with an AND2x2 of the even grid (``spare_272_10``). That net lies on the
  path from ``u_registers.credit_max[1]`` into ``credit[3]``, which goes from
  +53.7 ps in A0 to +47.8 ps.

Both paths start at registers outside ``LOOP_REGISTERS``, whose paths the
tree stage does not hold. With those registers in the held set (below),
A0's repair would hold both paths to 100 ps, more than the two loads need.

Worst remaining A1 path
-----------------------

Outside the loop groups, the worst path through A1 cells runs from
``u_queue_table.added_valid`` into ``u_selector.last[5]`` at -30.2 ps. It was
the same in every form, so none of the three changes touched it, and it was
the worst A1 path of ``slice-eco-a1-8`` as well, which only timed the loop
groups. A0 has no path between these two registers, and its worst path into
``last[5]`` reads +6.1 ps.

.. code-block:: text

   added_valid to u_selector.last[5], A2, B and C, -30.2 ps
      arr   delay  cell                                 fanout   hpwl
    795.6    32.3  _128368_ AND2x2 (completing)              4    7.4 um
    814.7    18.8  spare_5_4 INVx3                           4    8.1 um  rounded cap of the whole cell
    839.2    23.8  spare_1_10 AOI22x1                        1    0.4 um  whole widened
    878.3    38.9  spare_4_4 INVx3 (whole)                  17   46.9 um  whole widened
    929.2    49.1  _182141_ AO221x1                          4    4.5 um
    971.2    41.7  place23776 BUFx3                          7   55.3 um
    ...            14 more A0 cells, one BUFx6f with 56.6 um
   1375.3          u_selector.last[5] D

The cause is the widened ``whole``. A rounded cell with no completion in the
cycle is charged all of Q, so ``whole`` now waits for the completion, which
settles at 796 ps. A0's ``whole`` does not depend on it. One of the 25
readers that take the A1 value starts A0's path to the selector's ``last``
registers, which needs 497 ps from ``whole`` to the D pin. For 50 ps,
``whole`` would have to settle at 798 ps, 3 ps after the completion's root,
so no change of the script's gates can close it. The selector's readers of
``whole`` would need the A0 value, or A0 a shorter path from them into
``last``.

The other A1 paths below 50 ps are outside the loop as well:

.. list-table:: Worst A1 paths outside the loop groups, A2, B and C (ps)
   :header-rows: 1

   * - Path
     - A0, same endpoint
     - A1
     - Cause
   * - ``added_valid`` to ``u_selector.last[5]``
     - +6.1
     - -30.2
     - ``whole`` waits for the completion
   * - ``command_address[3]`` to the overflow flag (``spare_272_1``)
     - none
     - -13.8
     - STATUS clear and flag gates of the grid, on wires of 45 to 95 um
   * - ``added_valid`` to ``u_queue_table.update_want``
     - +31.4
     - +14.0
     - two A1 loads on the completion's root ``_078651_``
   * - ``cand_queued[4]`` to ``u_read_scheduler.release_queue[0]``
     - +26.5
     - +15.2
     - through the widened ``whole``
   * - ``reset_n`` to ``u_queue_table.g_queue[25].queued_q[7]``
     - +42.2
     - +17.7
     - A1 reads of reset on the reset tree's INVx8 (180 um)
   * - ``update_queued[13]`` to ``cand_after_page[2]``
     - +41.7
     - +20.6
     - the two spares of C on ``_198827_``, 9.5 um, 26.3 ps against 11.1

The last row could take one spare off ``_198827_`` if the inverter read
the new buffer, at the cost of a stage on the ``cand_cap`` select by load.
We did not try this.

Loop registers for the next tree stage
--------------------------------------

The worst A0 paths into the credit register and into ``cand_cap`` and
``cand_queued`` start at ``u_selector.select_queue``, ``credit_count`` and
``u_registers.credit_max``. Of the endpoints below 100 ps in A0, they start
the worst path of 13 (from +10.1 ps), 5 (from +14.3 ps) and 3 (from +19.6
ps). We would use this pattern,
which matches 126 registers of the database (the 108 of today and 6, 4 and
8 more):

.. code-block:: text

   ^u_decision\.|^u_read_scheduler\.(end_offset|bytes_left)|^u_selector\.select_queue\[|^u_registers\.credit_max\[|^credit_count\[

Note that the tree stage holds every path among the registers of the set,
so the paths from the loop registers into these 18 are held to 100 ps as
well. ``u_queue_table.update_queued`` starts the next paths (+86.9 to
+98.1 ps into ``cand_queued``, +41.7 ps into ``cand_after_page[2]``).
Adding ``|^u_queue_table\.update_queued\[`` gives 142 registers.

Time and memory
---------------

.. list-table:: One thread each, two for the timing
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - ``eco/a1_eco.tcl``
     - 4.7 to 8.2 s
     - 0.35 GB
   * - ``make slice-a1-check``, three seeds
     - 116 to 128 s
     - 1.21 GB
   * - ``make slice-loop``
     - 49 to 56 s
     - 1.76 GB
   * - group and A1 path timing, each form
     - 555 to 640 s
     - 2.11 GB

What failed or was not run
--------------------------

* The gate is still not met. In the loop, A1 paths into ``cand_queued``
  keep +37.0 ps and into ``credit`` +47.8 ps. Outside it, A1 paths reach
  -30.2 ps (``u_selector.last``) and -13.8 ps (the overflow flag).
* A0's own paths into ``credit``, ``cand_queued`` and ``cand_cap`` from
  outside the loop registers read +9.8 to +14.3 ps, unchanged.
* The single-load form of C and any change for ``whole``, the flag's
  placement and the reset reads were not tried.
* Every figure rests on placement parasitics of the tree database. No
  route of an A1 database was made and no SPEF was read. Only setup at SS
  was timed, not hold or the FF corner.
* The check is random simulation over three seeds. The layer XOR, LVS,
  equivalence and sign-off of A1 did not run, nor did CI.
