slice-grt-14: first global route of the split tree, stopped after the trim
==========================================================================

``make slice-global-route FLOW_THREADS=8`` at 393becd on the tree of
``slice-cts-10`` (RTL 60fffda), stopped by hand after the skew trim's
first round, together with a trial of moving late groups to earlier taps
on a copy of the same tree (``t1``, 4 threads, same first route).

.. code-block:: text

   corner    registers    mean_ps     min_ps     max_ps    skew_ps
   slow          19619      452.0      431.1      494.7       63.6
   fast          19619      281.3      263.9      313.0       49.1
   [INFO FLW-0940] Before repair at global route: setup_wns_slow_ps        -319.9
   [INFO FLW-0956] Skew trim round 1: 88 buffers, step up to 16.5 ps, skew 82.3 ps at SS, 59.8 ps at FF.

The first route of the tree with its heavy branches split spreads the
registers over 63.6 ps at SS, against 101.3 ps for the tree of
``slice-cts-9`` without the split (``slice-grt-13``), and 62.0 ps on
placement parasitics. So most of the gap between placement and
global-route parasitics is gone. The latest registers lie behind write
buffer 3's entry gates (492.5 to 494.7 ps), 8 ps beyond the rest of the
tail.

The trim then made it worse. Its 88 buffers, their legalization and the
incremental route took the spread from 63.6 to 82.3 ps at SS, so the run
was stopped. In ``slice-grt-13`` one trim buffer had stepped its group by
85.5 ps. A step measured at the earliest register of a group says little
about its latest register once a weaker buffer drives the whole leaf, and
the incremental route moves other clock nets as well.

The trial moved each group later than the earliest register plus 55 ps to
an earlier tap instead, as the SRAM taps are moved. Its first round took
27 groups, 14 of them onto two branch nets, whose added load made them
later: the spread went to 83.7 ps at SS, and one gate group moved from
484 to 515 ps. The second round brought it to 61.0 ps at SS but 76.5 ps
at FF, which the estimate had not looked at. The trial then stopped with
EST-0104, because the database edits left nets marked for new parasitics,
which only the placement estimate clears.

Fix (``flow/lib/skew_trim.tcl``, ``flow/lib/grt_repair.tcl``): the trim is
gone from the global-route stage, and the move of late groups takes at
most one group per tap net in a round, checks the estimate at both
corners, undoes a round that widens the spread at either corner, and runs
the placement estimate once before the routed one after its edits.

The worst setup path before repair (-319.9 ps) is one net: the admission
unit's write offset reaches write buffer 1's line registers through a
BUFx6f driving 63 fF, and the route gives that net 476.5 ps of wire delay
into ``_158884_``. The repair passes buffer such nets.

Not run: the passes and the SRAM re-tap of this run. The stage ran 60 min
before it was stopped.
