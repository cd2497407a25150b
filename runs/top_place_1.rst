top-place-1: first placed timing of the top
============================================

``fabric_ingress`` was placed with the eight slices as blocks whose LEF and
Liberty come from the placed slice database (``link_slice/base/3_place.odb``,
151.2 x 302.4 um, -291 ps inside the slice). The views were written one
corner a session from the slice SDC without ``set_driving_cell``. The die
follows the slice abstract, 686.448 x 743.04 um, and the top's 42,629 cells
fill 5.5% of the area outside the slices.

.. image:: fabric_ingress_place1.png
   :width: 200

The earlier figure of -87 ns came from ``scan_en``, which was never
buffered: global placement holds both test enables untouched, and
``repair_design`` leaves a net alone while a port drives it. Those are
shift paths in any case, and inside a placed slice ``scan_en`` needs 591 ps
before its flops, so they cannot meet 941 ps with any tree at the top. The
flow now buffers both enables beside their ports ahead of
``repair_design``, and judges and repairs setup with them held at 0, as
sign-off's functional mode does. Hold is still taken with them free.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - Earlier try, test ports free
     - Earlier placement, new views, func
     - This run, func
   * - WNS
     - -87,400 ps
     - -371 ps
     - -653 ps
   * - TNS
     - -6,112 ns
     - -24.6 ns
     - -306.8 ns
   * - Failing endpoints
     - 6,389
     - 387
     - 1,567
   * - Hold WNS at FF
     - +1.1 ps
     - +2.2 ps
     - +2.2 ps

.. code-block:: text

   setup_wns_slow_ps    -653.3
   setup_tns_slow_ps    -306831.9
   setup_failing        1567
   hold_wns_fast_ps     2.2
   scan_out[3] (output)                  535.00 1188.31 -653.31 (VIOLATED)
   gen_door[1].u_door.feed_data[251]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  886.94 1535.61 -648.66 (VIOLATED)

This run used plain global placement and no setup repair, because the
first attempt with the flow's timing- and routability-driven placement ran
76 minutes and then stopped with EST-0104. The enables had been buffered
after the scan chains changed the nets behind an up-to-date parasitics
estimate, so the buffering moved to the resize stage's pre-hook. Without
timing-driven placement the door registers drift towards the west column,
up to 540 um from the slice pins that they drive, and that is most of the
difference from the earlier placement timed with the new views. The old
estimate views and the new ones gave the same figure on that placement to
0.1 ps, so the top's misses are its own.

On the timing-driven placement the pass-through misses by 371 ps on 318
endpoints: stage 2 stands beside the ``pass_out`` pins at the south end of
the west edge, about 950 um of wire from stage 1 where the specification
allows 520 um. The ``pass_out`` pins must move level with the spine, and
the bus needs a middle stage or top-metal routing. The framer's compares
behind ``pipe_length`` (11 to 13 levels after 425 ps of input delay) and
the configuration unit's ``held_target`` fan-out need a register each in
the RTL. The scan port paths only exist in the slice's Liberty and in the
func SDC's 376 ps scan delays, and need a constraint decision.

Detailed placement first failed DPL-0033 on 114 of the pass-through flops
that were fixed before global placement and then upsized in place by
``repair_design``. A pre-hook now releases fixed cells to the legalizer.
That hook was passed on the command line for this run, so ``top-place``
has no stamp and ``make top-picture`` was not run (the picture comes from
the same scripts). Setup repair, global routing, the clock tree and
``signoff run --early`` with the new views were not run.
