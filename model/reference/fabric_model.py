"""Reference model of fabric_ingress at its ports: framing, admission, registers and cells."""

LINKS = 8
PIPES = 4
LINE_BYTES = 32
PAGE_BYTES = 128
PAGES = 256
COUNTER_MAX = 0xFFFF

# Packet outcomes, shared with the testbench
DELIVER = 0
BAD_LENGTH = 1
BAD_QUEUE = 2
EARLY_EOP = 3
LATE_EOP = 4
SOP_INSIDE = 5
DROP_FULL = 6
DROP_LIMIT = 7
CONFIG = 8

DELIVERED_OUTCOMES = (DELIVER, LATE_EOP)

# Register addresses
TOP_TARGET = 8
TOP_ID = 0x00
TOP_SCRATCH = 0x01
TOP_COUNTERS = {
    0x02: "BAD_LENGTH",
    0x03: "BAD_QUEUE",
    0x04: "EARLY_EOP",
    0x05: "LATE_EOP",
    0x06: "SOP_INSIDE",
    0x07: "STRAY_BEATS",
    0x08: "CONFIG_ERRORS",
}
SLICE_CREDIT_MAX = 0x00
SLICE_PAGE_LIMIT = 0x01
SLICE_STATUS = 0x02
SLICE_COUNTERS = {
    0x03: "DROP_FULL",
    0x04: "DROP_LIMIT",
    0x05: "ABORTS",
    0x06: "CREDIT_OVERFLOWS",
    0x07: "PACKETS",
}

# Answer fields that the testbench fills from its own credit model
SUBST_NONE = 0
SUBST_CREDIT = 1
SUBST_OVERFLOWS = 2
SUBST_CREDIT_FLAG = 3

# Steppings: A1 rounds the cell cap up and has the sticky credit overflow flag
STEPPINGS = ("A0", "A1")


def payload_byte(packet_id, index):
    """Byte `index` of packet `packet_id`. Bytes 0 and 1 carry the id."""
    if index == 0:
        return (packet_id >> 8) & 0xFF
    if index == 1:
        return packet_id & 0xFF
    return (packet_id * 158 + index * 59 + (index >> 8) * 113 + 92) & 0xFF


def beats_of(length):
    return (length + LINE_BYTES - 1) // LINE_BYTES


def cell_cap(queued, stepping="A0"):
    if stepping == "A1":
        return max(1, min(8, -(-queued // LINE_BYTES)))
    return max(1, min(8, queued // LINE_BYTES))


def cell_length(queued, credit, stepping="A0"):
    """Beats of a cell charged with Q bytes queued and a credit of C. A1 takes the next
    length up when the A0 length would leave 1 to 31 bytes queued and C covers it."""
    beats = min(cell_cap(queued), credit)
    left = queued - LINE_BYTES * beats
    if stepping == "A1" and 1 <= left < LINE_BYTES and beats < 8 and credit > beats:
        beats += 1
    return beats


def cell_sequence(stream_bytes, stepping="A0", credit=None):
    """Cell lengths in beats for a queue holding `stream_bytes`, with credit to spare, or
    with `credit` beats returned once to an idle link, until the credit or the bytes run out."""
    cells = []
    queued = stream_bytes
    while queued > 0 and credit != 0:
        if credit is None:
            beats = cell_cap(queued, stepping)
        else:
            beats = cell_length(queued, credit, stepping)
            credit -= beats
        cells.append(beats)
        queued -= min(queued, LINE_BYTES * beats)
    return cells


def command_word(target, address, write=False, data=0, tag=0, ignored=0):
    return ((tag & 0xFFFF) << 48 | (ignored & 7) << 45 | int(write) << 44
            | (target & 0xF) << 40 | (address & 0xFF) << 32 | (data & 0xFFFFFFFF))


def pack_stream(lengths, ids):
    """Byte stream of one queue: each packet as its length word and bytes."""
    stream = bytearray()
    for length, packet_id in zip(lengths, ids):
        stream += bytes([length >> 8, length & 0xFF])
        stream += bytes(payload_byte(packet_id, i) for i in range(length))
    return stream


def cut_cells(stream, cells):
    """The stream as cells of the given lengths, padded with zero bytes."""
    result = []
    position = 0
    for beats in cells:
        size = LINE_BYTES * beats
        chunk = stream[position:position + size]
        position += len(chunk)
        result.append(bytes(chunk) + bytes(size - len(chunk)))
    return result


def parse_cells(cells):
    """Packets that a receiver finds in one destination's cells, as (length, id)."""
    packets = []
    state = "high"
    high = length = 0
    body = bytearray()
    for cell in cells:
        for position, value in enumerate(cell):
            if state == "lone":
                # The lone 00 that ended the last cell was padding if this byte is below 60
                if value < 60:
                    high, state = value, "low"
                else:
                    length, body, state = value, bytearray(), "body"
            elif state == "high":
                if position == len(cell) - 1 and value == 0:
                    state = "lone"
                else:
                    high, state = value, "low"
            elif state == "low":
                length = high << 8 | value
                body = bytearray()
                state = "pad" if length == 0 else "body"
            elif state == "pad":
                assert value == 0, "padding that is not zero"
            else:
                body.append(value)
                if len(body) == length:
                    packets.append((length, body[0] << 8 | body[1]))
                    state = "high"
        if state == "pad":
            state = "high"
    return packets


class Queue:
    def __init__(self):
        self.pages = 0
        self.tail_valid = False
        self.tail_offset = 0

    def room(self):
        return PAGE_BYTES - self.tail_offset if self.tail_valid else 0


class Slice:
    def __init__(self, queues):
        self.queue_count = queues
        self.credit_max = 255
        self.page_limit = 256
        self.counters = {name: 0 for name in SLICE_COUNTERS.values()}
        self.queues = [Queue() for _ in range(queues)]
        self.pending = None
        self.flowing = False

    def free_pages(self):
        held = sum(queue.pages for queue in self.queues)
        if self.pending is not None:
            held += self.pending[1]
        return PAGES - held

    def count(self, name):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + 1)

    def admit(self, queue_number, length):
        """First beat of a packet. Returns DELIVER, DROP_LIMIT or DROP_FULL."""
        queue = self.queues[queue_number]
        stream = length + 2
        new_pages = -(-max(0, stream - queue.room()) // PAGE_BYTES)
        if queue.pages + new_pages > min(self.page_limit, PAGES):
            self.count("DROP_LIMIT")
            return DROP_LIMIT
        if new_pages > self.free_pages():
            self.count("DROP_FULL")
            return DROP_FULL
        self.pending = (queue_number, new_pages, stream)
        return DELIVER

    def complete(self):
        queue_number, new_pages, stream = self.pending
        queue = self.queues[queue_number]
        room = queue.room()
        queue.pages += new_pages
        if new_pages == 0:
            queue.tail_offset += stream
        else:
            queue.tail_offset = stream - room - PAGE_BYTES * (new_pages - 1)
        queue.tail_valid = True
        self.pending = None
        self.count("PACKETS")
        if self.flowing:
            # Credit keeps coming: the packet is taken as sent before the next one
            queue.pages = 1

    def abort(self, admitted):
        """A packet that ends with an abort from the crossbar, admitted or not."""
        if admitted:
            self.pending = None
        self.count("ABORTS")

    def drain(self):
        """Every queue sent: each used queue keeps its tail page."""
        for queue in self.queues:
            queue.pages = 1 if queue.tail_valid else 0


class PipeFramer:
    """Crossbar framing of one pipe, beat by beat."""

    def __init__(self, model, pipe):
        self.model = model
        self.pipe = pipe
        self.state = "idle"
        self.packet = None
        self.admitted = None
        self.beat = 0
        self.count = 0
        self.slice = None

    def start(self, packet, eop):
        """First beat. Returns the new state and the admission outcome."""
        model = self.model
        self.packet = packet
        self.beat = 0
        self.count = beats_of(packet.length)
        if packet.config:
            if not 8 <= packet.length <= 9216:
                model.count_top("BAD_LENGTH")
                return "drop", BAD_LENGTH
            return "config", CONFIG
        if not 60 <= packet.length <= 9216:
            model.count_top("BAD_LENGTH")
            return "drop", BAD_LENGTH
        if packet.queue >= model.queues:
            model.count_top("BAD_QUEUE")
            return "drop", BAD_QUEUE
        self.slice = model.slices[packet.link]
        if eop and self.count > 1:
            # Aborted on its first beat: never admitted
            return "packet", None
        return "packet", self.slice.admit(packet.queue, packet.length)

    def abort(self):
        if self.state == "packet":
            self.slice.abort(self.admitted == DELIVER)

    def beat_in(self, packet, sop, eop):
        """One beat. Returns the packets that it closes, with their outcomes."""
        model = self.model
        closed = []
        if sop and self.state in ("packet", "config"):
            model.count_top("SOP_INSIDE")
            self.abort()
            closed.append((self.packet, SOP_INSIDE))
            self.state = "idle"
        if sop:
            self.state, self.admitted = self.start(packet, eop)
            if self.state == "drop":
                closed.append((packet, self.admitted))
                self.state = "idle" if eop else "discard"
                return closed
        elif self.state == "idle":
            model.count_top("STRAY_BEATS")
            return closed
        elif self.state == "discard":
            if eop:
                self.state = "idle"
            return closed
        last = self.beat == self.count - 1
        if eop and not last:
            model.count_top("EARLY_EOP")
            self.abort()
            closed.append((self.packet, EARLY_EOP))
            self.state = "idle"
            return closed
        if self.state == "config":
            model.config_beat(self.packet, self.beat)
        if last:
            outcome = self.admitted
            if self.state == "packet" and outcome == DELIVER:
                self.slice.complete()
            if not eop:
                model.count_top("LATE_EOP")
                if outcome == DELIVER:
                    outcome = LATE_EOP
            closed.append((self.packet, outcome))
            self.state = "idle" if eop else "discard"
            return closed
        self.beat += 1
        return closed


class FabricModel:
    def __init__(self, queues=48, stepping="A0"):
        assert stepping in STEPPINGS
        self.queues = queues
        self.stepping = stepping
        self.reset()

    def reset(self):
        flowing = [part.flowing for part in getattr(self, "slices", [])]
        self.scratch = 0
        self.top_counters = {name: 0 for name in TOP_COUNTERS.values()}
        self.slices = [Slice(self.queues) for _ in range(LINKS)]
        for part, was_flowing in zip(self.slices, flowing):
            part.flowing = was_flowing
        self.framers = [PipeFramer(self, pipe) for pipe in range(PIPES)]

    def count_top(self, name):
        self.top_counters[name] = min(COUNTER_MAX, self.top_counters[name] + 1)

    def identity(self):
        return (LINKS << 16) | self.queues

    def send(self, packet):
        """All beats of one packet descriptor on its pipe, in order."""
        framer = self.framers[packet.pipe]
        outcomes = []
        # Stray beats carry pipe_eop on every second one
        for index in range(packet.stray_before):
            outcomes += framer.beat_in(None, False, index % 2 == 1)
        for beat in range(packet.driven_beats):
            sop = beat == 0
            eop = beat == packet.eop_beat
            outcomes += framer.beat_in(packet, sop, eop)
        return outcomes

    def config_beat(self, packet, beat):
        words = packet.length // 8
        for index in range(beat * 4, min(beat * 4 + 4, words)):
            packet.answers.append(self.execute(packet.commands[index], packet.settled))
        if beat == beats_of(packet.length) - 1 and packet.length % 8:
            self.count_top("CONFIG_ERRORS")

    def execute(self, word, settled):
        """One command. Returns (command, expected answer, mask, substitution).

        settled is True when nothing moves while the command runs, "credit" when only
        the free pages of a partly sent queue are unknown, and False during traffic.
        """
        tag = word >> 48
        write = (word >> 44) & 1
        target = (word >> 40) & 0xF
        address = (word >> 32) & 0xFF
        data = word & 0xFFFFFFFF
        header = tag << 48 | write << 44 | target << 40 | address << 32
        mask = (1 << 64) - 1
        subst = SUBST_NONE
        value = 0
        error = False
        if target == TOP_TARGET:
            if address == TOP_ID:
                value = self.identity()
            elif address == TOP_SCRATCH:
                if write:
                    self.scratch = data
                value = self.scratch
            elif address in TOP_COUNTERS:
                name = TOP_COUNTERS[address]
                value = self.top_counters[name]
                if write:
                    self.top_counters[name] = 0
                elif not settled:
                    mask &= ~0xFFFFFFFF
            else:
                error = True
        elif target < LINKS:
            part = self.slices[target]
            if address == SLICE_CREDIT_MAX:
                if write:
                    part.credit_max = data & 0xFF
                value = part.credit_max
            elif address == SLICE_PAGE_LIMIT:
                if write:
                    part.page_limit = data & 0x1FF
                value = part.page_limit
            elif address == SLICE_STATUS:
                value = part.free_pages() << 9
                subst = SUBST_CREDIT
                if self.stepping == "A1":
                    # The sticky overflow flag follows the credit returns, so the bench
                    # sets it from its credit model, and a write with bit 8 clears it there
                    subst = SUBST_CREDIT_FLAG
                if settled == "credit":
                    # Part of the queue has been sent, so the free pages are not known
                    mask &= ~0x3FE00
                elif not settled:
                    # Credit and free pages move with traffic; bit 8 stays 0 in A0
                    mask &= ~(0x3FFFF if self.stepping == "A1" else 0x3FEFF)
                    subst = SUBST_NONE
            elif address in SLICE_COUNTERS:
                name = SLICE_COUNTERS[address]
                value = part.counters[name]
                if write:
                    part.counters[name] = 0
                elif name == "CREDIT_OVERFLOWS":
                    subst = SUBST_OVERFLOWS
                elif not settled:
                    mask &= ~0xFFFFFFFF
            else:
                error = True
        else:
            error = True
        if error:
            self.count_top("CONFIG_ERRORS")
            return (word, header | 1 << 45, mask, SUBST_NONE)
        if write:
            return (word, header, mask, SUBST_NONE)
        return (word, header | value, mask, subst)

    def drain(self, links=range(LINKS)):
        for link in links:
            self.slices[link].drain()

    def set_flowing(self, links, flowing):
        for link in links:
            self.slices[link].flowing = flowing
