top-cts-9: the top's tree cut by region at the slice corners
============================================================

``make top-cts TOP_TAKE_PLACE=1 TOP_THREADS=4 FLOW_THREADS=4`` on the
placement of ``top-place-6`` with the views of ``slice-cts-9``, in a work
area of its own, twice (attempts a and b). Each tree, and the tree of
``top-cts-8`` for comparison, then got a first global route in a session
of its own, with the global route stage's own steps up to its report
before repair: the spine nets held to M5 to M7, pin access, and
``global_route`` with the stage's arguments, after which the spine nets are
signal nets again and the SDC is read once more. On the tree of
``top-cts-8`` that session gave setup -238.6 ps, hold -32.6 ps and 62
clock pins over 60 ps (worst 103.6 ps), against -237.4, -33.2, 62 and
104.7 in the stage's own lines of ``top-grt-8``, so the route is the
stage's. No repair ran on these routes. Global-route parasitics, so every
figure is an estimate.

Cause
-----

On the first route of ``top-cts-8``'s tree the mean insertion at SS grows
from 837.6 to 872.7 ps and the spread from 29.4 to 86.1 ps. Most of the
growth is common: each level gains 1 to 2 ps, and the trunk and shared
delay alone gain 13.8 ps for every register. The spread comes from a few
gated trees. By group, the skid entries of pipes 1 to 3 and the broadcast
gates gain 39 to 61 ps, the door groups 23 to 30 ps. These are the trees
whose registers lie both in the west column beside a slice row and in the
spine (pipe 2's skid entry 0 has 191 registers in the spine, 77 in the
column north of it and 34 in the column beside the spine).

The router keeps the inner nets of the tree, those without a register
pin, on M5 to M7. M6 is the only horizontal layer among them, and the
slices block M5 and M6 over their whole outline. A net from the column
to the spine must climb the column on M5 and then run along the rows of
M6 at the spine's edge, where the doors' feed nets and the spine nets
already fill it. At x = 65 um the rows at the north edge carry up to 10
nets each on M6, against about 6 tracks. Of the inner nets longer than
15 um, 24 took 1.3 to 2.6 times their spanning tree, all of them in those
trees or in the door gates' roots. The latest register (929.0 ps, skid
entry 1 of pipe 1, at x = 72.5 um in the spine) hangs on a leaf copy fed
by a level buffer in the column, whose net went west, 40 um up the column,
east along the spine and down again:

.. code-block:: text

   net                                        loads  span_um  route_um  stage SS (ps)   slew at loads (ps)
   clknet_0_gen_pipe[2]..gen_entry[0]            4     64.1     152.2   n/a            24.7 -> 103.6
   clknet_level15403 (pipe 1, entry 0)           3     59.2     132.8   31.3 -> 53.4   24.3 -> 75.1
   clknet_level15413 (pipe 1, entry 1)           3     61.9     122.0   32.2 -> 51.6   25.6 -> 65.6
   clknet_1_0__leaf_u_broadcast.gen_pipe[3]      4     42.1     109.4   n/a            41.3 -> 68.1

The broadcast level buffer ``clkbuf_level15360`` is a load of the last of
these, whose driver stands at the spine's north edge (59.5, 427.7 um) and
whose four loads stand in the column beside the north slice row (y = 443
to 483 um). It saw 68 ps on the first route. The net is the same in
``top-grt-8``'s database, so its 130.6 ps there comes from the route that
it had after the passes' incremental routes, which was not read here. The leaf nets are a smaller matter. The router gives them
M2 and M3 (85% of their wire), about 1 ps a leaf beyond the estimate, but
the tree builder leaves some of its branch buffers driving up to 16
registers from a branch point beside them, and these door leaves (50 to
70 um of wire) gave 51 of the 62 pins over 60 ps. The west half of the register
fork gains about 8 ps more than the east half, because its first net ran
81.5 um on M4. Vias and rules matter little. An inner net climbs from M1
to M5 at each pin, about 63 ohm against the kilohms of its wire, and the
110 nets with the tree builder's non-default rule gain 1.1 ps each on
average, against 0.7 ps for the other inner nets, although the worst
detour above is one of them.

The east ``pass_in_data`` registers are not late on the first route. At
FF they sit 9.5 ps before the tree's mean (572.9 against 582.4 ps) and
2.2 ps before it on placement parasitics. The 63 ps between their capture
(609.5 ps) and the input's launch (546.2 ps) in the hold path of
``top-grt-8`` is mostly the 5% early and late derates over a 580 ps
insertion, which the port hold cells were sized for. In ``top-grt-8``'s
database their clock paths are the same 36 stages as after the tree, but
each of the three failing inputs has lost the HB4xp67 of its port hold
cells (about 35 ps at FF), for example ``pass_in_data[455]``:

.. code-block:: text

   4_cts.odb    port <- input513 (BUFx2) <- HB4xp67 <- HB3xp67 <- HB1xp67 <- HB1xp67 <- out_data[455]/D
   5_1_grt.odb  port <- input513 (BUFx2) <- HB3xp67 <- HB1xp67 <- HB1xp67 <- out_data[455]/D

The setup repair of the three passes removed 99 buffers, and the hold
repair after it left these inputs at -10.5, -8.6 and -3.9 ps. The miss
comes from the repair at global route, not from the tree.

Fix
---

``flow/fabric_ingress/cts_setup.tcl`` now cuts such a tree by region
(west column, spine, east strip) before the tree builder runs, whenever
its registers lie in a column beyond the spine's height and outside that
column. Each region gets a root buffer at its registers' centre, reached
through a buffer at the corner (on the column's side, at the spine's
height) when its driver is in another region, and the tree builder grows
each region on its own. ``clock_taps.tcl`` then puts delay buffers ahead
of each part that comes earlier than the latest part of its group,
measured with the shared delay's step. That was attempt a (26 region
roots, 43 delay buffers).

Its route left 71 pins over 60 ps: 67 on the door leaves above and 4 at
the region roots of pipe 1's skid entries, which the ICGx4 drove over
about 100 um (63 ps). Attempt b adds two things. A gate drives its region
roots through a buffer beside it, and a buffer that drives registers
alone is moved to the centre of its registers (701 buffers, the tree
builder's leaf buffers among them).

.. code-block:: text

   [INFO FLW-0940] Clock trunk: 8 slice taps and 44 register groups on 8 register fork nodes, 26 region roots.
   [INFO FLW-0948] Tree shape: 229 leaf copies, 701 leaf buffers moved, 56 tap wire repeaters, 277 level buffers on 74 nets.
   [INFO FLW-0949] Region parts round 1: 43 delay buffers ahead of region roots.
   [INFO FLW-0927] setup_wns_slow_ps        4.5
   [INFO FLW-0927] hold_wns_fast_ps         3.5
   [INFO FLW-0961] Clock pins above 60 ps of slew at SS: 0 of 12008, worst 50.9 ps at clkbuf_trunk_registerwe_1/A.

   corner    registers    mean_ps     min_ps     max_ps    skew_ps
   slow           9369      841.3      824.6      854.9       30.3
   fast           9369      553.6      542.6      562.1       19.5

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-cts-8``
     - attempt a
     - attempt b
   * - after the tree: spread SS / FF (ps)
     - 30.9 / 23.0
     - 32.7 / 27.2
     - 30.3 / 19.5
   * - after the tree: setup at SS, hold at FF (ps)
     - +4.3, +3.6
     - 0.0, +2.9
     - +4.5, +3.5
   * - after the tree: clock pins over 60 ps, hold buffers
     - 0, 6,630
     - 0, 6,601
     - 0, 6,562
   * - first route: mean and spread SS (ps)
     - 872.7, 86.1
     - 861.7, 49.6
     - 861.7, 51.8
   * - first route: spread FF (ps)
     - 69.0
     - 40.3
     - 39.1
   * - first route: clock pins over 60 ps, worst (ps)
     - 62, 103.6
     - 71, 83.8
     - 5, 64.9
   * - first route: setup at SS, hold at FF (ps), before repair
     - -238.6, -32.6 (484 failing)
     - -201.0, -10.8 (88)
     - -231.9, -20.0 (79)
   * - tree stage time, memory
     - 23 min, 2.7 GB
     - 24 min, 2.8 GB
     - 27 min, 2.8 GB

Each first route took 30 to 31 min (18 min of pin access), 36 to 38 min
with its reports, at four threads and 5.2 GB. On the route of attempt b
the groups straddling the column are no longer the latest. The latest registers
(894.0 ps) are broadcast registers of pipe 3 at the spine's north edge.
The first net of their spine tree has all five pins between y = 425 and
428 um, at that edge, and it turned away from the full rows there: 132.2
um of route for 55.7 um of spanning tree, and its four loads are 4 of the
5 pins above 60 ps (63.6 to 64.2 ps). The fifth is a dummy load of the tree
builder under door 2 (64.9 ps). In all, 12 inner nets still take over 1.3
times their spanning tree. The east pass-through registers sit 2.1 ps
before the mean at FF. The flow keeps attempt b.

A route of attempt b's tree with M4 added to the clock layers (the spine
nets with it) was tried as a probe of the edge rows, without a tree stage
of its own. The router then put nearly all of the inner nets' horizontal
wire on M4 (9,900 um, against 403 um left on M6), and the mean insertion
rose to 915.2 ps at SS. The spread stayed at 49.1 ps at SS and 36.5 at FF,
13 pins went over 60 ps and 795 endpoints failed hold at FF before
repair, so the clock layers stay at M5 to M7.

Not run: the global route stage with its repair passes on the new tree,
so the spread, slew and hold after repair are open. The port hold cells
that the setup repair at global route removes are not protected yet, so
the east ``pass_in_data`` hold can miss again there. The remaining
detours along the spine's edge rows and the west register fork's run on
M4 are not addressed, and the spread of 51.8 ps at SS is above the 30 ps
that the tree meets on placement parasitics.
