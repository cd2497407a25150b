top-place-2: doors under their slices, registered pipe inputs
==============================================================

``fabric_ingress`` was placed again against views of the same placed slice
database as in ``top-place-1`` (151.2 x 302.4 um, die 686.448 x 743.04 um),
after the changes below. ``make top-place`` ran with plain global
placement, which is now the level's own setting, and took 73 minutes, 55
of them in ``repair_design``.

.. image:: fabric_ingress_place2.png
   :width: 200

What changed
------------

Doors. ``global_place.tcl`` now fixes every door register in the first
twelve spine rows along its own slice's inner edge, each at the x of the
slice pin that it drives or reads (2,833 flops). The placement showed a
second cause as well: the eight doors' configuration bus registers were
equal, so synthesis had merged them into one set in door 0 that drove
every slice. Each door now takes the bus only with its own
``command_valid`` (a clock gate), which the slice allows because it reads
``cfg_write``, ``cfg_address`` and ``cfg_wdata`` only with ``cfg_valid``.

Pass-through. The ``pass_out`` pins moved level with the spine on the west
edge (middle +/- 54 um), with the pipes to either side. The stages are now
about 675 um apart, more than the 520 um of the specification, because the
die has grown with the slice. The wire meets the cycle with 168 ps to spare
behind six repeaters.

Configuration unit and framer. The command register now holds the decoded
target (``held_top``, ``held_error`` and one bit per slice), with no change
in cycles. Every pipe input is registered ahead of the framer's compares.
``pipe_ready`` still comes from a flop, and the register with the skid
buffer's two entries still passes one beat per cycle, but a beat reaches
the skid head one cycle later. At the ports this moves the first status
word of an idle pipe 0 from P+3 to P+4 (top) and from P+8 to P+9 (slice).
The interface gives those as typical figures and bounds neither. The reset
timing of ``pipe_ready`` is unchanged. The bench passes all eleven runs
(``fabric_gbps`` 841.9, ``credit_to_beat_cycles`` 8), and so does the
four-state reset check.

Scan. The top's four chains start and end on the flops nearest their
ports, which moved to the spine's south-west corner, and run out and back
in four fans around them. Each slice's scan ports moved to the spine on the
nearer edge (west for slices 0, 1, 4 and 5, east for 2, 3, 6 and 7). No
constraint changed.

Results
-------

All figures are at SS in functional mode with placement parasitics and
ideal clocks, and hold is at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - This run, ``make top-place``
     - This run, setup repair on
   * - WNS
     - -653 ps
     - -713 ps
     - -60 ps
   * - TNS
     - -306.8 ns
     - -324.0 ns
     - -0.12 ns
   * - Failing endpoints
     - 1,567
     - 1,248
     - 3
   * - Hold WNS at FF
     - +2.2 ps
     - -8.7 ps
     - -8.7 ps

.. code-block:: text

   setup_wns_slow_ps    -713.4
   setup_failing        1248
   gen_door[7].u_door.feed_data[208]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  885.06 1598.50 -713.44 (VIOLATED)
   u_pass_west.out_data[502]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  868.11  700.06  168.05 (MET)
   scan_out[3] (output)                  535.00  102.21  432.79 (MET)

The pass-through, the scan ports, the pipe inputs and the slices'
configuration pins no longer fail. What remains on the flow's database is
mostly one net per slice. ``u_broadcast.select_pipe`` of slice 7 stands
in the middle of the spine and selects 276 mux bits under the slice, and
``repair_design`` strung 24 repeaters on it (994 endpoints, -713 ps). The
flow left setup repair out, since 1,248 endpoints failed and its limit was
1,000. Repair on the same database took 161 s, so the top's limit is now
2,000, and the last column comes from the placement's final stages run
again with it.

Other groups on the flow's database:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst slack
     - Cause
   * - framer and status registers behind the configuration answer
     - 100
     - -366 ps
     - the answer pops pipe 0's skid head in the same cycle (17 levels)
   * - ``u_slice*/rst_n`` and the doors' ``answer_valid``
     - 10
     - -338 ps
     - the eight ``slice_reset_n`` registers were merged into one
   * - ``u_pass_east.out_valid``
     - 1
     - -109 ps
     - its input passes the reset AND, so it is not fixed by its port
   * - ``pipe_ready``
     - 2
     - -66 ps
     - ``top_reset_n`` tree to the pipe 0 pins

With setup repair, three endpoints still fail:

.. code-block:: text

   setup_wns_slow_ps    -59.8
   setup_failing        3
   u_slice7/rst_n (link_slice)           852.10  911.89  -59.78 (VIOLATED)
   u_pass_east.out_valid$_SDFF_PN0_/D (SDFHx2_ASAP7_75t_R)  876.33  914.17  -37.85 (VIOLATED)
   u_slice3/rst_n (link_slice)           852.10  878.94  -26.83 (VIOLATED)

The merged ``slice_reset_n`` register was fixed at the first slice pin that
it reaches, x = 596 um, and it drives all eight slices from there. It
should be kept per door in the RTL. ``u_pass_east.out_valid`` was left
free, because its input passes the reset AND and the port placement only
follows single-input cells. It landed 500 um from ``pass_in_valid``,
pulled west by the stage 2 clock gate whose enable it drives, so the valid
needs a register at each end. The framer's pop behind the configuration
answer is left with +0.1 ps.

Failed or unchecked
-------------------

Hold at FF misses by 8.7 ps on the top chains' first flops, now 9 um from
``scan_in``, and by less than 1 ps on a few stage 1 flops. Hold is repaired
with the clock tree, which was not run. ``make top-place`` was not run
again with the new repair limit, since ``repair_design`` alone takes 55
minutes. The specification still gives E+3 for a first beat at the slice's
feed register (now E+4) and the interface P+3 and P+8, and global route,
the clock tree and ``signoff run --early`` were not run.
