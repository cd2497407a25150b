Design review
=============

The plan was reviewed against the requirements alone by working concrete
cases through it. Each row below is a fault that a case showed, the fix
that the specification now carries, and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg. Rows 1 to 8 come from the
review of the first plan, rows 9 to 13 from a second review, and later rows
from our own work.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - 1
     - A 64-byte packet needs a 66-byte stream. If its last line were
       written a cycle later, together with the first line of the next
       packet to another queue in the same bank, one line would be lost,
       because the macros have one port and the feed has no ready.
     - high
     - The last beat completes its last one or two lines and writes them
       together. Two lines written in one cycle are consecutive lines of
       one queue, in two banks. Lines that lose their bank wait in the
       bank's write buffer.
     - ``streams`` (lengths 64, 95, 96, 127 to alternating queues at full
       feed); RTL assertion of one access per bank per cycle
   * - 2
     - With writes winning the banks, feed traffic into the bank of a
       waiting queue's head delays its first beat past nine cycles, and
       can open a gap inside a cell.
     - high
     - The reads of a cell win their banks, so its read schedule is fixed
       when it is charged. Writes that lose wait in a buffer per bank.
     - ``latency`` at both steppings (feed aimed at the head's banks,
       worst ``credit_to_beat_cycles``); RTL assertions of no gap inside a
       cell and no write buffer overflow; slice pipeline model
   * - 3
     - SRAMs clocked after their input registers miss their 50 ps hold on
       every one of the slice's macro inputs, which would need about
       5,700 delay buffers.
     - high
     - The SRAM clock pins are clocked about 30 ps before their input
       registers.
     - slice clock tree run with hold at FF in both modes and the count of
       hold buffers: ``slice-cts-2`` clocks the SRAMs 14 to 55 ps early at
       FF and meets hold at FF in both modes with 13,227 hold buffers, most
       on scan hops, before routing (the routed figures are open)
   * - 4
     - Reset does not clear the link RAM, so a long packet right after
       reset could follow a stale link into a page in use.
     - high
     - A never-used page counter hands out pages in order after reset;
       only pages freed since reset are threaded through the link RAM.
     - ``resets`` (reset in mid-traffic, then a 9,216-byte packet at once)
       from random memory contents; gate simulation of it is not run yet
   * - 5
     - Clamping after the charge hides an over-return when a return and a
       charge meet, and lowering the maximum would count as an overflow.
     - high
     - The overflow compare uses the credit before the charge and needs a
       credit return; a write of ``CREDIT_MAX`` clamps without counting.
     - ``credit`` (return at the maximum, return with a charge, lowered
       and raised maximum); link message model
   * - 6
     - A packet whose ``pipe_eop`` comes early releases the grant, and the
       writer, framing by length, takes the next packet as its tail.
     - high
     - The crossbar frames by the length's beat count and discards extra
       beats. An early ``pipe_eop`` or a ``pipe_sop`` inside a packet
       aborts it, and the slice discards it. Every case is counted.
     - ``errors`` (each case followed by good packets to other queues of
       the same slice, checked against the model and the counters)
   * - 7
     - Holding a destination back until its head reflects its last cell
       leaves the link idle between short cells.
     - high
     - Eligibility rests on the queued byte count alone. With the packed
       stream the head advances by plain arithmetic at the charge, so a
       destination is never held back.
     - ``streams`` (back-to-back cells to one destination); bench check of
       no idle link cycle while credit and queued bytes exist
   * - 8
     - Head-of-line blocking of whole packets limits four busy pipes to
       about 830 Gb/s for uniform lengths and 740 Gb/s for the 7:4:1 mix.
     - medium
     - A grant costs no idle cycle, and the throughput target is defined
       on the uniform mix. The 7:4:1 figure is measured and reported as a
       known limit, since lifting it would need per-pipe packet buffers.
     - ``workload`` (``fabric_gbps``); ``mix`` (``mix_gbps``)
   * - 9
     - The last line of a packet reaches its bank while an earlier line
       still waits in another bank's buffer; the count grows, a cell reads
       the old line and the destination's stream is misframed.
     - high
     - A packet is added to its queue only when all its lines, its merge
       and its link writes are in the macros and all earlier packets are
       added.
     - ``stress`` (a short packet to an empty queue while other queues'
       cells read its banks, every byte checked); slice pipeline model
   * - 10
     - Sixty-four one-beat cells whose heads all sit in bank 0 hold that
       bank for 64 cycles while a long packet arrives, and a shallow write
       buffer overflows.
     - high
     - Each bank's buffer has eight entries. At three entries the selector
       skips destinations whose first beat reads that bank, and at four no
       new cell starts until it drains. A plain line is written in a
       waiting merge's idle cycle and retired with the merge, so a packet
       puts at most one bank cycle per beat on any bank (every length and
       tail offset counted), and a search of every feed pattern and cell
       reaches at most 8 entries.
     - ``stress`` (the case itself, every byte checked) and ``merges``; RTL
       assertion of no buffer overflow; slice pipeline model; write buffer
       search in ``make model``
   * - 11
     - A destination selected while the link waits for credit gets its
       cell long after its xoff, with no bound the fabric can size for.
     - high
     - The backpressure bit is checked again at the charge. After an xoff
       sampled at edge E no cell for it starts after edge E+8.
     - ``backpressure`` (xoff while waiting for credit); link message
       model
   * - 12
     - One byte of padding at the end of a cell cannot be told from the
       high byte of a split length word.
     - medium
     - The receiver rule in the interface: the next cell's first byte
       below 60 means padding, 60 or more means a split length word. It is
       unambiguous because lengths are 60 to 9,216.
     - ``streams`` (61-byte packet then a queued 100-byte and 1,500-byte
       packet); the bench parses every stream with this rule
   * - 13
     - The credit after reset and after a write of the maximum is
       undefined, so slice and adapter can disagree and hang or overflow.
     - high
     - The credit resets to 0 and the adapter grants its buffer through
       returns. ``CREDIT_MAX`` resets to 255 and only limits the credit.
     - ``credit`` and ``resets``; link message model
   * - 14
     - With line-aligned packets the reader must skip the padding after
       each packet, so it needs each length word within two cycles of
       reading it, while the bank read takes three.
     - high
     - The stream is stored packed, so read positions are plain
       arithmetic. The writer merges each packet's first line into the
       queue's last line.
     - every bench run that checks stream bytes
   * - 15
     - Short packets with aligned tails put a merge and a plain line into
       one bank. A 96-byte packet whose tail sits at byte 31 of a line
       gives bank 0 a merge and then a line, and with entries written
       strictly in order that is four bank cycles in three feed cycles. A
       round of such packets to every queue overflowed the buffer with no
       link traffic.
     - high
     - The plain line behind a waiting merge is written in the merge's idle
       cycle and retired together with the merge, which keeps the written
       counts in order (row 10 gives the depth and levels).
     - ``merges`` (tails of every queue of one link at byte 31, then three
       rounds of 96-byte packets to every queue); RTL assertions of no
       buffer overflow and no early line at the head of a buffer
   * - 16
     - A packet aborted after its first beat had its tail and pages held
       restored for the queue field of the abort beat, which is only valid
       at the first beat. The aborted packet's queue kept its advanced
       tail, another queue's page count changed, and the aborted bytes were
       sent ahead of the next good packet.
     - high
     - Admission saves the packet's queue at its first beat and restores
       that queue.
     - ``errors`` (early ends at several beats and a start inside a
       packet, each followed by good packets to the same slice)
   * - 17
     - Link message model: with a ``CREDIT_MAX`` of 0 written before the
       adapter returns its whole buffer, the return is clamped to 0, the
       adapter has nothing left to return, and the link sends nothing until
       the next reset, even after the maximum is raised.
     - low
     - None, the behaviour is as specified. A clamp removes credit without
       telling the adapter, and a write of ``CREDIT_MAX`` adds no credit,
       so clamped credit is lost until reset. The specification states it.
       A maximum of 0 is only for a link that is reset before it is used
       again.
     - link message model (its invariant that some credit still circulates
       fails for a maximum of 0); ``credit`` (lowered and raised maximum).
       A maximum of 0 on the bench is not run yet.
   * - 18
     - Link message model: credit returns and xoffs sampled at E0 to E4
       after a reset are dropped, so that credit is lost until the next
       reset and that xoff never takes effect.
     - low
     - None, the behaviour is as specified (ignored before E5). The adapter
       must send its first return and xoff at E5 or later.
     - ``resets`` (random returns and an xoff during reset and at E0 to
       E4, the xoff at E5 taken); link message model
   * - 19
     - Four-state reset simulation: an empty queue whose head offset was
       never written (the offset has no reset) and reads above 128 asks for
       a link fetch after reset. The fetch reads a random page's link, and
       a late fill whose page happens to equal the queue's first allocated
       page would load a stale next page.
     - medium
     - A queue with no queued bytes never needs a link. In normal operation
       the term changes nothing, because a head offset above 128 does not
       occur with bytes queued.
     - ``make xcheck`` (assertion that a fetch is only picked for a queue
       that needs one, with every flop starting at X); ``resets``
   * - 20
     - Credit bursts at one queue: a long cell that follows a one-beat cell
       of the same queue is charged one cycle late when the head entered a
       new page within the last three cells, because the link of the page
       after next is still being fetched. Example: queue 25 with its head at
       byte 102 and four 1,400-byte packets queued, 22 returns of one
       credit, then returns of 15; the link idles one cycle with credit 15
       and bytes queued.
     - medium
     - Each queue keeps a third page after its head page. The link of the
       page after next is fetched once the queued bytes reach past that
       page, so the third page is known before the head moves into the
       next page, and the move takes it into the page after next. A link
       arrives four cycles after the charge that asks for it, which is why
       the fetch has to start before the move. The credit loop and the
       latency are unchanged. The A1 ECO script must follow (see the
       specification, A1 stepping).
     - ``refill`` run, last rounds: one queue of every link at byte 102
       of a page with four 1,400-byte packets behind it, then 17 to 25
       returns of one credit and returns of 15 (22 on link 0, the example
       above); then every queue number alone on one link, from pages that
       the queue table fetched by itself, four times each; then a packet
       just added to an empty queue of each link. On the RTL before the
       change the run fails with 20 errors (first ``link 4: idle edge
       inside a burst, 159 beats still due``), and each link idles two or
       three cycles, not one. It passes after the change. The ``cells``
       run repeats the first bursts at another queue per link and with
       three queues of every link in turns. Sign-off's design check allows
       twelve bench runs, so the bursts are rounds of ``refill`` and not a
       run of their own
   * - 21
     - Top floorplan: with all 36 scan ports on the west edge, as the plan
       draws them, the chains of the east slices cross about 600 um of
       spine. The slice's timing view keeps its scan pins' arcs in
       ``func``, where every test port has 40% of the period, and those
       paths failed (``top-place-1``).
     - low
     - Each slice's scan ports stand level with the spine on the nearer
       side edge, east for slices 2, 3, 6 and 7 (see the specification,
       Floorplan). The top's own chains stay on the west edge.
     - ``top-place-2``, ``top-place-3``; the final-stage targets check
       holds every scan port to its edge
   * - 22
     - Synthesis merged the eight doors' equal ``slice_reset_n`` registers
       into one, which then drove every slice's ``rst_n`` from one place
       and missed setup at the far slices by up to 60 ps
       (``top-place-2``).
     - medium
     - The register carries ``keep``, so each door has its own, placed
       under its slice.
     - ``top-place-3`` (582 ps of slack at ``u_slice7/rst_n``)
   * - 23
     - Free-page cache at the end of the never-used counter: the cache was
       refilled from the free list only once the counter was used up. With
       121 pages on the list, allocations in two consecutive cycles emptied
       the cache as the counter took its last page (255), and the next
       allocation found the cache empty and got the counter's wrapped
       value, page 0, a second time. The allocator's check fired, and
       without it a stream at the port was corrupted.
     - high
     - The cache refills from the list whenever the list holds pages, so
       the counter only serves an allocation that finds the cache empty.
       This is also the rule of the slice pipeline model, which allocates
       from the list through the cache while the counter still runs.
     - ``refill`` run (fails on the earlier RTL at 7,317 ns in slice 0);
       allocator assertion "no page in the cache when one is needed"
   * - 24
     - Bits 31:18 of every slice's ``cfg_rdata`` are constant, since no
       slice register is wider than 18 bits. The 112 door registers that
       took them captured constants, served no function, and read as
       unconstrained endpoints in the top's early check with the slice's
       timing views.
     - low
     - The doors take bits 17:0 alone and answer 0 in bits 31:18, which
       the specification now states for the slice's ``cfg_rdata``. The
       registers are gone from the top's netlist, so no exception is
       needed.
     - ``config`` run (every register read back through the status
       stream); the top's early check with the slice's views
   * - 25
     - Surviving mutants of the top's draw. On RTL 13226b6: 24, 93, 99 and
       107 in the slice's link fetch and link write, and 104 in pipe 1's
       framer. On RTL 52fa8a0, which keeps a third page per queue (row
       20), the same draw first caught only 11 of 20 control mutants, six
       of the survivors in the new per-queue page logic (a third-page fill
       of one queue, a link fetch of two reads, a free-list pop). Each was
       worked through to the ports. A lost third-page fill shows only as an
       idle cycle inside a burst that needs that page, and only in two of
       every five cycles, since the table asks for the link again.
     - low
     - New rounds: every queue number runs the burst of row 20 alone on one
       link, four times with shifted release, from pages that the table
       fetched by itself (kills 101 and 108); a packet just added to an
       empty queue takes one credit and then six, 22 cycles after its
       start, so that its two link reads meet the charge (kills 91, and
       only at 21 or 22 cycles); page crossings in every ``merges`` stream
       fill the link write queue (kills 90). Left: 93 (a dropped slot while
       a bank buffer is busy, where the interface allows idle cycles
       without a bound), 99 (a fill lost one cycle after a charge, which
       the candidate keeps and the table fetches again about three cycles
       later; no run reaches the case), 100 (a reset of a count that is
       written at every charge before it is read, so no port can change),
       105 (pipe 1's framer never reaches the configuration state, as 104
       before) and 109 (a refill that lands on no page, which cannot
       happen, counted 0 times in every run; reasoned, not proved).
     - ``signoff --only mutants`` on 52fa8a0 with the new rounds: 27 of 30
       and 15 of 20 (at 44f500c), against bars of
       85% and 70%; before the rounds 27 of 30 and 11 of 20. On 13226b6:
       28 of 30 and 16 of 20
   * - 26
     - Static IR drop of the slice grid at the workload's power. No drop
       had been computed by sign-off's method, and the flow's own report
       read 3.55% on VDD with its default activity (232 mW), against the
       slice's share of 1.2%.
     - medium
     - Sign-off's ir check on the routed ``slice-route-2`` with its spare
       supplies connected, at the workload's activity (60 mW with the
       macros), gives 0.654% on VDD and 0.651% on VSS (``slice-ir-1``).
       The worst nodes sit in rows that end at a macro halo beside a
       cluster of clock buffers, where the M1 and M2 rails are fed from one
       M5 strap pair 3.2 um away. With 45% of the share left, the grid
       keeps its straps (M5 and M6 pairs every 5.4 um), so M5 stays free
       for the read data over the macros. The top's 0.8% has not been
       computed yet, and ``make ir-total`` adds the two levels per rail
       against 2%.
     - ``signoff --only ir`` on the routed slice (``slice-ir-1``), the
       full sign-off runs of both levels, ``make ir-total``
   * - 27
     - Inner-edge pins on M5 beside the ends of the M5 supply straps.
       ``slice-route-2`` left 18 router violations on M5 within 0.5 um of
       the south edge, each between a VSS strap end and one of nine feed
       pins, three of them shorts, which LVS finds as one short of VSS
       with ``feed_data[127]``, ``feed_data[185]`` and ``feed_length[8]``.
     - high
     - The pin placement keeps every M5 pin on the north and south edges
       at least four tracks clear of each strap pair, from the same
       strap settings that the grid is built from
       (``SLICE_M5_STRAPS``). The floorplan of 8ec8d4f has no pin within
       0.19 um of a strap.
     - ``routing`` and ``lvs`` of the next routed slice
   * - 28
     - DRC class GCUT.AUX.1 (a gate cut with no gate), 759 markers in the
       first 77 windows of ``slice-signoff-1``, a class that stock blocks
       do not break.
     - low
     - None needed in the layout. Every marker lies on the edge of a
       window's margin (0.6 um outside the window), where the cut copies a
       cell's gate cut whole but not the gate beside it. Sign-off counts
       only markers that touch the window itself, and none of the 759 do.
       Counted that way, the 77 windows hold no marker outside the stock
       classes.
     - ``drc`` of the next routed slice
   * - 29
     - Cloned clock gate nets under the tree builder's non-default rule.
       Each of the 361 gated trees behind the clones got its own
       double-spacing rule (740 nets in all), and the slice's global route
       spent three rounds of 30 congestion iterations giving it up net by
       net without ending (``slice-grt-5``).
     - high
     - The rule stays on the 12 nets of the ``clk`` port's tree and is
       cleared on the gated trees before global route. The overflow that
       remained (1,227, on M5 over and beside the upper SRAMs' write data
       pins and on M6 across the middle SRAM pair) went with an adjustment
       of 0.15 on M5 and M6, which carry no cell pins (``slice-grt-6``).
     - ``slice-grt-6``, ``slice-grt-7`` (no overflow after 12 iterations
       of one round)
   * - 30
     - Router memory. The slice's detailed route took 45.6 GB whatever its
       threads, so nothing else can run beside it, and the top's route
       must wait for it.
     - medium
     - Not fixed. The router's log shows the memory growing with the part
       of the die that its first pass has routed (15.9 GB at 10%, 26.6 GB
       at 20%, 40.5 GB at the end) and not falling after it. Another
       allocator removes about 4 GB held after track assignment, not the
       growth (``slice-drt-memory-1``). The slice's route keeps the machine
       to itself.
     - ``slice-drt-memory-1``
   * - 31
     - Spine paths. On global-route parasitics the top failed setup by
       -259.7 ps on 1,513 endpoints (``top-cts-3``), worst from
       ``u_broadcast.gen_pipe[3].data[24]`` to door 7, about 500 um east,
       while global route used 0.29% of M7.
     - high
     - Wires over 120 um get repeaters after the tree, and the 700 worst
       long nets are held to M5 to M7 at global route (M7 use 0.22% to
       0.63%). The door feeds still failed by about 200 ps before the
       repair at global route, which has not run to its end.
     - ``top-cts-5``, ``top-grt-5``, the next top run
   * - 32
     - Hold on input ports. Budgets count from the mean clock arrival and
       a port path has no common clock path, so at FF each input carries
       the 5% derates of about 580 ps of insertion. Hold repair stopped at
       -62.5 ps on 769 paths after 10,142 buffers (``top-cts-4``), because
       each buffer it backed out reset its own count of progress.
     - high
     - Hold repair may use the platform's HB delay cells, runs once in
       each sign-off mode and repeats while it gains. 3,037 hold buffers
       (2,538 at input ports, 499 elsewhere). The ``pass_in`` bits into the
       east pass-through stage need about 60 ps at FF, more than one HB4
       leaves of their 510 ps setup budget.
     - ``top-cts-5``
   * - 33
     - Insertion on crossings. The top's registers are clocked at about
       900 ps at SS, so every path between the top and a slice pays 5% on
       the uncommon part of its clock paths. The worst door into a slice
       parts from the slice's clock at ``clkbuf_trunk_root_5`` and has only
       29.9 ps of common-path credit.
     - medium
     - Not yet changed. The crossings have +363.8 ps of setup into the
       slice and +28.1 ps of hold out of it (``top-cts-5``); a tap at each
       pair's node, shared by the door registers and their slices, is the
       next step if a crossing fails.
     - ``top-cts-5``, flat timing of the routed levels
   * - 34
     - Scan tails. The restitch by clock leaf left chain tails across the
       die from their ``scan_out`` ports: 19 scan paths failed by up to
       -208.7 ps (``top-cts-4``).
     - medium
     - Each chain now starts at the flop nearest its ``scan_in`` port and
       ends at the flop nearest its ``scan_out`` port (9 to 13 um). The
       slices' own ``scan_in[2]`` and ``scan_in[3]`` still fail (-193.9 ps),
       since the slice's view asks 154 ps of setup there.
     - ``top-cts-5``, ``make scan-sim``
   * - 35
     - Gated-tree clock slew. Global route put clock pins above 60 ps at SS
       under the ``u_broadcast`` gates (110 ps in ``top-cts-3``, 181.5 ps
       in ``top-grt-5``), where one buffer drives about 14 leaf buffers
       over 120 by 70 um.
     - medium
     - Not fixed: that tree needs a level above its clusters.
     - ``top-grt-5``, sign-off's clock slew check
   * - 36
     - A clock gate clone with registers on both sides of an SRAM. One
       register of each of write buffer 3's entries lay west of the middle
       SRAM pair and 34 east of it; the leaf that took it routed round the
       macros (49 fF, 110 ps of wire), and 44 registers arrived up to
       160 ps late, for 187 ps of skew on global-route parasitics.
     - high
     - Clones split their registers by the open region between macros
       first, and an SRAM's buffer taps only a net it reaches without
       crossing a macro. The next tree read 70.8 ps of skew at SS on
       global-route parasitics, still above the 60 ps aim.
     - ``slice-grt-7``, ``slice-cts-6``, ``slice-grt-8``
   * - 37
     - SRAM taps chosen on placement parasitics. Two SRAMs on upper tree
       nets fell to 4 and 8 ps of advance at SS on global-route
       parasitics (window 20 to 50 ps).
     - high
     - At global route each SRAM is read again and moved to a better tap
       with an incremental route, keeping each SRAM's best tap of its
       rounds; on the scratch route all nine then lay 23 to 48 ps ahead.
       On ``slice-grt-8`` seven of nine came inside, and the repair that
       followed stopped with ``EST-0104``, so the re-tap now runs after the
       repair.
     - ``slice-grt-7``, ``slice-grt-8``, the next slice global route
   * - 38
     - Unnamed flops. Yosys folds the index register of a small array
       read into the read port and splits it out again as a copy with a
       private name, numbered by write_verilog, so A0 and A1 numbered 21
       flops differently and equivalence paired none of them.
     - high
     - Synthesis took ``-nordff`` at first, which cost 45 ps of setup
       (row 39). Synthesis now names each copy after its array and read
       port, so every flop of A0 and A1 has a stable name, and only the A1
       flag is in one revision alone.
     - ``slice-names-1``, ``slice-place-10``, ``equiv`` of the A1 slice
   * - 39
     - Names at the cost of the netlist. With ``-nordff`` the read-port
       copies of row 38 are gone, so write buffer 3's ``head`` register
       drives the entry compare and the select of all 256 write data bits
       through a four-level buffer tree. Placed setup fell from -25.8 to
       -70.6 ps, and to -107.9 ps after the tree, at bank 3's write data
       pins (``slice-place-9``, ``slice-cts-6``).
     - high
     - ``-nordff`` is gone. ``flow/lib/synth.tcl`` runs the flow's own
       synthesis script and renames each private ``$rdreg`` wire to the
       array's name with ``_rdreg`` and the port number just before the
       script names registers after their wires, so the copies keep their
       load and get names that do not move with the netlist. The 21 flops
       are named in the first synthesis with it, and the flop count is
       back at 18,970.
     - ``slice-place-10``, ``slice-cts-7``
   * - 40
     - Repairs without progress. Setup repair after the slice's tree held
       -109.6 ps for 35 minutes (``slice-cts-6``), and the top's repair at
       global route held -154.6 ps for 64 minutes (``top-cts-6``), because
       one endpoint that no resizing can reach kept the worst slack while
       the tool worked on the total.
     - medium
     - Setup repair after placement, after the tree and at global route
       runs in rounds (``repair_setup_bounded`` in ``flow/lib/report.tcl``)
       and ends when a round moves the worst slack by less than 1 ps. The
       worst paths are then written to ``N_repair_stalled.txt`` of the
       stage's reports, to be read.
     - ``slice-place-10``, ``slice-cts-7``, ``slice-grt-9``
   * - 41
     - The A1 length rule on the placed A0 (``slice-eco-a1-4``). A0 decoded
       the cap from the lines of Q inside the credit loop, which the
       netlist spread over 78 readers, and worked out the remaining bytes
       after the length. A1 therefore needed Q rounded up in six spare
       flops, five gates behind the D pins of ``cand_queued``, and a
       take-all select after the credit compare. The A1 loop read -68.5 ps
       into the credit register and -128.5 ps out of it, even with strong
       spares beside the loop.
     - high
     - A0 keeps the cap in ``cand_cap``, loaded with every load of
       ``cand_queued`` with the cap of that value, and an assertion holds
       it there. The remaining bytes and the next cap are computed for
       every length and picked by the cap, by C and last by their compare.
       The cell that takes all of Q enters at the pick by cap. A1 becomes a
       rounded cap in ``cap_of`` and a wider ``whole``, with no gate after
       the compare. The ECO script must be written again for this form.
     - ``bench`` (figures unchanged), ``eco-a1-bench``, ``eco-a1-rule``, the
       assertion "candidate cap differs from its byte count", mutants (27 of
       30, 16 of 20) and coverage; the ECO on the rebuilt A0 is still to run
   * - 42
     - Write data far from its control. On ``slice-grt-9`` write buffer
       3's ``head``, ``count`` and merge state lie in the north band, 140 um
       from its entries and from bank 3's macros, because the decision
       reads the buffer's registered ``busy`` and ``filled`` flags and
       global placement weighs the 256-bit data select lightly. Bank 3's
       write data reads -100.7 ps after the repair at global route.
     - high
     - Each write buffer keeps the select of its entry port in registers
       of its own: ``port_select`` (one-hot over the eight entries),
       ``port_merging`` and ``port_offset``, 14 flops in all, loaded from
       the buffer's next state, and an assertion holds them equal to the
       select of the same cycle, so every port behaves as before. The
       256-bit select and the merge hang on these registers alone. No
       placement region is used: over the channels one broke the detailed
       placement, and small ones made global placement diverge
       (``slice-region-1``).
     - ``slice-grt-9``, ``slice-region-1``, ``bench`` (figures unchanged),
       the assertion "data select registers differ from the select",
       mutants (27 of 30, 16 of 20) and coverage; the next slice placement
       and global route
   * - 43
     - Shift paths timed at the functional period. The top's repair at
       global route sat at -154.6 ps on ``u_slice0/scan_in[3]`` for an hour
       (``top-cts-6``). The case analysis of ``scan_en`` at 0 does not remove
       these paths: the ASAP7 scan flop's Liberty has a setup check on
       ``SI`` with no condition on ``SE``, and a slice view written with the
       test ports at 0 keeps its ``scan_in`` arcs. So sign-off's func mode
       times them too, at 941 ps.
     - high
     - The top's func SDC makes the scan paths false for setup only: from
       ``scan_in``, to every ``SI`` pin and to ``scan_out``, with the reason
       in the file. The proof is structural: ``scripts/check_floorplan.tcl``
       holds every scan flop's ``SE`` on ``scan_en`` (in CI for the placed
       slice, in ``make targets-check`` for both final levels), so with it
       at 0 no flop samples ``SI``. Hold checks stay, and the shift mode times the
       same paths at 10 ns for setup and hold.
     - ``top-cts-7`` (no shift path timed at 941 ps, shift setup +5,180 ps,
       shift hold +2.1 ps), ``top-grt-6``, ``signoff run --early``
   * - 44
     - Broadcast gate trees. One leaf buffer under each ``u_broadcast``
       gate drove about 14 leaf buffers over 120 by 70 um, and global
       route read up to 234 ps of clock slew at SS (``top-grt-5``).
     - medium
     - After the tree builder, leaves wider than 40 um get copies of their
       buffer, tap wires a repeater every 50 um, and nets with more than
       four buffer loads a level of their own. No clock pin is over 60 ps
       after the tree, and 55 are on global-route parasitics (122.6 ps
       worst), down from 225.
     - ``top-cts-7``, ``top-grt-6``, sign-off's clock slew check
   * - 45
     - Pipe 1 input hold. Input budgets count from the mean clock
       arrival, and the 5% derate of the whole insertion has no common
       path on a port path, so hold repair left -14.1 ps at FF on 313
       ``pipe_data`` bits after 3,536 hold buffers (``top-cts-6``).
     - medium
     - The delay goes at the port registers' own pins
       (``flow/lib/port_hold.tcl``), with each HB cell tried for its gain
       at FF against its cost at SS, inside the 425 ps input budget. Hold
       is met after the tree at the price of 6,188 cells at the input
       ports, which takes the top's spares down to 2.56% of its cell area.
     - ``top-cts-7``, ``top-grt-6``
   * - 46
     - The cap of a loaded queue at A1. With the registered cap the A1
       script on the placed A0 (``slice-eco-a1-5``) keeps the credit loop,
       but the A1 cap of a newly loaded queue is decoded behind the adder of
       ``load_queued``, whose high bits leave it 25 ps at A0, and reads
       -161.5 ps into ``cand_cap`` at placement. The netlist also keeps only
       17 of the 36 per-length cap bits, so the 2:1 selects of the hand
       count cannot be built (336 spare gates against about 115).
     - high
     - RTL 960b9d9: A0 counts the cap of a loaded queue apart from
       ``load_queued``, from the snapshot's low byte and a registered part
       of the completion (``cap_bytes``, at most 256 bytes), in a block
       that synthesis keeps whole (``slice_cap_count``), so that the part
       and the cap stay nets. The A1 cap is the A0 cap of Q + 31, so A1
       changes the logic in front of ``cap_bytes`` and the part's select
       (about 38 spare gates) and nothing behind the snapshot. Decision
       unit alone at SS without wires: -80.1 to +107.3 ps into
       ``cand_cap`` from the load side; with the table and selector the
       figures swing with ABC's buffering (-61.6 ps after). Placed in
       ``slice-place-13``, where the A1 script reads +47.0 ps into
       ``cand_cap`` (row 51).
     - ``bench`` (figures unchanged), ``eco-a1-bench``, ``eco-a1-rule``,
       the assertion "candidate cap differs from its byte count", mutants
       and coverage; the next placement with ``make slice-a1-eco``,
       ``slice-a1-check`` and ``slice-loop``
   * - 47
     - Repair at global route read once. The stage repairs slew, setup and
       hold on the first route's parasitics and then legalizes and routes
       the changed nets again, and nothing reads them after that. Setup
       fell from -32.0 to -100.7 ps (``slice-grt-9``) and from +3.8 to
       -115.4 ps (``slice-grt-10``), each time on a new class of paths, with
       69 slew violations left.
     - high
     - Fixed in the flow: the stage repairs in passes, each with its own
       incremental route and a read of the timing on it, until setup, hold,
       slew and capacitance are met or a pass gains under 2 ps
       (``flow/lib/grt_passes.tcl``, both levels). On the tree of
       ``slice-cts-8`` the routed setup went -115.4, -23.8 and +3.8 ps over
       three passes with hold and slew met; the top went -112.9, -29.7 and
       -6.9 ps. A move of an SRAM's tap after the last pass can still cost
       setup (-26.5 ps on bank 3 in ``slice-grt-11``).
     - ``slice-grt-11``, ``top-grt-7``, ``slice-grt-13``
   * - 48
     - Write buffer select registers behind the pushed row's compare. The
       worst path runs from the allocator's ``cache_count`` through the
       page cache read, the writer's row mux and the compare with the
       buffer's ``last_row``, over two long wires (35 and 122 ps) into
       write buffer 1, then through the early-write test and the step pick
       into ``port_select``. Setup -21.0 ps placed, -50.2 ps after the tree
       (repair stalled at -53.8), -83.4 ps at global route after three
       repair passes.
     - high
     - RTL 60fffda: the entry select of the next cycle is worked out for
       both results of the compare, and the compare picks one at the
       register, so one 2:1 pick per select bit follows it; no flop added.
       Behind a page cache read at SS without wires, the logic after the
       compare went from 410.6 to 218.5 ps. Not placed yet.
     - ``bench`` (figures unchanged), the assertion "data select registers
       differ from the select", a side-by-side run against the previous
       buffer (every port, every cycle, ten seeds of 200,000 cycles),
       mutants and coverage; ``slice-place-12``, ``slice-cts-9``,
       ``slice-grt-13``; the next placement
   * - 49
     - Skew on global-route parasitics. The tree stage meets 55 ps of skew
       at SS on placement parasitics, but on the first global route the
       registers spread 96.4 ps (``slice-grt-10``) and 101.3 ps
       (``slice-grt-13``): write buffer 0's gated entry leaves come early
       and queue table leaves late, and no later step trims it.
     - high
     - The tree stage's trim runs again on the first route's parasitics,
       each round with its own incremental route, before the repair
       (``flow/lib/skew_trim.tcl``, ``GRT_SKEW_TARGET``). Its first round
       on ``slice-cts-8``'s tree took 934 buffers and the skew to 61.4 ps
       at SS; on ``slice-cts-9``'s tree one buffer stepped its group by
       85.5 ps and the skew stopped at 87.2 ps, and the trim delayed the
       SRAM clock pins out of their window (it now leaves macros out). The
       cause is in the tree, heavy level-6 branch nets (one BUFx12 driving
       26 leaf buffers over 205 um above the queue table, against 12 over
       109 um on average), so the tree stage now splits every branch of
       more than 16 leaf buffers by location with a copy of its driver
       (``CLOCK_BRANCH_SINKS``). On ``slice-cts-9``'s placement that split
       12 branches and gave 82.0 ps at SS and 57.2 at FF on the first
       global route, measured without the flow's pin access (against 101.3
       and 75.6 ps in the flow's own stage), with 59.5 ps at SS on
       placement parasitics against 54.7, and setup -43.0 ps after the
       tree against -50.2. In the flow's own stage on ``slice-cts-10``'s
       tree the first route spread 63.6 ps at SS. The trim's 88 buffers
       then took it to 82.3 ps (``slice-grt-14``), so the global-route
       stage no longer trims: each group later than the earliest register
       plus the target moves its gate's clock pin or leaf buffer's input
       to an earlier tree net, one group per net a round, and a round that
       widens the spread at either corner is undone. Three gate groups
       moved and the spread fell to 54.8 ps (``slice-grt-15``). The repair
       passes' incremental routes then rerouted tree nets whose pins had
       not moved, 14 of them onto M3 below the clock layers, and the
       spread ended at 96.7 ps (write buffer 3's capture gates behind
       ``clknet_3_5_0_clk``, 80.8 to 117.2 ps into its leaf buffer). The
       stage now counts the tree nets above the leaves with wire guides
       below M4 after the first route and each pass, and moves late groups
       again after the passes. On the rebuilt tree of ``slice-cts-11`` the
       first route spread 116.4 ps, sixteen moved groups took it to 55.0
       ps, and it ended at 55.9 ps at SS and 41.4 ps at FF after the
       passes (``slice-grt-16``). Pass 1 moved 8 more tree nets partly
       below M4 (15 in all), but none on the late tail, so the rerouting
       stays a risk for each new database and is reported at each pass.
       Met on global-route parasitics; open until the routed tree is read.
     - ``slice-grt-12``, ``slice-grt-13``, ``slice-branch-1``,
       ``slice-grt-14``, ``slice-grt-15``, ``slice-grt-16``
   * - 50
     - Port budgets after the top's repair passes. The budgets follow the
       tree's mean arrival, which the passes' routes move, and the shift
       report's guard then found 2.2 ps between the func slack before and
       after it read the SDC back (``top-grt-7``).
     - low
     - Fixed in the flow: the top reads its SDC again after the last pass.
     - ``top-grt-7``, the next top global route
   * - 51
     - The A1 script on the rebuilt A0 (``slice-eco-a1-6``). The first run
       on the placed slice of ``slice-place-13`` failed the next-state
       check in ``bytes_left[9:8]`` for rounded cells of 129 to 159 bytes,
       where the netlist forms the borrow of ``cell_bytes - 32`` through a
       gate that the remaining bytes share. The A1 loop then read -139.6 ps
       into ``cand_cap``, -45.8 ps into ``cand_queued`` and -20.5 ps out of
       the credit register at placement, from two subtractor copies with
       XOR2 on the borrow chain, selects after the cap, last gates up to
       29 um from their registers, and A1 loads on A0's loop nets.
     - high
     - ``eco/a1_eco.tcl``: ``bytes_left[9:8]`` cleared at the start of a
       rounded cell of a line or more; one cap from beats picked early by
       ``enough``; a borrow chain of alternating AOI22 and OAI22; the
       ``cand_cap`` D as a NAND of two AOI22; spares kept beside the loop
       registers for their last gates; A1 reads of A0 loop nets through
       buffers. The loop reads +47.0, +3.7 and +21.4 ps with 349 spares
       (``slice-eco-a1-7``), short of the 50 ps kept for the tree and the
       route on ``cand_queued`` and on ``end_offset[8]``, which lies
       outside the tree stage's loop repair. Registering the completion
       compare a cycle ahead and keeping the whole cell's outcome whole in
       A0 would give A1 the room; neither RTL change is made.
     - ``make slice-a1-check`` (seeds 1 to 3), ``make slice-loop
       SLICE_LOOP_IDEAL=1`` on the A1 database
   * - 52
     - The top's tree on global-route parasitics. The tree stage meets
       30.9 ps of spread at SS on placement parasitics, but on the first
       global route of ``top-cts-8``'s tree the registers spread 86.1 ps
       (91.1 ps after the repair of ``top-grt-8``), with 62 clock pins over
       60 ps. The inner nets of the skid entry and broadcast trees, whose
       registers lie in the west column and in the spine, turn round the
       slices' corners on M5 to M7 and took up to 2.6 times their length.
     - high
     - The tree stage cuts such a tree by region (west column, spine, east
       strip) before the tree builder runs, with a root buffer for each
       region, a buffer at the corner and one beside the gate, and
       levels the parts with delay buffers. A buffer that drives registers
       alone is moved to their centre. On the first route the spread is
       51.8 ps at SS and 39.1 at FF with 5 pins over 60 ps, and 30.3 ps on
       placement parasitics. It is still above 30 ps, from detours along
       the spine's edge rows.
     - ``top-cts-9``, the next top global route
   * - 53
     - Port delay cells lost at global route. Hold missed by 10.5 ps at FF
       on three east ``pass_in_data`` inputs after the top's repair passes
       (``top-grt-8``). Their registers are not late (9.5 ps before the
       tree's mean at FF on the first route), but each had lost its
       ``HB4xp67`` port delay cell to the setup repair's buffer removal,
       which took out 99 buffers in all.
     - medium
     - The top's global-route stage keeps the port delay cells
       (``hold_port*``) dont_touch while slew and setup are repaired. Kept
       through the hold repair as well, they stopped it with RSZ-3009 on an
       input buffer whose loads were all delay cells (``top-grt-9``), so
       they are free again for it.
     - ``top-grt-9`` (stopped), the next top global route
   * - 54
     - Loop margin from outside the loop set. The tree stage holds 100 ps
       only on paths among its loop registers, so on the routed slice the
       paths into the loop from other registers keep +25.6 ps into the
       credit register (from ``u_registers.command_data``) and -7.6 ps
       into ``cand_queued`` (from ``u_selector.select_queue``), against the
       100 ps that the A1 length rule needs.
     - high
     - The selector's ``select_queue``, the configuration registers that
       feed the credit (``command_data``, ``credit_max``) and
       ``credit_count`` join the loop set (``LOOP_REGISTERS``), not yet
       run.
     - ``slice-final-1`` (``make slice-loop``), the next tree stage
   * - 55
     - ``scan_out`` without an output buffer. The tree stage restitches the
       chains by clock leaf and ends each at its port after the ports were
       buffered, so each ``scan_out`` port is driven by its chain's last
       flop, and sign-off's port buffer item fails on all four.
     - medium
     - After the restitch every ``scan_out`` port that no buffer drives
       alone gets one of the master that drives the other outputs
       (``BUFx2_ASAP7_75t_L``), at the port and legalized, at both
       levels. On the slice's tree database all 290 switching outputs are
       on a buffer alone, each ``scan_out`` buffer within 1.1 um of its
       port, and the chains shift. Not yet run: the top's tree stage and
       the port buffer item on a routed slice.
     - ``slice-signoff-2``, ``slice-cts-12`` (``make scan-sim``)
   * - 56
     - Register names between the RTL and the netlist. Sign-off's RTL
       match pairs registers by name; 384 registers of the RTL and 316 of
       the final netlist (among them the write buffers' ``asked_rdreg3``
       read-port copies and ``count``) have no partner, and their free
       values make 12,307 of 18,766 next states differ. The equivalence of
       the final netlist with the synthesized one passes.
     - high
     - Synthesis no longer packs array elements into wide words
       (``offset``, ``page``) or merges registers that the RTL loads
       alike (``page_queue``, ``write_need``), and the ECO's reference
       takes the same steps. On the synthesized slice the RTL match then
       leaves 130 and 149 registers unpaired (348 and 287 before) and
       493 of 18,953 next states differ (12,443 before). Open: the 21
       read-port copies, the seven index registers that they copy and
       the registers that read an array through them, since the copies
       stay for the reads' load (``slice-place-9``).
     - ``slice-signoff-2``, ``slice-names-2``
   * - 57
     - Memory of the route ECO. In one session the timer, the extracted
       parasitics of 138,000 nets and the detailed router reached 49 GB on
       the 47 GB machine and the kernel killed the stage in the router's
       second pass.
     - high
     - The stage runs in five sessions, with the router alone on the
       repaired database, as the detailed route stage runs; it then peaks
       at 44.2 GB. Its router stopped twice in its third pass with
       DRT-1231 on pins of nets that the ECO did not touch, so it now
       removes every signal wire and routes the whole block again from
       the incremental global route's guides (992cef0): 0 violations after
       seven passes, 106 minutes, 44.2 GB.
     - ``slice-eco-1``, ``slice-eco-2``, ``slice-eco-3``
   * - 58
     - Push data select behind the writer's bank choice. The routed slice
       of ``slice-final-1`` (extracted, SS, func) misses setup by 79.6 ps
       on 1,801 endpoints, all line registers of the write buffers. The
       worst path starts at ``u_admission.write_new_page`` and passes the
       ``base_line`` and ``first_bank`` cone (638.5 ps) to the select of
       bank 1's push data, which placement drove to about 220 loads through
       a chain of five buffers (1,101.3 ps). The push data bit (about 150
       ps of wire) and the entry's D mux follow, and the path arrives at
       1,362.0 ps against 1,282.5 ps required. At global route the same
       paths read -15.6 ps.
     - high
     - RTL 2842920: the writer holds the bank of each pushed line one-hot
       in ``first_select`` and ``second_select`` (8 flops), loaded one
       cycle ahead from admission's terms of the next beat and the bank
       after the next ``run_line``. These flops alone pick every push
       field, and ``first_select`` alone the 256-bit data, since a buffer
       reads the data only when its bank is pushed. The entry's D mux keeps
       the push ahead of merge data, because a full buffer can take a push
       into its head in the cycle that writes the head's merge. Synthesized
       slice at SS without wires: ``write_new_page``, ``write_line``,
       ``run_line``, ``write_valid`` and ``write_abort`` no longer reach a
       line register (539.6 ps from ``write_new_page`` before, through a
       select of 320 loads five gates deep), and ``first_select`` reaches
       them at 430.7 ps with 416 loads on its output. The worst path into
       the line registers is now the rotation from ``write_offset`` (671.0
       ps, 633.7 before), whose first stage select has about 540 loads.
     - ``bench`` (figures unchanged), the assertions "first line select
       differs from the bank choice" and "second line select differs from
       the bank choice", a side-by-side run against the previous slice
       (every port, every cycle, ten seeds of 200,000 cycles), eleven hand
       mutants of the new logic (eight caught by the assertions, all by
       the side-by-side run); the write buffer's unit testbench
       (``write-buffer-test``), whose runs ``full_push`` and
       ``full_push_merge`` fill a buffer to eight entries and write its
       head's merge in the cycle of a push into that entry, and fail on a
       copy of the RTL in which the merge data wins; ``slice-place-15``
       (line registers below 60 ps of placed slack from 1,592 to 292); the
       route of the rebuilt slice
   * - 59
     - A1's widened ``whole`` into the selector. On the tree database of
       ``slice-cts-11`` the A1 script's paths reach ``u_selector.last[5]``
       at -30.2 ps from ``u_queue_table.added_valid``, because the A1
       ``whole`` waits for the completion (796 ps) and one of its readers,
       the page check, starts A0's path through ``fire`` and ``take`` into
       ``last``. The page check needs the A1 value: with A0's ``whole``
       there the bench stops a link with credit and queued bytes.
     - high
     - RTL bf62923: ``take`` selects between the next and the kept state
       at the selector's D pins, in 13 kept one-bit blocks. Synthesized
       slice at SS without wires: into ``last`` from -41.9 to +77.6 ps,
       from ``cand_queued`` through ``take`` into ``last`` from -6.5 to
       +98.4 ps. The A1 path itself is not yet timed on a rebuilt A0.
     - ``bench`` (figures unchanged), ``eco-a1-bench``,
       ``eco-a1-bench-a0`` (fails as it should), ``xcheck``,
       ``slice-eco-a1-10``; ``slice-place-15`` (placed, A1 not yet run on
       it)
   * - 60
     - Rotation into the write buffers' line registers. On the routed slice
       of ``slice-final-1`` (RTL 60fffda, extracted, SS, func) the line
       registers miss setup from several writer inputs besides
       ``u_admission.write_new_page`` (-79.6 ps): from ``write_first``
       -76.8 ps, ``u_writer.run_line`` -71.3 ps and ``write_offset``
       -59.6 ps, worst at ``g_buffer[3].u_write_buffer.g_entry[4].line[251]``.
       Row 58 takes ``write_new_page``, ``write_line`` and ``run_line`` off
       the push select. Synthesized at SS without wires, the worst path into
       a line register is then the rotation from ``write_offset`` (671.0 ps
       at 2842920, 690.7 ps with row 59's selector change), whose first
       shifter select has about 540 loads (285.6 ps of buffers), followed
       by five shifter stages, ``main_line``, the push select and the
       entry's D mux. ``write_first`` reaches the line registers at 469.0 ps
       (476.4 ps with row 59's change) through the ``carry_source``,
       ``first_data`` and ``second_data`` selects of 256 bits each.
     - high
     - RTL 4b85709: the decision stage rotates the beat by its packet's shift
       (``r2_shift``, 5 flops) into ``write_rotated``, which replaces
       ``write_data``, and registers with it the bytes of each line that
       come from the carry or the beat (``first_from_carry``,
       ``first_from_beat``, ``second_from_carry``). The writer's carry
       takes the length word of a starting packet at its tail offset, since
       the beat before a start leaves no spill that a later line reads.
       Synthesized slice at SS without wires: ``write_offset``,
       ``write_first`` and ``write_length`` no longer reach a line register,
       the new registers and the carry reach them at 215.4 to 267.9 ps, and
       the worst path into a line register starts at ``first_select``
       (466.1 ps). In admission the rotation reaches ``write_rotated`` at
       431.9 ps from ``r2_shift``, and the layout reaches ``r2_shift`` at
       482.8 ps. The slice has 108 more flops (the carry's byte 31 is now
       read) and 131,331 cells against 130,380.
     - ``bench`` (figures unchanged), ``eco-a1-bench``, ``xcheck``, the
       assertions "rotated beat differs from the beat rotated by the tail
       offset", "first line carry bytes differ from the shift", "first line
       beat bytes differ from the shift", "second line carry bytes differ
       from the shift", "carry differs from the length word on a first
       beat" and "length word loaded over a spill that a later line reads",
       a side-by-side run against the previous slice (every port, every
       cycle, twelve seeds of 200,000 cycles), fifteen hand mutants of the
       new logic (thirteen caught by the assertions, fourteen by the
       side-by-side run, which misses only a wrong byte 30 at tail offset
       31, a byte that the merge keeps from the old line);
       ``slice-place-15`` (no line register path from ``write_offset`` or
       ``write_first`` below 60 ps); the route of the rebuilt slice
   * - 61
     - Top edge pins against the top's power grid. The top's detailed
       route stops at its ten-pass limit with 711 violations, 705 of them
       between VSS and edge pins: the M5 grid's first strap pair and its
       vias at 0.3 um from the west edge beside the pipe pins' M4, and
       adapter pins placed straight out from the slices' pins onto the
       top's M5 straps at the north and south edges.
     - high
     - decd55f: the top's M5 grid starts 2 um in from the west edge and
       the adapter pins move off the strap pairs by 0.25 um. A scratch
       distance check finds 2,570 edge pins within 0.2 um of a supply
       shape on the old floorplan and none on the new one.
     - ``top-route-3``; the next top route
   * - 62
     - Queues 48 to 95 at ``QUEUES`` = 96. ``fabric_ingress`` elaborated
       with 96 queues gave its slices no parameter, so each kept 48 queues
       and 6-bit queue ports. A cell of queue 81 left with ``adapter_dest``
       17, a packet to queue 50 was accepted and never sent, and xoff
       numbers lost bit 6.
     - high
     - 14da1d6: the top passes ``QUEUES`` to every slice, and the slice's
       flow hardens it with the top's value.
     - a bench build with ``QUEUES`` = 96 (run of the faults' cases)
   * - 63
     - Completion queue overflow. One-beat cells of 48 queues read line 0
       of bank 0 back to back while the feed brings a 60-byte packet to
       each queue, whose second line falls in bank 0. The oldest packet
       waits for bank 0, the feed finishes a packet every two cycles, and
       the 16-entry completion queue took a seventeenth packet after about
       430 ns, later corrupting a stream.
     - high
     - 14da1d6 and 143e1d1: 32 entries, no new cell while 16 or more are
       held or the oldest has waited 16 cycles, and the link write queue
       served ahead of fetches meanwhile. The specification derives at
       most 27 entries and keeps the written counts' compare modulo 64
       within its range.
     - the faults' bench case, assertion "completion queue overflow"
   * - 64
     - Idle slot while a completion grows the waiting candidate. A
       candidate of 37 queued bytes inside its head page waits for the
       slot, a 952-byte packet of its queue completes, its cap grows to 8
       beats into pages whose links are not yet fetched, and the slot
       stays free for three cycles with credit and other queues' bytes.
     - medium
     - 14da1d6: the waiting candidate's cap and the cap after a charge
       stop at the beats that fit in the known pages (P), so the cell that
       fits goes out and the slot passes to the next pick. A newly loaded
       queue takes its cap without P, off the loop's slowest path, and can
       wait one cycle.
     - the faults' bench case with the idle-slot check
   * - 65
     - Aligned 60-byte bursts. With 300 60-byte packets to 48 queues in
       turn, one buffer holds four or more entries in about 80% of the
       cycles, and the full level then stopped every charge, so the link
       carried 22% of its beats (11% at A1) against the interface's 37%.
     - medium
     - 14da1d6: a full buffer holds back only a cell whose lines, bounded
       by its cap, reach that bank. Then every cap stops in front of the
       first full bank wherever it is made, and a candidate that would
       still read one gives up its turn to the next pick, so a cell reads
       the banks that are not full instead of waiting whole. The burst
       carries 76.1% at A0 and 59.5% at A1, where a rounded cell whose
       partial line lies in the full bank must wait. The search of one
       bank's buffer covers the rule.
     - bench run ``burst`` (``make burst-check``), ``make model``
   * - 66
     - ``PAGE_LIMIT`` above 256. Admission took its headroom from the
       written 9-bit value, so a limit of 300 dropped the fourth
       9,216-byte packet of a queue as ``DROP_FULL`` instead of
       ``DROP_LIMIT``.
     - low
     - 14da1d6: admission takes the headroom from min(``PAGE_LIMIT``, 256).
     - the faults' bench case
   * - 67
     - A1 rounded cell cut by the known pages. The cap stops at the whole
       beats that fit in the pages whose links are known, and the A1 cell
       takes all of Q only when its cap is above Q's whole lines. Queue 20
       holds the last 54 bytes of its page from offset 74 and gets a credit
       of 3: it sends a 1-beat cell that leaves 22 bytes, where A1 change 1
       of the requirements takes one 2-beat cell. A 127-byte packet to an
       empty queue with a credit of 9 leaves in 4 beats, because its last
       byte lies in the page whose link is still being fetched, where the
       rule takes 5 (also 133, 143 and 157 bytes).
     - high
     - The room (known pages and open banks) limits only the whole lines
       of a cap, so an A1 cap whose lines fit keeps its partial line, and
       the rounded cell's own page check judges its real bytes. A rounded
       cell whose last bytes need a page being fetched waits for the link
       or gives up its turn, and is never sent a line shorter.
     - bench run ``fetch`` at A1, cases ``rounded_in_page`` and
       ``rounded_past_page`` (``make fetch-check``)
   * - 68
     - A queue whose new page's link is being fetched holds the free slot.
       Queue 0 holds about 2,000 bytes and one credit comes each cycle. A
       100-byte packet completes into a new page of queue 1, whose head
       sits in the last 31 bytes of its page (offset 97 to 128), so no
       whole beat fits in the known page. Queue 1 is chosen and waits for
       the link with the slot free, and the link idles for two cycles with
       credit and queued bytes. A queue with its head at offset 118 whose
       xoff is cleared 11 or 12 cycles after its packet's last beat sends
       its first beat at E+12 or E+11 instead of E+10.
     - medium
     - The selector picks a queue whose first beat needs an unknown page,
       and a queue that gave up its turn for a link, only when no other
       queue is eligible. A candidate whose cell needs such a page gives up
       its turn while the selector holds a pick, and every cap, the loaded
       queue's too, stops at the known pages, so the six heads pass. The
       queue table takes a new page's link from the writer's link write
       one cycle later, when the tail page is the head page or the last
       known page, and the packet joins Q at least two cycles after that,
       so the xoff cases send at E+10 with no fetch. An abort's splice
       takes back the links of its pages. Links of pages opened while the
       known pages ended short of the tail page are still fetched.
     - bench run ``fetch`` at both steppings, cases ``held_slot`` and
       ``xoff_behind_fetch`` (``make fetch-check``); RTL assertions of the
       taken links in ``slice_queue_table`` and ``slice_decision``
   * - 69
     - Surviving mutants of the top's draw on the decision RTL after
       143e1d1 (25 of 30 at 829d098). 17 inverts bit 0 of the snapshot's
       count at the loaded line count (``u_line_count``). A queue loaded
       in the cycle in which its packet completes, with an odd count
       before and a multiple of 32 after, then takes a cap one beat above
       its room, and a cell that fits its head page waits for the new
       page's link. 29 holds the after-page term of the 8-beat page check
       true. 2 sets bit 4 of the selector's queue during reset. 26 writes
       the link RAM on every access of slice 7. 27 keeps the old chain
       flag of queue 45 for the cycle after its charge.
     - low
     - New cases. ``backpressure`` ends with a fresh queue of every link
       whose packet completes into a new page around the cycle in which
       the queue is loaded, over eight xoff delays, with the first beat due
       at E+10 (kills 17). ``cells`` ends with 230 bytes from page offset
       20 and a packet that completes around the charge, over eight
       delays; at A1 the rounded 8-beat cell then becomes a plain one that
       needs the page after next, and a copy of the A1 RTL with 29's term
       fails on the bytes of all eight links. At A0 no input reaches that
       term, because a cap of 8 beats is only made with the page after next
       known or the head at offset 0, and neither changes before the next
       cap is made. 2 changes a register that has no reset and is read only
       behind ``select_valid``, which reset clears, and it is loaded at the
       first edge after reset. 26 only matters for a link word read twice
       without a write between, which the fetch rules (one fetch per page,
       none while one is in flight) and the free list (each pop reads the
       word that its push wrote) never do. 27 changes the fetch only when
       queue 45's fetch is picked in the second cycle after its charge,
       and then the page after next is learned one fetch later, within
       the interface's room P, so no port check drawn from the interface
       can see it.
     - ``signoff --only mutants`` at 9f2066c: 26 of 30 and 16 of 20. Hand
       copies of the RTL run on every bench run: 17 fails ``backpressure``
       (E+11 on all eight links), 29 passes every A0 run and fails
       ``a1/cells``, 2, 26 and 27 (on every queue of every slice) pass
       every run (``fetch`` fails as on the RTL). In a copy that reports
       each case, no run reads a link word twice after reset, and 27's case
       comes up twice in ``mix``
   * - 70
     - Packets aborted at their second beat (an early ``pipe_eop``), back
       to back to one queue whose tail lies inside a line. The stream pushes
       a merge of that line into one bank every two cycles, and the next
       merge of the row waited through the idle cycle of the one in front,
       so each cost three bank cycles. The buffer gained an entry every
       six cycles with no cell traffic, and the 23rd packet pushed into
       the full buffer and overwrote its head entry. From the pipes of the
       top the same stream stopped the bench run ``aborts`` on the buffer's
       assertion at both steppings.
     - high
     - A merge behind a merge of its own row reads in that merge's idle
       cycle. Both merge one line at the same offset, and the bytes below
       it are the queue's own, which the first merge writes back
       unchanged. The write buffer search covers aborted packets and
       merges of one row side by side, and still needs 8 entries.
     - unit testbench runs ``abort_stream`` and ``abort_row`` and the
       random seeds (``make write-buffer-test``), bench run ``aborts`` at
       both steppings (``make abort-check``), ``make model``
   * - 71
     - Mutant 17 of row 69 survives again since the queue table takes the
       links of new pages from the writer (710eab8). The packet of the
       ``backpressure`` case of row 69 now completes into a page whose
       link is known, so no room holds the loaded cap and the inverted bit
       changes nothing. When a packet is added, the link of one of its
       pages is unknown only if that page was opened while it lay beyond
       the third known page and the head then moved two pages on before
       the packet completed. Between the packet's link write and its
       completion there are about three cycles, one too few for a 5-beat
       cell to move the head and free the slot in the cycle after the
       load. For the same reason the A1 rounds of ``cells`` no longer
       reach 29's term: their packet completes into a page whose link is
       known, and a hand copy of the A1 RTL with the term held true passes
       every A1 run.
     - low
     - New case ``completion_behind_move`` at the end of
       ``backpressure``. Queue 2k holds 259 stream bytes from byte 127 of
       its page and takes a 155-byte packet that opens the fifth page, and
       queue 2k+1 holds a stream of five pages from the same offset. A
       2-beat cell of queue 2k+1 starts a link fetch, which holds the
       packet's link write for a cycle, and a 5-beat cell of queue 2k
       moves its head two pages on. Queue 2k+1 is picked next and gives up
       its turn under xoff one cycle later in each of five rounds, so that
       in the middle round queue 2k is loaded in the cycle in which its
       packet completes. Its cap must stop at the 7 beats of its known
       pages, and all 15 beats must leave back to back. At A1 ``cells``
       ends with the same rounds and 385 bytes in queue 2k, so that the
       225 bytes left after the move make a rounded 8-beat cell. A packet
       that completes at its charge turns it into a plain cell whose last
       beat lies in the unknown page, and that cell must wait for the
       link.
     - The sign-off's mutated netlist with mutant 17 on, and a hand copy
       of the RTL with bit 0 of the count inverted at ``u_line_count`` in
       every slice, fail ``backpressure`` with an idle edge inside the
       burst (link 7, and all eight links); the RTL passes from zero and
       random starts. ``signoff --only mutants`` at eb90588 and 2ab63ef:
       26 of 30 and 14 of 20, with 2, 26, 27 and 29 left as in row 69. A
       hand copy of the A1 RTL with 29's term held true fails
       ``a1/cells`` on the bytes of all eight links, and the A1 RTL passes
   * - 72
     - The slice after its clock tree (``slice-cts-17``) misses setup by
       69.1 ps on 1,046 endpoints (-11.9 ns), and its loop keeps +24.6 ps
       into the credit register, +83.7 ps out of it, -51.1 ps into
       ``cand_cap`` and -32.9 ps into ``cand_queued`` against the
       specification's 100 ps. The worst paths start at the queue table's
       byte counts (``g_queue[*].queued_q``, 273 ps of slew) or at the
       selector's pick, cross the table's 48-way queue select, the
       completion's sum, the cap count and the room compare, and end in the
       candidate in the same cycle. ``cand_next_page``, ``cand_after_page``
       and the read scheduler's ``read_row`` and ``read_line`` fail from
       the same counts by 47 to 69 ps. Synthesized and timed without wires,
       the path into ``cand_cap`` already reads -207.5 ps.
     - high
     - A stage register between the selector and the candidate takes the
       table entry of the pick, and the candidate loads only from the
       stage. The stage follows its queue's events as the candidate does,
       takes a queue charged at its own load from the table's registered
       decision, and moves on when it holds the candidate's queue or an
       empty one. The selector passes over the queues that it, the stage
       and the candidate hold while another is eligible. The candidate's
       next state, the credit and ``take`` are worked out for the cell at
       the cap and for the cell of C beats, so the credit compare is the
       last select. Completion compares, the caps' parts and the flags for
       an empty queue, a two-line first beat and the whole cell's end are
       registered. An xoff off now gives the first beat at E+11 instead of
       E+10 (interface, Credit and backpressure); the credit latency stays
       8. The slice has not been placed with it.
     - ``slice-synth-5`` (the four ends and the worst other paths without
       wires), every bench run at both steppings (``backpressure`` and
       ``fetch`` with their xoff cases at E+11), and RTL assertions of the
       stage's and the candidate's flags and compares
   * - 73
     - Packets aborted at their second beat, back to back to one queue
       whose tail lies in the last two bytes of a page (or at its end, or
       at stream byte 254 or 256). Each first beat takes a page and queues
       its link write, and each abort queued the splice that gave the page
       back, so two entries came every two cycles. The allocations emptied
       the page cache, and its urgent refills went ahead of the queue, so
       the port drained about two entries in three cycles. On link 1, 40
       such packets of 300 bytes behind a 124-byte packet put a ninth entry
       into the link write queue. Without its assertion 8 pages were lost
       and the closing packet never joined its queue. The bound of row 70
       covers the write buffers, not the link RAM's port.
     - high
     - An aborted packet's one or two pages go straight back into the page
       cache at its abort beat. Released pages enter the cache only below
       14 entries and refills stop at 12, so those pages always fit. Three
       or more pages are still spliced. The free list takes pages at its
       tail, so a list write never waits for the head that a refill is
       reading, and an urgent refill can no longer hold a list write at
       the front of the queue. The depth of 8 and the level of 6 stay, and
       a search of the port derives them. The pages of a short abort are
       free at A+8 (interface, Registers).
     - The bench case ``aborts_at_page_end`` of ``aborts`` (six tails 0 to
       3 bytes before a page end and a slice whose pages went round the
       free list, judged on the feed, the assertions and STATUS), which
       fails on the earlier RTL at both steppings and at ``QUEUES`` = 96,
       ``make model`` (the link port search and the five rules it must
       reject), ``make allocator-test`` (the allocator's unit testbench,
       whose seeds write the list in the cycle after a refill took its last
       page), RTL assertions of the link write queue and the page cache,
       every bench run at both steppings and ``queues96``
   * - 74
     - Link 0 after reset with no credit: packets of 100, 1,000 and 80
       bytes to queues 0, 1 and 2, then one credit on every edge. One-beat
       cells of the three queues go in turn, and the edge after queue 2's
       last cell carries no beat, with 906 bytes of queue 1 queued. The
       selector, whose view of the queue table lags the charge, picked
       queue 0 again in the cycle that its last cell was charged. One edge
       later the stage held that empty queue while the candidate charged
       the last bytes of queue 2, and since the stage's queue was empty the
       candidate stayed on its own, now empty, queue, and was dropped only
       at the next edge. Random drains showed it in about three runs in
       seven at A0.
     - medium
     - The decision tells the selector when the candidate's cell at its cap
       takes every queued byte with no completion adding to it and C
       covering the cap (``cand_last``), and the same for the stage's queue
       (``stage_last``). The selector does not pick those queues, in its
       fallback either. Each term is a ``slice_last_cell`` block kept whole
       in synthesis, and the fallback search is made for each combination
       of the two terms, which select the result at the end, to keep the
       credit register off the selector's paths.
     - The bench case ``emptied_in_turn`` of ``cells`` (four sets of
       lengths, one burst over every beat), which fails on the earlier RTL
       at both steppings and at ``QUEUES`` = 96, and the bench's idle check
   * - 75
     - A1, short packets from all four pipes to two queues of every link.
       A queue holds 63 bytes (one 61-byte packet) at page offset 107,
       just after a cell moved its head into the page, and the room P was
       0 when the candidate's cap was made, so the cap was 1. The cell waits
       while the room is 0 and goes in the cycle in which the link arrives,
       because the page check counts a link that arrives at the charge,
       while the cap is still the one made before. It sends one beat and
       leaves 31 bytes, where the A1 rule asks for one 2-beat cell. At
       ``QUEUES`` = 96 the same came from a full write buffer with 34 bytes
       queued.
     - medium
     - A room of 0 counts as 1 in the caps (``room_and_open``), so it holds
       the cell but never cuts the A1 rounded cap. A cell that ends where Q
       ends counts the extra bank only when its last bytes run past a line
       end. The A1 patch asserts that no cell leaves 1 to 31 bytes while
       the credit covers the next length. The interface's A1 cap reads
       floor(Q/32) <= max(1, P).
     - The bench case ``rounded_at_room`` of ``fetch`` and the bench's A1
       length check on every cell, which fail on the earlier RTL at A1 and
       at ``QUEUES`` = 96, ``make eco-a1-rule`` with rooms of 0 to 8 beats,
       and the A1 patch's assertion
   * - 76
     - A cell needs the links of every page that its bytes reach. On a
       link whose only queue sends 4-beat cells from page offset 118, the
       head moves a page each cell while the link of the page after next is
       still being read, and at A1 a 5-beat rounded cell whose last bytes
       lie there waits one or two edges with a credit of 56. At A0 a
       1,524-byte packet written while the queue's known pages ended short
       of its tail completes, and the next 32-byte cell crosses into a page
       whose link is read only then: four idle edges. The page check asked
       for the links of every line of the cap, and a link was fetched one
       at a time, only once completed bytes reached past its page.
     - high
     - A queue whose link write found no free slot in its known pages is
       marked behind and reads the link of its last known page ahead of
       its bytes; a queue missing two links reads both in one request. A
       fetch waits while the link write queue holds a write to its page,
       and an abort drops a read of its start page's link. The charge's
       page check asks for a page's link by the cycle that reads the
       page's first line, so a link whose read started in the cycle before
       the charge counts when that line is read two or more cycles later.
       A cell that ends in such a page takes its head page from the next
       cycle's fill, and the read scheduler keeps a valid bit per page.
       One idle case stays in the interface: the link memory's one port
       also serves refills and link writes, so a read can start too late
       for the charge. No run has shown it, and no bound on it is derived
       (``link_slice_link_wait`` in ``signoff/pending``).
     - The bench cases ``link_behind_write`` and ``rounded_behind_fetches``
       of ``fetch``, which fail on the earlier RTL at both steppings and at
       ``QUEUES`` = 96, ``make fetch-check``, and RTL assertions of a line
       read from an unknown page and of the awaited head page
