slice-cts-1: clock tree trials on slice-place-4 and slice-place-6
=================================================================

The placed database of ``slice-place-4`` (RTL 871c08d, flow of 0df80f4)
was taken through the new back-end stages at four threads. The tree is
built from BUFx12 LVT buffers, with clock wires estimated on M5. The nine
SRAM clock pins are taken off ``clk`` before the tree and hung on the
ungated register tree after it, each on the net that clocks it 30 ps
(at FF) before the mean of the registers that drive its inputs. Hold was
repaired after the tree with a 10 ps margin. Setup repair was left out by
the flow's endpoint rule (9,163 failing endpoints), as was repair at
global route.

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 7594
   [INFO CTS-0100]  Leaf buffers 629
   [INFO CTS-0101]  Average sink wire length 214.09 um
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO CTS-0036]  inserted 19 delay buffers
   [WARNING FLW-0907] 9163 endpoints fail setup, above 1000: hold repair only.
   [INFO RSZ-0046] Found 9015 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15738 hold buffers.

Clock tree over the 18,521 registers (SRAMs left out), arrivals midway
between early and late, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion (ps)
     - Min (ps)
     - Max (ps)
     - Skew (ps)
   * - SS
     - 442.8
     - 382.1
     - 501.7
     - 119.6
   * - FF
     - 273.6
     - 239.1
     - 315.8
     - 76.7

The tree has 3,939 clock buffers, dummy loads and delay buffers included.

SRAM clock pins against the mean arrival of the registers that drive
their inputs (advance = register mean minus pin arrival):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Tree net
     - Registers
     - Advance at SS (ps)
     - Advance at FF (ps)
   * - ``u_bank0.u_high``
     - ``clknet_4_1_0_clk_regs``
     - 1,304
     - 55.1
     - 34.0
   * - ``u_bank0.u_low``
     - ``clknet_4_2_0_clk_regs``
     - 1,312
     - 48.3
     - 24.6
   * - ``u_bank1.u_high``
     - ``clknet_4_10_0_clk_regs``
     - 1,304
     - 37.8
     - 9.4
   * - ``u_bank1.u_low``
     - ``clknet_6_38_0_clk_regs``
     - 1,312
     - 17.5
     - 6.9
   * - ``u_bank2.u_high``
     - ``clknet_4_4_0_clk_regs``
     - 1,304
     - 66.8
     - 36.3
   * - ``u_bank2.u_low``
     - ``delaynet_7_clk``
     - 1,312
     - 84.6
     - 30.6
   * - ``u_bank3.u_high``
     - ``clknet_4_13_0_clk_regs``
     - 1,304
     - 60.9
     - 36.2
   * - ``u_bank3.u_low``
     - ``clknet_4_12_0_clk_regs``
     - 1,312
     - 62.8
     - 38.4
   * - ``u_link_ram.u_ram``
     - ``clknet_4_15_0_clk_regs``
     - 192
     - 54.8
     - 28.9

Seven of the nine SRAMs come within 9 ps of the 30 ps advance at FF. The two
in bank 1 get 9.4 and 6.9 ps: in three rounds no tree net within 60 um of
their pins came closer. A
buffer of their own on a net one level up could close that gap. The
advance at SS is 1.5 to 2.8 times that at FF, which the address and write
data paths pay in setup.

.. list-table::
   :header-rows: 1

   * - Figure (func, SS setup, FF hold)
     - Placed (slice-place-4)
     - After the tree and hold repair
     - After routing
   * - setup WNS (ps)
     - -171
     - -290.9
     - not reached
   * - setup TNS (ns)
     - -117
     - -467.3
     - not reached
   * - failing setup endpoints
     - 4,046
     - 9,096
     - not reached
   * - hold WNS at FF (ps)
     - -9.2 (ideal clock)
     - -28.1 (func and shift)
     - not reached
   * - hold WNS at SS (ps)
     - 
     - -10.4
     - not reached
   * - hold buffers
     - 0
     - 15,738
     - 15,738
   * - global route overflow
     - 
     - 0
     - 
   * - DRC violations
     - 
     - 
     - not reached (26,031 at 90% of the first iteration)

Most of the hold buffers are on scan shift paths. Of the 9,179 buffer
strings that repair inserted, those ending only at SI pins hold 13,044
buffers, those ending at D pins or logic 1,882, and mixed ones 812. None
ends at an SRAM pin. A shift path is a QN-to-SI wire with no logic, so it
fails hold wherever its capture flop is clocked later than its launch flop
by more than the clock-to-output time less the SI hold time, the 8 ps
uncertainty and the 10 ps margin, and the tree's skew is 77 ps at FF. The
chains were stitched by location after global placement, before there was
a tree. The fix is to stitch them again after the tree, so that each chain
runs from late to early arrivals or stays within a leaf, and to tighten the
tree itself. ``clk_regs`` got 585 dummy loads, its sinks average 214 um of
wire from the root, and on one traced path a level-6 buffer drives 15 leaf
buffers and that stage alone takes 64 ps at FF.

Setup lost 120 ps to the tree. The worst endpoints are the enables of the
write buffers' entry clock gates: the gate of
``g_buffer[3].u_write_buffer.g_entry[7]`` is clocked at 230 ps at SS, about
210 ps before the mean register, so the path from
``u_admission.write_first`` has that much less time (slack -290.9 ps). The
write buffer entry lines follow at -227 ps, as at placement. Both need RTL
work, and the gates' enables need their own budget against the early
gate clock.

Global routing needed 11 extra iterations to clear its overflow (30
one-track overflows after five, 2 after ten), all in the middle channels (x = 59 to 92 um, y = 147 to 216 um),
where the bank pins face each other. It finished with no overflow and
1,394,818 um of wire; M3 is the fullest layer at 67%. Antenna checks found
no violations at global route; ASAP7 has no antenna diode cell.

Detailed routing ran pin access again (24 minutes) and started its first
iteration at 14:55. At 90% of that iteration, about 80 minutes in, it
counted 26,031 violations, not unusual for a first pass, and took 39 GB. That
is most of this 47 GB machine, so the router's own OOM score was raised and
a guard stops it if free memory falls under 2 GB. Routing the slice needs
a larger or emptier machine, or a smaller netlist: the 15,738 hold buffers
add 10% to the nets.

Not checked in this run: setup repair after the tree, repair at global
route, sign-off (``signoff run``), DRC by the kit's deck, LVS, IR drop,
clock slew against the 60 ps limit.

Second trial, on the repaired placement
---------------------------------------

The same tree scripts ran on the ``slice-place-6`` database (setup
repaired to -1.1 ps, spares in), whose spare flops first stopped the tree
builder (ODB-0370 on a dont_touch flop, fixed in 13226b6 and released by
hand for this trial). The tree came out the same: 4,056 clock buffers,
skew 120.5 ps at SS and 82.5 ps at FF, SRAM advance at FF from -11.6 ps
(``u_bank1.u_low``) to 46 ps. Hold repair inserted 15,945 buffers in 13
minutes, and setup after the tree is -227 ps (TNS -157 ns, 5,644 failing
endpoints, hold -26 ps at FF). So the loss is the tree's, not the
placement's:

.. code-block:: text

   g_buffer[3].u_write_buffer.g_entry[7].u_entry_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1080.74 1307.98 -227.25 (VIOLATED)
   g_buffer[3].u_write_buffer.g_entry[5].u_entry_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1089.94 1300.44 -210.50 (VIOLATED)
   u_bank0.u_high/wd_in[83] (fakeram_256x128) 1197.67 1323.32 -125.66 (VIOLATED)

A trial before hold repair
--------------------------

A scratch session on the ``slice-place-6`` database tried the first two of
those fixes before any repair: each entry clock gate cloned once for every
32 registers that lie together and placed among them (44 gates became
360), the SRAM pins chosen on the worse of their SS and FF misses, and the
chains stitched again after the tree in 6 ps bins of FF arrival. Skew fell
to 106.5 ps at SS and 70.6 ps at FF, the worst gate clock came 98 ps
(median 78) ahead of its registers instead of about 210, and the SRAM
advance at FF fell between 8.9 and 22.8 ps (16.8 to 48.2 at SS). But setup
before repair was -400 ps (TNS -215 ns), worst at the clones' own enable
and ``test_mode`` pins, which reached eight clones each without a buffer,
and hold before repair was -44 ps at FF and -61 ps at SS. The full stage
with repair did not finish, so these scripts are not in the
flow.

Next
----

Three things decide the next tree run. The clock gates of the write
buffer entries sit near the root and see their clock about 210 ps before
their registers, so their enables need either gates placed and clocked
with their registers or an enable one cycle earlier. The skew of 77 to 83
ps at FF puts most of the hold buffers on scan shift paths, so the chains
should be stitched again after the tree and the tree built tighter. The
SRAM advance at SS is up to three times the 30 ps asked for at FF, which
the write data pins pay. Detailed routing of the first trial ended in its
first pass (at 90%, 26,031 violations, 38 GB) without a result, so no DRC
count, routed timing, GDS or ``signoff run`` comes from these trials.
