slice-names-2: flop names for sign-off's RTL match
===================================================

Sign-off's ``rtl`` check on the routed slice (``slice-signoff-2``, the
final netlist of RTL 60fffda) left 384 registers of the RTL and 316 of the
netlist without a partner, and 12,307 of 18,766 next states and 610 of
1,155 SRAM inputs differed. We synthesized the slice with ``make
slice-synth`` (RTL 60fffda, about 5 minutes and 1.0 GB) and ran the same
check with a copy of ``signoff/link_slice.toml`` under ``build/`` that
takes the synthesized netlist as its final one, before and after the
change, pinned to two threads. Each run took 6 to 10 minutes and 3.0 GB.

Cause
-----

The check pairs a flop with a register of its own elaboration of the RTL
by any name of the register's output net, and a register that finds no
partner is a free value, so every register that it feeds differs as
well. A script under ``build/`` listed, for every flop of ``1_2_yosys.v``,
whether one of the names of its register in the check's elaboration is
its instance name. Before the change 175 RTL registers and 150 flops had
no such name:

.. list-table::
   :header-rows: 1

   * - Class
     - RTL bits
     - Flop bits
     - Example
   * - array elements packed into wide words by memory_share
     - 143
     - 129
     - RTL ``g_buffer[0].u_write_buffer.offset[5][2]``, netlist
       ``offset[1][7]`` (120 bits each); the read scheduler's ``page`` was
       one 24-bit word, of which 10 flops were left
   * - registers that the RTL loads alike, merged by opt_merge
     - 18
     - 0
     - ``page_queue`` (six names, among them ``u_admission.write_queue``),
       ``write_need``, ``write_line``, ``r2_headroom[10]``,
       ``saved_offset[5]``, the top bits of ``free_first`` and
       ``free_second``
   * - read-port copies of index registers (``slice-names-1``)
     - 0
     - 21
     - ``g_buffer[0].u_write_buffer.asked_rdreg3``, a copy of ``head``
   * - constant bits of ``cfg_rdata``
     - 14
     - 0
     - paired by the check as constants

Every other flop already carries one of its register's names. Names
taken from the upper level (``tail_hit`` against
``u_admission.tail_hit``) are not a cause: the check reports an unpaired
register by its first name in sort order, and ``u_admission.tail_hit`` is
one of its names. Such registers were unpaired because they read a free
register. ``tail_hit`` depends on ``r2_headroom`` and ``write_need``
through the admission decision, and ``u_registers.drop_full`` had the same
name on both sides and still differed.

Fix
---

``flow/lib/read_port_names.tcl`` runs synth's coarse steps with ``memory
-nowiden`` and without fsm, and keeps every flop from ``proc`` on, the
mapped arrays' flops included, until the flops are mapped. The read-port
copies stay free to merge, so there are 21 of them as before. The ECO's
reference netlist takes the same steps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - RTL registers without a flop of any of their names
     - 175
     - 14 (constant ``cfg_rdata`` bits)
   * - flops without an RTL name
     - 150
     - 21 (read-port copies)
   * - flops, cells, area (um2)
     - 19,039, 130,451, 27,495.2
     - 19,071, 130,367, 27,499.2
   * - check: registers only in the RTL / netlist
     - 348 / 287
     - 130 / 149
   * - check: next states that differ
     - 12,443 of 18,789
     - 493 of 18,953
   * - check: SRAM inputs that differ
     - 354 of 1,155
     - 98 of 1,155

.. list-table:: Unpaired by the check, by class (RTL / netlist)
   :header-rows: 1

   * - Class
     - before
     - after
   * - write buffer ``offset``
     - 120 / 70
     - 0 / 0
   * - read scheduler ``page``, ``free_first``
     - 15 / 0
     - 0 / 0
   * - ``page_queue``, ``write_need``, ``write_line``, ``r2_headroom``, ``saved_offset``
     - 16 / 0
     - 0 / 0
   * - ``tail_hit``
     - 48 / 48
     - 0 / 0
   * - write buffer ``count``, ``tail``, ``taken`` (``buffer_count``, ``bank_taken``)
     - 39 / 39
     - 0 / 0
   * - allocator ``queue_used``
     - 4 / 4
     - 0 / 0
   * - read-port copies
     - 0 / 20
     - 0 / 19
   * - write buffer ``head`` (``ahead``), ``port_select``, ``written``
     - 41 / 41
     - 62 / 62
   * - allocator ``queue_head``, ``first_op``, ``link_written``
     - 8 / 8
     - 11 / 11
   * - completion ``head``, ``count``, ``complete_hit``
     - 57 / 57
     - 57 / 57

What remains unpaired is the read-port copies, the seven index registers
that they copy (each write buffer's ``head``, the allocator's
``queue_head`` and ``stage_head``, the completion queue's ``head``), and
the registers that read an array through a copy. A copy and its index
register share their ``D`` net, so the check finds two flops for one
register and pairs neither. Named ``u_completion.head[0]$bank_mark_rdreg0``
and so on instead, they stayed unpaired in the same way (a third run, the
same 493 next states). Only synthesis without the copies (``-nordff``)
would remove them, and that cost 45 ps at bank 3's write data
(``slice-place-9``).

Not checked
-----------

The check ran on synthesized netlists, not on a routed one. No placement
or timing ran with the new synthesis, which has 32 more flops and 84
fewer cells. The A1 reference was not built again here.
