slice-eco-2: the route ECO in sessions on the routed slice
==========================================================

``make slice-route-eco FLOW_THREADS=8`` at c74bae0 on the router's
database of ``slice-route-4``, the first run of the stage in five
sessions (extraction, repair and incremental global route, detailed
route alone, extraction, report). A first attempt stopped at once on
STA-1571, since the loop registers were looked up before the design was
loaded (on gcd no loop set is given); they are now found after the load.

.. code-block:: text

   [INFO FLW-0977] Before the route ECO: setup_wns_slow_ps        -79.6
   [INFO FLW-0950] Setup repair round 2: worst slack -18.3 ps (was -25.0), 43 endpoints failing.
   [WARNING FLW-0987] Route ECO: setup repair round 3 made the worst slack worse (-18.3 to -28.5 ps); its edits stay and no further round runs.
   [INFO FLW-0978] Route ECO: 115 cells added, 568 resized, 0 moved, 0 removed, 1524 nets to route again.
   [INFO FLW-0988] Route ECO: .../5_4_eco_grt.odb written for the detailed route.
   [INFO DRT-0199]   Number of violations = 12659.
   [INFO DRT-0267] cpu time = 02:10:31, elapsed time = 00:18:06, memory = 40921.88 (MB), peak = 43228.70 (MB)
   [INFO DRT-0199]   Number of violations = 884.
   [ERROR DRT-1231] Pin g_buffer\[1\].u_write_buffer.g_entry\[3\].line\[27\]$_DFF_P_/D does not have access point
   [WARNING FLW-0979] Route ECO: DRT-1231 on 1 nets (_029367_), routed once more without their wires.

The extraction and the repair took 9 min in all and gave the edits of
``slice-eco-1`` again, the same netlist from the same inputs. The router,
now alone in its session, peaked at 44.0 GB in its second pass (against
49 GB with the timer), so the stage fits the machine when nothing else of
size runs beside it. Its first pass left 12,659 violations (the incremental
router reroutes the neighbours of the 1,524 changed nets) and its second
884. In the third pass the router stopped with DRT-1231 on a write buffer
1 line register whose D pin had lost its access point, and the stage's
retry destroyed that net's wires and started the router again from pin
access.

The retry's router started from the database with its first run's
wires and left 13,535 violations after its first pass and 1,764 after
its second, then stopped in its third pass with DRT-1231 again, now on a
spare cell's input:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13535.
   [INFO DRT-0199]   Number of violations = 1764.
   [ERROR DRT-1231] Pin spare_272_12/B does not have access point
   [ERROR FLW-0979] Route ECO: detailed route failed again: DRT-1231

So the stage failed after 1 h 42 min (repair 9 min, the router's two runs
93 min at 8 threads, 44.2 GB at its peak), and the slice's final stage
stays on the router's own database (``slice-final-1``). Both pins that
lost their access lie on nets that the ECO did not touch (a write buffer
1 line register's D pin, a spare NAND's input), and both times the error
came in the router's third pass, after the first two had rerouted the
neighbours of the 1,524 changed nets. Each retry repeats the full pin
access and first pass, about 45 minutes, so a loop of retries is no
answer at this size. What to read next: where the two pins stand
against the new cells (the ECO's 115 cells were legalized around locked
cells, and the hold buffers among them sit beside the registers they
serve), and whether the router can be kept from ripping up unchanged
nets, so that it routes only the changed ones in the ECO.

Not run: the after-ECO extraction and report, and a final stage on the
ECO's database.
