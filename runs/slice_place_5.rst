slice-place-5: setup repair and spares
======================================

The database of ``slice-place-4`` (RTL 871c08d) was taken through the
placement stages again with two flow changes and no RTL change. Setup repair
after detailed placement now runs up to 8,000 failing endpoints, with TNS
repair on the worst 10% of them, and the spare cells for A1 are placed
before the last legalization. Synthesis, floorplan and global placement
were reused, since the stages now hash only the settings that they read.
The placement stages took 16 minutes at 8 threads, 10 of them in repair.

.. image:: link_slice_place5.png
   :width: 150

The spares are the green groups: two clusters in the north band at the
decision loop and the selector, one at the status registers in the west
channel, and the rest on an even grid.

Why repair
----------

The paths of ``slice-place-4`` were read endpoint group by endpoint group
before this run. The write buffer entry lines failed on 3,284 endpoints,
but the worst of them spent 425 ps in four unsized buffers after the
admission register (a fanout of 19, then 54, then 32 at 104 to 163 ps a
stage). The selector's last pick ran through the link fill, the page
check and the charge, where the slow stages were also unsized AND5, AND3
and AO21 cells. Repair on a copy of that database took WNS from -171 to
-39 ps within 500 resized cells, and to -3.8 ps in 10 minutes with TNS
work on 10% of the endpoints. The RTL changes planned for these paths were
put back for that reason.

Results
-------

All figures are at SS in functional mode with placement parasitics and
ideal clocks, and hold is at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-place-4
     - slice-place-5
   * - cells
     - 133,701
     - 138,327 (4,620 of them spares)
   * - cell area
     - 17,878 um2
     - 18,475 um2 (593 um2 spares, 3.21%)
   * - utilization outside the macros
     - 52.5%
     - 54.3%
   * - SLVT cells
     - 0%
     - 1.0%
   * - setup WNS
     - -171 ps
     - -1.1 ps
   * - setup TNS
     - -117 ns
     - -2.8 ps
   * - failing endpoints
     - 4,046
     - 4
   * - hold WNS at FF, before the tree
     - -9.2 ps
     - -9.2 ps

.. code-block:: text

   u_queue_table.g_queue[12].queued_q[15]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  886.75  887.83   -1.08 (VIOLATED)
   u_queue_table.g_queue[38].queued_q[15]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  882.49  883.16   -0.67 (VIOLATED)
   u_selector.last[3]$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)  886.84  887.49   -0.65 (VIOLATED)
   u_selector.last[5]$_SDFF_PN1_/D (SDFHx2_ASAP7_75t_R)  879.72  880.15   -0.43 (VIOLATED)
   u_bank2.u_high/wd_in[82] (fakeram_256x128)  861.00  860.74    0.26 (MET)

The slice now places within the specification's placed bound (about
-47 ps). The SRAM write data pins have almost no slack, and the tree will
take about 30 ps from them on purpose, since the SRAM clocks run early to
meet the macros' hold. That is left to repair after the tree. The
decision loop does not yet have the plan's 100 ps of setup slack at A0
(the selector and credit paths are within a few ps of zero), and
utilization with spares is 54.3% against about 52%.

The final-stage targets check (``STAGE=final`` of
``scripts/check_floorplan.tcl``) then failed on this database: none of the
616 spare flops had its clock pin connected, because ``spares.tcl`` skipped
every pin that is not of the SIGNAL type and the LEF gives CLK the CLOCK
type. With that fixed (54d37bd) the placement stages ran again
(``slice-place-6``, 13 minutes) and gave the same figures to the last
digit. The targets check passes on that database: utilization 54.3%,
outline 1:2, SLVT 1.0%, spares 3.21% of cell area with all 616 spare flops
on ``clk``.

Not checked in this run: the clock tree, routing and IR drop. Hold at FF is
before the tree and only indicative.
