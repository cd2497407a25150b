slice-grt-19: the global route overflows at the east channel's mouth
====================================================================

We built the slice of f9facf8 (the decision RTL after 143e1d1 and the
write buffer's read ahead) from synthesis with ``make slice-place``,
``make slice-cts`` and ``make slice-global-route``, 8 threads to the tree
and 6 for the route. Placement reached 59.4% with 150,932 cells
(``slice-place-20``), against 56.1% and 140,097 cells for 143e1d1
(``slice-place-16``), and the tree met hold with 1,372 buffers
(``slice-cts-18``). The global route then stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              813977        446792           54.89%             1 /  0 /  1
   M3             1179024        869028           73.71%             0 /  2 / 52
   M4              907005        354002           39.03%             1 /  0 / 10
   M5             1111231        536435           48.27%             0 /  1 / 92
   M6              843744        146155           17.32%             1 /  0 /  4
   Total          4854981       2352412           48.45%             3 /  3 / 159
   [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

The congestion report puts 140 of the 159 cells on vertical edges, and
142 cells lie between y = 208.6 and 216.6 um, the last 8 um below the top
of the macro band (216.5 um). 84 of them are inside the east channel
(x = 92.3 to 134.5 um), and the rest over the top rows of the middle
east and east columns beside it. The picture below shows them in red on
the failed database. The top of that channel is where the wires of
banks 2 and 3 and the logic beside the link RAM turn into the north band,
and global placement had filled it with cells, whose pins take M2 and M3
there. The west channel, with the same bank wiring and no link RAM, has
no overflow. A further 13 cells overflow horizontally over the middle
east column at y = 162.5 um.

.. image:: link_slice_grt19_congestion.png
   :width: 300

Fix
---

The slice floorplan now puts a soft placement blockage over the top
10 um of the east channel (b56912a), so that global placement keeps logic
out of it and repair can still place buffers there. The same RTL with
the blockage is the next run, to be judged at its global route against
this one.

Not checked: the detailed route, since the global route failed, and the
horizontal overflow over the middle east column, which the blockage does
not address.
