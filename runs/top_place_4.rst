top-place-4: views of the slice at 13226b6
==========================================

``make top-place`` ran again from synthesis with the top's RTL and flow
unchanged since ``top-place-3`` (RTL 6077d29, flow of 1a4ecfa), against
views written from the ``slice-place-7`` database, whose RTL carries the
allocator change of 13226b6. The change is inside the slice, so only the
views' port timing moved. The run took 60 minutes at 8 threads, 41 of them
in ``repair_design``.

.. image:: fabric_ingress_place4.png
   :width: 200

.. list-table::
   :header-rows: 1

   * - Figure (SS, func, ideal clocks; hold at FF)
     - top-place-3
     - top-place-4
   * - cells
     - 49,128
     - 49,127
   * - WNS before setup repair
     - -664 ps
     - -668 ps
   * - WNS
     - -7.5 ps
     - +0.4 ps
   * - TNS
     - -0.053 ns
     - 0
   * - failing endpoints
     - 12
     - 0
   * - spares
     - 3.21%
     - 3.21%
   * - SLVT cells
     - 0.6%
     - 0.6%
   * - hold WNS at FF, before the tree
     - -8.7 ps
     - -9.0 ps

.. code-block:: text

   gen_door[7].u_door.feed_data[140]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  885.53  885.16    0.37 (MET)
   gen_door[7].u_door.feed_data[222]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  845.21  844.84    0.37 (MET)
   gen_pipe[0].u_framer.remaining[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  887.57  886.41    1.16 (MET)

Setup repair closed every endpoint this time, including pipe 0's skid
register behind the configuration answer that missed by 7.5 ps in
``top-place-3``; the difference is the repair's path through a slightly
different placement, not a design change. The final-stage targets check
passes on this database. The slice views come from a placed database, so
every figure that crosses a slice pin is an estimate. Not checked: the
clock tree, routing, IR drop and flat timing.
