Bembridge-FIN specification
===========================

Bembridge-FIN is the packed-cell fabric ingress of an 800G line-card chip.
Four 256-bit pipes bring packets from the network processor. A crossbar in
the top level steers each whole packet to one of eight identical link
slices, one for each fabric link of about 200 Gb/s. A slice keeps one queue
of packets for each destination in SRAM pages, and for every link slot it
picks a destination and a cell length, then sends that destination's byte
stream as cells of 256-bit beats to the fabric adapter.

The design runs on one clock, ``clk``, at 1.0625 GHz (0.941 ns) in ASAP7.
It is signed off at SS, 0.63 V, 100 C with 5% OCV, and for hold also at FF.
The ports and registers are specified in the interface document. This
document explains how the design works inside.

.. list-table:: Names
   :header-rows: 1

   * - Item
     - Name
   * - top level
     - ``fabric_ingress``
   * - hardened partition, eight copies
     - ``link_slice``, instances ``u_slice0`` to ``u_slice7``
   * - clock and modes
     - ``clk``, with ``func`` at 0.941 ns and ``shift`` at 10 ns
   * - queues per slice
     - ``QUEUES`` = 48 (the allowed range is 48 to 96, see Sizing)

Link slice
----------

Slice ports
~~~~~~~~~~~

The top drives every slice input from a flop and takes every slice output
into a flop, apart from the adapter ports, which go straight to the die
edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and reset (active low, synchronous, from the door register)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan and test
   * - ``feed_valid``
     - in
     - 1
     - a feed beat this cycle
   * - ``feed_sop``, ``feed_eop``
     - in
     - 1, 1
     - first and last beat of a packet
   * - ``feed_abort``
     - in
     - 1
     - with ``feed_eop``, discard the packet (the beat's data is not part
       of it)
   * - ``feed_data``
     - in
     - 256
     - beat, byte 0 in bits 7:0
   * - ``feed_length``, ``feed_queue``
     - in
     - 14, 6
     - with ``feed_sop``, length (60 to 9,216) and queue (below
       ``QUEUES``)
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1, 1
     - a register command this cycle, and whether it writes
   * - ``cfg_address``, ``cfg_wdata``
     - in
     - 8, 32
     - register address and write data
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - answer two cycles after ``cfg_valid``, read data (0 for a write).
       Every slice register fits in bits 17:0, so bits 31:18 are always 0
       and the door registers take only bits 17:0
   * - ``adapter_*``
     - 
     - 
     - the ``adapter_`` ports of one link, as at the top with one bit or
       field per port

A packet on the feed has no gaps between ``feed_sop`` and ``feed_eop``
other than cycles with ``feed_valid`` low, and beats outside a packet do
not occur. ``feed_sop`` and ``feed_eop`` are on the same beat only for a
packet that the crossbar aborted on its first beat, and then together with
``feed_abort``. The marks are 0 while ``feed_valid`` is low, and the data,
length and queue hold their last value. The top never sends a command
before the previous answer has arrived.

Storage
~~~~~~~

A slice has four banks. Each bank is two ``fakeram_256x128`` macros side by
side (``u_bank0`` to ``u_bank3``, each with ``u_low`` and ``u_high``), bytes
0 to 15 of a line in the low macro and bytes 16 to 31 in the high one, so a
bank holds 256 lines of 32 bytes. A page is the four lines with the same row
in the four banks, so there are 256 pages of 128 bytes and the page number
is the macro row. Line k of a page is in bank k.

A queue is a chain of pages. Its byte stream (each packet as its 2-byte
length word and its bytes) is stored packed. The next packet starts at the
byte after the previous one ends, in the same line. Byte b of a page is at
line b/32, byte b mod 32. Consecutive lines of a queue are in consecutive
banks, so any two or three consecutive lines can be read in one cycle.

We store the stream packed rather than line-aligned. With line-aligned
packets the reader has to skip the padding after each packet, and so needs
each packet's length word before it reaches the end of that packet. A
60-byte packet is only two beats long, while a length word read from a bank
reaches the read scheduler three cycles after its read was issued, so the
reader could not keep the link busy. With a packed stream the read position
of any byte is plain arithmetic, and the reader never looks at the data.
The cost is in the writer, which must merge the first bytes of each packet
into the queue's last, partly written line.

The ``fakeram7_256x32`` link RAM (``u_link_ram``) holds, for each page, the
number of the next page in its chain (bits 7:0). The free list is threaded
through the same word. Reset does not clear the link RAM or the banks.

Queue state
~~~~~~~~~~~

Each queue has, in flops:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - ``queued``
     - 16
     - bytes of complete packets not yet charged to a cell (Q)
   * - nonempty
     - 1
     - Q is not 0, loaded with ``queued`` for the selector
   * - head page, head offset
     - 8, 8
     - position of the next byte to send (offset 0 to 128 in the page)
   * - next page, page after next, third page
     - 9, 9, 9
     - the next three pages of the chain after the head page, each with a
       valid bit
   * - tail page, tail offset
     - 8, 9
     - position of the next byte to write, with a valid bit
   * - pages held
     - 9
     - pages allocated or reserved to the queue (0 to 256)
   * - backpressure
     - 1
     - set by xoff on, cleared by xoff off
   * - fetch pending
     - 1
     - a link RAM read for this queue is in flight
   * - behind
     - 1
     - the writer has moved past the last page whose link is known

That is 89 bits per queue, held in flops with enables, plus the fetch need
flags and the one-hot queue of a taken link (see Pages and the link RAM).
Queued bytes and pages held are added in each queue's own adder from one-hot
selects, so no update waits for a 48-way read. Each event that writes the
table (a charge, a completion, a link fill, a link taken from the writer, an
admission, a page taken by the writer, a release) enables the fields of its
own queue. We tried a clock gate per field group, seven per queue, which
saved about 3,700 cells, but it made the slice about five times slower to
simulate.

A charge is not written into the table in its own cycle. The decision's new
values for the queue are registered in the table and written one cycle
later, together with any completion, link fill or taken link of that queue
in that cycle. Until then the snapshot read, the completion, fill and taken
link updates, the selector's view of the queue and the link fetch scan all
take the registered values for that queue, so no reader sees the state
before the charge. This keeps the per-queue write decode out of the charge
cycle. A second cell of the same queue is not affected, because it starts
from the candidate register (see Decision). A cell that ends in a page whose
link arrives at the next edge gives the page before it as the head page,
marked awaiting (``update_awaiting``), and the registered head page is then
the link fill of the cycle in which it is written. The fill comes in that
cycle by construction (see Decision), and an assertion holds it to it.

A queue that has carried traffic keeps its last page when it runs empty,
because the next packet continues in it. A page is freed only when the head
moves past its end into the next page. A head offset of 128 means the head
page is used up, and the next cell moves into the next page.

Write path
~~~~~~~~~~

The slice takes one feed beat per cycle and never stalls the feed. A beat
passes the feed input register, two admission stages, the writer's input
register, the writer and a bank write buffer.

Admission takes three cycles. The first beat of a packet reads its queue's
tail offset from the feed input register. In the next cycle the packet is
laid out from that tail. Its stream bytes S = L+2 need
``ceil(max(0, S - room) / 128)`` new pages, where room is what is left of
the queue's tail page (0 for a queue with no page or a full one), and the
headroom ``PAGE_LIMIT`` minus the new pages is computed here too. The
queue's pages held are read in this second cycle as well. The changes that
this read can still miss (the table write of the packet admitted just
before, an abort and a release in the same cycle) are added up beside it,
so in the third cycle every earlier reservation, abort and release is
counted, and the packet is accepted when the pages held are within the
headroom and the new pages are free. The table takes an admission's write
one cycle after the decision, and the reservation reaches the free page
count one cycle later too. That is safe because the next decision comes at
least two cycles later, since a packet has at least two beats. The new pages are
then reserved, so the packet can never run out of pages while it is
written. The queue's tail offset moves to the packet's end at once, so the
next packet of the queue is admitted against it. That packet reads its tail
before the write can reach it, so the layout stage forwards the tail
written in the same cycle and the one written in the cycle before. A
packet that is not accepted is ignored up to its ``feed_eop`` and counted.

Each beat is rotated by (tail offset + 2) mod 32 bytes, the length word is
inserted in front of the first beat, and the bytes that spill over are kept
in the writer's carry register. Each beat completes one line, except that two beats
of a packet can complete two lines:

* the first beat, when the tail offset is 30 or 31, because the length word
  (or its high byte) then ends the old line, so the beat completes that
  merged line and its own line
* the last beat, when the packet's stream ends past the line of that beat,
  so the carry is written as an extra line in the same cycle

Two lines written in one cycle are therefore consecutive lines of one queue,
in two banks, and open at most one page.

The bank of each line is known one cycle before the beat reaches the
writer. Admission hands the writer four terms of the next beat: whether it
carries data (``next_beat``), whether it is a first beat (``next_first``),
the bank of a first beat's first line (``next_bank``, bank 0 on a new page)
and whether the beat completes two lines (``next_two``). The writer takes
the bank after its running line for any other beat and registers the choice
one-hot per bank, in ``first_select`` and ``second_select`` (8 flops).
These flops alone pick the push valid, row, merge flag and offset of each
bank, and assertions hold them equal to the choice made from ``base_line``
in the same cycle. A buffer reads the pushed data only when its bank is
pushed, so the 256-bit data needs one select per bank: a bank takes the
first line when its ``first_select`` is set and the second line otherwise.
For example, a packet whose queue tail is at byte 62 of its page sets
``first_select[1]`` and ``second_select[2]`` for its first beat. Bank 1
takes the length word as a merge into the old line, and bank 2 the line of
the packet's first 32 bytes. When the choice came from ``base_line``, each
bank's data select sat five gates behind ``write_new_page`` and drove about
220 loads, which placement reached through a chain of five buffers, and the
routed slice missed setup into the write buffers' line registers (design
review row 58).

The rotation is done one stage earlier, in admission's decision stage, so
that the bytes of the pushed lines also start at flops. The decision stage
keeps the shift of the packet that it holds (``r2_shift``, loaded with the
layout of its first beat) and registers the rotated beat
(``write_rotated``) together with three masks of one bit per byte.
``first_from_carry`` and ``first_from_beat`` mark the bytes of the beat's
first line that come from the carry and from the rotated beat, and a byte
with neither bit set is zero. ``second_from_carry`` marks the bytes of the
second line that come from the carry, and the rest come from the beat. The
length word reaches the lines through the carry. In the cycle before a
packet's first beat reaches the writer, the carry takes the word placed at
the tail offset (``next_carry_start``) instead of the spill. The spill is
not needed then, because the writer holds the last beat of the packet
before, an abort or no beat. The first line of a first beat then reads the
word below the shift just as a later line reads the spill. With a tail
offset of 30 or 31 the carry also holds the end of the old line in bytes 30
and 31 (the word, or its high byte), and the first line, which is the merge
into the old line, takes only these two bytes. Each byte of a pushed line is
therefore an AND-OR of flops in front of its bank's push select.

For example, a packet whose tail is at byte 70 of its page has a tail offset
of 6 and a shift of 8. Its first line takes bytes 0 to 7 from the carry
(zeros below byte 6, then the length word) and bytes 8 to 31 from the beat.
The beat's last 8 bytes sit in bytes 0 to 7 of the rotated beat and go into
the carry for the next line. When the writer rotated the beat, the shifter's
first select drove about 540 loads from ``write_offset``, and the rotation
was the worst path into a line register (design review row 60). Assertions
hold the rotated beat, the masks and the carry of a first beat equal to the
terms that ``write_offset``, ``write_first`` and ``write_length`` give.

When the tail offset is not a multiple of 32, the packet's first line is
shared with the end of the previous packet of the queue. Its write is a
merge. The bank reads the old line into the capture register beside the
bank, and two cycles after the read the line is written back with the old
bytes below the tail offset and the new bytes above it. If a cell takes the
bank in that cycle, the merged line stays in its entry and is written later
as a plain line. A merge keeps the old bytes unchanged, so a cell that reads
the line while the merge is pending gets the right bytes either way.

Each bank has a write buffer of eight entries. An entry is a line write or
a merge. The buffer serves its oldest entry in any cycle in which no cell
reads that bank, and entries of one bank are written in order, so the
previous packet's last line is always written before the next packet's
merge reads it. The exception is the idle cycle between the oldest merge's
read and its write. In that cycle the next entry goes ahead: a merge issues
its read, and a plain line in another row is written early. An early entry
stays in the buffer's count and is retired together with the merge in front
of it, so the count of written entries that completion watches still moves
in order. Only the next entry can go ahead, and a cell never reads a
packet's lines before the packet completes. A merge that reads ahead in its
own row is the one case in which a line is read before an older write to it,
and it is safe, as described below.

Early writes are what make the buffer safe. Take a 96-byte packet whose
tail sits at byte 31 of a line in bank 0. Its first beat puts a merge into
bank 0, and its last beat a plain line into bank 0 of the next page. If the
line must wait behind the merge, the bank spends the merge's read, idle
cycle and write and then a fourth cycle on the line, which is four bank
cycles in three feed cycles. A round of such packets to every queue then
overflows the buffer with no link traffic at all. With the early write the
line takes the idle cycle, and the packet costs bank 0 three bank cycles.

A bank rule keeps the buffers from filling while cells read the banks. A
bank is busy when its buffer holds three or more entries. No cell whose
first beat reads that bank is then charged. The selector picks such a
destination only when no other destination is eligible, and the decision
drops such a candidate when the stage holds another pick and otherwise
keeps it until the bank is no longer busy (see Decision). When a buffer
holds four or more entries (full), no cell reads its bank until it drains.
The cap already stops in front of the first
full bank: counted from the bank of the head's line, the banks before the
first full one give the lines that a cell may read, one line less when the
first beat starts inside a line, and every cap is limited to that many
beats where it is made (see Decision). The charge still checks the banks
that the cap can reach, one more line when the first beat takes two, since
a buffer can fill after the cap was made, and a candidate held there gives
up its turn when the stage holds another pick. In the aligned bursts of
the interface's example the merges keep one bank full for most of the
burst, and the cells now read up to that bank instead of waiting for it.
The bench run ``burst`` measures a beat on 74.1% of the burst's edges at A0
and 60.9% at A1, against the interface's aim of about 37% (21.2% and 10.7%
when a full bank held back the whole cell). A1 stays lower because a
rounded cell whose partial line lies in the full bank must wait for it: the
A1 rule does not allow it to go out a line shorter.

Two merges of one row can sit side by side in a buffer only after an
abort. An aborted packet puts its queue's tail back, so the queue's next
packet merges into the same line again, at the same offset. For example, a
queue's tail is at byte 5 of a line in bank 0, and a 100-byte packet to it
is cut by an abort at its second beat. Its first beat has pushed a merge
that keeps bytes 0 to 4 and writes its own bytes from byte 5 on, and the
next packet of the queue pushes a merge of the same line at byte 5 again.
Bytes 0 to 4 hold the queue's earlier packets. They were written before
either merge, because every older entry of the bank has been written, and
the first merge writes them back unchanged. So the second merge may read in
the idle cycle of the first. It takes bytes 0 to 4 from that read, its
write follows the first one's, and the line ends as the two merges in push
order leave it, whether or not the second packet is aborted too. When a
cell takes the bank in the first merge's write cycle, both merged lines
stay in their entries and are written in order. An assertion holds the
offsets of the two merges equal whenever the second reads ahead.

A plain line, in contrast, never follows a merge of its own row in one
bank. A queue's tail only moves forward, or back to where it was before an
aborted packet, so once a packet has merged into a line, no later packet of
the queue starts at or before the line's first byte, and the queue writes
no plain line there. Another queue can take the page only after the head
has passed it, which needs the merges to be written. The pages that an aborted packet took hold only its plain
lines. They go back to the free-page cache or the free list at once, and
the next packet can take one of them while those lines still wait, but its
own lines are pushed behind them and written in order. Only an early write
therefore needs the row compare. If a merge in the row of the merge in
front of it had to wait for that merge's write, packets aborted at their
second beat and sent back to back to one queue would cost the bank three
cycles in every two, and the buffer would overflow with no cell traffic at
all (run ``abort_stream`` of the write buffer's unit testbench, and the
case ``abort_stream`` of the bench run ``aborts``). With the
read ahead, such a pair costs the bank four cycles, as any pair of merges
does.

The depth of eight rests on two results. First, we counted the work that a
packet puts on each bank (one bank cycle for a plain line, two for a merge,
at the beat that pushes it) for every length from 60 to 9,216 bytes, every
tail offset and every bank. No packet puts more than one bank cycle per
beat on any bank, apart from one extra cycle for a merge on its first beat,
so back-to-back packets bring at most n+1 bank cycles in any n cycles. A
packet aborted at beat k pushes the lines of its beats before k and nothing
at beat k, so it brings no more. Second, with early writes and merges read
ahead, a buffer of two or more entries does one unit of work in every cycle
that no cell takes. We then searched the states of a cycle model of one
bank's buffer, written from the RTL (``model/write_buffer/search.py``, run
by ``make model``), against every feed pattern (lengths 60 to 600 bytes at
any tail, whole or aborted at any beat after the first, with idle cycles)
and every cell (1 to 8 beats, one or two lines in its first beat, charged
at any cycle the rules allow). Any merge may be pushed in the row of the
entry in front of it, and plain lines are pushed in another row. A cell
that reads no line of the searched bank changes nothing in its buffer, so
the search covers the full rule of one bank as well as the older rule of
all four. With busy at 3 and full at 4 a buffer reaches at most 8 entries,
which is the depth, with no spare (1,765,695 states, about a minute). The
search must find an overflow at a depth of 7 (8 entries after 16 cycles),
and at a depth of 8 when a merge in the row of the merge in front waits for
its write (9 entries after 19 cycles). ``make model`` requires both
failures.

The buffer has one read port on its entries. A plain write, an early write
and the merge all read through it, which is possible because merge data only
arrives for the head or the entry behind it, and never in the cycle of an
early write. When the next entry's merge data arrives while the head is a
plain line, the head's write waits one cycle. The entry and the write data
are chosen without the cell read of the same cycle, which arrives late from
the read scheduler and only decides whether a write happens. Each entry
keeps a flag for a row that differs from the entry pushed before it, which
is the row compare that an early write needs, and the busy and full flags
of the bank rule are registers loaded from the next count. The port's
select is held in registers of its own: a one-hot entry select
(``port_select``), the merge flag (``port_merging``) and the merge offset
(``port_offset``). They drive the 256-bit select and the merge and nothing
else, so placement can put them beside the entries while the buffer's
control sits where the decision reads its flags. They are loaded from the
next state: the select of the next cycle is worked out for each step that
the head can take (none, one or two entries), and the pops pick one of the
three last, because the cell read arrives late. An assertion holds them
equal to the select of the same cycle. The select of the next cycle also
waits for the compare of a pushed row with the row before it, which sets
the entry's fresh flag. That row can be a page that the allocator takes
from its cache in the same cycle, so it arrives late and over a long wire.
The entry select is therefore worked out for both results of the compare,
and the compare picks one of the two at ``port_select``, so only its last
gates and one 2:1 pick follow the pushed row (design review row 48). For
example, with a merge line at the head that has been read and a plain line
pushed behind it in another row, the next select is the new entry (an
early write), while a push to the same row leaves it on the head. When the select came from the
control, write buffer 3's data crossed the slice twice on the global route
of ``slice-grt-9`` and bank 3's write data missed by 100.7 ps (design
review row 42). This wait raised the searched
fill from 7 to 8 entries, and it cut the four buffers from about 72,000 to
about 30,000 generic gates. The earlier two-port buffer was also searched
with entries written strictly in order, and then filled past 16 entries.
Busy at 2 and full at 3 needed seven entries in that search, and hold the
link back much more.

An entry's line register takes a pushed line ahead of merge data. The two
meet only in a full buffer, whose tail is its head: when the head's merge
is written and popped in the cycle of a push, the entry must take the
pushed line. The register's select is therefore the push of its bank and
the tail, three gates from flops, which is about as deep as the select of
the merge data.

The rule costs link throughput when short packets arrive with aligned
tails, because the merges then keep one bank busy. The interface gives the
figures under Credit and backpressure. With busy at 2 and full at 3 the
127-byte case there carries only about 6%.

A packet is added to its queue (``queued`` grows by S) only when all its
lines, its merge and its link writes have reached the macros, and all
earlier packets are added. The completion queue (32 entries) keeps, for
each finished packet, the number of entries that each bank buffer and the
link write queue had taken when its last line was queued, and adds the
oldest packet when every one of those entries has been written. The
completion is registered in the queue table before it is added, so this is
at the earliest four cycles after its last line reached its macro. So a cell
never reads a line that is still in a buffer. An early write counts as
written only when its merge does, which is later than its real write, so
this stays on the safe side.

The bank rule alone does not bound the completion queue. A bank below the
busy level can lose every cycle to cell reads, for example to one-beat
cells of many queues whose heads sit in that bank. Its entries then wait,
every packet behind them waits too, and the feed can finish a packet every
two cycles meanwhile. So no new cell is charged while the completion queue
holds 16 or more packets, or while its oldest packet has waited 16 cycles,
and the link write queue is then served ahead of fetches. The stop is a
register loaded from the next count, so no cell is charged after the edge
at which the queue reaches either level.

The depth of 32 follows from the time the oldest packet can still wait once
the stop is set. The last cell charged reads for at most eight more cycles,
at most three of them in any one bank. The oldest packet's lines have at
most eight entries in front of them in each bank, which is at most 16 bank
cycles of work when all are merges, and one more when a lone merge waits
through its idle cycle. So its lines are written at most 20 cycles after
the stop. Its link writes have at most eight entries in front of them, and
only the second read of a fetch and a refill (at most one per two cycles)
go ahead of the queue, so they are written within 17. The completion
follows two cycles after the last write. In those 22 cycles the feed
finishes at most 11 packets, one per two cycles, since a packet has at
least two beats. The queue therefore holds at most 16 + 11 = 27 packets.

The wait level protects the written counts, which are six bits wide and
compared with a packet's marks modulo 64. A waiting packet is ready only
while no count has moved 32 or more past its mark. A packet is the oldest
for at most 16 + 22 = 38 cycles, and a bank takes at most two entries in
three feed cycles (a three-beat packet reaches five lines, two of them in
one bank), so it takes at most 27 entries in that time. Without the wait
level a packet could wait for as long as the reads of its bank last, with
fewer than 16 packets behind it, while another bank wrote past the range.

An aborted packet (``feed_abort``) puts the tail and the pages held of its
queue back as they were before it. The queue is the one saved at the
packet's first beat, because ``feed_queue`` is only valid with
``feed_sop``. The part of its reservation that it had not allocated is
returned when the abort beat reaches the writer. The pages it had already
taken go back too (see Pages and the link RAM). One or two pages count as
free at the same edge as the returned reservation. Three or more count as
free when their splice is written, a few cycles later, and a packet
admitted in between does not see them yet. The abort is safe because the
packet's bytes were never added to ``queued``. An abort on the first beat is
never admitted.

Pages and the link RAM
~~~~~~~~~~~~~~~~~~~~~~

Pages come from a free-page cache of 16 entries in flops, from a never-used
page counter, and from the free list threaded through the link RAM. After
reset the counter hands out pages 0 to 255 in order whenever the cache is
empty, and only pages freed since the reset go on the free list, so no link
left from before the reset is followed. Pages that the head passes are
released one cycle after the cell's last read request, so a freed page
cannot be written before its reads reach the macro. They pass a four-entry
staging register to the cache, or onto the free list when the cache holds
14 pages or more. The cache is refilled from the list whenever the list
holds pages, so the counter only serves an allocation that finds the cache
empty. (An earlier rule refilled only once the counter was used up. The
cache could then be empty in the cycle that the counter ran out, and the
next allocation took page 0 a second time; see the review table.)

A new page is linked behind the tail page by a link RAM write. Link writes,
list pushes and the splices of aborted packets wait in a link write queue of
eight entries and are written in order, so a list read never overtakes a
link write.

The free list runs from a head page to a tail page, both in flops, and a
page's link names the page after it. A refill reads the link of the head
page. A list push writes the pushed page into the link of the tail page, and
a splice writes the first page of its chain there, so no list write needs
the head, which is not known in the cycle after a refill. A list write to an
empty list only sets the head and the tail, and a refill that takes the last
page drops its read.

An aborted packet that took one or two pages puts them straight back into
the cache at its abort beat, which takes no page. The cache gave out those
pages, and released pages and refills fill it only to 14 and 12 entries, so
the cache always has room for them. Such a packet costs the port only the
link write of each page it took, and no refill. For example, packets
aborted at their second beat to a queue whose tail lies in the last two
bytes of a page take a page at each first beat and give it back at the
abort beat, so they bring one link write every two cycles. A packet needs
nine beats to take three pages. Those pages are spliced onto the list
through the queue, behind the link writes that chain them.

We searched the fill of the queue with a cycle model of the port, written
from the RTL (``model/link_port/search.py``, run by ``make model``). The
feed is every packet of 60 to 600 bytes at every tail offset, whole or
aborted at any beat after the first, with idle cycles, and every page it
takes is linked by a write. A fetch with or without its second read, the
completion's stop, a refill when the queue is empty and a released page can
come in any cycle, and the list is never empty, so that a refill can always
take the port. From an empty queue and any cache level the queue holds at
most 8 entries, which is the depth, with no spare. It goes ahead of fetches
from six entries, and the two entries above that come in while the second
reads of the last fetches take the port. The cache never holds more than
16 pages, and once it has held 4 an allocation never finds it empty
(244,676 states, about half a minute).
``make model`` requires the search to fail with 7 entries, with list writes
that wait in the cycle after a refill, with every aborted packet spliced
through the queue, with released pages taken into the cache up to 16, and
with the urgent refill below 2 pages.

Each queue keeps the next three pages after its head page, so the first
beats of a cell never wait for the link RAM. When the writer opens a page
behind the tail page, the queue table takes the new link from that link
write one cycle later, as the next page, the page after next or the third
page, when the tail page is the head page or the last page whose link is
known. The packet is added to its queue at least two cycles after that,
because its completion waits for this link write to reach the link RAM. So
when a queue's known pages reach its tail page, the pages of a new packet
are known by the time its bytes are added. For example, with the head 10
bytes before the end of its page, a 100-byte packet that completes into a
new page is sent without a read of the link RAM.

A taken link can belong to a packet that is later aborted, whose pages go
back to the free list. The abort's splice therefore takes back every link
that the table knows beyond the tail page from which the packet started,
and the next packet's link write is taken in their place. A link read ahead
of the queued bytes (see below) can reach those pages too. In the cycle of
the cut the table also takes back a fill that lands beyond the start page,
starts no fetch for that queue and drops its fetch request, and the
allocator gives no fill for a read of the start page's link that is already
under way, because the start page's link then names a freed page. The
candidate register applies taken links and their removal to the pages it
keeps, like fills, but leaves them out of the page check and the caps of
that cycle. No cell needs them yet, and this keeps the queue compare off
the loop. For the same reason a link taken in the cycle of a load reaches
the new candidate one cycle later, from a copy that the decision keeps, so
that the load from the selector's queue takes no compare either.

The other links are read from the link RAM. These are the links of pages
opened while the queue's known pages did not reach its tail page, for
example in a queue that holds more pages than the table keeps, whose links
come in as its head moves on. A queue asks for the link of its head page
when its queued bytes reach past the head page and the next page is
unknown, for the link of its next page when they reach past the next page,
and for the link of the page after next when they reach past that page.
A queue that misses two of these links and whose bytes reach past both
reads them in one request, the second read following the first at once,
so that a queue that fell one page behind its cells catches up. A cell
needs at most the head page and the two after it. The third page is
there because a link arrives four cycles after the charge that asks for it.
With two pages kept, a one-beat cell that moved the head into a new page
left the new page after next unknown, and an 8-beat cell of that queue in
the next three cycles waited for it, so the link idled for one to three
cycles with credit and bytes queued (review row 20). With three pages the
move only takes the third page into the page after next, and its own
successor is fetched while the head crosses the new page. Because the rule
uses the bytes of completed packets, a link fetched by it always exists.

A queue also asks for links ahead of its queued bytes, so that a packet
written while the queue's known pages ended short of its tail page finds
its links known when it completes. A link write that no slot of the table
takes sets the queue's ``behind`` bit. While the bit is set, a queue with
bytes queued and an unknown third page asks for the link of its last known
page, which the writer has moved past, with no second read, since the page
after it need not be linked yet. A fill that brings the queue's tail page
clears the bit, and so do the queue's first page and an abort's cut, after
which the next link write of the queue sets it again if the known pages
still end short. Such a link can still wait in the link write queue, so a
fetch does not start while an entry of the write queue writes to the
fetch's page.

When several queues need a fetch, the lowest queue number goes first. The
need of every queue is kept in a flag register, so the scan starts from
flops. The decision works out whether the queue it has just charged needs a
link, from the end of its queued bytes and the pages the charge passes, and
a queue whose link has just been filled is judged again in that cycle. A
completion can leave a need flag low for one cycle, which only delays that
fetch by a cycle. Every cap stops at the whole beats that fit in the known
pages, and a cell is charged when the pages of its lines are known by the
cycles that read them (see Decision). A queue whose first beat needs an
unknown page (its head in the last 31 bytes of a page, or at the page end)
is picked only when no other queue can be, and a candidate whose cell
needs a page that is neither known nor on its way gives up its turn, so
the slot goes to a queue that can send while the link is read.

The link RAM has one port. Each cycle it serves the first of these that
wants it:

#. the second read of a fetch
#. a refill, when the cache holds fewer than four pages
#. the write queue, when it holds six or more entries or the completion
   queue has stopped new cells
#. a fetch, unless the write queue holds a write to its page or its queue
   is cut in that cycle
#. the write queue
#. a refill, when the cache and the staging register hold fewer than 12
   pages together

A refill takes a read of the list head, so refills are at most one per two
cycles.

Decision
~~~~~~~~

A destination passes three registers on its way to a cell: the selector,
the stage and the candidate. The selector register picks, round robin, a
destination that has queued bytes and is not under backpressure. Among
those it prefers the queues that can send now. A queue whose first beat
reads a busy bank, a queue whose first beat reaches into a page whose link
is unknown (``unlinked``, judged in the table's selector view), the queue
that last gave up its turn for a link (``parked_queue``, until a link fill
or a cell of that queue), and the queues that the selector, the stage and
the candidate already hold are picked only when no other queue is
eligible. Both searches run side by side and a final select takes the
first that finds one, so that a lone queue still becomes the candidate and
goes in the cycle that its link arrives. In the same way a queue whose
first bank is busy waits in the candidate while the stage holds no other
pick, and goes in the first cycle in which that bank is free. When every
queued destination starts in one busy bank, as in the aligned bursts of
the interface, a pick made only once the bank is free would reach the
candidate three cycles later.

The stage register (``stage_*`` in ``slice_decision``) takes the table
entry of the selector's pick through the table's queue select, with the
table's bypass of the decision it writes in that cycle, and with the
completion, link fill and xoff of that cycle. The candidate register loads
from the stage, never from the table, so the 48-way read of the table and
the selector's pick end in the stage's flops and no path runs from them
into the loop. Stage and candidate both apply their queue's completions,
link fills, taken links and xoff while they wait, each with its own compare
of the event's queue, so the candidate's Q is at most one cycle old at the
charge. The decision loop sets the cell length and charges the credit in
one cycle:

.. code-block:: text

   cap      = max(1, min(8, floor(Q / 32), P))  Q of the candidate, one cycle old
   beats    = min(cap, C)                        needs C >= 1
   C_next   = min(C + returned, CREDIT_MAX) - beats
   overflow = credit valid and C + returned > CREDIT_MAX

Here P, the room, is the smaller of the whole beats from the head offset to
the end of the last page whose link is known (8 when the two pages after
the head are known, ``room_of``) and the whole beats before the first bank
whose buffer is full, counted from the bank of the head's line with one
line less when the head is inside a line (8 when no buffer is full,
``open_of``). Every cap is limited where it is made: the loaded queue's
cap from the stage's head, pages and the fill of that cycle, the kept
cap of the waiting candidate, the cap after a cell of each length from the
head and pages that the cell leaves, and the cap after the whole cell. The
full flags are the write buffers' registered ``filled`` bits of the cycle
in which the cap is made, one cycle before it is used.

The room limits the whole lines only (``limit_of``): a cap whose lines fit
is kept as it is, and otherwise the cap is the room. A room of 0 counts as
1 (``room_and_open``). Such a cell cannot go yet, and the page and bank
checks of the charge hold it, but it goes at its cap in the cycle that the
link arrives or the buffer drains, so the room must not have shortened that
cap. At A0 this is min(cap, max(1, P)). At A1 the cap of a count with a
partial line is one more than its lines, so a rounded cap survives a room
equal to the lines, and the rounded cell, which carries all of Q, is judged
by its own page and bank checks. For example, 63 queued bytes at page
offset 107, with the next page's link not yet known, have a room of 0 and
an A1 cap of 2, and the cell leaves as one 2-beat cell once the link is
there. For the loaded queue the lines come from a second count of the same
form (``u_line_count``), because A1 changes the first one.

The loop is built so that the length picks among values that are ready
early. The clamped credit after the return is computed for every possible
cell length from registers alone, once below the maximum and once at it,
and ``beats`` only selects one of them at the end. Whether the cell can go
is also worked out twice, for the cell at the cap and for the cell of C
beats (``fire_by``), and so is everything that follows from it: the
credit after the cell or after none, the candidate's next state and
``take``. C picks among the cells below the cap, the overflow compare picks
the clamped or the plain credit, and the credit compare (``enough``) is the
last select in front of the credit register and of every candidate
register. The candidate keeps its own copy of its queue's backpressure
bit, updated by the same xoff register as the table, so the charge does
not wait for a 48-way read of the bit.

A write of ``CREDIT_MAX`` clamps C_next to the new value in the same cycle.
The adapter is not told of a clamp, so credit that a clamp removes is lost
until the next reset, and a later write of a higher maximum adds none back.
For example, a ``CREDIT_MAX`` of 0 written before the adapter returns its
whole buffer leaves C at 0 with nothing left to return, and the link sends
nothing until the next reset.

The candidate is charged when the previous cell has issued its last read, C
is at least 1, no bank that the cell can read has a full buffer, the
completion queue has not stopped new cells and its pages are known. The
banks that the cell can read are counted from the head's bank over the
lines of the cap, with one line more when the head is inside a line. A cell
that ends where Q ends reads that extra line only when its last bytes run
past the end of a line, which the candidate keeps in ``cand_extra_line``,
so a rounded or one-beat cell is not held by a bank that it does not read.
The page check uses the link fill of the same cycle, so a next page that
arrives just as the slot frees is used at once. A plain cell's pages are
judged by its 32 bytes per beat and a whole cell's by its real bytes.

The page check asks for the link of each page by the cycle that reads the
page's first line, not all at the charge. The read scheduler reads the
first beat's one or two lines at the charge and one line per cycle after
it, so the page after next is read four or more cycles after the charge,
and the next page two or more cycles after it when the head lies in line 0
or 1, or at the start of line 2. A link whose read the allocator starts in
the cycle before the charge is filled at the edge after it, so such a page
counts as known. The candidate keeps that as ``cand_coming``, registered
from the allocator's ``read_grant`` compared with the queue and last known
page of each entry that the candidate can load. The read scheduler takes
the fill into its page register before the page's first line (an assertion
checks every read against its page's valid bit). A cell that ends in such
a page moves the head into it before its link is there. The decision then
gives the page before it as the new head page, marked awaiting, and the
candidate, the decision's registered copy and the queue table all take the
head page from the fill at the next edge. No second cell of the queue can
be charged in that cycle, because a cell that reads a line two cycles
after its charge has three or more beats. For example, a queue whose
4-beat cells from page offset 118 each move its head by one page, while the
link of the page after next is read, sends its last 150 bytes at A1 as one
5-beat cell with no idle edge, since its fifth line is read four cycles
after the charge.

The candidate's backpressure bit and bank are checked again at the charge,
and it is dropped for a new one when the bit is set or Q is 0. It is also
dropped, while the stage holds a pick, when its first bank is busy, or when
the cell of its cap needs a page whose link is neither known nor on its
way, or a bank that the cap can reach is full. Such a candidate cannot go
at its cap before the bank frees, the link arrives or the buffer drains,
and the drop gives the slot to a queue that can. The page term is judged at the cap and not at the
length, so that the drop does not wait for the credit compare. When the
credit allows a shorter cell whose pages are known, that cell is charged in
the same cycle. A candidate dropped for a link is kept in ``parked_queue``
until a link of that queue arrives or a cell of it is charged, so that two
queues do not take turns at the slot while neither can go. With no pick in
the stage the candidate holds, and a cell whose link arrives, or whose bank
is no longer busy, in that cycle goes at once. A packet that completes in the cycle of the charge is not
counted in that cell's ``cap``.

A drop in a cycle in which the slot is free leaves that slot empty, since
the next candidate is loaded at the following edge. The selector keeps
unlinked and parked queues from being loaded, so this happens only where
the cap was made before the cause: a completion or a full buffer in the
cycle in which the queue was loaded, and a link read that the link RAM's
port started too late for the cell (see Pages and the link RAM).

The loop reads the cap from a register. The candidate keeps ``cand_cap``
beside ``cand_queued``, and every load of one loads the other with the cap
of the same value, so the compare of C with the cap starts at a flop. The
new head, byte count, pages and next cap of the queue are computed for all
eight lengths in parallel and picked like the credit: by the cap, by C, and
last by their compare, so nothing after the compare decodes Q. The one-beat
cell of fewer than 32 bytes takes every queued byte and has its own
outcome, which enters at the pick by cap. When the stage holds the same
queue as the cell being charged, the candidate takes these values after
the cell, so back-to-back cells of one destination have no gap. The
charged queue also stays the candidate when the stage holds nothing, or
holds a queue that is empty with no completion in that cycle.

The stage moves on when the candidate is taken, and the selector moves on
when the stage does. ``take`` follows the
page check of the cell and settles late in the cycle, so each selector
register picks between its next and its kept value in a one-bit block that
synthesis keeps whole (``slice_select_hold``), and ``take`` is the last
select in front of the D pins. Folded into the round-robin search it stood
nine gates ahead of ``last``, and the A1 page check of a rounded cell, which
waits for the completion, then missed setup there by 30.2 ps on the tree
database of ``slice-cts-11`` (``slice-eco-a1-10``). Synthesized alone and
timed at SS without wires, the selector now takes ``take`` to the D pin of
``last`` in 152 ps instead of 485 ps.

The cap of a newly loaded queue is counted apart from ``load_queued``,
whose high bits settle last, so that no decode follows them. The cap needs
the lines only up to 8, so the completion counts at most 256 bytes here
and is added to the low byte of the stage's count, in a block that
synthesis keeps whole (``slice_cap_count``). Lines 8 and up are the
count's bits 15:8 and bit 8 of that sum. The completion's part
(``cap_added``) is registered from the bytes that the table registers at
the same edge, already selected by the compare of the completion's queue
with the queue that the stage holds after that edge, so the count starts
at flops. A queue never holds more than the 32,768 bytes of the banks, so
the carry out of bit 15 that ``load_queued`` drops never makes the two
counts differ. For example, with 100 bytes in the stage and a packet of 70
bytes completing, the sum is 170 and the cap 5 (design review row 46). The
second count, ``u_line_count``, is the same block on its own part
``line_added``. The loaded queue's room comes from the stage's head offset
and pages, so only a 4-bit compare of the lines with the room and a select
follow the two counts. The waiting candidate's kept cap uses the same two
counts on its own byte count (``u_kept_cap_count``, ``u_kept_line_count``),
and the caps after a cell of each length take the lines of Q up to 16 from
a sum of 10 bits (``line_sum``), so that no cap waits for the 16-bit sum
of ``queued_total``.

The A1 stepping takes ``cap`` from ceil(Q/32) instead of floor(Q/32), which
is the same loop. It changes the logic in front of ``cand_cap`` and the
per-length terms, and the A1 stepping section below describes it. The
first A0 form decoded the cap from the lines of Q inside the loop and
worked out the queue's remaining bytes after the length, so on the placed
slice the A1 loop read -68.5 ps into the credit register and -128.5 ps
out of it even with strong spares beside it (``slice-eco-a1-4``, review
row 41). Because that change adds
gates inside the loop, the layout flow repairs every path among the
decision unit's registers to 100 ps of setup slack at SS beyond the SDC at
A0. The margin is a repair setting only, and the sign-off constraints do
not carry it.

The stage can hold a stale copy in two cases, and neither needs a second
read of the table. A queue that the candidate charges at the edge that
loads it into the stage was read before that cell. The stage marks such a
load (``stage_charged``) and takes the queue's entry in the next cycle from
the registered decision (``update_*``), which holds the queue after the
cell. The decision keeps its own copy of these registers beside the
table's, because the table's drive all 48 queues. The stage's late copy of
a link taken in the load cycle is then not applied, because the registered
decision has it already. For example, with queues 1 and 37 of a link
sending one-beat cells in turn on one credit per cycle, the stage loads
queue 1 at the edge that charges it, and the candidate loads queue 1 from
the stage one cycle later with the byte count after that cell.

The stage can also hold the candidate's own queue (``stage_same``). That
copy is never loaded after a charge, because a charge of the queue keeps it
as the candidate with its values after the cell. A stage that holds the
candidate's queue or an empty queue moves on at the next edge even when
the candidate is not taken, so that it does not keep another queue out.
The selector's view of the table does not show the charge of the last edge
yet, so the selector passes over the queues that it, the stage and the
candidate hold while another queue is eligible. Without these rules a
second copy of a queue in the stage cost the slot after that queue's last
cell, and the bench runs ``workload``, ``mix``, ``cells``, ``merges`` and
``refill`` stopped on single idle edges with credit and queued bytes.

A queue whose next cell takes all of its bytes is not picked at all, even
when no other queue is eligible. That is the candidate's queue when the
cell at ``cand_cap`` takes every queued byte, no completion adds to it and
C covers the cap (``cand_last``), and the stage's queue when the same holds
for the cap of its byte count and the present C (``stage_last``). Such a
pick would reach the stage after that cell as an empty queue. If the
candidate's next cell then empties its own queue as well, it stays the
candidate with nothing queued and the following slot is lost. For example,
with packets of 100, 1,000 and 80 bytes queued for queues 0, 1 and 2 of
one link and one credit returned per cycle, the three queues send one-beat
cells in turn, and every pick is a fallback among the three queues that
the selector, the stage and the candidate hold. Without the rule the
selector picks queue 0 again in the cycle that queue 0's last cell is
charged. Two cycles later the stage holds the empty queue 0 while queue
2's last cell is charged, and the link is idle for one cycle with 906
bytes of queue 1 queued.

Both terms come from registers, each in a block that synthesis keeps whole
(``slice_last_cell``), so that the candidate's compare of C with
``cand_cap`` is not merged with the loop's. They settle late, behind the
fanout of the credit register, so the selector's search of all eligible
queues is made four times, with and without each of the two queues, and
the two terms pick one of the four results at its end. The stage's term
leaves the room out and takes C one cycle before the cell, and neither
term looks past the present cycle. A pick can therefore still go stale
when C rises between the pick and the cell, and it then costs one slot.
Where the room or a fall of C cuts the stage's cell, its queue is only
passed over for that cycle.

The stage adds one cycle between the selector and the candidate. An xoff
off sampled at edge E clears the table's bit at E+1, the selector picks
the queue at E+2, the stage loads it at E+3 and the candidate at E+4. The
cell is charged at E+5, and its first beat is sampled six edges later, at
E+11 (E+10 without the stage). An xoff on reaches the stage's and the
candidate's copies of the bit at E+1 as before, so the last first beat for
the queue is still sampled at E+7. The latency from a credit return stays
at 8 edges, because at an idle slice with queued data the candidate is
already loaded and waits for credit. A queue that gets its first packet at
an idle slice reaches the candidate one cycle later than before, which Q's
own lag after the last line's write already leaves open at the ports.

The other registers of the decision that exist for the loop's timing are
loaded with the candidate from the same entry as ``cand_queued``, that is
the kept entry, the stage's entry or the entry after the cell:
``cand_nonempty`` (bytes queued), ``cand_two_lines`` (the first beat reads
two lines) and ``cand_end_head`` and ``cand_end_next`` (the queued bytes
end in the head page, or in it or the next one, which is where the whole
cell ends). After a cell the end of the queued bytes is where it was, one
page nearer the head for every page that the cell passes, so the two end
flags follow from the fetch terms ``past``. The compares of a completion's
queue with the candidate's and the stage's queue are made one edge ahead,
against the queues that they hold after that edge (``completing``,
``load_completing``), and the parts that the cap counts add are registered
already selected. The table keeps a flag of its own per queue beside the
count (``nonempty_q``) and registers the decision's flag with the update,
so that the selector's search starts at flops. Assertions hold every such
flag equal to what its register's value gives.

Synthesized with the flow's own synthesis and timed at SS with an ideal
clock and no wires (``slice-synth-5``, ``make slice-loop`` on the
synthesized database), the loop's four ends read as below against the RTL
before the stage. Placement and the tree take about 60 to 120 ps of these
margins on the loop's paths, so they are not yet the placed figures. The database after the floorplan stage
cannot be judged this way, because the floorplan removes synthesis's
buffers (``REMOVE_ABC_BUFFERS``) and its unbuffered nets read microseconds.

.. list-table:: Loop ends at SS without wires (ps)
   :header-rows: 1

   * - End
     - f9facf8
     - with the stage
   * - into the credit register
     - +83.3
     - +104.9
   * - out of the credit register
     - +158.1
     - +144.3
   * - into ``cand_cap``
     - -207.5
     - +107.0
   * - into ``cand_queued``
     - +82.1
     - +145.1
   * - worst path elsewhere in the slice
     - +15.6 (``u_selector.last``)
     - +34.8 (``u_selector.last``)

Read path
~~~~~~~~~

A cell of b beats starting at head byte h needs the lines that hold stream
bytes h to h+32b-1. Beat 0 reads the line of byte h, and the next line too
when h is not a multiple of 32 and bytes are queued past the first line.
Every further beat reads one new line. So a cell reads at most two lines in
its first cycle and one in each later one, and lines in one cycle are in
different banks. Lines beyond the queued bytes are not read, and those bytes
go out as zero. The reads of a cell always win their banks, so the read
schedule is fixed at the charge. The head advances by min(Q, 32b) at the
charge. The scheduler keeps the cell's three pages with a valid bit each,
and a page whose link is filled after the charge is taken from that fill
before its first line is read (see Decision).

The rotator registers a low and a high line for each beat. Within a cell the
high line of one beat is the low line of the next, so it is carried. It
shifts the pair down by h mod 32 bytes, which is the same for every beat of
the cell, then fills the bytes past the queued bytes with zero and
registers the beat at the port.

.. list-table:: Latency from a credit return to the first beat
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
   * - E0
     - credit return sampled into the input register
     - ``link_slice``
   * - E1
     - credit counter updated
     - ``slice_decision``
   * - E2
     - length chosen and charged, beat 0 bank reads registered
     - ``slice_decision``, ``slice_read_scheduler``
   * - E3
     - macro clocked (a cell read wins the bank port, else the write
       buffer)
     - ``slice_write_buffer``
   * - E4
     - read data captured beside the bank
     - ``slice_write_buffer``
   * - E5
     - low and high line registered at the rotator
     - ``slice_rotator``
   * - E6
     - shift by h mod 32 registered
     - ``slice_rotator``
   * - E7
     - zero fill, output register, first beat at the port
     - ``slice_rotator``
   * - E8
     - first beat sampled by the adapter
     - 

That is 8 cycles against the budget of 9, and the bench measures 8 at both
steppings. An xoff sampled at edge E sets the queue's bit at E+1, and every
charge from E+2 on sees it, so the last first beat for that queue is
sampled at E+7.

Top level
---------

Pipe inputs and framing
~~~~~~~~~~~~~~~~~~~~~~~

Each pipe enters a two-entry skid buffer, so ``pipe_ready`` comes from a
flop. The framer works out the request, the beat count and the number of
commands in the last beat before the skid buffer, which keeps those compares
off the grant path, and frames the packet at the buffer head by the beat
count of its length. It classifies a packet at its first beat as
configuration (pipe 0 only), bad length, bad queue or data. A bad length
takes precedence over a bad queue. Data packets ask their slice's arbiter
for a grant.

An early ``pipe_eop`` marks the beat that carries it with ``feed_abort``. On
the first beat this gives the only feed beat with ``feed_sop``,
``feed_eop`` and ``feed_abort`` together. A ``pipe_sop`` inside a packet
makes the framer send one beat with ``feed_eop`` and ``feed_abort`` and no
data in that cycle, and the ``pipe_sop`` beat is taken in the next, so it
costs the pipe one cycle. The same pause applies when a ``pipe_sop`` ends a
discard. Beats past the counted last one are discarded, and ``LATE_EOP`` is
counted at the last counted beat. The slice discards an aborted packet.

Arbitration, spine and doors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has a round-robin arbiter that grants a pipe in the same cycle
as its first beat when the slice is free and holds the grant to the
packet's last beat. The next grant follows that beat directly, also for the
same pipe. The arbiter keeps a mask of the pipes after the last one granted
(1111 after reset) and grants the lowest masked request, or else the lowest
request.

Every pipe input is registered once more in the framer before the length
and queue compares, because those compares do not fit behind the pipes'
425 ps input budget. The four pipes' beats, lengths and queues are then
registered at the west end (clock-gated by the skid head being valid) and
broadcast east along the spine. Each slice's select code (valid, pipe, first, last, abort) is
registered beside them and travels in step. At each slice's door a 4:1 mux
and a register drive that slice's feed. No handshake crosses the spine,
because a slice takes one beat in every cycle. A first beat sampled at a
pipe at edge E is registered in the framer at E+1, at the west end at
E+2, at the door at E+3, and in the slice's feed input register at E+4.
Each door fixes its own copy of the configuration registers under its
slice's inner edge, and loads them only with a command for its slice.

Configuration unit
~~~~~~~~~~~~~~~~~~

The configuration unit reads the commands of a configuration beat in place
at the head of pipe 0 and carries them out one at a time, so pipe 0 stalls
meanwhile. Each command is first copied into a command register (cycle t).
A top register command or an error is answered in t+1, with the status word
at the port from t+2, and the next command is taken in t+2. A slice command
is launched on the spine bus in t+1. The door registers it at t+3 as the
slice's ``cfg_valid``, the slice answers two cycles later, and the door
registers the answer, so the command is answered in t+6 with the status
word from t+7. That is one slice command every seven cycles. A trailing part
word is counted in ``CONFIG_ERRORS`` when the beat's last command is done.

The top's framing events are registered one cycle before they are added to
their counters. With the command register this means that a top register
read sees the events of every beat that pipe 0 delivered before its
command. A counter write clears the counter, and events of that cycle count
after the clear.

Pass-through
~~~~~~~~~~~~

The pass-through bus has two register stages. Stage 1 is at the east edge
and stage 2 at the west edge, with a full cycle for the 520 um between them.
Both stages' data registers are clock-gated by the valid bit. Note that the
enable of the stage 1 gate comes straight from ``pass_in_valid`` (510 ps
input delay) to a gate that its own subtree clocks early, so that path is
tight. The gate must sit close to the ``pass_in`` pins, or be split into
several smaller ones.

Reset
-----

``rst_n`` passes a two-stage synchronizer at the west edge. Both stages are
plain flops and the first samples ``rst_n`` as data, so assertion is
synchronous too. From it a pipelined synchronous reset goes to the top's
registers and along the spine to every slice, so every flop can be a scan
flop.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register that rises
     - Logic that it releases
   * - E0
     - first edge that samples ``rst_n`` high
     - 
   * - E1
     - synchronizer output
     - 
   * - E2
     - top reset register
     - skid buffers, framers, arbiters, west registers, configuration unit
       and registers, pass-through stage 2 (working from E3)
   * - E3
     - door register of each slice, which drives the slice's ``rst_n``,
       and the register of pass-through stage 1
     - door feed, configuration and answer valids, pass-through stage 1
       (working from E4)
   * - E4
     - slice's own reset register
     - all slice logic (working from E5)

The first pipe transfer is at E4, because ``pipe_ready`` rises after E3.
Credit returns and xoff sampled before E5 are ignored, because the slice's
input registers are still cleared at E4. They are not taken later either,
so a return sampled there is lost until the next reset and an xoff there
never takes effect. The adapter must send its first return and xoff at E5
or later.

A fall of ``rst_n`` takes the same path. With R0 the first edge that
samples it low, the top's control state is cleared at R3 and each slice's at
R5, so top outputs can stay active up to R3 and adapter outputs up to R5.
``pipe_ready`` is the skid buffer's space flop gated by the top reset
register, so it falls one edge earlier and no beat is taken into a skid
buffer in the cycle in which it is being cleared.
The minimum reset is ``rst_n`` low at three rising edges. That lets the
synchronizer take it even when the first sample is lost, and the two or
three low samples then pass down the whole pipeline, clearing every stage,
skid buffer and handshake. Reset clears all control state but not the SRAMs.

Clocks and test
---------------

There is one clock domain. ``clk`` enters at the middle of the west edge
and runs along the spine on a trunk with one tap per slice. Inside a slice
each SRAM clock pin has a buffer of its own, tapped from the register tree
so that the SRAM is clocked 20 to 50 ps earlier than the registers that
drive it at both SS and FF, and the macros' 50 ps hold is met by skew.
Every flop is a scan flop, with four chains per slice and four in the top.

The slice's tree is the tree builder's, with three changes around it.
Before it is built, each clock gate is cloned once for every 32 registers
that lie together, and each clone is placed among its own registers, so
that it drives one leaf and its enable loses only that leaf's delay.
Registers on two sides of an SRAM never share a clone, because above a
macro only M5 and M6 are left and global route sends such a clock wire
round it (a leaf of write buffer 3 arrived 150 ps late that way). The
enable and the test enable of each gate get a root buffer where the gate
stood, beside its enable logic, and the root drives one buffer for every
four clones, placed among them. After the tree is built, every leaf whose
first register is clocked more than 55 ps before the slice's latest
register at SS gets a delay buffer ahead of it (ahead of the clone, for a
gated leaf), in up to four rounds, and the aim is 60 ps of skew at SS.
Only the tree of the ``clk`` port keeps the tree builder's double-spacing
rule; the gated trees behind the 361 clones route as plain wires, since
their rule cost the global route three rounds of congestion iterations.
An SRAM's buffer taps only a tree net whose driver it can reach without
crossing a macro. At global route each SRAM's advance is read again on
global-route parasitics, and a buffer outside the window (or within 4 ps
of its edge) moves to a better tap, because upper tree nets arrive later
once their whole route is known.
The scan chains are then stitched again. Each chain keeps its flops and
its ports, and runs through them leaf by leaf, latest clock first, in bins
of 6 ps of arrival at FF, so that a shift hop almost never reaches a flop
that is clocked later than its own. A shift hop is a bare QN to SI wire,
and before this step most of the slice's hold buffers sat on such hops.
The flow buffers the ports at global placement, while the RTL still ties
``scan_out`` low, and both stitches end a chain on the pin that leads to
its port, so each ``scan_out`` was driven by its last flop's ``QN`` and
sign-off's port buffer item failed on all four (``slice-signoff-2``). After
the restitch, every ``scan_out`` port that no buffer drives alone gets one
(``scan_buffer_outputs`` in ``flow/lib/scan_order.tcl``). It takes the
master that drives most of the other output ports (``BUFx2_ASAP7_75t_L``),
is put inside the core at the port, and gets its legal site from the
stage's last legalization. The top does the same once its chain ends are
pulled to the ports.

The top's registers are clocked later than the slices' clock pins by the
slice's own insertion delay, so that a door register and the slice
register that it feeds see the same edge. The top's tree stage reads that
delay from the slice's Liberty view (the middle of its clock-tree path,
371 to 549 ps at SS and 266 to 400 ps at FF in the views of
``slice-cts-2``), which is why the views for the top's tree must come from
a slice with its tree built.

The trunk runs from a root repeater at the ``clk`` port to the middle of
the spine on M5 to M7 and splits there into two forks along the spine, one
for the slices and one for the top's registers. Each fork branches again
between each two pairs, so every pair sees the same wire and the same
repeaters, and each pair's node on the spine's centre line feeds a
repeater beside each of its two slice clock pins. The register fork starts
behind a chain of delay buffers that all of the top's registers share,
because the timer's 5% derates cancel only on the common part of two clock
paths. Each clock gate, and the registers on ``clk`` nearest each door,
the west column and the east edge, form a group with a tap on the nearest
node of the register fork, where a short chain adds the group's own
remainder. The tap's wire ends at a group root buffer, beside the gate or
at the centre of the registers, so that no long wire ends at a clock pin.
Below a root the tree builder grows the group's tree, and a leaf trim as
in the slice catches its outliers. The router keeps the tree's inner nets
on M5 to M7, and the slices block M5 and M6, so a tree that reached
registers both in the west column beside a slice row and in the spine
would run round the slice's corner. The skid entries and the broadcast
gates have registers on both sides, and on global route their nets took
up to 2.6 times their length (``top-cts-9``). Such a tree is therefore
cut by region (west column, spine, east strip) before it is built. Each
region gets a root buffer of its own, reached through a buffer at the
corner where needed, and a gate drives its region roots through a buffer
beside it. After the tree is built, a part that comes earlier than the
latest part of its group gets delay buffers ahead of its root. A buffer
that drives registers alone is moved to the centre of its registers,
because the router gives such a leaf M2 and M3. After the restitch each
of the top's chains starts at the flop nearest its ``scan_in`` port and ends at
the flop nearest its ``scan_out`` port, and every wire over 120 um gets
repeaters. Under the broadcast gates the tree builder's leaves drove up to
14 leaf buffers each over 120 by 70 um, so after it a leaf wider than
40 um gets copies of its buffer, a tap wire gets a repeater every 50 um,
and a net with more than four buffer loads gets a level of its own
(``top-cts-7``). An input port's hold at FF needs delay, because no common
clock path cancels the derates there. The delay goes at the port
registers' own pins first (``flow/lib/port_hold.tcl``), each HB cell
weighed by its gain at FF against its cost at SS inside the port's setup
budget, and hold repair, which may use the same cells, runs once in each
sign-off mode after it. At global route the 700 longest nets with little
setup slack are held to M5 to M7, before and after the repair.

The scan flops' Liberty has a setup check on ``SI`` with no condition on
``SE``, so the case analysis of ``scan_en`` at 0 leaves the shift paths
timed in ``func`` at 941 ps, and a slice view written with the test ports
at 0 keeps its ``scan_in`` arcs. The top's func SDC therefore makes the
paths from ``scan_in``, into every ``SI`` pin and into ``scan_out`` false
for setup only. With ``scan_en`` at 0 no flop samples ``SI``, which the
floorplan check holds by tracing ``scan_en`` to every ``SE`` pin. Their hold
checks stay in ``func``, and ``shift`` times them for setup and hold at
10 ns (design review row 43).

The chains are counted so that each group lies as close to the slices'
registers as it can at both corners. A buffer slows by 1.5 to 2.2 from
FF to SS, and the slice's insertion by 1.38, so the top's registers end
about 20 ps after the middle of the slice's range at SS and about 12 ps
before it at FF, which keeps the hold margin of the door registers into
the slice at FF. In ``top-cts-3`` the top's registers spread over 54 ps
at SS and 34 ps at FF.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with
``test_mode`` on their test enable. They sit where wide registers load
rarely.

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Enable
   * - top
     - two per skid buffer
     - entry write enables
   * - top
     - one per pipe at the west registers
     - skid head valid
   * - top
     - one per door
     - select valid
   * - top
     - one per pass-through stage
     - stage input valid
   * - slice
     - eight entries and one capture register per bank buffer (36)
     - entry load, read done
   * - slice
     - feed input, two admission stages, writer input and writer carry
       registers (5)
     - beat valid, and for the carry also a packet's start
   * - slice
     - rotator line, shift and output registers
     - beat valid

That is 22 gates in the top and 44 in each slice, before the slice's
layout clones them beside their registers (see above). The queue table has
none (see Queue state).

Spare cells
-----------

A0 carries spare cells for the metal-only A1 stepping. They are placed in
groups after placement repair, each with two scan flops, twelve gates
(NAND2, NOR2, INV and AOI22/OAI22 pairs, AND2, OR2, XOR2 and a buffer) and a
tie-low cell that holds every input. The flops' clock pins are on ``clk``,
so the tree builder gives each of them a leaf, and their outputs are left
open. The groups make up 3.2% of each level's cell area, so that the
requirement's 3% still holds after the tree and hold repair add cells.

In the slice half of the groups ring the decision loop, the selector and
the status registers, where both A1 changes land (see Decision), and the
rest stand on an even grid over the rows outside the macros. In the top the
clustered half rings the configuration unit. An A1 change then takes a
group that is within a few um of the logic that it joins.

Testbench
---------

The testbench ``tb/fabric_ingress_tb.sv`` plays the runs that the reference
model writes to ``tests/cases`` and judges the ports by the interface. It
keeps its own copy of the credit formula, parses every destination's
stream and holds each packet to its id, length, queue and order. The rules
below are judged wherever a run asks for them.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - idle
     - no free slot while the credit before and after the slot's decision
       is at least 1 and a packet of a destination not under backpressure
       is known to be queued (64 edges after its last beat, or 1,200 when a
       younger packet to the same link was still being taken)
   * - burst
     - the link's next N beats leave back to back, the first within nine
       edges of the next credit return. With N = 0 only that first beat is
       judged, which is the latency bound at a slice with bytes queued
   * - feed
     - a pipe takes every beat of the packets named, from the first beat of
       the first to the last beat of the last, one per edge
   * - A1 length
     - at A1, a cell of b beats (b < 8) that ends without padding and is
       followed in its stream by a one-beat cell of r real bytes and
       padding was charged with 32b + r bytes queued, so a credit above b
       before its charge is an error. The check stands aside when the short
       cell's packet starts in the last beat of the longer one, because that
       packet may have completed at its charge

The A1 length check needs no expected cells, so it also judges the
workload runs. A lone 00 at the end of a one-beat cell is judged once the
next cell of that destination shows it to be padding, or at the end of the
run.

The cases below follow rules that the interface's table of requests that
meet, its credit and backpressure section and the A1 length rule give. Each
one runs at both steppings, and ``queues96`` repeats them at the end with
``QUEUES`` = 96.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Input
     - Judged by
   * - ``aborts_at_page_end``
     - ``aborts``
     - after one packet whose stream ends 0 to 3 bytes before a page end,
       forty packets aborted at their second beat and a good one, back to
       back on one pipe with no credit, on six links from a reset and once
       more on a slice whose pages have been round the free list
     - feed, no RTL assertion, and ``STATUS`` free pages from the model
       before the credit and after every byte is sent
   * - ``emptied_in_turn``
     - ``cells``
     - three queues of one packet each (100, 1,000 and 80 bytes, and three
       other sets) sent in one-beat cells on one credit per edge, the
       first and third running empty a few cells apart
     - burst over every beat
   * - ``link_behind_write``
     - ``fetch``
     - a 1,524-byte packet that opens its pages while the head is several
       pages back and completes once the head sits 16 bytes before the
       packet's start, with a return of 15 a few edges after its last beat
       (16 delays in all)
     - burst of the first beat
   * - ``rounded_behind_fetches``
     - ``fetch``
     - the same with the head at byte 118, so that cells move the head one
       page while the link of the page after next is read, and a stream
       that ends 12 to 31 bytes past a page end
     - burst over every beat
   * - ``rounded_at_room``
     - ``fetch``
     - a 60- or 61-byte packet whose first beat opens a page while the head
       is four pages back and whose last beat waits 60 edges, so that it
       completes into that page with the head at byte 120 to 127 and no
       other bytes queued
     - expected cells (one 2-beat cell at A1) and A1 length

``rounded_at_completion`` (``cells``) judges the first beat at E+11 after
the xoff off and keeps the idle rule, the A1 rounds of
``completion_behind_move`` (``cells``) keep their bursts, and the drain
after ``page_crossings`` (``merges``) keeps the idle rule, because a cell
that waits for the link of a page while its destination has bytes queued
leaves the link idle with credit, which the requirements do not allow.

A1 stepping
-----------

A1 is the metal-only stepping of A0. The A0 RTL stays frozen, and A1 is the
patch ``eco/a1.patch``, which ``make eco-a1-rtl`` applies to a fresh copy
in ``build/eco/a1/rtl``. The patch is generated: an A1 change is made in
that copy, and ``make eco-a1-patch`` writes the patch again from it. It
changes two files of the slice, ``slice_decision.sv`` and
``slice_registers.sv``, and nothing in the top.

Length rule
~~~~~~~~~~~

In A1 a cell takes the next length up when the A0 length would leave 1 to
31 bytes queued and the credit covers that length. This is the A0 loop with
the cap rounded up:

.. code-block:: text

   cap   = max(1, min(8, ceil(Q / 32)))
   beats = min(cap, C)

We compared the two forms for every Q from 1 to 32,768 and every C from 1
to 255 (``make eco-a1-rule``). They agree in all 8,355,840 cases, and A1
differs from A0 in 54,467 of them. Take Q = 100 and C = 8. A0 sends a 3-beat
cell, and later a one-beat cell with the last 4 bytes and 28 bytes of
padding. A1 sends one 4-beat cell whose last beat holds the 4 bytes and the
padding. With C = 3 both send 3 beats.

With the room P of the Decision section, the A1 cap is the rounded cap when
floor(Q/32) <= max(1, P) and max(1, P) otherwise, so a room never takes a
rounded cell down to its whole lines, which would leave 1 to 31 bytes with
the credit for the next length. ``make eco-a1-rule`` also checks this form
for every room from 0 to 8 beats, Q up to 320 bytes and C up to 9, beyond
which nothing changes, and the A1 copy of the decision asserts the rule at
every charge. A rounded cell's pages and banks are checked as those of any
cell (see Decision), so its partial last line may lie in a page whose link
arrives after the charge, and a full bank under it holds the cell. The A1
patch does not touch the room: ``limit_of`` compares the room with the
whole lines in A0 already.

In A1, ``cap_of`` rounds up, which changes only the logic in front of
``cand_cap``: the cap decodes of the load, of the kept value and of every
length. The cell that takes all of Q (``whole``) then also covers a cell
whose cap was rounded up, where Q has 1 to 7 lines and a partial one and no
packet of the queue completes in that cycle. Its bytes, pages, advance and
offset come from the head offset plus Q, which A0 already computes for its
one-beat cell, and its queue keeps only the bytes that complete in that
cycle. No A1 gate sits between the credit register and the selects that
follow its compare. For a per-length cap, the rounded-up value is A0's cap
of the next shorter length when the byte count ends in a partial line, so
the ECO can build the eight per-length caps as 2:1 selects between A0
nets.

Synthesized alone with the flow's settings and timed at SS without wires,
the decision unit gives these slacks (ps). ABC moves such figures by 40 to
70 ps from one run to the next on nearly the same logic, so only the gaps
between A0 and A1 of one form count.

.. list-table::
   :header-rows: 1

   * - Form
     - Into ``credit``
     - Out of ``credit``
     - Into ``cand_queued``
   * - first A0 form
     - 266.1
     - 281.6
     - 247.4
   * - first A0 form with the A1 change
     - 132.4
     - 234.6
     - 122.5
   * - A0 with ``cand_cap``
     - 241.4
     - 241.4
     - 235.8
   * - A0 with ``cand_cap`` and the A1 change
     - 262.4
     - 305.1
     - 262.8

A packet of the same queue that completes in the cycle of the charge moves
the end of the queued bytes. The cap still comes from Q without it, but a
rounded cell is then charged as a plain cell and carries the packet's first
bytes in place of the padding. A one-beat cell of fewer than 32 bytes is
padded as in A0.

Credit overflow flag
~~~~~~~~~~~~~~~~~~~~

``slice_registers`` gains one flop, ``overflow_flag``, which reads as
``STATUS`` bit 8. It is set by the term that ``CREDIT_OVERFLOWS`` counts
(``credit_overflow_term``) and cleared by a write to ``STATUS`` with bit 8
high. The write takes effect at the edge at which the slice registers its
answer, two edges after ``cfg_valid``. An overflow at that edge sets the
flag again, so that no overflow is lost. Reset clears the flag.

The flag is held in a spare ``SDFHx1`` on its own clock leaf, and at A1
that flop is in no scan chain. Its ``SE`` and ``SI`` stay on the group's
tie cell, because a chain cannot be stitched again in metal without moving
every later flop of the chain and its ports. ATPG must model it as a
non-scan flop. A1 therefore gives up the stuck-at faults of the flop, of
the 9 gates that load it (the overflow term, the ``STATUS`` clear and the
hold term) and of the read gate that takes its output, about 70 faults,
because none of them can be set or seen through a chain. The other read
gates into ``cfg_rdata[8]`` stay testable from their other inputs, and the
length rule's gates sit between scan flops like any other logic. Against
the slice's 156,000 cells this is well under 0.1% of the fault list. The
flag itself is covered by the ``sticky`` bench run only.

Cost
~~~~

With ``cand_cap`` the length rule changes what lies in front of that
register (the decodes of ``cap_of`` for the kept count ``queued_total``,
the bytes that a cell of each length leaves and the completion's bytes,
and the loaded count's part ``cap_bytes``) and the term ``whole`` of the picks by cap. Counted by
hand, with each per-length A1 cap a 2:1 select between the A0 caps of two
neighbouring lengths, this is about 100 gates, and the flag 15 gates and
one flop.

The netlist does not keep the per-length caps. Synthesis merges them into
the picks by cap and by credit (17 of the 36 bits of ``cap_for`` are nets
on the placed slice of ``slice-eco-a1-5``), and it builds the whole cell
from Q's partial line alone, since an A0 whole cell has no line. So the
script builds each A1 cap from its byte count and sets the bytes, the
remaining bytes and the end of a rounded cell again, and the count on the
placed A0 is three times the hand count:

.. list-table:: Spare cells of the A1 script on the placed A0 (``slice-eco-a1-5``)
   :header-rows: 1

   * - Change
     - Gates
     - Flops
   * - rounded cap in front of ``cand_cap`` (kept and per length, whole
       cell, loaded queue, selects)
     - 205
     - 0
   * - ``whole`` widened
     - 24
     - 0
   * - bytes, remaining bytes and end of a rounded cell
     - 93
     - 0
   * - overflow flag, its clear and its read
     - 14
     - 1
   * - total
     - 336
     - 1

They come from 23 groups around the decision registers, 32 on the grid
(109 of those cells in the loop groups halfway to the credit register, at
``bytes_left`` and at ``cand_queued``) and 2 at the status registers, a
median 3.2 um from the drivers of their inputs and 26.2 um at most. Of the
loop groups' strong cells 4 ``INVx3``, 2 ``NAND2x2``, one ``NOR2x2`` and
no ``XOR2x2`` are left within 30 um of the decision registers.

ECO script
~~~~~~~~~~

``eco/a1_eco.tcl`` makes both changes on the A0 database with the A0 spare
cells and their tie cells only. Synthesis keeps the names of registers and
drops those of combinational nets, so ``eco/a1_nets.py`` first finds the A0
nets that the change reads. It simulates the A0 netlist and Yosys's
fine-grained netlist of the A0 RTL from the same random values on every
register, SRAM output and input port, and a net that equals a named RTL
signal (or its inverse) on all 4,096 vectors stands for that signal. A net
of such a signal whose driver reads no other net of it is a root. The
script reads a root, or a buffer or inverter copy of another net of the
signal. A gate that only agreed on the match's vectors (on the ci slice a
NOR2 of the reset and a rare term matched ``u_registers.reset_n``) is not
read.

The A1 cap is built in front of ``cand_cap``, and the four flops get a D
pin of their own:

.. code-block:: text

   D = reset ? cap : take ? (same queue ? (enough ? by cap : by credit) : loaded) : kept

The kept cap and the caps after a cell of C or of ``cand_cap`` beats come
from ``queued_total``: the lines less the beats by a 3-bit or 4-bit
subtractor, 8 where the lines above are any or wrap below zero, 1 for no
line, else the lines plus the partial line. The whole cell's cap comes
from ``complete_bytes`` and ``completing``. The loaded cap is A0's own
``load_cap``: since ceil(Q/32) = floor((Q + 31)/32), the A1 cap of a
loaded queue is the A0 cap of Q + 31, so the script gives the registers
``cap_bytes`` a D of the bytes plus 31, built from the D pins of the
table's ``added_bytes[7:0]``, and moves the loads of ``cap_added[4:0]`` to
a NAND2 of the register's QN and the completion compare, so that the part
is 31 without a completion. No A1 gate sits between the snapshot and
``cand_cap``. With a snapshot of 100 bytes and no completion, A0 decodes 3
lines and A1 decodes 131 bytes as 4. The ORs of high bits are trees of NAND2 and NOR2 with the
flag of fewer than 8 lines at the last gate, and ``take`` and
``same_queue`` select last, since they follow ``fire``. Nothing follows
the credit compare except the selects that A0 has too.

``whole`` takes a rounded cap without a completion, ``partial_line`` and Q
below 8 lines and not ``completing``. The same nets also give the first
beat's bytes, ``ready``, ``drop`` and ``two_lines``, which keep the A0
value, so ``a1_nets.py`` sorts the readers: it follows each reader pin to
the next named signals and registers, and keeps it on A0 when that logic
ends in those signals alone or with registers only. Logic that ends only in
the A0 cap stays too, since the new D pins leave it without loads. The page
check of the picks by cap does need the A1 value, and through it ``fire``,
``take`` and the selector. A rounded cell can end inside the known pages
where a plain cell of its rounded length would not. For example, with a
head offset of 10, Q = 100 and no next page yet, the rounded cell ends at
byte 110 of the page and a plain 4-beat cell at byte 138. With A0's
``whole`` in the page check such a candidate waits with credit and queued
bytes until more data or a link arrives, and the bench stops on ``link 0
idle with credit 119 and queued bytes``. Each polarity of the new ``whole``
is one AOI22 or OAI22 with the completion at its last input and a strong
inverter behind it. The completion compare is read through one strong
inverter, because it also feeds the candidate's adder.

Where a rounded cell is charged, bits 5 to 7 of the cell's bytes take Q's,
the lines of the remaining bytes (``remaining[15:5]``) are cleared, bits 5
to 7 of the new head offset take head offset plus Q, an 8-bit sum from the
registers, and the read scheduler's ``end_offset[8:5]`` loads the same sum
at ``fire``. Bit 7 of the offset is the majority of sum bits 7 and 8 and
sum bits 6:0 at zero. A rounded cell of a line or more also clears bits 9
and 8 of the scheduler's ``bytes_left`` at ``fire``, because such a cell
has 1 to 223 bytes left after its first beat. Those bits are the borrow of
``cell_bytes - 32``, and the placed A0 of ``slice-place-13`` builds it from
bytes 5 and 6 and a term of its own for bytes 7 and 8. That term reads
``whole`` through a gate shared with the remaining bytes, so it sees the A1
value. Without the clear, a rounded cell of 129 to 159 bytes loaded both
bits set (866 for a cell of 130 bytes, against 98).

The flag's flop is the spare ``SDFHx1`` nearest to the overflow term,
which the credit register drives late in the cycle, and its read into
``cfg_rdata[8]`` has the whole cycle. It keeps its name, so that the A0
cells stay as they were, and its ``SE`` and ``SI`` stay on the tie cell.
The status registers stand about 190 um from the overflow term. The clear
is built beside them from the root of the ``STATUS`` select's inverse, an
OR3, and crosses to the flop on one wire, where the flag's other gates
stand. The read gates stand beside ``cfg_rdata[8]``, and the flag's output
makes the long run back.

The script relies on these names of the A0 netlist and the A0 RTL. A later
A0 must keep them. The script stops at a missing register or signal, and
``make slice-a1-check`` shows any other gap.

.. list-table::
   :header-rows: 1

   * - Kind
     - Names
   * - registers, by instance name
     - ``u_decision.cand_cap[3:0]``, ``u_decision.credit[2:0]``,
       ``u_decision.cand_queued[15:0]``, ``u_decision.cand_head_offset[7:0]``,
       ``u_read_scheduler.end_offset[8:5]``,
       ``u_read_scheduler.bytes_left[9:8]``, ``u_registers.cfg_rdata[8]``,
       ``u_registers.command_data[8]``, ``u_registers.command_write``,
       ``u_decision.cap_bytes[8:0]``, ``u_queue_table.added_bytes[7:0]``
       (their D pins)
   * - kept block
     - ``u_decision.u_cap_count`` (``slice_cap_count``), whole in the
       netlist and flattened in the ECO's reference
   * - RTL signals matched by simulation
     - ``u_decision.``: ``queued_total``, ``load_completing``,
       ``cap_added[4:0]``, ``load_cap[3:0]``, ``complete_bytes``,
       ``completing``, ``whole``, ``enough``, ``take``, ``same_queue``,
       ``fire``, ``reset_n``, ``bytes[7:5]``, ``offset[7:5]``,
       ``remaining[15:5]``,
       ``credit_overflow`` or ``credit_valid`` and ``over``;
       ``u_read_scheduler.reset_n``, ``u_registers.write_now``,
       ``u_registers.reset_n``
   * - probes of ``a1_nets.py``
     - ``partial_line``, ``queued_eight``, ``total_partial``,
       ``total_eight``, ``status_select``
       (each built from the byte count's bits where it is no net)
   * - spare cells
     - instances ``spare_GROUP_INDEX``, with the tie cell as index 14 (16
       in a loop group)

``make slice-a1-check`` compares the next state of every register and
every output of the ECO netlist with the A1 RTL by the same simulation, for
three seeds. Every fourth vector holds the candidate valid, the write
buffers and read slot free and ``cand_cap`` at the cap of ``cand_queued``
by the stepping's own rule, so that cells are charged as they are in
operation. A difference counts unless the A0 netlist shows it against the
A0 RTL in the same bit and the same vector. This is evidence, not a proof:
a case that no vector reaches stays unchecked, and the equivalence check
of sign-off is the proof.

On the placed A0 of ``slice-eco-a1-5`` the A1 loop keeps +13.3 ps into the
credit register (the A0 path) at SS on placement parasitics, and reads
-14.0 ps out of it, -62.6 ps into ``cand_queued`` and -161.5 ps into
``cand_cap`` from the selector, against +28.7, +35.6 and +24.9 ps at A0.
The last was the worst: the cap of a loaded queue, decoded behind the
adder of ``load_queued``, whose high bits left it 25 ps before the A0
cap's setup. The A0 count of that cap apart from ``load_queued`` (above)
leaves A1 only a change in front of a register and the part's select; it
has not been placed yet.

The equivalence check pairs registers by name. Yosys folds the index
register of a small array into the array's read port and splits it out
again as a copy with a private name, which write_verilog numbers in netlist
order, so on the first routed run 21 such flops had other numbers in the A1
synthesis and most of the slice was left unproved (``slice-eco-a1-2``). The
slice's synthesis (``flow/lib/synth.tcl``) now names each copy after its
array and read port (for example ``u_allocator.staged_rdreg0``) before the
registers get their names, so A0 and A1 name every flop alike. The copies
stay, because they carry the array reads' load: without them (``-nordff``)
write buffer 3's ``head`` drove the whole data select, and the placed slice
lost 45 ps at bank 3's write data (``slice-place-9``).

Sign-off's RTL match pairs each flop of the final netlist with a register
of its own reading of the RTL, in which every array becomes flops element
by element, state registers keep their RTL encoding and no register is
merged with another. A flop that finds no partner there is a free value in
the comparison, and so is everything that it feeds, which is how 384
unpaired registers of the RTL made 12,307 next states differ on the routed
slice (``slice-signoff-2``). The stock synthesis gave two kinds of such
flops. memory_share packed neighbouring array elements into wide words, so
a write buffer's ``offset`` flops were named by word (``offset[1][7]`` for
bit 2 of element 5) and the read scheduler's ``page`` had one word of 24
bits. opt_merge folded registers that the RTL loads alike into one flop
with one of their names (``page_queue``, ``write_need``, ``write_line``,
most of ``page``). The slice's synthesis therefore runs synth's coarse
steps itself (``synth_coarse`` in ``flow/lib/read_port_names.tcl``) with
``memory -nowiden`` and without fsm, which finds no state machine in the
slice but would give a recoded one values that the RTL does not hold. It
keeps every flop from ``proc`` until the flops are mapped, the mapped
arrays' flops included. Constant bits still go, and unused flops go after
mapping. The read-port copies are the one exception: they stay free to merge,
so that one copy serves all arrays read at the same index, as before. The
RTL has no such register, and a copy shares its ``D`` net with the index
register that it copies, so the RTL match pairs neither of them, nor the
registers that read an array through the copy (130 registers of the RTL and
149 flops on the synthesized slice, ``slice-names-2``). The ECO's reference
netlist (``eco/reference.tcl``) takes the same steps, so A0, A1 and the
reference have one set of flop names. An A0 database synthesized before
this change does not match the new reference (its copies are numbered by
other read ports, for example ``asked_rdreg3`` against ``asked_rdreg9``),
so the A1 ECO needs A0 built again.

``make slice-a1-base`` copies a routed A0 database (``ECO_A1_FROM``) into
the ``base`` folder and connects the spare cells' supply pins on the copy
(``eco/spare_supplies.tcl``), because ``global_connect`` skips dont_touch
cells and databases routed before ``flow/lib/spares.tcl`` did this have
them open. ``make slice-a1`` then runs the script on a copy of that
database with incremental global routing of the touched nets, routes them
in detail (``eco/a1_route.tcl``), and runs the flow's final reports and
GDS, as the variant ``a1``. Its sign-off configuration is
``signoff/link_slice_a1.toml``. The router keeps the A0 wires in its first
passes, but those passes still visit the whole slice, and on the routed
A0 slice its memory passed 18 GB within five minutes of the first pass. So
far the route has therefore run with ``ECO_A1_DETAILED=0``, which leaves
the 248 touched nets on their global routes, and the A1 GDS has them open
(``slice-eco-a1-2``).

On the older routed slice and the first A0 form, with the touched nets
on global routes, the A1 loop read -373.3 ps into the credit register
(``slice-eco-a1-2``), and after their route -413.4 ps (``slice-eco-a1-3``).

Layer XOR
~~~~~~~~~

A1 must leave every layer below M1 as it is in A0. ``eco/layer_xor.py``
checks this on the GDS of one level. It takes the numbers of the front-end
layers and V0 by name from the platform's KLayout layer properties (well,
P_SUB, fin, Gate, Dummy, GCut, Active, Nselect, Pselect, SDT, SLVT, LVT,
SRAMVT, SRAMDRC, BOUNDARY, LIG, LISD and V0, with every datatype that the
properties list), and XORs each of them between A0 and A1 in KLayout's deep
mode, which keeps the hierarchy. A layer number that the properties do not
name is compared as well. Labels count as small boxes, so a moved label on
one of these layers fails too. The check fails on any difference, on a
layer that only one file has, on a missing file or top cell, and when A0
has no shape below M1 at all.

``make eco-xor-link_slice`` and ``make eco-xor-fabric_ingress`` run it on
the flow's A0 GDS and the ``a1`` variant's GDS (``XOR_A0_LEVEL`` and
``XOR_A1_LEVEL`` name other files). The A1 top GDS is the one that
``make handoff`` merges. ``make eco-xor-test`` builds small GDS pairs with
KLayout and expects these outcomes:

.. list-table::
   :header-rows: 1

   * - A1 copy
     - Outcome
   * - unchanged
     - pass
   * - one cell instance moved by one grid step (0.25 nm)
     - fail
   * - an M2 wire and a V1 via added
     - pass
   * - an M1 label moved
     - pass
   * - a LISD label moved
     - fail
   * - a V0 shape added
     - fail
   * - an Active shape added in a cell
     - fail
   * - an SLVT layer that A0 lacks
     - fail
   * - no shape below M1 in either file
     - fail
   * - missing top cell, GDS or layer properties
     - fail

Tests
~~~~~

``make eco-a1-cases`` writes the A1 runs to ``tests/cases/a1`` from the
reference model with ``--stepping A1``. A run file marks its stepping in
its header. For A1 the bench accepts padding in the last beat of a longer
cell, and it takes ``STATUS`` bit 8 from its own credit model, in which a
clearing write acts three edges before its answer is sampled.
``make eco-a1-bench`` builds the bench on the patched copy and runs the A1
runs, and then runs ``sticky_a0`` on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - A1 RTL
     - A0 RTL
   * - ``cells``
     - cell lengths from the A1 model, and at least 4 cells of two or more
       beats that end in padding by the end of the run
     - pass, 632 such cells, 5.1 s
     - fail, ``cell of 4 beats, expected 5``
   * - ``credit``
     - ``STATUS`` bit 8 after overflows
     - pass, 2.4 s
     - fail, bit 8 reads 0
   * - ``workload``
     - the workload over a 3,000-cycle window, and at least 20 padded
       cells of two or more beats
     - pass, 835.1 Gb/s, 792 such cells, 2.6 s
     - fail, no such cell
   * - ``latency``
     - the first beat at most nine cycles after a credit return
       (``credit_to_beat_cycles``), every cell of the run from the A1
       model, and a padded 5-beat cell of queue 1 on every link
     - pass, 8 cycles, 8 such cells, 1.4 s
     - fail, ``cell of 4 beats, expected 5``
   * - ``sticky``
     - the flag set by an overflow, kept by reads and by writes without bit
       8, cleared by a write with bit 8, and clearing writes with an
       overflowing return sampled 2 to 9 edges after pipe 0 takes their
       beat
     - pass, 0.9 s
     - fail, 9 reads of bit 8 give 0
   * - ``sticky_a0``
     - the same run judged as A0, where bit 8 reads 0
     - 
     - pass, 0.8 s

The runs of this table take 13 s together. ``make eco-a1-bench-a0`` runs
them on the frozen RTL and passes only when each one ends in the bench's own failure,
as in the last column. The sweep of ``sticky`` puts exactly one overflow at
the edge of its clearing write, and the run fails unless at least one does.
A copy of the patched RTL in which the clear wins over that overflow fails
``sticky``.

The sign-off bench may not set a parameter of the design, so ``QUEUES`` = 96
has a bench of its own. ``make bench-queues96`` copies the RTL, sets the top's
default of ``QUEUES`` to 96 in the copy and builds the bench with its own
``QUEUES`` at 96, and ``make eco-a1-bench-queues96`` does the same on the
patched copy. Both run ``queues96``, whose cells, xoff and bad queues use all
seven queue bits.

Sizing
------

``QUEUES`` is 48. The top passes it to every slice, and the slice's flow
hardens the slice with the top's value. The customer planned 64 queues and estimated 23,000
cells per slice, and allowed 48 to 96 once trial synthesis gave the area.
Trial synthesis came out far above the estimate. Most of the slice is in
three units:

* the queue table, whose state, eight read ports and link fetch scan grow
  with ``QUEUES``
* the four bank write buffers, each with eight 256-bit entries, three line
  muxes and a merge mux
* the rotator, with its line registers and funnel shifter

Of these only the queue table scales with ``QUEUES``, so we took the
allowed value nearest the estimate, which is the smallest. At 48 queues the
flow's synthesis of the slice gives about 144,500 cells and 20,100 flops,
of which the early writes and the depth of eight take about 20,000 cells
and 3,300 flops. So 23,000 cells cannot be reached with this architecture,
and the floorplan follows the placed cell count.

.. list-table:: Main sizes
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - packet memory
     - 256 pages of 128 bytes (32 KB)
     - four banks of 256 lines of 32 bytes, each bank two 256x128 macros
   * - largest packet
     - 73 pages
     - a stream of 9,218 bytes needs ceil(9,218/128) = 73 pages, or fewer
       when it starts in a partly used page, so three largest packets fit
   * - queue number
     - 6 bits
     - $clog2(48), so numbers 48 to 63 are bad queues
   * - ``queued``
     - 16 bits
     - one queue can hold all 256 pages, 32,768 bytes
   * - pages held, free pages
     - 9 bits
     - 0 to 256
   * - head and tail offsets
     - 8 bits
     - 0 to 128, where 128 marks a used-up page
   * - queue table
     - 87 bits per queue, 4,176 flops
     - fields in the queue state table, times 48
   * - link credit
     - 8 bits
     - ``CREDIT_MAX`` is at most 255, and a return adds at most 15
   * - bank write buffer
     - 8 entries, busy at 3, full at 4
     - at most 8 entries reachable in the search of one bank's buffer, see
       the write path (highest seen in the bench 5, before the one-port
       buffer)
   * - completion queue
     - 32 entries, new cells stop at 16 or after a wait of 16 cycles
     - at most 27 entries, see the write path
   * - link write queue
     - 8 entries, served ahead of fetches from 6
     - at most 8 entries reachable in the search of the link port, see
       Pages and the link RAM
   * - release staging
     - 4 entries
     - a cell releases at most two pages, on average one per four cycles at
       full link rate, and the stage passes up to one page per cycle to the
       cache or the write queue
   * - free-page cache
     - 16 entries, urgent refill below 4, refill below 12, released pages
       below 14
     - the fastest allocation is one page per two cycles (60-byte packets
       that each start a page), which refills of one per two cycles match.
       The two entries above 14 take an aborted packet's pages, and the
       search of the link port finds neither an overflow nor an empty cache
   * - credit to first beat
     - 8 cycles
     - the stage table, one cycle under the budget of 9
   * - xoff to last first beat
     - 7 cycles
     - one cycle under the interface's bound of 8
   * - counters
     - 16 bits, saturating
     - 

Floorplan
---------

The slice is planned at about 126 by 252 um (1:2, 52% utilization with
spares, M1 to M6) and drawn with its inner edge to the south. Its feed,
configuration, clock, reset and scan pins are on the inner edge and the
adapter pins on the outer edge. The eight 256x128 macros stand in four
columns of two, 168 um tall, in the middle band. The outer columns are flush
with the west and east edges with their pins facing inward, and the two
middle columns stand back to back, so two channels of about 29 um each face
the pins of two banks. The writer and admission sit in the south band, and
the queue table, selector, decision loop, read scheduler and rotator in the
north band, with the link RAM between them beside the queue table. Read data
runs north over the macros on M5 and M6.

The top is planned at about 580 by 630 um on M1 to M7. The slices sit in
two rows of four, the north row as drawn and the south row mirrored, so
every slice's inner edge faces the spine and its adapter pins lie on the die
edge. The spine is about 120 um tall and carries the broadcast pipes, the
pass-through, the configuration bus and the clock trunk, with the door muxes
under each slice. A column of about 40 um along the west edge holds the pipe
inputs, the crossbar control, configuration, status, pass-through stage 2
and the test ports, so that pins can spread along the whole west edge.
Channels between slices are plain and at most 12 um.

The scan ports of each slice's four chains stand level with the spine on
the nearer side edge: west for slices 0, 1, 4 and 5 (``scan_in[4:11]`` and
``[20:27]``) and east for slices 2, 3, 6 and 7 (``[12:19]`` and
``[28:35]``). The slice's view carries its scan pins' arcs into ``func``,
where every test port has 40% of the period, and from the west edge a
chain to an east slice missed that budget (``top-place-1``). The top's own
four chains (``[0:3]``) start and end at the west edge.

These sizes come from the plan's estimate of 23,000 cells per slice. The
outlines follow the cell count once placed, keeping the slice's 1:2 shape,
the macro columns and the channel widths. The first synthesis gave about
13,700 um2 of cells and a 140.4 by 276.48 um slice. The pipelined RTL grew
to about 18,900 um2 placed, and the one-port write buffers brought it back
to about 17,000 um2 (estimate from synthesis), so the slice now measures
151.2 by 302.4 um (1:2), and the top 686.448 by 743.04 um. Its height is a multiple of 8.64 um, so that
a mirrored copy keeps its M4 and M6 tracks on the top's. Each bank's low
macro stands in an outer column and its high macro across the channel in a
middle column, so one address bus serves both halves, and the south macros
are flipped so that every port faces the middle of the band. The link RAM
stands at the east end of the north band with its pins facing west. The
top grows with the slices, and the floorplan settings of each level hold
the outline in use.

Build schedule
--------------

A clean ``make signoff`` has to finish inside one working session of the
machine that builds it (15 cores, 47 GB, no swap), with time left to look
at the result, so we aim at six hours for both levels and at most seven.
Memory, not cores, sets the order. The slice's detailed router takes
about 45 GB whatever its thread count, because it keeps what it has routed
(``slice-drt-memory-1``), and so does the router of the route ECO, so both
run alone and nothing else of size can start beside them. The table gives
each stage's time, threads and peak memory from one build out of an empty
build folder on a machine with no other work (``slice-build-1``,
``top-build-1``, ``slice-route-4``, ``slice-final-1``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Threads
     - Peak memory (GB)
     - Run
   * - slice synthesis and floorplan
     - 5.3
     - 1
     - 1.4
     - ``slice-place-14``
   * - slice placement and repair
     - 40.8 (global placement 35.2)
     - 12
     - 2.5
     - ``slice-place-14``
   * - slice tree and repair
     - 17.2
     - 11
     - 3.4
     - ``slice-cts-11``
   * - slice global route and its repair
     - 49 (pin access 5.5, route 4.1, three passes about 33)
     - 8
     - 5.9
     - ``slice-grt-16``
   * - slice detailed route
     - 78
     - 8
     - 45.4
     - ``slice-route-4``
   * - slice route ECO
     - 127 (extraction and repair 13, whole-block route 106, extraction and report 8); incremental routing stopped twice on DRT-1231
     - 8
     - 44.2 (49 in one session, killed)
     - ``slice-eco-3``, ``slice-eco-2``, ``slice-eco-1``
   * - slice final stage and GDS
     - 9.5
     - 8
     - 6.7
     - ``slice-final-1``
   * - slice views (placed, tree), three corners each
     - 1.1 and 1.8
     - 3 and 4
     - 
     - ``slice-build-1``
   * - top synthesis and floorplan
     - 1.5
     - 3
     - 0.9
     - ``top-place-7``
   * - top placement and repair
     - 22.3
     - 3
     - 2.3
     - ``top-place-7``
   * - top tree and repair
     - 7.4
     - 4
     - 2.8
     - ``top-cts-11``
   * - top global route and its repair
     - 81 in ``top-grt-6``; not finished on the new tree
     - 4
     - 6.4
     - ``top-grt-6``, ``top-grt-9``
   * - top detailed route
     - over 140 (unfinished)
     - 10
     - 21.4
     - ``top-route-2``

The top's synthesis, placement and tree need only the slice's timing views
and abstract. The slice gives three sets of views: from its placed
database for the top's synthesis and placement, from its tree database for
the top's tree and routing, and from its routed database with SPEF for the
top's final stage, sign-off and hand-off (``slice-views-placed``,
``slice-views`` and ``slice-views-final``). So the top's placement and
tree run beside the slice's tree and global route, and the top's global
route (6 GB) beside the slice's final stage, never beside a router. The
top's detailed route (21 GB) waits for the slice's route and route ECO.
The top's final stage needs the slice's GDS. The two sign-off runs and the
project's own checks follow. A top balanced against the tree views misses
the routed slice's insertion delay by some tens of ps, so the top's final
timing is read against the final views.

On a machine with no other work the slice's stages from an empty build
folder to its GDS take 3.4 hours with the route ECO left out: 3.2 hours to
the end of its detailed route, where the same stages took about six hours beside
other runs, since the single-threaded parts (the buffering inside
timing-driven global placement, the setup and hold repairs) and the
router's first pass all slow down when the machine is shared. The route
ECO adds a second route of the whole block, 106 minutes at 8 threads, so it
pays only where the routed slice misses setup or hold (``make slice-final
SLICE_ROUTE_ECO=0`` leaves it out). With the top's
route after the slice's and the sign-off runs
(the slice's ``--only timing`` and ``--only layout`` take over half an
hour each, DRC more), both levels do not yet fit seven hours: the top's
detailed route, which has not finished in any run, is the open term.

``make signoff`` also builds and judges the A1 stepping. Beside the two A0
sign-off runs it runs the A1 ECO on the routed slice with its route in
batches (about 8 GB a batch, ``slice-eco-a1-3``), the A1 reference
synthesis, the A1 slice views and the hand-off of both steppings, which
merges the A1 top, and then the A0 own checks. The top's scan shift needs
about 12 GB to build both netlists (``top-scan-1``), so these run one after
the other and never beside the ECO's route. Once the A0 runs have ended,
the A1 sign-off runs follow with the layer XOR and the A1 loop, scan shift
and flat timing. No A1 stage has run on a rebuilt A0 yet, so the table
gives no A1 times.

RTL freeze
----------

The RTL of both levels is frozen at commit 6077d29. The slice's RTL has not
changed since 871c08d, and 6077d29 only keeps one slice reset register per
door in the top. From here on an RTL change needs a reason from a run
report, a review finding or a failing test, and the review table names it.
Since the freeze ten RTL changes have been made. The first, for a failing
test, is 13226b6, which refills the free-page cache from the list while the
never-used counter still runs (review row 23, ``refill`` run). The second,
in the top only, lets each door take bits 17:0 of its slice's answer,
because bits 31:18 are always 0 (review row 24). The third, 52fa8a0, for a
review finding, keeps a third page per queue in the queue table and the
candidate register (review row 20, see Pages and the link RAM). It adds 441
flops to the table and 9 to the candidate register, and no logic to the
credit loop. The fourth, for a run report (``slice-eco-a1-4``, review row
41), keeps the candidate's cap in a register (``cand_cap``) and computes
the queue's remaining bytes and next cap for every length, so that the A1
length rule lands in front of a register and not inside the credit loop.
Every port behaves as before, cycle for cycle. It adds 4 flops and about
52 um2 to the decision unit. The fifth, for a run report (``slice-grt-9``,
review row 42), gives each write buffer registers of its own for the
select of its entry port, loaded from the next state, so that the 256-bit
write data no longer hangs on the buffer's control. Every port behaves as
before, cycle for cycle. It adds 14 flops to each buffer (56 to the slice)
and about 500 cells of next-state logic, and the one-hot select is smaller
than the old one, so a buffer synthesized alone has 11,811 cells instead
of 13,238. The sixth, 960b9d9, for a run report (``slice-eco-a1-5``,
review row 46), counts the cap of a newly loaded queue apart from
``load_queued``, from a 9-bit register of the completion (``cap_bytes``),
so that the A1 cap changes only logic in front of a register. The seventh,
60fffda, for a run report (``slice-grt-13``, review row 48), works out the
write buffer's next entry select for both results of the pushed row's
compare, and adds no flop. The eighth, 2842920, for a run report
(``slice-final-1``, review row 58), registers the bank of each pushed
line one cycle ahead in the writer, so that the 256-bit push data select
starts at a flop and not behind ``write_new_page``. Every port behaves as before, cycle for cycle.
It adds 8 flops, and the synthesized slice has 19,047 flops and 131,219
cells (27,549 um2) against 19,039 flops and 130,460 cells (27,495 um2)
before. The ninth, bf62923, for a run report (``slice-eco-a1-10``,
review row 59), moves the selector's ``take`` to the D pins of
``select_valid``, ``select_queue`` and ``last``, through 13 one-bit
select blocks that synthesis keeps whole (``slice_select_hold``), so that
A1's widened ``whole`` no longer runs through the search into ``last``.
Every port behaves as before, cycle for cycle, and no flop is added. The
tenth, 4b85709, for a run report (``slice-final-1``, review row 60), moves
the rotation of each beat into admission's decision stage, registers there
the bytes that each line takes from the carry and from the beat, and loads
the length word of a starting packet into the writer's carry, so that
neither ``write_offset`` nor ``write_first`` reaches a write buffer's line
register. Every port behaves as before, cycle for cycle. It adds 108 flops,
and the synthesized slice has 19,155 flops and 131,331 cells (27,573 um2)
against 19,047 flops and 130,380 cells (27,488 um2) before. The outlines at
the freeze are these. The core is one row (0.27 um)
inside the die at the bottom and top edges, so that the outer rails keep
their vias.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``link_slice``
     - 151.2 x 302.4
     - 45,722.9
     - 151.2 x 301.86, from y = 0.27
     - 45,641.2
   * - ``fabric_ingress``
     - 686.448 x 743.04
     - 510,058.3
     - 686.448 x 742.5, from y = 0.27
     - 509,687.6
