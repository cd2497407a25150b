slice-grt-21: the stage RTL meets the east channel's detours at global route
===========================================================================

We built the slice of 189f43e (the stage of review row 72, the credit
maximum's write decoded into its own flop, and the soft blockage of
b56912a) from synthesis with ``make slice-place``, ``make slice-cts`` and
``make slice-global-route`` at 8 threads. Placement reached 59.8% with
151,477 cells (``slice-place-24``), and the tree left setup at -27.7 ps
on 345 endpoints and hold at -0.5 ps on one (``slice-cts-22``). The
global route ended without overflow, but only after more than 15
congestion iterations, and timing on its wires collapsed:

.. code-block:: text

   M2              812887        453054           55.73%             0 /  0 /  0
   M3             1179024        880489           74.68%             0 /  0 /  0
   M4              907005        327530           36.11%             0 /  0 /  0
   M5             1111231        580535           52.24%             0 /  0 /  0
   M6              843744        139352           16.52%             0 /  0 /  0
   [INFO FLW-0940] Before repair at global route: setup_wns_slow_ps        -482.9
   [INFO FLW-0940] Before repair at global route: setup_failing            3664
   [INFO FLW-0950] Setup repair round 1: worst slack -354.5 ps (was -163.9), 3300 endpoints failing.

Cause
-----

The first congestion reports lie in the east channel (x = 77 to 134 um,
y = 107 to 216 um) and at its mouth, where the link RAM and the
allocator's fill registers sit (``fill_queue`` at about x = 106,
y = 204 to 231 um). The router cleared that overflow by detours, and the
worst path now runs from ``u_allocator.fill_queue[2]`` through a
``BUFx16f`` whose wire takes 359.5 ps to the stage's page registers in
the north-west corner:

.. code-block:: text

     19   57.8   17.1   44.0  725.6 v wire36220/Y (BUFx16f_ASAP7_75t_R)
      7   10.9   58.2  359.5 1085.1 v load_slew36219/Y (BUFx16f_ASAP7_75t_SL)
   ...
                            -354.5   slack (VIOLATED)

The queue table's cells spread over the whole height of the slice
(y = 10 to 296 um for 90% of its 4,644 cells in the tree database), so a
fill, a completion or a charge that reaches every queue crosses the
channels that also carry the banks' wiring. M4 and M6 stay at 36% and
17%, so the long nets are not short of tracks on the upper layers. The
first repair pass ended at -354.5 ps, its new route read -1,002.3 ps on
3,667 endpoints, and the second pass's first round came back to
-146.1 ps on 3,202. Each route undid the repair before it, so the run was
stopped in its second pass:

.. code-block:: text

   [INFO FLW-0954] Repair pass 1 at global route, after its route: setup -1002.3 ps (3667 failing), hold -9.8 ps at FF, 344 slew and capacitance violations.
   [INFO FLW-0950] Setup repair round 1: worst slack -146.1 ps (was -253.0), 3202 endpoints failing.

.. image:: link_slice_place24.png
   :width: 150

The placement of this run (``link_slice_place24.png``) shows the channels
between the macro columns full of logic, the blockage at the east
channel's mouth kept clear.

Next
----

The mended RTL of the four slice faults (review rows 73 to 76) goes
through the same placement next. Before its global route, the queue
table must stay in the north band beside the decision, or its
broadcast nets must get a register stage near their loads, and long
nets should be given M4 to M6. Neither is done yet.

Not checked: the detailed route, the congestion map as a picture, and
the routes of the worst nets layer by layer.
