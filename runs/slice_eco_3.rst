slice-eco-3: the route ECO with the whole block routed again
============================================================

``slice-eco-2`` failed twice in its router's third pass with DRT-1231 on
pins of nets that the ECO had not touched, so at 992cef0 the router of the
slice's route ECO removes every signal wire and routes the block again
from the incremental global route's guides (``ROUTE_ECO_REROUTE_ALL = 1``).
On ORFS's gcd the same sessions rerouted 353 nets to 0 violations. This run
takes the router's database of ``slice-route-4`` (RTL 60fffda, flow
6bf7ec4 with the loop set of 978912f) through the five sessions of the
stage in a work area of its own, then through the final stage and GDS. The
repair ran beside the top's global route, the router alone.

.. code-block:: text

   [INFO FLW-0950] Setup repair round 1: worst slack -73.4 ps (was -152.8), 400 endpoints failing.
   [INFO FLW-0950] Setup repair round 3: worst slack -54.9 ps (was -59.0), 34 endpoints failing.
   [WARNING FLW-0987] Route ECO: setup repair round 4 made the worst slack worse (-54.9 to -59.6 ps); ...
   [INFO RSZ-0032] Inserted 65 hold buffers.
   [INFO FLW-0978] Route ECO: 137 cells added, 2311 resized, 0 moved, 0 removed, 4905 nets to route again.
   [INFO FLW-0991] Route ECO: wires of 133330 nets removed, the block is routed again from its guides.
   [INFO DRT-0199]   Number of violations = 55617.   (first pass)
   [INFO DRT-0199]   Number of violations = 8948.
   [INFO DRT-0199]   Number of violations = 7383.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0980] Route ECO: detailed route took 6343 s and left 0 violations.

The repair's worst slack counts the loop's paths against the period less
100 ps, since the ECO holds the loop set of e72c2c8 (135 registers) as the
tree stage does, so its -59.6 ps is a loop path from
``u_selector.select_queue`` into ``cand_queued`` at about +40 ps of real
slack.

Results
-------

.. image:: link_slice_eco3.png
   :alt: link_slice after the route ECO of slice-eco-3

The slice after the route ECO: macro columns in grey, cells in blue,
spares in green, pins in red on the inner and outer edges.


Extracted before the ECO (the router's database) and after it (the new
route), SS and FF, both modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS (ps), failing
     - -79.6, 1,801
     - -83.3, 1,262
   * - setup TNS (ns)
     - -44.85
     - -36.70
   * - hold WNS at FF (ps), failing
     - -5.3, 17
     - +3.3, 0
   * - hold buffers
     - 2,012
     - 2,077
   * - slew violations at SS
     - 241
     - 15
   * - loop, against the period less 100 ps
     - -52.8
     - -2.2
   * - router violations
     - 0
     - 0

Hold and most slew violations are repaired, and the loop set keeps 97.8
ps. Setup is not: the worst path now starts at ``u_admission.write_offset``
and runs through the writer's rotation and push mux into write buffer 1,
and a single wire from the writer to bank 1's push data takes 254 ps:

.. code-block:: text

   u_admission.write_offset[2] to g_buffer[1].u_write_buffer.g_entry[7].line[202], -83.3 ps
      arr   delay  cell
    497.2    44.4  write_offset[2] QN
    761.2   ...    three placement buffers on the offset's stage select (13, 19, 12 loads)
   1021.3   ...    eight gates of the rotation and main_line
   1059.8    38.5  wire35487 BUFx12f_ASAP7_75t_R (48.0 fF)
   1314.2   254.4  _158966_ AO32x1 (push data, bank 1), wire included
   1372.3          line[202] D, required 1289.0

The repair sized and buffered what it could reach in four rounds, but the
paths behind the offset's select and the writer's long push wires need the
RTL changes of review rows 58 and 60 (2842920 and 4b85709), which take
``write_new_page``, ``write_first`` and ``write_offset`` off these paths.
They are on main and not yet placed. The full reroute also cost the stage
its time: the router took 106 minutes (96 in its passes) at 8 threads and
44.2 GB, against 78 minutes for ``slice-route-4``.

.. list-table:: Time and memory
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
   * - extraction and repair
     - 13 min
     - about 5 GB
   * - detailed route of the whole block
     - 106 min, 8 threads
     - 44.2 GB
   * - extraction after, report
     - 8 min
     - 

What failed or was not run
--------------------------

* Setup is not met (-83.3 ps, 1,262 endpoints), and the route ECO cannot
  meet it on this RTL.
* The run used a copy of the slice's work area, since main's stamps for
  the tree stage had moved on with e72c2c8; its database is not what
  ``make slice-final`` on main would build.
