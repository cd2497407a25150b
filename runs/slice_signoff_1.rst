slice-signoff-1: the first full sign-off run of the slice
=========================================================

``signoff run signoff/link_slice.toml -j 4`` on the routed slice of
``slice-route-2`` (6_final.odb, GDS and SPEF), from a work tree of
commit b8e303e, whose slice RTL (13226b6) is the RTL of that database and
of the head of main. The lock check reads N/A there, because a work tree
outside the checkout has no lock folder beside it; CI runs the lock check
on main. The run took about two hours beside the top's detailed route, and
its later checks (DRC, the RTL match, levels, goals and record) had not
ended at the landing. The bench passes on the synthesized and the final
netlist (gatesim, 24 of 24).

.. code-block:: text

   PASS  size         2 of 2 items passed       (118,700 of the 266,000 cells planned)
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   FAIL  structure    4 of 6 items passed
         fail constant_output: 14 constant outputs not listed under [[allow]]: cfg_rdata[18], ...
         fail unread_input: 23 unread inputs not listed under [[allow]]: cfg_wdata[10], ...
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   FAIL  grid         6 of 7 items passed
         fail pins: 7982 supply pins are on no net of their kind: spare_233_5/VDD, ...
   PASS  coverage     3 of 3 items passed
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: VSS to feed_data[127] to feed_data[185] to feed_length[8]
   FAIL  electrical   0 of 13 items passed
         fail slew/func/SS: 629 pins over; worst _231375_/A1 0.8866 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst _183587_/Y 50.46 fF (at most 46.08)
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        24 of 36 items passed
         fail setup/func/SS: -0.26124 ns, u_admission.write_offset[1] to
              g_buffer[2].u_write_buffer.g_entry[3].line[149]; 3678 of 38206 endpoints miss
         fail hold/func/FF: -0.12749 ns, g_buffer[0]...g_entry[4].line[0]/QN to
              g_buffer[0]...g_entry[2].line[0]/SI; 5534 of 38206 endpoints miss
         fail output_hold/shift/FF: -0.014829 ns, u_admission.in_data[110] to scan_out[1]
   PASS  corners      11 of 11 items passed
   PASS  bench        15 of 15 items passed
   PASS  power        3 of 3 items passed
   ERROR ir           0 of 1 items passed
         error run: the current of spare_233_5, spare_233_6, spare_233_7 and 3988 more
               cannot be counted, since their supply pins are on no supply net
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       5 of 10 items passed
         fail port_skew/func/SS/clk: 0.082697 ns (at most 0.04705),
              u_admission.in_data[111]$_DFF_P_/CLK at 0.3947, mean 0.4774; 265 of 603 port registers over
         fail slew/func/TT: 62.425 ps (at most 60), g_buffer[3].u_write_buffer.g_entry[0].line[149]$_DFF_P_/CLK
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   FAIL  routing      4 of 9 items passed
         fail rules/Short/M5: 3: VSS and feed_data[127] at 70.440 0.334 um, VSS and feed_data[185]
              at 113.640 0.309 um, VSS and feed_length[8] at 81.240 0.248 um
         (and the router's other 15 violations on M5 at y = 0.237 um)
   PASS  gatesim      24 of 24 items passed

Causes and fixes, by class:

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - grid, ir
     - The spare gates are marked dont_touch, and ``global_connect`` skips
       dont_touch cells (ODB-0383), so 3,991 spare gates had no supply
       pins on VDD and VSS. A two-cell database showed the warning and the
       open pin.
     - ``flow/lib/spares.tcl`` connects the supplies before it marks the
       cells (82e66e9). A copy of the routed database with the supplies
       connected by script passes the grid check (7 of 7, run
       ``link_slice_supply`` of this session, not committed); its IR result
       is given below where it finished.
   * - slack
     - The routed tree has 231 ps of skew at SS against 117 estimated
       (``slice-route-2``). Setup fails from late-clocked admission
       registers into early-clocked write buffer entries, and hold fails on
       scan hops between write buffer entries on branches of different
       latency.
     - Route the clock on M5 and M6, build the tree against that, read the
       skew at global route and repair there; the new tree stage
       (``slice-cts-3``) restitches the chains by leaf.
   * - electrical
     - 629 pins over the SDC's 320 ps slew at SS after routing, and one
       output over its capacitance. The flow repairs slew at placement and
       after the tree only, and its repair at global route is off.
     - Repair design at global route, with routed parasitics.
   * - lvs
     - One short of VSS with three feed nets, at the router's 3 shorts on
       M5 (18 router violations left).
     - An ECO stage on the routed database that clears the router's last
       violations.
   * - clocks
     - The port registers' clock arrivals spread 83 ps at SS around their
       mean, against 5% of the period, and one leaf pin's slew is 62 ps at
       TT, both from the routed tree.
     - The same tree fixes as for slack, with the port registers on one
       group of leaves.
   * - structure
     - Bits 31:18 of ``cfg_rdata`` are constant (no register is wider than
       18 bits), and the upper bits of ``cfg_wdata`` are read by no
       register.
     - Both are the interface's choice, so they are listed under
       ``[[allow]]`` in ``signoff/link_slice.toml`` with that reason.

The size check counts 118,700 cells in the synthesized netlist (Yosys
counts 132,446 with its buffers), against 266,000 planned and 399,000 at
most, so the slice's size row leaves ``signoff/pending``.

DRC was still running at the landing. The deck runs in windows, and the
51 windows whose reports existed then hold 25,648 items (windows overlap,
and the items were not merged, so the count is only a first look). The
largest classes were V4.M5.AUX.2 (8,280), V2.M3.AUX.2 (4,136), LIG.S.4-5
(3,232), M4.S.5 (2,486), V5.M6.AUX.2 (2,140), V1.S.4 (507) and GCUT.AUX.1
(483). Which of these a stock block also shows, and where they lie, was
not read; that is the first work of the next DRC round.
