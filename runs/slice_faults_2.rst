slice-faults-2: four slice faults, their bench cases and the mended RTL
======================================================================

Each fault of review rows 73 to 76 got a bench case, added to an existing
run and to the end of ``queues96``, and every case was run on the RTL of
189f43e and on the mended RTL of edff433, at A0, at A1 (the patched copy)
and at ``QUEUES`` = 96 for both.

.. list-table::
   :header-rows: 1

   * - Fault (row)
     - Run, case
     - 189f43e
     - edff433
   * - aborts back to back at a page end (73)
     - ``aborts``, ``aborts_at_page_end``
     - assertion "link write queue overflow" at edge 151, at both steppings and at 96 queues
     - passes; STATUS reads the model's free pages after the drain
   * - slot lost when queues empty in turn (74)
     - ``cells``, ``emptied_in_turn``
     - "idle edge inside a burst, 29 beats still due" on all 8 links
     - passes, a beat on every edge
   * - A1 room of 0 cuts a rounded cell (75)
     - ``fetch``, ``rounded_at_room``
     - A1: 4 of 16 trials send a 1-beat cell that leaves 30 or 31 bytes with credit 15; A0 passes, as it should
     - passes at A1
   * - link wait for a page written long before (76)
     - ``fetch``, ``link_behind_write`` (16 return delays)
     - 7 or more of 16 delays give the first beat 10 to 12 edges after the return
     - passes
   * - link wait of a rounded cell behind fetches (76)
     - ``fetch``, ``rounded_behind_fetches``
     - A1: the last rounded 5-beat cell waits on 5 links; A0: first-beat misses on 3 links
     - passes

The bench also gained checks that judge these rules on every run: the feed
taken at full rate on named packets, the A1 length rule on the cell
stream, and bursts judged from their first beat. With them the A1 rounds
of ``completion_behind_move`` fail on 189f43e on all 8 links.

On the mended RTL every run of ``make -f tb/tb.mk bench``, ``make
eco-a1-bench``, ``make bench-queues96`` and ``make eco-a1-bench-queues96``
passes, as do ``make abort-check``, ``make fetch-check``, ``make
burst-check`` and ``make eco-a1-rule``; ``fabric_gbps`` stays 841.9,
``mix_gbps`` 740.1 and ``credit_to_beat_cycles`` 8 (835.1 and 8 at A1).
The allocator's unit testbench (``make allocator-test``) passes five of
its six seeds on the mended RTL; seed 2 no longer reaches its goal of a
list write right behind a refill that emptied the list, since the fetch
hold of row 76 moves the link port's schedule (pending row).

Weak points: ``rounded_at_room`` hits only at head offsets 126 and 127,
and ``link_behind_write`` and ``rounded_behind_fetches`` hit windows of 2
to 3 edges, so each sweeps its return delay from 6 to 13. A case that
depends on such windows can stop reaching its fault after an unrelated
change; the A1 length check and the idle check on every run are the wider
guards. None of the mends has been timed in a layout yet.
