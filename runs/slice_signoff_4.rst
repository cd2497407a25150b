slice-signoff-4: timing, layout and logic on the slice after the route ECO
=========================================================================

``signoff run signoff/link_slice.toml --only GROUP --out build/so_GROUP
-j 2`` for timing, layout and logic on the final database of
``slice-eco-3`` (RTL 60fffda, route ECO with the whole block routed
again), from a work tree of 992cef0, beside the top's detailed route and a
slice placement.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 927 s
         fail setup/func/SS: -0.083312 ns (at least 0), u_admission.write_offset[2]$_DFFE_PP_/QN to
              g_buffer[1].u_write_buffer.g_entry[7].line[202]$_DFF_P_/D; 1262 of 39620 endpoints miss, by 36.7 ns in all
   OPEN  electrical   6 of 13 items passed, 911 s
         fail slew/func/SS: 15 pins over; worst _139477_/B1 0.444 ns (at most 0.32), _158966_/B2 0.4423 ns
         fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ..., scan_out[3]
   PASS  parasitics, corners, exceptions, constrained, clocks, sdc
   PASS  placement, grid, macros, power (78.43 mW), ir (0.939% on VDD, 0.44% on VSS)
   ERROR routing      5 of 6 items passed, 581 s
         error rules: openroad exited with -9 (tile17-1)
   PASS  size, structure, equiv (6 of 6), crossings
   OPEN  rtl          4 of 6 items passed, 684 s
         fail registers: 12307 of 18766 registers' next states differ from the RTL

Hold now passes in every mode at every corner (+1.9 ps worst), where
``slice-signoff-2`` on the router's database without the ECO had -5.3 ps
on 17 scan hops. Slew is down from 241 pins to 15 at SS. The final
netlist with the ECO's 137 added and 2,311 resized cells is proved equal
to the synthesized one. Setup at SS misses by 83.3 ps on the writer's
paths into the write buffers, as the route ECO's own report read it
(``slice-eco-3``); the RTL changes of review rows 58 and 60 are for these.
The port buffer item and the RTL match fail as before, on a database older
than their fixes (rows 55 and 56).

The routing check's rules item ended with the kernel killing one of its
tile sessions, since the machine ran out of memory with the top's detailed
route (20 GB) and this run's power simulation (8 GB) side by side, and the
top's router was kept. Its other five items passed (no open, no short).
The check ran again alone with one job afterwards and passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2866 s
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Not run here: DRC, LVS and the gate-level bench on this database.
