slice-branch-1: heavy branches of the register tree split by location
=====================================================================

The tree stage on the placement of ``slice-place-12`` (RTL 7102a86) in a
work area of its own at four threads, with a step after the tree builder
that splits every branch net of more than 16 leaf buffers by location and
gives each group a copy of the driver at its centre
(``CLOCK_BRANCH_SINKS``, ``flow/link_slice/cts.tcl``), followed by a first
global route with the flow's layer settings and global-route arguments
but without its pin access step, and a clock report on that route.

The reason is ``slice-grt-13``: on its first route the registers spread
101.3 ps at SS, and the latest leaves all hang on one level-6 branch net,
one BUFx12 driving 26 leaf buffers over 205 um of route above the queue
table, where the 64 branch nets average 12 leaf buffers over 109 um.
Placement parasitics do not show it (72.5 ps as built, before and after
the split).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-cts-9``
     - with the branch split
   * - branches split, driver copies
     - 
     - 12, 12
   * - skew SS / FF, placement parasitics (ps)
     - 54.7 / 33.7
     - 59.5 / 34.1
   * - skew SS / FF, first global route (ps)
     - 101.3 / 75.6 (``slice-grt-13``, with pin access)
     - 82.0 / 57.2 (without pin access)
   * - SRAM advance SS / FF, placement (ps)
     - 28.5 to 47.5 / 19.5 to 29.1
     - 31.4 to 43.8 / 19.6 to 29.1
   * - setup WNS at SS after the tree, failing
     - -50.2 ps, 35
     - -43.0 ps, 16
   * - hold WNS at FF, hold buffers
     - -8.7 ps, 1,519
     - -5.1 ps, 1,541
   * - credit loop at SS
     - +116.2 ps
     - +110.7 ps

On the first route the queue table's branch is no longer the latest. The
latest leaves are now the gated entry leaves of write buffers 3 and 1 (476
to 483 ps) and the earliest write buffer 2's capture leaves (about 401
ps). The split is kept in the flow. The comparison is not like for like,
since the trial's route skipped pin access, and the skew still misses 60
ps at SS. Not run: a baseline of the same measurement, driver sizing,
other tree builder arguments, a per-group trim step. The tree stage took
54 minutes at four threads beside other runs.
