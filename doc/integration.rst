Bembridge-FIN integration notes
===============================

Bembridge-FIN is delivered as one hard block, ``fabric_ingress``, in ASAP7.
It holds eight hardened copies of ``link_slice`` in two rows of four on an
east-west spine. It has one clock (``clk``, 1.0625 GHz in ``func`` and
100 MHz in ``shift``), one asynchronous reset (``rst_n``) and one supply
pair (``VDD``, ``VSS``). The ports and registers are specified in the
interface document, and the design is explained in the specification. Here
we collect what the chip team needs to place, power, clock, reset and test
the block.

No level is signed off yet. The slice has one routed database
(``slice-route-2``, RTL 13226b6) and a first sign-off run of it
(``slice-signoff-1``), whose extracted timing misses setup by 261 ps and
hold by 127 ps because its routed clock tree is far more skewed than the
tree stage estimated. The slice of main's RTL has been built to global
route since (``slice-place-10``, ``slice-cts-7``, ``slice-grt-9``), and its
decision unit has changed once more for the A1 stepping (RTL 8860673,
design review row 41), with the same behaviour at every port. Clock and
timing figures below that come from placement or global-route parasitics
or from the SRAMs' typical-only views are estimates and are marked so. The
top's figures come from its placement and tree (``top-place-6``,
``top-cts-7``, ``top-grt-6``). The top's func constraints leave the scan
paths to the shift mode for setup (design review row 43), which the chip's
own func constraints should do as well, since the scan flops' Liberty
times ``SI`` whatever ``scan_en`` is.

Outline
-------

The top is built on M1 to M7. Its sizes follow the slice's outline. Across
the die there is a west column of 40.176 um for the pipe inputs, the
configuration unit and the test ports, then four slices with plain
channels of 10.368 um between them, and an east strip of 10.368 um for the
first pass-through stage. Up the die there are two slices around a spine of
120.96 um, with a strip of 8.64 um at the north and south edges for the
adapter port buffers.

.. list-table:: Top outline (from the floorplan settings at RTL freeze)
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 686.448 x 743.04 um (510,058.3 um2)
   * - core
     - 686.448 x 742.5 um, from y = 0.27 um
   * - metal
     - M1 to M7, signal routing on M2 to M7
   * - spine
     - y = 311.04 to 432.0 um, the full width of the die
   * - channels between slices
     - 10.368 um, plain (soft blockage, repeaters only)

The slices are placed at fixed points. The lower left corners below are in
um from the die's lower left corner. The south row is mirrored about the x
axis, so every slice's inner edge faces the spine and its outer edge, with
the adapter pins, faces the die edge.

.. list-table:: Slice instances
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
     - Inner edge
   * - ``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``
     - x = 40.176, 201.744, 363.312, 524.88, y = 432.0
     - R0
     - south
   * - ``u_slice4``, ``u_slice5``, ``u_slice6``, ``u_slice7``
     - x = 40.176, 201.744, 363.312, 524.88, y = 8.64
     - MX
     - north

Top pins
~~~~~~~~

Pins on the west and east edges are on M4, and pins on the north and south
edges are on M5. Each pin is 0.192 um deep and 0.024 um wide. The table gives each group's span
along its edge in um from the south edge. The middle of the die is at
y = 371.52 um, so the groups around the middle sit level with the spine.

.. list-table:: Pins on the west and east edges
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um)
   * - west
     - pipes 0 and 1 (``pipe_*`` bits of those pipes, with ``pipe_config``)
     - 161.52 to 306.52
   * - west
     - ``scan_in[3:0]``, ``scan_out[3:0]`` (the top's own chains)
     - 307.52 to 310.52
   * - west
     - ``scan_in[27:20]``, ``scan_out[27:20]`` (slices 4 and 5)
     - 311.52 to 315.52
   * - west
     - ``pass_out_valid``, ``pass_out_control``, ``pass_out_data``
     - 317.52 to 425.52
   * - west
     - ``scan_in[11:4]``, ``scan_out[11:4]`` (slices 0 and 1)
     - 427.52 to 431.52
   * - west
     - ``rst_n``, ``scan_en``, ``test_mode``
     - 432.52 to 435.02
   * - west
     - ``clk``
     - 435.02 to 436.02
   * - west
     - pipes 2 and 3
     - 437.52 to 582.52
   * - west
     - ``status_valid``, ``status_data``
     - 585.52 to 612.52
   * - east
     - ``scan_in[35:28]``, ``scan_out[35:28]`` (slices 6 and 7)
     - 311.52 to 315.52
   * - east
     - ``pass_in_valid``, ``pass_in_control``, ``pass_in_data``
     - 316.52 to 426.52
   * - east
     - ``scan_in[19:12]``, ``scan_out[19:12]`` (slices 2 and 3)
     - 427.52 to 431.52

Each pipe's pins are kept together, with its control next to its data. The
``adapter_*`` pins of slices 0 to 3 are on the north edge and those of
slices 4 to 7 on the south edge. Each one stands straight out from the
slice pin that it connects to, at the same x, so the chip sees the slice's
own pin order (below) repeated at the die edge for every link. For example,
``adapter_data[128]`` to ``adapter_data[255]`` of link 0 lie on the north
edge from x = 121.8 to 189.4 um.

The pass-through is fixed at both edges because its 510 ps input budget is
tight. Stage 1 takes ``pass_in_valid`` straight to a clock gate, and its
valid flop is fixed in the row of that pin by the east edge. The source of
``pass_in_*`` must therefore sit close to the east edge, level with the
spine.

The slice as a hardened block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice is 151.2 x 302.4 um (1:2) on M1 to M6. Its core is one row
(0.27 um) inside the die at the bottom and top. It holds the nine SRAMs of
its link (eight ``fakeram_256x128`` and one ``fakeram7_256x32``). Its
abstract view obstructs every layer up to M6 over the whole outline, so the
top routes over a slice on M7 alone. The height is a multiple of 8.64 um
and the width a multiple of 0.432 um, so a mirrored copy stays on the
top's tracks.

All slice pins are on M5. The spans below are in um from the slice's west
edge, as drawn (inner edge south).

.. list-table:: Slice pins
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um)
   * - inner (south)
     - ``cfg_valid``, ``cfg_write``, ``cfg_address``, ``cfg_wdata``,
       ``cfg_rvalid``, ``cfg_rdata``
     - 2 to 20
   * - inner
     - ``feed_data[127:0]``
     - 21 to 70.6
   * - inner
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - 70.6 to 75.1
   * - inner
     - ``clk``
     - 75.1 to 76.1
   * - inner
     - ``scan_out[3:0]``
     - 76.1 to 77.6
   * - inner
     - ``feed_valid``, ``feed_sop``, ``feed_eop``, ``feed_abort``,
       ``feed_length``, ``feed_queue``
     - 77.6 to 84.6
   * - inner
     - ``feed_data[255:128]``
     - 84.6 to 149.2
   * - outer (north)
     - ``adapter_data[127:0]``
     - 2 to 69.6
   * - outer
     - ``adapter_valid``, ``adapter_first``, ``adapter_dest``,
       ``adapter_length``
     - 69.6 to 75.1
   * - outer
     - ``adapter_credit_*``, ``adapter_xoff_*``
     - 76.1 to 81.6
   * - outer
     - ``adapter_data[255:128]``
     - 81.6 to 149.2

The top drives the slice's feed, configuration and reset inputs from door
registers under the slice and takes ``cfg_rvalid`` and ``cfg_rdata`` into
one. The clock and test ports pass to the top's pins, and the adapter ports
reach the die edge through a port buffer of the top.

Power
-----

There is one voltage domain with the nets ``VDD`` and ``VSS``. The block
has no power switch, retention or second supply.

Both levels have the same lower grid. The top adds an M7 mesh over the
whole die, and its supply pins are those M7 straps. A slice's supply pins
are its M6 straps, and the top's M7 straps drop onto them with V6 vias
wherever they cross. The top's M5 and M6 straps only fill the area where
the top has rows of its own (the west column, the spine, the channels and
the strips along the edges). Within a slice, M5 straps over each SRAM
(2.7 um pitch) take the macro's M4 supply bars up to the slice's M6
straps.

.. list-table:: Power grid (a VDD and a VSS strap per pitch, sizes in um)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch
     - Offset
     - Where
   * - M1, M2
     - rails
     - 0.018
     - 
     - 0.54
     - 0
     - along every row, both levels
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 0.3
     - standard cell area, both levels
   * - M5 over SRAMs
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - 1.0
     - over each SRAM in a slice
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - standard cell area, both levels, and the slice's supply pins
   * - M7
     - vertical
     - 0.544
     - 0.128
     - 10.8
     - 2.0
     - the whole top, and the top's supply pins

The V6 cuts between M6 and M7 are placed at a pitch of 0.34 x 0.08 um
rather than the generator's default. The default packs them 34 nm apart,
and the rule deck asks for 45 nm.

The chip grid joins the block on the top's M7 straps. M8 is the next layer
and runs across them, so chip straps on M8 connect by V7 vias at every
crossing. Layers above M7 are free for the chip over the whole block.

The specification's static IR drop limit of 2% per rail is split between
the levels, since their drops add. A slice gets 1.2% and the top 0.8%. The analysis assumes 1.5 mW for each ``fakeram_256x128`` and
0.4 mW for each ``fakeram7_256x32``, which is 99.2 mW for the 72 SRAMs. IR
drop has not been run at either level, because it needs a routed database,
and the standard cell power has not been measured yet.

Clock
-----

``clk`` enters on the west edge at y = 435.5 um, on M4. There is one clock
domain. The period is 941 ps in ``func`` and 10 ns in ``shift``, with
30 ps of setup and 8 ps of hold uncertainty in both modes.

Inside a slice the tree is built from BUFx12 LVT buffers, and the nine SRAM
clock pins hang on the register tree about 30 ps ahead of the registers
that drive them, so that the macros' 50 ps hold is met by skew. The top's
trunk along the spine drives the slice clock pins from taps on a fork of
its own and puts the top's registers later by the insertion delay in the
slice's Liberty view, so that a door register and the slice register that
it feeds see the same edge.

The insertion delay to expect from the ``clk`` pin is about 0.87 ns at SS
and 0.58 ns at FF to the top's registers, and about 0.39 ns at SS and
0.26 ns at FF to the slice clock pins. These figures come from the latest
trees and are taken before routing.

.. list-table:: Clock insertion delay, before routing (placement parasitics, estimates)
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
     - Run
   * - top registers (9,369 clock pins), mean
     - 870.4
     - 575.7
     - ``top-cts-3``
   * - top registers, earliest to latest
     - 837.2 to 891.2
     - 556.3 to 590.0
     - ``top-cts-3``
   * - top register skew
     - 54.1
     - 33.6
     - ``top-cts-3``
   * - slice clock pins, from the top's ``clk``
     - 390.3 to 391.6
     - 254.8 to 255.9
     - ``top-cts-3``
   * - slice registers (19,134 clock pins), from the slice's ``clk``, mean
     - 448.8
     - 277.6
     - ``slice-cts-2``
   * - slice registers, earliest to latest
     - 384.2 to 501.1
     - 239.8 to 314.2
     - ``slice-cts-2``
   * - slice register skew
     - 116.9
     - 74.4
     - ``slice-cts-2``
   * - slice clock pin insertion in the slice's Liberty view (rising edge)
     - 370.7 to 549.0
     - 266.0 to 399.7
     - views of the ``slice-cts-2`` database, read in ``top-cts-3``
   * - slice registers, from the top's ``clk``
     - about 761 to 941
     - about 521 to 656
     - ``top-cts-3`` with ``slice-cts-2``

Routed figures are not yet measured, because no routed database exists at
either level.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. It passes a
two-stage synchronizer (``u_reset_synchronizer``) in the west column. Both
stages are plain flops, and the first samples ``rst_n`` as data, so the
reset is asserted as well as released synchronously. A pipelined
synchronous reset then goes to the top's registers and along the spine to
a reset register at each slice's door. Every flop is a scan flop, and the
synchronizer's first stage never ends a scan chain.

The minimum reset is ``rst_n`` low at three consecutive rising edges of
``clk``. The first sample can be lost to metastability, and the two
remaining low samples are enough to clear every pipeline stage, skid buffer
and handshake. Reset does not clear the SRAMs.

.. list-table:: Reset at the ports (edges of ``clk``)
   :header-rows: 1

   * - Event
     - Edge
   * - first edge that samples ``rst_n`` low
     - R0
   * - ``pipe_ready`` low
     - from R3
   * - ``status_valid``, ``pass_out_valid`` low
     - from R4
   * - ``adapter_valid`` low
     - from R6
   * - first edge that samples ``rst_n`` high
     - E0
   * - first pipe transfer, ``pass_in_*`` taken
     - E4
   * - first ``adapter_credit_*`` and ``adapter_xoff_*`` taken
     - E5 (earlier ones are lost, not delayed)

The fabric adapter must therefore send its first credit return and xoff at
E5 or later. The interface document (Reset) gives the full rules.

In ``func`` the SDC gives ``rst_n`` an input delay of 376 ps against the
clock and a maximum delay of 941 ps from the pin, and no hold check, because
the synchronizer resolves any sampling time. Inside the top, each slice's
``rst_n`` comes from its door register and is timed as a synchronous input
with 150 ps outside the slice.

Port timing budgets
-------------------

All budgets are at SS, 0.63 V, 100 C with 5% OCV (10% on the SRAM cells,
whose views are typical only). Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The input and output
delays are counted from the clock arrival at the block's register nearest
the mean insertion, so the chip's launching and capturing registers must
be balanced to that mean (about 1.09 ns at SS, see Clock). The last column
is what is left inside the block after the delay outside and the setup
uncertainty.

.. list-table:: ``fabric_ingress``, ``func`` (period 941 ps)
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
     - Left inside (ps)
   * - processor pipes
     - ``pipe_valid``, ``pipe_sop``, ``pipe_eop``, ``pipe_data``,
       ``pipe_length``, ``pipe_link``, ``pipe_queue``, ``pipe_config``,
       ``pipe_ready``
     - 425 / 0
     - 425 / 0
     - 486
   * - status stream
     - ``status_valid``, ``status_data``
     - 
     - 425 / 0
     - 486
   * - fabric adapter, cells
     - ``adapter_valid``, ``adapter_first``, ``adapter_data``,
       ``adapter_dest``, ``adapter_length``
     - 
     - 375 / 0
     - 536
   * - fabric adapter, credits and backpressure
     - ``adapter_credit_*``, ``adapter_xoff_*``
     - 375 / 0
     - 
     - 536
   * - pass-through
     - ``pass_in_*``, ``pass_out_*``
     - 510 / 0
     - 470 / 0
     - 401 in, 441 out
   * - test
     - ``scan_in``, ``scan_out`` (``scan_en`` and ``test_mode`` held at 0)
     - 376 / 0
     - 376 / 0
     - 535
   * - reset
     - ``rst_n``
     - 376 / 0, at most 941 from the pin, no hold check
     - 
     - 

.. list-table:: ``fabric_ingress``, ``shift`` (period 10,000 ps)
   :header-rows: 1

   * - Ports
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
     - Other
   * - every port except ``clk``
     - 4,000 / 0
     - 4,000 / 0
     - ``scan_en`` held at 1, ``rst_n`` at most 10,000 from the pin with no
       hold check

The slice's budgets are derived from the top's. Its inner-edge ports face
a register of the top across a short wire, so each side gets 150 ps. Its
adapter ports reach the die edge through the top's port buffer and wire,
which take 25 ps of the top's 375 ps, so the slice sees 400 ps outside.

.. list-table:: ``link_slice``, ``func`` (period 941 ps)
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
   * - feed, configuration, reset
     - ``feed_*``, ``cfg_valid``, ``cfg_write``, ``cfg_address``,
       ``cfg_wdata``, ``rst_n``, ``cfg_rvalid``, ``cfg_rdata``
     - 150 / 0
     - 150 / 0
   * - adapter
     - ``adapter_*``
     - 400 / 0
     - 400 / 0
   * - test
     - ``scan_in``, ``scan_out`` (``scan_en`` and ``test_mode`` held at 0)
     - 376 / 0
     - 376 / 0

In ``shift`` every slice port has 4,000 ps outside, as in the top.

The SDC files source the sign-off tool's ``sdc.tcl`` for
``at_mean_arrival``, which picks the register nearest the mean clock
arrival as the reference pin once the tree is built, and gives a plain
``-clock clk`` before it. A chip-level tool without that file must set the
reference itself.

The port slack and the skew at the port registers are not yet measured on
a routed database. Before routing, the top closed setup in ``func`` with
+0.4 ps and no failing endpoint (``top-place-4``, ideal clocks, slice views
of a placed slice). After the top's tree it had -168.9 ps at the doors'
``cfg_wdata`` registers and -176.3 ps of hold at FF (``top-cts-1``). The
-623.6 ps that the same run gave on ``rst_n`` came from an earlier form of
the reset bound, which ignored clock latency. The SDC has been corrected
since, and no run has measured it yet.

Scan and test
-------------

The block has full scan with 36 chains. Every flop is an ``SDFH`` scan
flop, and the chains are stitched by the layout flow after global
placement. A chain links each flop's ``QN`` to the next flop's ``SI``, so
the data inverts at every flop. The chain order is in the netlist's ``SI``
connections. Each chain's last flop reaches its ``scan_out`` port through a
buffer, as every other output does.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - ``scan_in`` / ``scan_out`` bits
     - Length
     - Ports
   * - the top's own, 4
     - 0 to 3
     - not given in the run records
     - west edge, at the spine's south corner
   * - slice s (s = 0 to 7), 4 each
     - 4s+4 to 4s+7
     - 4,630 flops each (``slice-place-7``)
     - west edge for slices 0, 1, 4 and 5, east edge for slices 2, 3, 6 and 7

The test ports are used as follows:

* ``test_mode`` at 1 opens every clock gate (it drives the ICG cells' test
  enable). It must be 1 while shifting, because the gated registers would
  otherwise miss shift clocks.
* ``scan_en`` at 1 shifts every chain, and at 0 the flops take their
  functional inputs (capture).
* Shift runs at up to 100 MHz, which is the ``shift`` mode.
* Both ports are 0 in functional use.

No separate capture mode is constrained. The sign-off configuration counts
capture as part of ``func``, which holds ``test_mode`` at 0, so a capture
with ``test_mode`` at 1 is not timed on its own.

The scan shift simulation holds ``rst_n`` low and ``scan_en`` and
``test_mode`` high, and on the placed slice of ``slice-place-7`` all four
chains of 4,630 flops shift (``make scan-sim``). At the top it simulates
the top's netlist with every slice as the netlist of a slice database
(``make scan-sim-top``), so each slice chain is shifted from the top's
``scan_in`` port through the slice to the top's ``scan_out`` port. After
the top's global placement, with the slice of main, the top's own four
chains of 2,266 and 2,267 flops and the 32 slice chains of 4,796 and 4,797
flops all shift (``top-scan-1``). The top after its tree and the routed
top have not been simulated.

.. list-table:: Chains at the top's ports
   :header-rows: 1

   * - Top chain
     - Path
   * - 0 to 3
     - the top's own flops
   * - 4 + 4k + j (k from 0 to 7, j from 0 to 3)
     - chain j of slice k

The spare cells contain scan flops too (640 per slice in 320 groups in
``slice-place-10``, 608 with the loop groups of the present flow, and 306
in the top in 153 groups). They are ``SDFHx1`` cells (``SDFHx2`` in a loop
group) on ``clk`` with every input tied low and their outputs open, and
they join no chain. The slice of ``slice-place-10`` therefore has 19,610
flops, of which 18,970 are in its chains. ATPG must treat the spare flops
as non-scan.

A0 and A1
---------

A1 is a metal-only stepping of A0. It changes two files of the slice RTL
and nothing in the top, adds no port and moves no pin, and the port budgets
are the same. Both steppings ship. No register tells them apart (``ID``
reads the same), so software can only see the difference through the
behaviour below. In the table, Q is the destination's queued bytes and C
the link credit in beats.

.. list-table:: A0 and A1 at the ports and registers
   :header-rows: 1

   * - Item
     - A0
     - A1
   * - cell length (``adapter_length`` + 1 beats)
     - ``min(cap, C)`` with ``cap = max(1, min(8, floor(Q / 32), P))``, P as in the interface
     - the same with ``ceil(Q / 32)``
   * - padding in a cell
     - only in a one-beat cell, when fewer than 32 bytes are queued
     - also 1 to 31 bytes at the end of the last beat of a 2 to 8 beat cell
   * - ``STATUS`` (slice address 0x02) bit 8
     - reads 0
     - sticky credit overflow flag, cleared by reset
   * - write of ``STATUS``
     - no effect
     - bit 8 high clears the flag, the other bits are ignored
   * - ``CREDIT_OVERFLOWS``
     - counts every overflow
     - unchanged
   * - scan
     - 4 chains of 4,630 flops per slice
     - the same chains, and the flag's flop is outside every chain

Take Q = 100 bytes and a credit of 8 beats. A0 sends a 3-beat cell, and
later a one-beat cell with the last 4 bytes and 28 bytes of padding. A1
sends one 4-beat cell whose last beat holds the 4 bytes and the padding.
With a credit of 3 both send 3 beats. When a packet of that queue completes
at the edge of the charge, the rounded A1 cell carries the packet's first
bytes in place of the padding. The interface document (Cell stream) gives
the receiver's rule for both steppings.

The flag is set by every credit return that takes the link credit above
``CREDIT_MAX`` and cleared by a configuration write to ``STATUS`` with bit 8
high. The write takes effect three edges before ``status_valid`` is
sampled with its answer. An overflow at the edge of the clearing write
leaves the flag set, so no overflow is lost.

The flag is held in one of the A0 spare flops, a scan flop on its own
clock leaf of ``clk``. At A1 it is in no scan chain, because its ``SE``
and ``SI`` stay on the spare group's tie cell, and restitching a chain in
metal would move every later flop of that chain. The bit can be neither
loaded nor observed through the chains, and ATPG must model the flop as
non-scan. A1 therefore gives up the stuck-at faults of that flop, of the 9
gates that load it and of the read gate that takes its output, about 70
faults against the slice's 156,000 cells, which is well under 0.1% of the
fault list. The other gates of the ECO (the length rule's 153 and three
read gates of the flag) sit between scan flops and are tested like the A0
logic. A tester checks the flag functionally only: an
overflowing credit return, then a read of ``STATUS``. The six spare flops
that held Q' a cycle ahead at A1 on the older slice (``slice-eco-a1-3``)
were non-scan in the same way. With the cap in a register of A0 (design
review row 41) A1 should need no such flops, which the ECO script on the
rebuilt slice has yet to show.

Hand-off views
--------------

Every view is built by make from the checkout into ``build/``. No view of
a routed database exists yet at either level, because neither detailed
route has finished. The A0 paths are given below. The A1 slice uses the
variant folder ``a1`` in place of ``base``. ``make handoff`` gathers the
views of A0 and A1 at both levels in ``build/handoff/REVISION/LEVEL`` from
these final results and runs the layer XOR of both levels on them (README,
Hand-off). Each level's folder holds a ``MANIFEST`` with the commit of the
checkout that wrote it (marked when the checkout had local changes), the
SHA-256 of the database, GDS and SPEF that the views came from, and the
SHA-256 of every view, so a view can be traced to its run. So far it has
run only on stand-in databases of a few cells.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Where it comes from
     - State at the latest records
   * - GDS
     - ``link_slice``
     - ``make slice-final``, the platform's KLayout merge, with the SRAMs
       as empty cells because the kit has no layout for them
       (``build/flow/link_slice/results/asap7/link_slice/base/6_final.gds``)
     - not written, ``slice-route-1`` stopped in detailed route
   * - GDS
     - ``fabric_ingress``
     - ``make top-final``, with the slice GDS as the layout of the eight
       blocks (``.../fabric_ingress/base/6_final.gds``)
     - not written, ``top-route-1`` did not finish
   * - LEF
     - ``link_slice``
     - ``make slice-views``, abstract with every layer of the slice
       obstructed (``build/flow/link_slice/views/link_slice.lef``)
     - written only from unrouted databases, latest from the
       ``slice-cts-2`` database for ``top-cts-1``
   * - Liberty, slow, typical and fast
     - ``link_slice``
     - ``make slice-views``, one corner per session, from the routed
       database and its SPEF (``views/link_slice_slow.lib``,
       ``_typical.lib``, ``_fast.lib``)
     - latest from the ``slice-cts-2`` database with placement parasitics,
       an estimate
   * - LEF and Liberty, slow and fast
     - ``fabric_ingress``
     - ``make handoff``, one corner per session, with the slice view of the
       same revision and corner
     - not written
   * - netlist
     - both
     - the flow's final stage, ``6_final.v`` beside the GDS, and
       ``make handoff`` from the final database without fillers and tap
       cells
     - not written
   * - SPEF
     - both
     - the flow's final stage, from the platform's extraction rules, one
       file serving both corners (``6_final.spef``)
     - not written
   * - SDC, ``func`` and ``shift``
     - both
     - ``constraints/fabric_ingress.func.sdc``,
       ``constraints/fabric_ingress.shift.sdc``,
       ``constraints/link_slice.func.sdc``,
       ``constraints/link_slice.shift.sdc``
     - in place. The ``6_final.sdc`` that the flow writes is the ``func``
       mode alone
   * - A1 netlist and GDS
     - ``link_slice``
     - ``make slice-a1`` on the routed A0 database
       (``.../link_slice/a1/6_final.gds``), or ``make slice-a1-eco`` for
       the netlist alone (``build/eco/a1_slice/a1.v``)
     - made on the routed A0 database of ``slice-route-2`` with 230 spare
       cells. The touched nets are routed alone in batches on scratch
       windows (``make slice-a1-route``, 7.8 GB), with no open net but
       1,121 router violations left, where LVS finds 103 shorts
       (``slice-eco-a1-3``)
   * - A0 to A1 layer comparison
     - both
     - ``make eco-xor-link_slice`` and ``make eco-xor-fabric_ingress``, an
       XOR of every layer below M1 (specification, A1 stepping, Layer XOR),
       and for the slice also the A1 sign-off configuration's frozen check,
       which allows changes on V1 to M6 alone
     - slice: pass, 34 layers below M1 equal between the A0 GDS of
       ``slice-route-2`` and the A1 GDS (``slice-eco-a1-2``). Top: not run,
       no A1 top GDS yet. The test cases pass (``make eco-xor-test``)

The SRAM timing views are typical only, so every figure that rests on them
is an estimate, even on a routed database.

Open items
----------

Nothing is signed off at either level. No full ``signoff run``, static IR
drop, DRC or LVS has run yet, and no routed database existed at the time of
the latest records. The rows below are the open items of the pending list
and of the project's status, each with its latest figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - routing and GDS
     - Global route without overflow at both levels. The slice's detailed
       route stopped at 90% of its second pass with 15,467 violations
       (43 GB). The top had 5,386 violations after its second pass. No
       GDS, SPEF or extracted timing exists.
     - ``slice-route-1``, ``top-route-1``
   * - slice clock tree
     - Skew 117 ps at SS and 74 ps at FF. SRAM clocks 14 to 55 ps early at
       FF and 25 to 102 ps at SS against 30 ps. 13,227 hold buffers, most
       on scan hops. Setup -43.2 ps at the write buffers' entry clock gate
       enables.
     - ``slice-cts-2`` (estimate)
   * - top clock tree
     - Trunk along the spine. Skew 54 ps at SS and 34 ps at FF among the
       top's registers. Setup +2.5 ps in ``func`` after repair. Hold
       -53 ps at FF on 730 endpoints, all on paths from input ports,
       after 9,959 hold buffers.
     - ``top-cts-3`` (estimate)
   * - decision loop margin
     - The plan keeps 100 ps of setup slack on the length and credit loop
       for the A1 rule. After repair the loop's paths are within a few ps
       of zero, and no fence holds its cells.
     - ``slice-place-7`` (estimate)
   * - slice size
     - 132,446 synthesized cells, 138,463 placed with 4,605 spare cells and
       19,134 flops, against the customer's estimate of 23,000, with
       ``QUEUES`` at its minimum of 48
     - ``slice-place-7``
   * - slice utilization
     - 54.2% with spares against about 52%, inside the floorplan check's
       band of 48% to 56%
     - ``slice-place-7``
   * - idle link cycle after a one-beat cell
     - One idle link cycle with credit 15 and bytes queued when a long cell
       follows a one-beat cell of the same queue within three cells of a
       page crossing. The third page per queue is in the RTL, and no bench
       run or layout covers it yet.
     - design review, row 20
   * - constant slice outputs
     - Bits 31:18 of each slice's ``cfg_rdata`` are constant, so the
       slice's Liberty view has no arc for them and 112 door registers read
       as unconstrained in the top's early check. The current top RTL takes
       bits 17:0 alone and has not been placed yet.
     - early check with the views of ``slice-cts-2``
   * - bench time
     - 12 runs in 42.3 s against the 40 s of the specification, and up
       to 48 s on a loaded machine
     - ``make -f tb/tb.mk bench`` at f9facf8 and eb90588
   * - mutants
     - 26 of 30 and 14 of 20 against bars of 85% and 70%. Four survivors
       of the first draw (2, 26, 27, 29) and six of the control draw
       remain (design review rows 69 and 71).
     - ``signoff --only mutants`` at eb90588 and 2ab63ef
   * - spare flops outside scan
     - 614 spare flops per slice and 306 in the top join no chain, so the
       A1 overflow flag is not scanned
     - ``slice-place-7``, ``top-place-4``
   * - A1 stepping
     - 230 spare cells (223 gates, 7 flops, of which the six flops of Q'
       and the flag are in no scan chain). The netlist matches the A1 RTL
       in random simulation over six seeds. Routed on the older slice with
       no open net but 103 shorts, and loop slack -413.4 ps at SS into the
       credit register and -671.3 ps out of it against -47.0 and -23.8 ps
       at A0 (``slice-eco-a1-3``). The equivalence check left most
       registers unproved on that database, because 21 unnamed flops were
       numbered differently in the A1 synthesis; synthesis now names them
       (``slice-names-1``), which needs the rebuilt A0. The script takes the slot
       count from the netlist and has not run on an A0 with the third
       page.
     - ``slice-eco-a1-2``
   * - CI time
     - 20 minutes for a clean clone beside a routing run (13 of 13
       passed), 15 minutes with little else on the machine
     - CI of c56a986 and 80b992c

Besides these, some hand-off pieces have no make target yet. They are the
top's LEF and Liberty, the A0 to A1 layer XOR, and a scan chain description
apart from the netlist. The scan shift simulation has run on the top after
its global placement only (``top-scan-1``).
