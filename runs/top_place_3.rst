top-place-3: one reset register per door, spares, views of the repaired slice
=============================================================================

``make top-place`` ran from scratch at RTL 6077d29 with the flow of
54d37bd, against views written from the ``slice-place-6`` database (setup
repaired, spares in). The die is unchanged at 686.448 x 743.04 um. The run
took 59 minutes at 8 threads, 41 of them in ``repair_design``.

.. image:: fabric_ingress_place3.png
   :width: 200

What changed
------------

Reset. Each door's ``slice_reset_n`` register carries ``keep``, so
synthesis no longer merges the eight copies into one. They now stand at
their own doors, at x = 110 to 595 um along both edges of the spine, and
``u_slice7/rst_n`` has 582 ps of slack (-60 ps in ``top-place-2``).

Pass-through. The first stage's valid flop is fixed at the row of
``pass_in_valid`` by the east edge before global placement, since its input
passes the reset AND and the port search did not follow it. It has 178 ps
of slack into it and 229 ps out of it (-38 ps before).

Spares. 153 groups (2,295 cells, 294 um2, 3.21% of the cell area), half
around the configuration unit in the west column and half along the spine.
All 306 spare flops are on ``clk``.

Results
-------

All figures are at SS in functional mode with placement parasitics and
ideal clocks, and hold is at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2
     - top-place-3
   * - cells
     - 46,587
     - 49,128 (2,295 spares)
   * - cell area
     - 
     - 9,187 um2
   * - WNS before setup repair
     - -713 ps
     - -664 ps
   * - WNS
     - -60 ps
     - -7.5 ps
   * - TNS
     - -0.12 ns
     - -0.053 ns
   * - failing endpoints
     - 3
     - 12
   * - SLVT cells
     - 
     - 0.6%
   * - hold WNS at FF, before the tree
     - -8.7 ps
     - -8.7 ps

.. code-block:: text

   gen_pipe[0].u_framer.u_skid.out_control[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  880.67  888.14   -7.47 (VIOLATED)
   gen_pipe[0].u_framer.u_skid.out_control[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  880.61  887.55   -6.94 (VIOLATED)
   gen_pipe[0].u_framer.u_skid.out_control[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  881.91  883.95   -2.04 (VIOLATED)

The top now places within the specification's placed bound (about
-47 ps). All twelve failing endpoints are pipe 0's skid register behind
the configuration unit: ``held_slice[6]`` crosses the west column to the
answer select (four repeaters, 190 ps) before the framer's pop logic. That
was +0.1 ps in ``top-place-2``.

The final-stage targets check (``STAGE=final`` of
``scripts/check_floorplan.tcl``) first failed on this database: it
expected every scan port on the west edge, as the plan draws them, while
the pin script has put the east slices' scan ports on the east edge since
``top-place-2``. The check's sides now follow the pins, and the
specification gives the reason (Floorplan). It then passes: channels of
10.368 um, all plain, SLVT 0.6%, spares 3.21% with all spare flops clocked.

Not checked in this run: the clock tree, routing, IR drop and flat timing.
The slice views come from a placed database, so every figure that crosses
a slice pin is an estimate.
