slice-eco-a1-10: the widened whole into the selector, and the overflow flag
===========================================================================

``slice-eco-a1-9`` left two A1 paths outside the loop below 50 ps that no
change of the script's loop gates had touched: ``u_queue_table.added_valid``
into ``u_selector.last[5]`` at -30.2 ps, through the widened ``whole``, and
the overflow flag at -13.8 ps. We worked out which readers of ``whole``
need the A1 value, changed the selector in the A0 RTL for the one path that
the script cannot fix, and changed the flag's part of the script. The
script ran on the same copy of the tree database of ``slice-cts-11`` (RTL
60fffda, flow 6bf7ec4), and every figure is setup slack at SS in ``func``
mode with the built tree and placement parasitics, as before.

.. code-block:: text

   make slice-a1-eco   ECO_A1_START=<copy>/4_cts.odb ECO_A1_SLICE=build/eco/a1_<form> ECO_A1_THREADS=1
   make slice-a1-check (same variables, seeds 1 to 3)
   make slice-loop     SLICE_LOOP_ODB=build/eco/a1_<form>/a1.odb
   make -f tb/tb.mk bench, make eco-a1-bench, make eco-a1-bench-a0, make xcheck (changed selector)

The groups were timed with ``find_timing_paths`` as in ``slice-eco-a1-9``,
for the 108 loop registers and for the paths through the output pins of
the spares in use and the drivers of the A0 nets that they read.

Readers of whole
----------------

The A1 rule charges a rounded cell as a cell of all of Q when nothing of
its queue completes in that cycle, so ``whole`` gains ``rounded &&
!completing``, and the completion compare settles at 796 ps. ``a1_nets.py``
sorts the 39 reader pins of A0's ``whole`` nets by the logic that each one
reaches.

.. list-table::
   :header-rows: 1

   * - Readers
     - Pins
     - Value
     - Why
   * - picks by cap (bytes, pages, advance, offset, remaining)
     - 25
     - A1
     - a rounded cell carries Q and leaves only the completing bytes
   * - of them, the page check (``_182141_``, an AO221x1)
     - 1
     - A1
     - the page check of a rounded cell must end at Q, see below
   * - first beat's bytes, ``ready``, ``drop``, ``two_lines``
     - 14
     - A0
     - they read Q below 32 bytes, a term that synthesis shares with A0's
       ``whole``, and A1 does not change them

The path into ``last`` runs from the page check through ``fire`` and
``take`` to the selector's registers, so the question was whether the page
check could keep A0's value. It cannot. A rounded cell can end inside the
known pages where a plain cell of its rounded length would not. With a
head offset of 10, Q = 100 and no next page yet, the rounded cell ends at
byte 110 of the page and a plain 4-beat cell at byte 138. With A0's
``whole`` the page check then asks for a next page that the queue does
not fetch until more bytes arrive, and the candidate waits while the link
has credit. This breaks the
requirement's rule to take the next length up when the credit covers it,
and its nine-cycle bound from a credit return to the first beat.

We tried it. A copy of the A1 patch whose page check reads ``lines_queued
== '0`` stops at once on the decision's own invariant, and without that
assertion the bench stops on the idle link:

.. code-block:: text

   [431000] %Error: slice_decision.sv:595: Assertion failed in fabric_ingress_tb.dut.u_slice1.u_decision: pages checked for another length
   cells     BENCH ERROR edge 4831: link 0 idle with credit 119 and queued bytes
   workload  BENCH ERROR edge 763: link 1 idle with credit 87 and queued bytes

So the selector needs the widened value, and its path starts at the
completion's root. For 50 ps ``whole`` would have to settle 3 ps after that
root, which no choice of spares can give.

A0 change: take selects last in the selector
--------------------------------------------

In A0 the selector loads ``select_valid``, ``select_queue`` and ``last``
when ``!select_valid || take``. Synthesis folded that enable into the
round-robin search, so ``take`` passed nine gates before ``last``:

.. code-block:: text

   added_valid to u_selector.last[5], -30.2 ps (A0 +6.1 on the same endpoint, from a write buffer's busy)
      arr   delay  cell                                 fanout   hpwl
    795.6    32.3  _128368_ AND2x2 (completing)              4    7.4 um
    814.7    18.8  spare_5_4 INVx3                           4    8.1 um  whole widened
    839.2    23.8  spare_1_10 AOI22x1                        1    0.4 um  whole widened
    878.3    38.9  spare_4_4 INVx3 (whole)                  17   46.9 um  whole widened
    929.2    49.1  _182141_ AO221x1 (page check)             4    4.5 um
    971.2    41.7  place23776 BUFx3                          7   55.3 um
   1010.1    38.8  _182167_ AO21x1                           2    6.4 um
   1038.0    27.5  _182175_ AO21x1 (selector enable)         1    2.6 um
   1061.4    23.2  place22561 BUFx6f                         7   56.6 um
   1108.9    34.2  place22560 BUFx2                          4    2.0 um
    ...            AND3, AND4, AO221, NOR3, three AND5, AND4, OR4
   1375.3          u_selector.last[5] D

The selector now builds the next state from the search alone and takes
``take`` at the last select in front of each D pin, in a one-bit block that
synthesis keeps whole (``rtl/slice_select_hold.sv``, 13 instances). The
registers keep their names and every next state is the same. We
synthesized the selector alone with the flow's synthesis before and after
the change and timed it at SS with a 941 ps clock, inputs at 0 ps behind a
BUFx2 and no wires:

.. list-table:: Selector alone, setup slack at SS without wires (ps)
   :header-rows: 1

   * - Paths
     - Before
     - After
   * - ``take`` to ``last``
     - 447.6
     - 780.0
   * - ``take`` to ``select_queue``
     - 620.9
     - 758.1
   * - ``take`` to ``select_valid``
     - 852.6
     - 780.0
   * - ports (``bank_busy``) to ``last``
     - 308.6
     - 435.1
   * - ports to ``select_queue``
     - 433.9
     - 439.8
   * - ports to ``select_valid``
     - 578.5
     - 481.9
   * - registers to ``last``
     - 297.9
     - 381.4
   * - registers to ``select_queue``
     - 416.5
     - 386.1
   * - registers to ``select_valid``
     - 800.4
     - 725.6
   * - cells
     - 1,447
     - 1,117

``take`` now reaches the D pin of ``last`` in 152 ps instead of 485 ps. The
worst path of the selector gains 83 ps. Paths into ``select_valid`` lose up
to 97 ps and those from the registers into ``select_queue`` 30 ps, all to
386 ps or more. On the tree database the A0 paths into ``last`` start at
a write buffer's ``busy`` (+6.1 to +8.8 ps) and come in through the ports,
which gain. The path above spends 314 ps from the enable's BUFx6f to the D
pin of ``last[5]``, so we expect most of 150 ps back once A0 is rebuilt
from synthesis. Only an A1 run on that A0 will show the figure.

We then synthesized the whole slice with the flow's synthesis from RTL
60fffda and from the changed RTL and timed both netlists the same way, with
the slice's SDC and before any repair. The 13 blocks stay whole in the flat
netlist, and the paths from ``cand_queued`` through ``whole``, the page
check and ``take`` into ``last`` gain 105 ps:

.. list-table:: Slice from synthesis, setup slack at SS without wires (ps)
   :header-rows: 1

   * - Paths
     - 60fffda
     - Changed selector
   * - into ``last``
     - -41.9
     - +77.6
   * - ``cand_queued`` into ``last``
     - -6.5
     - +98.4
   * - into ``select_queue``
     - +134.8
     - +101.2
   * - into ``select_valid``
     - +297.8
     - +101.7
   * - into ``cand_queued``
     - +33.9
     - +92.5
   * - into ``cand_cap``
     - -139.1
     - -52.8
   * - cells
     - 130,460
     - 131,480

The decision unit is the same in both, so its two rows show ABC's
variation from one run to the next, not the change. The selector alone had
330 cells fewer, so the 1,020 more cells of the slice come from that
variation as well, but we did not count them by unit.

Both benches pass on the changed RTL. The A0 bench gives the same figures
as before (12 of 12 runs, 841.9 Gb/s, 740.1 Gb/s in ``mix`` and 8 cycles of
latency), the A1 bench passes its four runs and ``sticky_a0`` (835.1 Gb/s),
``make eco-a1-bench-a0`` fails every A1 run on the A0 RTL as it should, and
the four-state reset simulation passes.

Overflow flag
-------------

The STATUS clear read the select from A0's inverter ``_069763_``, which
settles at 998 ps behind a BUFx2 with 12 loads. The status registers stand
about 190 um from the overflow term, where the flag's flop is taken, and
the clear reached it through three grid spares with wires of 95, 45 and
64 um. The read gate of ``cfg_rdata[8]`` stood halfway and put 87 um of
wire on the select's own root, an OR3.

The script now builds the clear beside the status registers from that OR3
root (a NAND2 of ``write_now`` and ``command_data[8]``, then a NOR2), and
places the flag's other gates beside the flop and the read gates beside
``cfg_rdata[8]``. The buffer of ``command_write`` stays beside its flop, and
the read takes reset from its copy nearest ``cfg_rdata[8]``. In a first try
that buffer stood beside ``cfg_rdata[8]`` as well, and its wire cost the
path from ``command_write`` into ``credit[3]`` 25 ps (+22.9 ps). In a
second the read took reset from the reset tree's INVx8, whose net grew to
220 um (+14.8 ps into ``queued_q[7]``). The flag takes one spare more, 355
in all.

.. code-block:: text

   command_address[3] to the overflow flag (spare_272_1), +175.1 ps (was -13.8)
      arr   delay  cell                                 fanout   hpwl
    734.7    23.0  _184823_ NAND2x1                          3    1.3 um
    799.1    64.3  _227671_ OR3x1 (STATUS select, inverse)   3   23.2 um  was 843.2, 93.6 um
    958.1   158.1  spare_165_5 NOR2x1 (clear)                1  187.0 um
   1105.1   47.3  spare_272_4 NOR2x1 (kept)                  1    2.6 um
   1150.9   45.7  spare_272_11 OR2x2                         1    3.3 um
   1175.1   24.0  spare_272_2 NAND2x1 (reset)                2    0.6 um
   1188.4   13.2  spare_272_3 NAND2x1                        1    1.2 um
   1188.4          spare_272_1 D

The read into ``cfg_rdata[8]`` keeps +143.7 ps (A0 +192.3). No change of
the A0 spare placement is needed for the flag.

Results
-------

Where the worst path of a group is A0's own, the worst path that A1
touches follows in parentheses. A0's own paths are judged against A0's
repair, the others against 50 ps.

.. list-table:: Setup slack at SS (ps), tree database of ``slice-cts-11``
   :header-rows: 1

   * - Form
     - Into ``credit``
     - Out of ``credit``
     - Into ``cand_cap``
     - Into ``cand_queued``
     - Held registers
     - Flag
     - Into ``last``
     - Spares
   * - A0
     - +14.3
     - +74.2
     - +11.2
     - +10.1
     - +115.0
     - 
     - +6.1
     - 0
   * - A2, B and C (``slice-eco-a1-9``, run again)
     - +14.3 (+47.8)
     - +68.3
     - +61.0
     - +9.8 (+37.0)
     - +63.0
     - -13.8
     - -30.2
     - 354
   * - with the flag's change
     - +14.3 (+47.8)
     - +68.3
     - +61.0
     - +9.8 (+37.0)
     - +63.0
     - +175.1
     - -30.2
     - 355

The next-state check passed seeds 1 to 3 (``a1_check: 34 bits differ, 34
in the A0 baseline, 0 in vectors where the baseline agrees``), and ``make
slice-loop`` gave the four group figures of the table. The selector change
is in the A0 RTL, so this database cannot show it.

Worst remaining A1 path
-----------------------

The worst A1 path is still ``added_valid`` into ``u_selector.last[5]`` at
-30.2 ps (``last[2]`` -24.3, ``last[1]`` and ``last[3]`` -23.4 ps). Its cause
is the widened ``whole``, which waits for the completion and reaches the
selector through the page check and ``take``. The fix is the selector
change above, which takes effect at the next A0 rebuild.

.. list-table:: Other A1 paths below 50 ps outside the loop groups (ps)
   :header-rows: 1

   * - Path
     - A0, same endpoint
     - A1
     - Cause
   * - ``added_valid`` to ``u_queue_table.update_want``
     - +31.4
     - +14.0
     - two A1 loads on the completion's root ``_078651_``
   * - ``cand_queued[4]`` to ``u_read_scheduler.release_queue[0]``
     - +26.5
     - +15.2
     - ``fire`` through the widened ``whole``
   * - ``update_queued[13]`` to ``cand_after_page[2]``
     - +38.3
     - +20.6
     - the two spares of C on ``_198827_``
   * - ``cand_queued[4]`` to ``u_read_scheduler.release_count[0]``
     - +39.8
     - +21.3
     - ``fire`` through the widened ``whole``
   * - ``added_bytes[1]`` to ``g_queue[36].queued_q[15]``
     - +25.2
     - +23.5
     - the A1 loads on the D pins of ``added_bytes``
   * - ``added_valid`` to ``u_queue_table.update_chain``
     - +41.0
     - +23.8
     - two A1 loads on the completion's root
   * - ``added_valid`` to ``u_read_scheduler.release_first[6]``
     - +43.0
     - +33.7
     - ``fire`` through the widened ``whole``
   * - ``update_queued[12]`` to ``cand_after_valid``
     - +49.5
     - +34.1
     - the two spares of C on ``_198827_``
   * - ``reset_n`` to ``g_queue[25].queued_q[7]``
     - +42.2
     - +36.6
     - A1 reads of reset on the reset tree (was +17.7)

The read scheduler's release registers load at ``fire`` like the selector
loads at ``take``, and a kept select there would be the same kind of change.
We did not make it, since their A0 paths have 26 to 43 ps already.

Time and memory
---------------

.. list-table:: At most two threads, pinned
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - ``eco/a1_eco.tcl``
     - 5.4 to 10.1 s
     - 0.35 GB
   * - ``make slice-a1-check``, three seeds
     - 130 to 235 s
     - 1.21 GB
   * - ``make slice-loop``
     - 56 to 79 s
     - 1.76 GB
   * - group and A1 path timing
     - 90 to 141 s
     - 1.90 GB
   * - selector alone, synthesis and timing
     - 30 s
     - 0.41 GB
   * - slice synthesis, each RTL
     - 278 to 285 s
     - 0.71 GB
   * - slice netlist timing
     - 19 to 26 s
     - 0.94 GB
   * - A0 bench, build and 12 runs
     - 3.2 min (runs 36 s)
     - 
   * - A1 bench, build and 5 runs
     - 2.5 min
     - 

What failed or was not run
--------------------------

* The gate is still not met on this database. ``u_selector.last`` reads
  -30.2 ps, and A1 paths into ``cand_queued`` (+37.0 ps), into ``credit``
  (+47.8 ps) and the nine paths above keep less than 50 ps.
* The selector change has been through synthesis only. Its figures come
  from netlists without wires, scan flops or repair, and no A0 database or
  A1 run has it. The sign-off checks of the changed RTL
  were not run, except ``signoff run --only lock,design``.
* Every figure of the database rests on placement parasitics. No route of
  an A1 database was made and no SPEF was read. Only setup at SS was
  timed, not hold or the FF corner.
* The check is random simulation over three seeds. The layer XOR, LVS,
  equivalence and sign-off of A1 did not run, nor did CI.
