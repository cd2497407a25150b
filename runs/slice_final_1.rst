slice-final-1: the rebuilt slice to its GDS, and its first sign-off checks
=========================================================================

``make slice-final SLICE_ROUTE_ECO=0 FLOW_THREADS=8`` at 7ab8598 on the
router's database of ``slice-route-4`` (RTL 60fffda), without the route
ECO, whose single session went out of memory (``slice-eco-1``). Then
``signoff run signoff/link_slice.toml --only timing``, ``--only layout``
and ``--only logic``, each with its own ``--out`` (``slice-signoff-2``),
``make slice-loop``, ``make scan-sim`` and ``make targets-check-link_slice``
on the result. The final stage took 9.5 min at 8 threads with 6.7 GB.

.. code-block:: text

   corner    registers    mean_ps     min_ps     max_ps    skew_ps
   slow          19619      421.1      399.8      457.7       58.0
   fast          19619      262.4      243.0      289.2       46.3

   setup_wns_slow_ps        -79.6
   setup_failing            1801
   hold_wns_fast_ps         -5.3
   hold_failing             17

The routed tree spreads 58.0 ps at SS on extracted parasitics, inside the
60 ps aim for the first time on a routed slice (231 ps on
``slice-route-2``). The SRAMs are clocked 28.5 to 52.2 ps ahead at SS
and 18.5 to 41.1 ps at FF, so bank 3's low macro is 2.2 ps over the
window at SS and the link RAM 1.5 ps under it at FF.

Setup misses by 79.6 ps on 1,801 endpoints, against -15.6 ps on 8 at
global route. The worst are write buffer 1's line registers: the path
leaves ``u_admission.write_new_page``, and the select net that placement
split into a chain of BUFx6f drivers of 46 to 62 loads reads 159 and 149
ps per stage on the routed wires, then 203 ps into one AO32x1. The repair
at global route read these nets as Steiner estimates of their routes,
and they came out longer. Hold misses by 5.3 ps at FF on 17 scan hops.

.. code-block:: text

   PASS  placement, macros, size, structure, equiv, crossings, parasitics, corners, exceptions, constrained, sdc, power
   PASS  grid, clocks, routing, ir (but for their pending rows, which go)
   ir: drop/VDD 0.93714 % (at most 1.2); drop/VSS 0.44186 %; power 78.37 mW on the run test=workload, mode func, corner TT
   routing: 0 of 138169 signal nets open, 0 violations, 0 shorts
   fail setup/func/SS: -0.079573 ns, u_admission.write_new_page to g_buffer[1]...g_entry[7].line[255]; 1801 of 39620 endpoints miss
   fail hold/func/FF: -0.005343 ns, ...g_entry[2].line[40]/QN to u_queue_table.g_queue[46].tail_page_q[6]/SI; 17 of 39620 endpoints miss
   fail slew/func/SS: 241 pins over; worst g_buffer[2].u_write_buffer.g_entry[0].line[165]/SI 0.4094 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   fail registers: 12307 of 18766 registers' next states differ from the RTL
   fail pending/*: nothing fails under the pending row link_slice:grid: remove the row

The grid check passes now that the spares' supplies are connected in the
flow, and the clocks, routing and IR checks pass too (port registers'
clock arrival and clock pin slew, the router's 18 M5 violations and the
spares' open supplies all failed on ``slice-route-2``), so their four
pending rows go. Layout took 35 min (routing in tiles, power and IR on
the workload). Timing took 29 min (exceptions, constraints, clocks and SDC ran after
the slack checks). Three new findings:

* ``scan_out`` has no output buffer. The tree stage restitches the chains
  by clock leaf and ends each chain at its port, after the flow buffered
  the ports, so the last flop drives the port directly.
* The RTL match fails on names, not logic. 384 registers of the RTL and
  316 of the final netlist have no partner by name (the write buffers'
  ``asked_rdreg3`` and ``count`` among the latter), so their values are
  free and 12,307 next states differ. The equivalence of the final
  netlist with the synthesized one passes.
* The loop read on extracted parasitics (``make slice-loop``) keeps +103.1
  ps out of the credit register but only +25.6 ps into it (from
  ``u_registers.command_data``), +24.8 ps into ``cand_cap`` and -7.6 ps
  into ``cand_queued`` (both from ``u_selector.select_queue``): the tree
  stage holds the 100 ps only on paths among its 108 loop registers.

The scan shift simulation passes on all four chains (4,759 and 3 x 4,760
flops). The own targets check fails on utilization, 57.6% with 142,585
cells against its band of 48 to 56% (54.0% placed), with spares at 3.00%
and SLVT at 6.6%.

Not run: DRC and LVS (``--only decks``), the function checks on the
netlist (gatesim), and the project checks; the route ECO's routed form.
