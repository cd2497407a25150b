slice-cts-12: output buffers on scan_out after the restitch
===========================================================

``make slice-cts SLICE_TAKE_PLACE=1 FLOW_THREADS=2`` at adb1238 on the
placement of ``slice-place-14`` (RTL 60fffda), copied in from another
work area, with the two threads pinned and shared with other jobs. It is
also the first tree stage with the loop set of e72c2c8 (review row 54).
Placement parasitics throughout.

Cause
-----

Sign-off's port buffer item failed on the routed slice of
``slice-final-1`` (``slice-signoff-2``):

.. code-block:: text

   port_buffers  fail  4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The flow buffers the ports at the start of global placement, while the
RTL still ties ``scan_out`` low, and the stitch after global placement
hangs each chain's last ``QN`` on the port itself. On the placed database
of ``slice-place-14`` the four ports are driven by flops, one of them with
five functional loads on the same net, and the restitch after the tree
keeps the port as the chain's end pin. The top's tree stage leaves its
four ``scan_out`` ports on flops of ``u_pass_west`` the same way
(``top-cts-11``).

Fix
---

``scan_buffer_outputs`` (``flow/lib/scan_order.tcl``) runs after the
restitch in the slice and after the chain ends are pulled to their ports
in the top. Each ``scan_out`` port that is not driven by a buffer alone
gets a buffer of the master that drives most other output ports, put
inside the core at the port. The stage's last legalization gives it a
legal site.

.. code-block:: text

   [INFO FLW-0936] Scan: chains restitched by clock leaf (4759 in 582 leaves and 6 bins, 4760 in 658 leaves and 5 bins, ...), 0 shift buffers removed.
   [INFO FLW-0911] Scan: 4 scan_out ports buffered with BUFx2_ASAP7_75t_L.
   [INFO FLW-0932] Scan hops after the restitch: 191 of 19035 fail hold at FF by -16.9 ps at worst (scan_en at 1).

Results
-------

On ``4_cts.odb`` every one of the 290 outputs that switch is driven by a
``BUFx2_ASAP7_75t_L`` with no other load (the other 14 are the tied
``cfg_rdata`` bits), and ``check_placement`` finds nothing:

.. code-block:: text

   scan_out[0]: scan_out_buffer_0 BUFx2_ASAP7_75t_L PLACED at (76.55, 0.41), port at (76.52, 0.10), 0.33 um apart
   scan_out[1]: scan_out_buffer_1 BUFx2_ASAP7_75t_L PLACED at (77.08, 0.41), port at (76.81, 0.10), 0.58 um apart
   scan_out[2]: scan_out_buffer_2 BUFx2_ASAP7_75t_L PLACED at (77.14, 0.68), port at (77.15, 0.10), 0.59 um apart
   scan_out[3]: scan_out_buffer_3 BUFx2_ASAP7_75t_L PLACED at (78.17, 0.41), port at (77.44, 0.10), 1.04 um apart

The same query on the tree database of the flow without the change stops
at ``scan_out[0]``, driven by
``g_buffer[1].u_write_buffer.g_entry[5].line[166]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-cts-11``
     - ``slice-cts-12``
   * - ``scan_out`` ports on a buffer
     - 0 of 4
     - 4 of 4
   * - loop registers, loop slack at SS
     - 108, +116.3 ps
     - 135, +73.9 ps (-33.3 before repair)
   * - setup WNS at SS, failing
     - +8.3 ps, 0
     - -6.6 ps, 12 (write buffer gate enables and ``port_select``)
   * - hold WNS at FF, hold buffers
     - +3.5 ps, 1,654
     - +3.5 ps, 1,655
   * - skew SS / FF
     - 62.0 / 34.1 ps
     - 62.0 / 34.1 ps
   * - time, threads, memory
     - 17 min, 11, 3.4 GB
     - 52 min, 2, 3.4 GB

The tree is the same as in ``slice-cts-11``. Setup and the loop moved
because of the wider loop set: the repair holds 135 registers to 841 ps
and stalled at -27.5 ps in its seventh round, on
``u_selector.select_queue`` into ``cand_queued``.

Scan shift
----------

``make scan-sim-test`` on this database first failed in Verilator,
because the buffer and its output net had the same name
(``scan_out_buffer_N``) and the written netlist declared both:

.. code-block:: text

   %Error: build/scan_sim/good/link_slice.v:595608:8: Found definition of 'scan_out_buffer_2' as a CELL but expected a variable
   SCAN FAIL: Verilator build failed (exit 1), see build/scan_sim/good/verilator.log

The net is now ``scan_out_net_N`` (578aa78). With the four nets renamed so
on a copy of ``4_cts.odb`` the chains shift through the buffers, and the
cut-chain case still fails as it must:

.. code-block:: text

   chain  flops    inversion  simulated  result
   0      4759     odd        4759       pass
   1      4760     even       4760       pass
   2      4760     even       4760       pass
   3      4760     even       4760       pass
   SCAN PASS: 4 chains shift in build/scratch/cts12_renamed.odb
   3 passed, 0 failed

Not checked
-----------

A second run at 0411107, with the rename, was stopped by a SIGTERM after
27 minutes in setup repair (at -95.4 ps, as the first run was at that
point), while another job held 45 GB of the machine, so the stage has not
completed with the rename. No global route, detailed
route or sign-off ran on this database, so the port buffer item itself
has not been seen to pass, and neither has the func-mode timing of the
``scan_out`` paths on routed wires. The top's tree stage was not run with
the change.
