Bembridge-FIN interface
=======================

This document gives everything that is seen at the ports of ``fabric_ingress``
and ``link_slice`` and in their registers. A testbench can be written from it
alone. ``QUEUES`` is the number of destination queues per link slice. It is a
parameter with an allowed range of 48 to 96 and is set to 48, so ``Q``, the
width of a queue number (``$clog2(QUEUES)``), is 6 and queue numbers 48 to 63
can be driven but do not exist. All ports are synchronous to the rising edge
of ``clk`` unless stated otherwise.

Edges are numbered where a rule depends on timing. "Sampled at edge E" means
the value present on the port just before rising edge E.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock, 0.941 ns (``func``), 10 ns (``shift``)
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode (clock gates open)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - scan chains, four per slice (bits 4s+4 to 4s+7 for slice s) and
       four in the top (bits 0 to 3)
   * - ``pipe_valid``, ``pipe_ready``
     - in, out
     - 4, 4
     - beat handshake per pipe, ``pipe_ready`` comes from a flop
   * - ``pipe_data``
     - in
     - 4x256
     - beat of pipe p in bits 256p+255 to 256p, byte 0 in bits 7:0
   * - ``pipe_sop``, ``pipe_eop``
     - in
     - 4, 4
     - first and last beat of a packet
   * - ``pipe_length``
     - in
     - 4x14
     - packet length in bytes, valid with ``pipe_sop``
   * - ``pipe_link``
     - in
     - 4x3
     - destination link slice, valid with ``pipe_sop``
   * - ``pipe_queue``
     - in
     - 4xQ
     - destination queue in the slice, valid with ``pipe_sop``
   * - ``pipe_config``
     - in
     - 1
     - read on pipe 0 only, with ``pipe_sop``, and marks a configuration
       packet
   * - ``status_valid``, ``status_data``
     - out
     - 1, 64
     - configuration answers, one word per cycle at most, no backpressure
   * - ``adapter_valid``, ``adapter_first``
     - out
     - 8, 8
     - cell beat of link s in bit s, and the first beat of a cell
   * - ``adapter_data``
     - out
     - 8x256
     - cell beat of link s in bits 256s+255 to 256s
   * - ``adapter_dest``
     - out
     - 8xQ
     - destination queue, valid with ``adapter_first``
   * - ``adapter_length``
     - out
     - 8x3
     - cell length in beats minus one, valid with ``adapter_first``
   * - ``adapter_credit_valid``, ``adapter_credit_count``
     - in
     - 8, 8x4
     - credit return of link s in beats (32-byte credits), 0 to 15
   * - ``adapter_xoff_valid``, ``adapter_xoff_queue``, ``adapter_xoff_on``
     - in
     - 8, 8xQ, 8
     - per-destination backpressure of link s, set (on) or clear (off)
   * - ``pass_in_valid``, ``pass_in_control``, ``pass_in_data``
     - in
     - 1, 8, 512
     - pass-through bus from egress reassembly
   * - ``pass_out_valid``, ``pass_out_control``, ``pass_out_data``
     - out
     - 1, 8, 512
     - the same bus, two cycles later

Vector ports of links and pipes are packed with link or pipe 0 in the least
significant position. ``adapter_data`` holds its last value while
``adapter_valid`` is low and is only meaningful with it.

Reset
-----

``rst_n`` may change at any time. A two-stage synchronizer samples it like a
data input and a reset pipeline carries it to the logic, so both its fall and
its rise reach the ports a few edges later. Let R0 be the first rising edge of
``clk`` that samples ``rst_n`` low, and E0 the first that samples it high
again.

The minimum reset is ``rst_n`` low at three consecutive rising edges (R0 to
R2). Note that the first sample can be lost to metastability. Two low samples
are enough for the low level to pass down the whole pipeline, and every
pipeline stage, skid buffer and handshake is cleared on the way.

.. list-table:: Entering reset
   :header-rows: 1

   * - Port group
     - Behaviour
   * - ``pipe_ready``
     - may still be high when sampled at R0 to R2, low from R3 on
   * - ``status_valid``, ``pass_out_valid``
     - may still be high when sampled at R0 to R3, low from R4 on
   * - ``adapter_valid``
     - may still be high when sampled at R0 to R5, low from R6 on
   * - ``pipe_*``
     - a beat taken at R0 to R2 is lost, together with the rest of its
       packet
   * - ``adapter_credit_*``, ``adapter_xoff_*``
     - lost from R0 on, because reset sets the credit to 0 and clears
       every backpressure bit

.. list-table:: Leaving reset
   :header-rows: 1

   * - Port group
     - First edge at which a transfer is taken
   * - ``pipe_*``
     - the first edge with ``pipe_valid`` and ``pipe_ready`` high.
       ``pipe_ready`` is low when sampled before E4.
   * - ``pass_in_*``
     - E4 (``pass_in_valid`` sampled at E0 to E3 is dropped)
   * - ``adapter_credit_*``, ``adapter_xoff_*``
     - E5 (values sampled at E0 to E4 are ignored)

Reset clears every queue, counter and register to the values in the register
tables, sets the link credit of every slice to 0 and clears every
backpressure bit. It does not clear the SRAMs. A packet, cell or answer that
is cut by a reset is lost, and the adapter must discard a cell that ended
without all its beats. The network processor starts a new packet after
reset.

Processor pipes
---------------

Each pipe is a valid and ready interface. A beat is transferred at a rising
edge where ``pipe_valid`` and ``pipe_ready`` are both high. ``pipe_ready`` may
fall while ``pipe_valid`` is high, and the source must then hold the beat.
A packet of L bytes takes ceil(L/32) beats, the first with ``pipe_sop`` and
the last with ``pipe_eop``. Gaps between beats of a packet are allowed.

Data packets must have a length of 60 to 9,216 bytes and a queue below
``QUEUES``. ``pipe_config`` is ignored on pipes 1 to 3, so every packet there
is a data packet. Each whole packet is steered to the link slice named by
``pipe_link``. The crossbar frames the packet by the beat count of its
length, never by ``pipe_eop`` alone. The cases below are handled and counted
in top registers, and an aborted data packet is also counted in ``ABORTS`` of
its slice.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - length outside 60 to 9,216 (data) or outside 8 to 9,216
       (configuration)
     - packet dropped whole
     - ``BAD_LENGTH``
   * - good length, data packet, queue at or above ``QUEUES``
     - packet dropped whole
     - ``BAD_QUEUE``
   * - ``pipe_eop`` before the last counted beat, also on the first beat
     - packet aborted, nothing of it is sent
     - ``EARLY_EOP``
   * - no ``pipe_eop`` on the last counted beat
     - packet kept, later beats discarded up to ``pipe_eop``
     - ``LATE_EOP``
   * - ``pipe_sop`` on a beat inside a packet
     - packet aborted, and the ``pipe_sop`` beat starts the next packet
     - ``SOP_INSIDE``
   * - beat without ``pipe_sop`` outside a packet
     - beat discarded, each beat counted
     - ``STRAY_BEATS``

A packet with both a bad length and a bad queue counts in ``BAD_LENGTH``
only. ``LATE_EOP`` is counted at the last counted beat whenever that beat has
no ``pipe_eop``, even when the next beat carries ``pipe_sop`` and nothing is
discarded.

A dropped packet and the beats after a late last beat are discarded up to and
including the next ``pipe_eop``, or up to the next beat with ``pipe_sop``.
Such a ``pipe_sop`` ends the discard and starts a new packet, and it is not
counted in ``SOP_INSIDE``. A ``pipe_sop`` that ends a packet or a discard
costs that pipe one cycle.

A packet to a link slice whose memory is full, or whose queue is at its page
limit, is dropped whole by that slice and counted there (``DROP_FULL``,
``DROP_LIMIT``).

Each slice takes one packet at a time. When two or more pipes hold a packet
for the same slice, a round-robin arbiter for that slice grants one of them,
and the others wait with ``pipe_ready`` low once their skid buffers are full.
The arbiter starts with pipe 0 after reset and moves past the pipe it
granted. A grant costs no idle cycle, also when the same pipe is granted
again. The order of packets from one pipe to one queue is kept. The order of
packets from different pipes is free.

Cell stream
-----------

For each link, every destination queue has its own byte stream. Each packet
enters the stream as a 2-byte length word (the packet length in bytes, most
significant byte first) followed by the packet's bytes. Packets follow each
other with no gap. A cell carries the next ``32 * (adapter_length + 1)``
bytes of one destination's stream, byte 0 of the cell in bits 7:0 of its
first beat. A cell has no header. Its beats are on consecutive cycles, and
the first carries ``adapter_first``, ``adapter_dest`` and
``adapter_length``. ``adapter_dest`` and ``adapter_length`` are zero on other
beats. A cell of another destination may follow in the next cycle.

The size of each cell is chosen when it is charged, from the link credit C,
the destination's queued bytes Q (bytes of packets fully written and not
yet sent) and a room P in beats:

.. code-block:: text

   cap   = max(1, min(8, floor(Q / 32), P))
   beats = min(cap, C)

P is the smaller of two counts, both taken from the destination's next
byte. Let o be the bytes of its current page already sent (0 to 128).

- The pages: 8 when the links of both pages after the current one are
  known, and otherwise floor((E - o) / 32) beats, where E is 256 when the
  next page's link is known and 128 when it is not.
- The banks: the lines of a page lie in banks 0 to 3 in turn. Counting from
  the bank of the next byte's line, L banks come before the first whose
  write buffer is full (four or more lines waiting). The count is L beats
  when o is a multiple of 32 and L - 1 otherwise, since such a beat reads
  two lines, and 8 when no buffer is full.

P, like Q, is taken one cycle before the charge. It falls below
floor(Q / 32) for a few cycles after a cell moves the head into pages
whose links are still being fetched, and while a write buffer is full, so
a cell can then be shorter than Q and C allow. A cell never has padding
while 32 or more bytes are queued. When fewer than 32 bytes are queued, a
one-beat cell carries them and is filled with zero bytes. Padding only
ever ends a cell, and the next cell of that destination continues the
stream where the last real byte left off.

The A1 stepping takes the next length up when the A0 length would leave 1
to 31 bytes queued and the credit covers it. Its cap is:

.. code-block:: text

   cap   = max(1, min(8, ceil(Q / 32)))   when floor(Q / 32) <= max(1, P)
   cap   = max(1, P)                      otherwise
   beats = min(cap, C)

An A1 cell whose cap was rounded up carries all of Q in 2 to 8 beats and
ends in 1 to 31 bytes of padding, always within its last beat. P bounds
only the whole lines of such a cell. Its pages are judged like those of any
cell (see Credit and backpressure), and when its last bytes lie in a bank
whose buffer is full, the cell waits for the buffer instead of going out
shorter. For example, 129 queued bytes from page offset 0 with a credit of
9 leave in one 5-beat cell whose last byte lies in the next page. When a
packet of that destination completes at the edge of the charge, a rounded
cell carries the packet's first bytes in place of the padding, while its
length still comes from Q without the packet.

A packet becomes part of Q a few cycles after its last line is written to
memory. That time has no fixed bound, because lines wait in the slice's
write buffers for cycles in which no cell reads their bank.

A receiver that parses the stream finds a length word after each packet.
When a packet ends two or more bytes before the end of a cell, the next two
bytes are either a length word, or zero padding (length 0, which no packet
has). When a packet ends exactly one byte before the end of a cell, the
last byte is either padding (00) or the most significant byte of the next
length word. A lone byte other than 00 is the high length byte. A lone 00
is padding when the first byte of the destination's next cell is below 60,
and otherwise the high byte of a length below 256, whose low byte the next
cell starts with. This is unambiguous because lengths are at most 9,216
(high byte at most 36) and a length whose high byte is 0 is at least 60.
For example, a 61-byte packet (63 stream bytes) followed by a 260-byte
packet in one queue, sent with a credit of 2, gives a cell that ends in 01,
the high byte of the length word 0104, and a next cell that starts with
04.

Credit and backpressure
-----------------------

The slice holds a link credit C in beats. C is 0 after reset, and the
adapter grants its free buffer through credit returns after reset. The
register ``CREDIT_MAX`` limits C. C changes only at rising edges. At edge t:

.. code-block:: text

   C_next   = min(C + returned, CREDIT_MAX) - beats
   overflow = return sampled at t-1 and C + returned > CREDIT_MAX

Here ``returned`` is the count sampled at edge t-1 (0 without a return), and
``beats`` is the length of the cell charged at t, whose first beat is
sampled by the adapter at t+6. Every cell is charged exactly six edges before
its first beat is sampled. A cell of b beats needs b <= C, using C before
the edge, so a return cannot pay for a cell charged at the edge where it is
added. The compare uses C before the charge, so an over-return is seen even
when a cell is charged at the same edge. An overflow is counted in
``CREDIT_OVERFLOWS`` and the credit is clamped.

A write to ``CREDIT_MAX`` takes effect at one edge and clamps C to the new
value at once. When it meets a return or a charge at that edge:

.. code-block:: text

   C_next = min(min(C + returned, old CREDIT_MAX) - beats, new CREDIT_MAX)

The overflow compare uses the old maximum. The write does not add credit, so
raising the maximum takes effect only through later returns. A slice never
sends more beats than the credit returned to it since reset.

``adapter_xoff_valid`` with ``adapter_xoff_on`` high sets the backpressure
bit of ``adapter_xoff_queue``, and with it low clears the bit. A queue number
at or above ``QUEUES`` (48 to 63) is ignored. A destination whose bit is set
is not chosen for a new cell. After an xoff on for queue q is sampled at edge
E, no cell for q has its first beat sampled later than edge E+8. This is the
guaranteed bound. The design as built never goes past E+7, but a
testbench must accept E+8. Cells already started finish. After an xoff off
for queue q is sampled at edge E, on a link with credit and no other cell in
progress, the first beat of q's next cell is sampled at E+11. Behind other
cells it comes later, and so it does when that cell needs a page whose link
is not known in time (see below).

With credit available and bytes queued for a destination that is not under
backpressure, the link sends one beat per cycle without idle cycles, apart
from the latency of the pipeline. The latency from a credit return at a
slice with no cell in progress and bytes queued, to the first beat of the
cell, is at most nine cycles (``credit_to_beat_cycles``, the edge that
samples the first beat minus the edge that samples the credit return). The
design gives eight.

Both rules have exceptions, all of which leave the link idle with credit
and bytes queued.

When the feed writes into one memory bank faster than the cells leave it
free, the slice holds back cells that read that bank so that its write
buffer can drain. A destination whose first line lies in a bank with three
or more lines waiting is not chosen, and a cell stops in front of a bank
whose buffer is full, which P counts. It takes a sustained stream of short
packets whose first lines all fall in one bank. For example, 60-byte
packets sent back to back to 48 queues in turn put every queue's tail at
the same offset after the first round, and the link then carries about
74% of its beats during the burst at A0 and 61% at A1, where a rounded
cell whose partial line lies in the full bank waits for it (``make
burst-check``). With 127-byte packets to 16 queues whose heads all sit in
one bank it carries about 63% at A0 and 65% at A1. Bursts of each length
from 60 to 300 bytes to 48 queues, one packet to each queue and then 400
back to back from three pipes with credit near 200, keep the link 94% busy
on average at A0 and 97% at A1, and never below 60% at A1, while 127- and
128-byte bursts carry only about 59% at A0 (``make burst-sweep``). The low
figures come from lengths under 128 bytes.

A destination's bytes lie in a chain of pages, and the slice keeps the
links of up to three pages after the current one. The link of a new page is
taken from the writer when it opens the page behind the last page whose
link the destination knows. Any other link is read from the link memory
once the writer has moved past its page or the queued bytes reach past it,
so the links of a packet's pages are known by the time the packet becomes
part of Q. A cell needs the link of a page by the cycle in which it reads
the page's first line. For the pages of its first beat that is the charge.
A page whose first line is read two or more cycles after the charge may
also have its link read from the link memory in the cycle before the
charge, which covers the page after next of every cell. For example, a
destination whose head sits 10 bytes before the end of its page and whose
100-byte packet completes into a new page just as its xoff is cleared, on
an otherwise idle link, sends its first beat at E+11. A destination whose
4-beat cells each move its head by one page sends its last 150 bytes at A1
as one 5-beat cell right behind them, and a 1,524-byte packet that
completes long after it was written finds the links of its pages known.

The link memory also serves page refills and link writes, so a link read
can start late. A cell whose page's link is then neither known nor read in
the cycle before the charge is not charged. While another destination is
chosen it gives up its turn, and that cycle stays empty. A destination also
gives up its turn when a buffer fills just as it is chosen.

The slice also holds back new cells while 16 packets are written but not
yet part of their queues' Q, or while the oldest of them has waited 16
cycles for its lines to reach memory, until that packet is added. It takes
cell reads that keep one bank from its writes, such as one-beat cells of
many queues whose heads all sit in one bank.

Configuration
-------------

A packet on pipe 0 with ``pipe_config`` high at ``pipe_sop`` is a
configuration packet. Its length L must be 8 to 9,216 bytes. Each 64-bit word
of it is one command, word i in bits 64i+63 to 64i of the beats taken in
order, so the packet holds floor(L/8) commands. The last beat can hold none
(L = 36, for example). A trailing part word (L not a multiple of 8) is not a
command. It is counted in ``CONFIG_ERRORS`` after the last beat's commands
have been answered, and it gets no answer.

Commands are carried out one at a time in order, and each is answered by
exactly one word on the status stream, also in order. A beat stays at the
head of pipe 0 until its last command has been answered, so ``pipe_ready`` of
pipe 0 falls while commands wait.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - write data
   * - 39:32
     - register address
   * - 43:40
     - target, 0 to 7 for link slice 0 to 7 and 8 for the top
   * - 44
     - 1 for a write, 0 for a read
   * - 47:45
     - ignored
   * - 63:48
     - tag, returned in the answer

.. list-table:: Answer word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - read data for a read, 0 for a write or an error
   * - 43:32
     - address and target of the command
   * - 44
     - write bit of the command
   * - 45
     - error (target 9 to 15, top address above 0x08, or slice address
       above 0x07), nothing was done
   * - 47:46
     - 0
   * - 63:48
     - tag of the command

An error is also counted in ``CONFIG_ERRORS``. A write to a read-only
register other than a counter has no effect and is not an error.

Framing errors inside a configuration packet are handled as follows. The
counters are the ones of the data packet cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - bad length
     - packet dropped whole, no command carried out
     - ``BAD_LENGTH`` only
   * - ``pipe_eop`` before the last counted beat
     - the commands of earlier beats are carried out and answered, the
       ``pipe_eop`` beat's commands are not, no part word is counted
     - ``EARLY_EOP``
   * - ``pipe_sop`` inside the packet
     - no further commands, no part word counted, the ``pipe_sop`` beat
       starts the next packet
     - ``SOP_INSIDE``
   * - no ``pipe_eop`` on the last counted beat
     - all commands and the part word handled, later beats discarded
     - ``LATE_EOP``

For the first command of a beat sampled at edge P, when no earlier beat of
pipe 0 still waits for its answers or its grant, ``status_valid`` is sampled
high at P+4 for a top register and at P+9 for a slice register. Otherwise
the command waits for those beats first. Later commands of the beat follow
one every two cycles for the top and one every seven cycles for a slice.

Registers
---------

Counters are 16 bits wide, stop at 65,535 and read in bits 15:0. A write of
any value clears a counter. Unused bits read 0.

.. list-table:: Top registers (target 8)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 
     - 15:0 ``QUEUES`` (48), 23:16 the number of slices (8), 31:24 read 0
   * - 0x01
     - ``SCRATCH``
     - RW
     - 0
     - 31:0 free for software
   * - 0x02
     - ``BAD_LENGTH``
     - counter
     - 0
     - packets dropped for their length
   * - 0x03
     - ``BAD_QUEUE``
     - counter
     - 0
     - packets dropped for their queue
   * - 0x04
     - ``EARLY_EOP``
     - counter
     - 0
     - packets aborted by an early ``pipe_eop``
   * - 0x05
     - ``LATE_EOP``
     - counter
     - 0
     - packets whose last counted beat had no ``pipe_eop``
   * - 0x06
     - ``SOP_INSIDE``
     - counter
     - 0
     - packets aborted by a ``pipe_sop`` inside them
   * - 0x07
     - ``STRAY_BEATS``
     - counter
     - 0
     - beats without ``pipe_sop`` outside a packet
   * - 0x08
     - ``CONFIG_ERRORS``
     - counter
     - 0
     - failed commands and trailing part words

.. list-table:: Link slice registers (targets 0 to 7)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``CREDIT_MAX``
     - RW
     - 255
     - 7:0 maximum link credit in beats
   * - 0x01
     - ``PAGE_LIMIT``
     - RW
     - 256
     - 8:0 pages that one queue may hold (a page is 128 bytes), read back
       as written, and values above 256 act as 256
   * - 0x02
     - ``STATUS``
     - RO
     - 
     - 7:0 link credit C, 8 reads 0, 17:9 free pages
   * - 0x03
     - ``DROP_FULL``
     - counter
     - 0
     - packets dropped because the slice memory was full
   * - 0x04
     - ``DROP_LIMIT``
     - counter
     - 0
     - packets dropped at the queue's page limit
   * - 0x05
     - ``ABORTS``
     - counter
     - 0
     - packets that ended with an abort from the crossbar
   * - 0x06
     - ``CREDIT_OVERFLOWS``
     - counter
     - 0
     - credit returns that took C above ``CREDIT_MAX``
   * - 0x07
     - ``PACKETS``
     - counter
     - 0
     - packets written and added to their queue

``STATUS`` bit 8 is the credit overflow flag of the A1 stepping. In A1 it is
set with every overflow and cleared by a write to ``STATUS`` with bit 8
high. An overflow at the edge of the clearing write leaves it set. In A0 it
reads 0. A slice register write takes effect at the edge three edges before
``status_valid`` is sampled high with its answer.

Admission checks the page limit first. A packet of length L needs the pages
that its L+2 stream bytes take beyond the room left in the queue's last
page, at most 73. It is accepted when the queue then holds at most
``PAGE_LIMIT`` pages and that many pages are free. Otherwise it is dropped
and counted in ``DROP_LIMIT`` or ``DROP_FULL``. A queue that has carried
traffic keeps its last page when it runs empty, and that page counts
against its limit and is not free. A packet counts in ``PACKETS`` when it is
added to its queue.

The slice registers change at these edges. F and L are the edges at which
the pipe took a packet's first and last beat, A the edge at which it took
the beat that ended a packet with an abort, and B the edge that samples the
first beat of a cell of b beats. The F and A figures hold when the packet's
grant did not wait. A read sees the value after the edge four edges before
its answer is sampled.

.. list-table::
   :header-rows: 1

   * - Change
     - Edge
   * - an admitted packet's pages leave the free pages
     - F+8
   * - a dropped packet counts in ``DROP_FULL`` or ``DROP_LIMIT``
     - F+7
   * - a packet counts in ``ABORTS``
     - A+7
   * - the reserved pages that an aborted packet had not taken are free
     - A+8
   * - the pages that an aborted packet had taken are free
     - A+8 for one or two pages, and for more A+9 at the earliest, later
       while the link write queue holds earlier writes
   * - a packet counts in ``PACKETS``
     - L+12 at the earliest, later while its lines wait in the write
       buffers
   * - a page that the head has passed is free
     - B+b-6, for one page or two

Free pages in ``STATUS`` are the pages that are neither held by a queue nor
reserved for a packet being written. A page that the head of a queue has
passed is free once its cell's last line has been read.

``ABORTS`` counts every packet that ends with an abort from the crossbar
(an early ``pipe_eop``, including one on the first beat, or a ``pipe_sop``
inside it). It also counts one that the slice had already dropped, which is
then counted in ``DROP_FULL`` or ``DROP_LIMIT`` too. A packet aborted on its
first beat counts in no drop counter.

Requests that meet
------------------

This table lists every place where two requests can meet on one register,
queue, bank, page or port, with the outcome or a note that the order is
free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two or more pipes ask for one slice in one cycle
     - the slice's round-robin arbiter grants one, the others wait
   * - packets from different pipes to one queue
     - order is free, packets of one pipe keep their order
   * - a credit return and a charge at one edge
     - both apply, as in the credit formula
   * - a credit return and a write of ``CREDIT_MAX`` at one edge
     - the overflow compare uses the old maximum, then C is clamped to the
       new one
   * - a charge and a write of ``CREDIT_MAX`` at one edge
     - C_next = min(min(C + returned, old max) - beats, new max)
   * - an xoff and a decision for the same queue
     - a cell whose first beat is sampled up to E+7 (E+8 guaranteed) is
       sent, later decisions see the bit
   * - xoff on and off for one queue in consecutive cycles
     - the last one sampled holds
   * - an xoff for a queue at or above ``QUEUES``
     - ignored
   * - a packet completes while a cell of its queue is charged
     - the cell's ``cap`` uses Q without that packet, which counts from
       the next cell on. In A1 a cell whose cap was rounded up carries the
       packet's first bytes in place of padding
   * - a credit overflow and a write of ``STATUS`` with bit 8 at one edge
       (A1)
     - the flag stays set
   * - an abort and the admission of the next packet to the slice
     - the pages of the aborted packet become free at the edges given
       under Registers, so a packet admitted in between can be dropped
       with ``DROP_FULL`` although the pages return soon after
   * - an aborted packet and the next packet of its queue
     - the next packet starts where the aborted one started, at any beat
       of the abort and after any number of aborts in a row, and the feed
       is taken at full rate throughout
   * - a write of ``PAGE_LIMIT`` during traffic
     - applies to packets admitted after it, pages already held are kept
   * - a counter write and a counted event at one edge (top registers)
     - the write clears the counter and the event counts after the clear.
       Measured by the beats at the pipes, with S the edge that samples the
       write's answer, it clears the events of beats that any pipe took up
       to edge S-5 and counts those taken from S-4 on. For the first
       command of a beat on an idle pipe 0 these are the beats taken before
       the command's own beat
   * - a counter write and a counted event at one edge (slice registers)
     - the write clears the counter and the event is not counted
   * - a read of a top counter and framing events of pipe 0
     - the read sees the events of every beat that pipe 0 delivered
       before its command, order is free against the events of the
       command's own beat and of pipes 1 to 3
   * - a read of ``CONFIG_ERRORS`` and failed commands or the part word
     - the read sees every failed command before it and the part word of
       every earlier configuration packet, never the part word of its own
       packet
   * - a read of a slice register during traffic
     - the answer carries the register's value after the edge four edges
       before ``status_valid`` is sampled high with it, which is one edge
       before a write in that place would take effect
   * - a configuration command while another is in progress
     - it waits, and answers keep command order
   * - a configuration packet on pipe 0 and data packets on pipes 1 to 3
     - independent, order is free
   * - a cell read and a line write on one bank in one cycle
     - the read wins and the write waits in the bank's write buffer, not
       visible at the ports apart from the exception under Credit and
       backpressure
   * - a page freed and allocated in one cycle
     - the freed page joins the free pages after its last read, not
       visible at the ports
   * - link memory accesses (link writes, free list, head fetches)
     - served one per cycle in a fixed order, not visible at the ports
   * - ``rst_n`` and any transfer
     - reset wins, as under Reset

Pass-through
------------

``pass_out_valid``, ``pass_out_control`` and ``pass_out_data`` repeat
``pass_in_valid``, ``pass_in_control`` and ``pass_in_data`` exactly two
cycles later. There is no backpressure. ``pass_out_control`` and
``pass_out_data`` are only meaningful while ``pass_out_valid`` is high.

Test
----

``test_mode`` opens every clock gate. ``scan_en`` selects the scan path of
every flip-flop. Both are 0 in functional use. The chains are stitched by
the layout flow, and their order is given with the hand-off netlist.
