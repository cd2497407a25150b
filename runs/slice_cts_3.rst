slice-cts-3: clone gates, skew trim, SRAM taps and scan order by clock leaf
===========================================================================

The placed database of ``slice-place-7`` (the one that ``slice-cts-2``
took) went through ``make slice-cts SLICE_TAKE_PLACE=1`` at four threads
with the stage reworked in four places:

- Each clock gate is cloned once for every 32 registers that lie together,
  and each clone is placed among its registers (44 gates became 360).
- After the tree, every leaf that starts more than 55 ps before the
  slice's latest register at SS gets a delay buffer ahead of it, ahead of
  the clone for a gated leaf.
- Each SRAM clock pin gets a buffer of its own, and that buffer is tapped
  from the tree net whose advance lies deepest inside 20 to 50 ps at both
  SS and FF.
- The scan chains are stitched again after the tree, leaf by leaf in
  falling order of clock arrival at FF (bins of 6 ps), each chain keeping
  its flops and ports. Hold repair follows.

Repair also holds every path among the decision unit's registers to
841 ps (one period less a 100 ps margin) and takes that limit off again
before the database and its SDC are written.

.. code-block:: text

   [INFO FLW-0928] 44 clock gates cloned into 360 beside their registers, with 90 enable and test enable buffers.
   [INFO FLW-0938] Tree as built: skew 77.4 ps at SS, 49.4 ps at FF.
   [INFO FLW-0931] Skew trim round 1: 122 buffers, step up to 15.8 ps, skew 61.9 ps at SS, 41.3 ps at FF.
   [INFO FLW-0931] Skew trim round 2: 19 buffers, step up to 15.8 ps, skew 55.0 ps at SS, 41.3 ps at FF.
   [INFO FLW-0924] clock tree slow          19134      416.8      396.3      452.6       56.3
   [INFO FLW-0924] clock tree fast          19134      257.6      238.9      282.5       43.6
   [INFO FLW-0932] Scan hops after the restitch: 122 of 18516 fail hold at FF by -16.8 ps at worst (scan_en at 1).
   [INFO FLW-0933] Before repair: setup_wns_slow_ps        -369.5
   [INFO FLW-0933] Before repair: setup_failing            8311
   [INFO FLW-0934] Loop of 66 registers, slack -65.2 ps at SS, held to 841 ps during repair.
   [WARNING FLW-0920] 8314 endpoints fail setup, above 8000: hold repair only.
   [INFO RSZ-0046] Found 729 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1390 hold buffers.
   Took 115 seconds: repair_timing -setup_margin 10 -hold_margin 5 -repair_tns 10 -hold -verbose
   [INFO FLW-0935] Loop slack after repair: -61.2 ps at SS (margin 100 ps).
   Elapsed time: 23:01.81[h:]min:sec. CPU time: user 2162.46 sys 574.34 (198%). Peak memory: 3322692KB.

The scan order did what it was for. Before the restitch nearly every
endpoint that hold repair worked on in ``slice-cts-2`` was an SI pin. After
it, 122 of the 18,516 shift hops fail hold at FF before repair, and repair
found 729 failing endpoints in all (5 ps margin included) against 6,614,
and inserted 1,390 hold buffers against 13,227. The shift simulation
passes on all four chains, both on the restitched database before repair
and on the final one.

The tree builder's own skew fell from 117 to 77 ps at SS once the gates
were cloned, since every gated branch is now a single leaf. The trim then
took 141 buffers in two rounds to bring it to 56 ps at SS and 44 ps at FF,
with the mean insertion down from 449 to 417 ps at SS. All nine SRAMs are
clocked early at both corners, eight of them inside 20 to 50 ps at both.

Setup repair did not run, because 8,314 endpoints failed after the tree,
just over the threshold of 8,000 that the flow kept from placement. So
the setup figures below are the tree's before repair, and they are not a
result. The worst 20 endpoints were all clone enables of the write
buffers' entry gates, at -367 ps:

.. code-block:: text

   g_buffer[3].u_write_buffer.g_entry[3].u_entry_gate.u_icg_7/ENA (ICGx4_ASAP7_75t_L) 1169.86 1537.02 -367.16 (VIOLATED)
     1   24.5  317.4  145.3 1297.0 ^ _241629_/Y (NAND2x1_ASAP7_75t_L)
     8   48.3  166.6  177.9 1474.9 ^ g_buffer[3]....u_entry_gate.u_icg_enable_0/Y (BUFx4_ASAP7_75t_L)
               241.6   62.1 1537.0 ^ g_buffer[3].u_write_buffer.g_entry[3].u_entry_gate.u_icg_7/ENA (ICGx4_ASAP7_75t_L)

The clone's clock now arrives about 100 ps ahead of its registers, against
about 200 ps before, but the enable logic's NAND2x1 drove the long wire to
a BUFx4 in the middle of eight clones (145 ps), and that buffer drove
48 fF (178 ps). The stage now puts a root buffer where the gate stood,
beside the enable logic, and one buffer for every four clones among them,
all BUFx8. The threshold for setup repair after the tree is raised to
10,000 endpoints. Those two changes are run as ``slice-cts-4``.

The decision loop's worst path was -65 ps at SS before repair, from
``u_decision.credit[2]`` to ``u_decision.credit[4]``, with the capture
clock 56 ps ahead of the launch clock and a 166 ps slew on the launch
flop's QN. Without setup repair the margin was not pursued.

The enable buffers of this run carry the name of their own output net,
which Verilator refuses. For the shift simulations above they were renamed
by a case script written for this run (``scan_sim.sh ODB CASE``), and the
stage now names them apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-cts-2``
     - ``slice-cts-3``
   * - skew at SS / FF (ps)
     - 116.9 / 74.4
     - 56.3 / 43.6
   * - mean insertion at SS / FF (ps)
     - 448.8 / 277.6
     - 416.8 / 257.6
   * - hold buffers
     - 13,227
     - 1,390
   * - setup WNS (ps) and TNS (ns) at SS, func
     - -43.2, -0.72 (after repair)
     - -367.2, -288 (no setup repair)
   * - hold WNS at FF, func and shift (ps)
     - +1.6, +1.6
     - -1.8, -1.8 (2 endpoints)
   * - decision loop slack at SS (ps)
     - -11.4 (``u_decision.credit[0]``, from the endpoint list)
     - -61.2 (no setup repair)
   * - run time, peak memory
     - 77 min (53 setup repair) at eight threads, 3.7 GB
     - 23 min (hold repair 2 min) at four threads, 3.3 GB

SRAM advance (mean of the registers that drive the SRAM, less its clock
pin), before and after:

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``slice-cts-2`` SS / FF (ps)
     - ``slice-cts-3`` SS / FF (ps)
   * - ``u_bank0.u_high``
     - 70.9 / 35.9
     - 29.5 / 32.0
   * - ``u_bank0.u_low``
     - 71.7 / 36.8
     - 26.6 / 27.3
   * - ``u_bank1.u_high``
     - 86.4 / 42.3
     - 41.6 / 26.7
   * - ``u_bank1.u_low``
     - 100.0 / 55.4
     - 33.3 / 23.4
   * - ``u_bank2.u_high``
     - 43.9 / 25.8
     - 40.6 / 29.6
   * - ``u_bank2.u_low``
     - 102.3 / 41.9
     - 27.7 / 25.5
   * - ``u_bank3.u_high``
     - 50.4 / 29.9
     - 42.7 / 29.1
   * - ``u_bank3.u_low``
     - 25.3 / 22.1
     - 40.2 / 22.8
   * - ``u_link_ram.u_ram``
     - 40.0 / 13.6
     - 24.0 / 17.6

Skew and SRAM advance are read before hold repair, as in the stage's own
report, with placement parasitics and the SRAMs' typical-only views, so
every figure here is an estimate until the routed run.
