#!/usr/bin/env python3
"""Writes the testbench runs of fabric_ingress to tests/cases, one file per run."""

import argparse
import os
import random

from fabric_model import (
    BAD_LENGTH, CONFIG, DELIVERED_OUTCOMES, LINKS, PIPES, SLICE_COUNTERS,
    SLICE_CREDIT_MAX, SLICE_PAGE_LIMIT, SLICE_STATUS, STEPPINGS, TOP_COUNTERS, TOP_ID,
    TOP_SCRATCH, TOP_TARGET, FabricModel, beats_of, cell_sequence, command_word,
    cut_cells, pack_stream, parse_cells,
)

MAGIC = 0x4246434153450001
HEADER_WORDS = 16
MAX_PACKETS = 16384
QUEUES = 48
# Queues that the probe of a reset holds under xoff: ignored before E5, taken at E5
PROBE_IGNORED = QUEUES - 3
PROBE_TAKEN = QUEUES - 2

# Program operations, shared with the testbench
OP_END = 0
OP_PHASE = 1
OP_WAIT_PIPES = 2
OP_WAIT_CYCLES = 3
OP_WAIT_QUIET = 4
OP_ADAPTER = 5
OP_CREDIT = 6
OP_XOFF = 8
OP_RESET = 9
OP_MEASURE = 10
OP_CELLS = 11
OP_PASS = 12
OP_CHECKS = 13
OP_XOFF_RANDOM = 14
OP_WAIT_SILENT = 15
OP_WAIT_RECEIVED = 16
OP_BURST = 17
OP_CREDIT_TIMED = 18
OP_SHARE = 19
OP_XOFF_START = 20
OP_FEED = 21

# Faults that a check names in its error message, shared with the testbench
FAULT_NONE = 0
FAULT_ROUNDED_CELL = 1
FAULT_HELD_SLOT = 2
FAULT_LINK_WAIT = 3
FAULT_EMPTIED_TURN = 4

# Edges from an xoff off to the first beat of the queue's next cell on an idle link
XOFF_START_EDGES = 11

MANUAL = 0
RATE = 1

# 200 Gb/s of 256-bit beats at 1.0625 GHz is 25/34 of a beat per cycle
LINK_RATE = (25, 34)


class Packet:
    def __init__(self, packet_id, pipe, link, queue, length, phase):
        self.id = packet_id
        self.pipe = pipe
        self.link = link
        self.queue = queue
        self.length = length
        self.phase = phase
        self.config = False
        self.driven_beats = beats_of(length) if length else 1
        self.eop_beat = self.driven_beats - 1
        self.stray_before = 0
        self.pause = 0
        self.gap = 0
        self.delay = 0
        self.after = None
        self.commands = []
        self.answers = []
        self.settled = True
        self.outcome = None
        self.previous = None
        self.command_base = 0
        self.answer_base = 0


class Run:
    def __init__(self, name, seed, watchdog, reset_edges=4, probe=False, stepping="A0",
                 queues=QUEUES):
        self.name = name
        self.stepping = stepping
        self.queues = queues
        self.random = random.Random(seed)
        self.seed = seed
        self.watchdog = watchdog
        self.reset_edges = reset_edges
        self.probe = probe
        self.packets = []
        self.program = []
        self.cells = []
        self.phase = 0
        self.tag = 1
        self.print_latency = False
        self.minimum_samples = 0
        self.minimum_rounded = 0
        self.minimum_edge_clears = 0

    # Program
    def op(self, code, argument=0, same_cycle=False):
        self.program.append((code, argument, same_cycle))

    def new_phase(self, same_cycle=False):
        self.phase += 1
        self.op(OP_PHASE, self.phase, same_cycle)
        return self.phase

    def wait(self, cycles):
        self.op(OP_WAIT_CYCLES, cycles)

    def wait_pipes(self):
        self.op(OP_WAIT_PIPES)

    def wait_quiet(self):
        self.op(OP_WAIT_QUIET)

    def wait_silent(self, edges):
        """Waits for a cell that a credit just started to finish, then for quiet links."""
        self.op(OP_WAIT_CYCLES, 12)
        self.op(OP_WAIT_SILENT, edges)

    def wait_received(self, packet):
        self.op(OP_WAIT_RECEIVED, packet.id)

    def drained(self, links):
        """Tells the model that these links have sent every queued byte."""
        self.program.append((None, tuple(links), False))

    def adapter(self, links, mode, buffer=96, rate=LINK_RATE, chunk=15):
        mask = sum(1 << link for link in links)
        self.op(OP_ADAPTER, mask | mode << 8 | buffer << 10 | rate[0] << 18
                | rate[1] << 28 | chunk << 38)

    def credit(self, link, count, same_cycle=False):
        self.op(OP_CREDIT, link | count << 3, same_cycle)

    def credit_timed(self, link, count, offset):
        """A return that the design samples `offset` edges after pipe 0 takes the first
        beat of its next packet."""
        self.op(OP_CREDIT_TIMED, link | count << 3 | offset << 7)

    def xoff(self, link, queue, on, same_cycle=False):
        self.op(OP_XOFF, link | queue << 3 | int(on) << 10, same_cycle)

    def xoff_random(self, links, probability, queues, enable=True):
        mask = sum(1 << link for link in links)
        self.op(OP_XOFF_RANDOM, mask | probability << 8 | int(enable) << 16
                | queues << 17)

    def reset(self, edges, probe=True, fall=40):
        """Reset in mid-traffic. Packets of the running phase are lost, and the next
        phase starts as soon as the pipes take beats again."""
        self.op(OP_RESET, edges | int(probe) << 8 | fall << 9)
        return self.new_phase()

    def measure(self, start, figure=0):
        self.op(OP_MEASURE, int(start) | figure << 1)

    def expect_cells(self, link, queue, cells, fault=FAULT_NONE):
        self.op(OP_CELLS, link | queue << 3 | len(cells) << 10 | len(self.cells) << 26
                | fault << 50)
        self.cells += cells

    def burst(self, link, beats, fault=FAULT_NONE, same_cycle=False):
        """The link's next `beats` beats must leave back to back, the first within the
        latency bound of the next credit return. With no beats, only that first beat is
        judged."""
        self.op(OP_BURST, link | beats << 3 | fault << 27, same_cycle)

    def xoff_start(self, link, queue, edges, fault=FAULT_NONE):
        """Clears the xoff of the queue. The first beat of its next cell must be sampled
        exactly `edges` edges after the edge that samples the xoff off."""
        self.op(OP_XOFF_START, link | queue << 3 | edges << 10 | fault << 18, True)
        self.xoff(link, queue, False)

    def feed(self, first, last, same_cycle=False):
        """Packets `first` to `last`, all on one pipe, must be taken at one beat per edge,
        from the first beat of `first` to the last beat of `last`."""
        assert first.pipe == last.pipe
        self.op(OP_FEED, first.pipe | first.id << 2 | last.id << 18, same_cycle)

    def share(self, link, first, packets, minimum):
        """Packets first to first + packets - 1 are one burst to `link`. From 40 edges after
        the pipe takes its first beat to the edge that takes its last, the link must carry a
        beat on at least `minimum` per mille of the edges."""
        self.op(OP_SHARE, link | minimum << 3 | first << 13 | packets << 29)

    def passthrough(self, enable, probability=128):
        self.op(OP_PASS, int(enable) | probability << 1)

    def checks(self, idle=True, latency=True, print_latency=None, minimum_samples=None,
               minimum_rounded=None, minimum_edge_clears=None):
        """The run fails with fewer than minimum_samples latency samples, fewer than
        minimum_rounded padded cells of two or more beats, or fewer than
        minimum_edge_clears clearing writes that meet an overflow. These minimums and
        print_latency belong to the whole run and are judged at its end, so a later call
        that leaves them out keeps them. The bench takes every field from the last step."""
        if print_latency is not None:
            self.print_latency = print_latency
        if minimum_samples is not None:
            self.minimum_samples = minimum_samples
        if minimum_rounded is not None:
            self.minimum_rounded = minimum_rounded
        if minimum_edge_clears is not None:
            self.minimum_edge_clears = minimum_edge_clears
        self.op(OP_CHECKS, int(idle) | int(latency) << 1 | int(self.print_latency) << 2
                | self.minimum_samples << 16 | self.minimum_rounded << 32
                | self.minimum_edge_clears << 48)

    # Packets
    def packet(self, pipe, link, queue, length, **shape):
        packet = Packet(len(self.packets), pipe, link, queue, length, self.phase)
        for key, value in shape.items():
            setattr(packet, key, value)
        self.packets.append(packet)
        assert len(self.packets) <= MAX_PACKETS
        return packet

    def config(self, commands, length=None, settled=True, **shape):
        length = 8 * len(commands) if length is None else length
        packet = self.packet(0, self.random.randrange(LINKS),
                             self.random.randrange(QUEUES), length, **shape)
        packet.config = True
        packet.commands = list(commands) if 8 <= length <= 9216 else []
        packet.settled = settled
        return packet

    def command(self, target, address, write=False, data=0):
        tag = self.tag
        self.tag = (self.tag + 1) & 0xFFFF
        return command_word(target, address, write, data, tag, self.random.randrange(8))

    def read_all(self, settled=True):
        commands = [self.command(TOP_TARGET, address) for address in
                    [TOP_ID, TOP_SCRATCH] + sorted(TOP_COUNTERS)]
        for target in range(LINKS):
            commands += [self.command(target, address) for address in range(8)]
        return self.config(commands, settled=settled)

    def finish_checks(self):
        self.wait_pipes()
        self.wait_quiet()
        self.new_phase()
        self.read_all()
        self.wait_quiet()
        self.op(OP_END)

    # Model and output
    def evaluate(self):
        model = FabricModel(self.queues, self.stepping)
        by_phase = {}
        for packet in self.packets:
            by_phase.setdefault(packet.phase, []).append(packet)
        for code, argument, _ in self.program:
            if code == OP_PHASE:
                for pipe in range(PIPES):
                    for packet in by_phase.get(argument, []):
                        if packet.pipe != pipe:
                            continue
                        packet.answers = []
                        for closed, outcome in model.send(packet):
                            closed.outcome = outcome
            elif code == OP_WAIT_QUIET:
                model.drain()
            elif code == OP_RESET:
                model.reset()
            elif code is None:
                model.drain(argument)
            elif code == OP_ADAPTER:
                links = [link for link in range(LINKS) if argument >> link & 1]
                model.set_flowing(links, (argument >> 8 & 3) == RATE)
        for packet in self.packets:
            if packet.config and packet.outcome != BAD_LENGTH:
                packet.outcome = CONFIG
            assert packet.outcome is not None, f"packet {packet.id} has no outcome"
        self.link_previous()

    def link_previous(self):
        """Each delivered packet names the one before it from the same pipe to the same queue,
        or its `after` packet where the arbiter fixes the order across pipes."""
        epoch = 0
        phase_epoch = {}
        for code, argument, _ in self.program:
            if code is None:
                continue
            if code == OP_RESET:
                epoch += 1
            if code == OP_PHASE:
                phase_epoch[argument] = epoch
        last = {}
        for packet in self.packets:
            if packet.outcome not in DELIVERED_OUTCOMES:
                continue
            key = (packet.pipe, packet.link, packet.queue, phase_epoch.get(packet.phase, 0))
            packet.previous = last.get(key)
            if packet.after is not None:
                packet.previous = packet.after.id
            last[key] = packet.id

    def words(self):
        commands = []
        answers = []
        for packet in self.packets:
            packet.command_base = len(commands)
            packet.answer_base = len(answers)
            commands += packet.commands
            answers += packet.answers
        header = [0] * HEADER_WORDS
        table = []
        for packet in self.packets:
            previous = 0 if packet.previous is None else packet.previous + 1
            eop = 0xFFFF if packet.eop_beat is None else packet.eop_beat
            table.append(packet.length | packet.link << 14 | packet.queue << 17
                         | packet.pipe << 24 | int(packet.config) << 26
                         | packet.outcome << 27 | previous << 32 | packet.phase << 48)
            assert packet.stray_before < 256 and packet.pause < 256
            table.append(packet.driven_beats | eop << 16 | packet.stray_before << 32
                         | packet.pause << 40 | packet.gap << 48 | packet.delay << 56)
            table.append(packet.command_base | packet.answer_base << 24
                         | len(packet.answers) << 48)
        program = [code << 56 | int(same) << 55 | argument
                   for code, argument, same in self.program if code is not None]
        answer_words = []
        for command, expected, mask, subst in answers:
            answer_words += [command, expected, mask, subst]
        sections = [table, program, answer_words, self.cells, commands]
        base = HEADER_WORDS
        header[0] = MAGIC
        for index, section in enumerate(sections):
            count = len(self.packets) if index == 0 else len(section)
            header[1 + index] = base | count << 32
            base += len(section)
        header[8] = (self.watchdog | self.reset_edges << 32 | int(self.probe) << 40
                     | int(self.stepping == "A1") << 41)
        header[9] = self.seed & 0xFFFFFFFF
        header[10] = self.queues
        return header + table + program + answer_words + self.cells + commands

    def write(self, folder, source):
        self.evaluate()
        words = self.words()
        path = os.path.join(folder, self.name + ".memh")
        with open(path, "w") as handle:
            handle.write(f"// {source}\n")
            steps = sum(1 for code, _, _ in self.program if code is not None)
            handle.write(f"// Run {self.name}: {len(self.packets)} packets, "
                         f"{steps} program steps\n")
            for word in words:
                handle.write(f"{word:016x}\n")
        return path


def uniform_traffic(run, pipes, cycles, lengths, links=range(LINKS), queues=range(QUEUES)):
    """Packets on each pipe to fill `cycles` beats at full rate."""
    for pipe in pipes:
        beats = 0
        while beats < cycles:
            length = lengths(run.random)
            run.packet(pipe, run.random.choice(links), run.random.choice(queues), length)
            beats += beats_of(length)


def uniform_length(low, high):
    return lambda generator: generator.randint(low, high)


def mix_length(generator):
    return generator.choice([64] * 7 + [594] * 4 + [1518])


# Runs

def workload_run(name, lengths, figure, window, seed, stepping="A0"):
    run = Run(name, seed, watchdog=window + 40000, stepping=stepping)
    run.checks(idle=True, latency=True, minimum_rounded=20 if stepping == "A1" else 0)
    run.passthrough(True)
    run.adapter(range(LINKS), RATE)
    run.new_phase()
    warm_up = 1500
    uniform_traffic(run, range(PIPES), warm_up + window + 1000, lengths)
    run.wait(warm_up)
    run.measure(True, figure)
    run.wait(window)
    run.measure(False, figure)
    run.finish_checks()
    return run


def latency_run(stepping="A0"):
    """Credit returns at slices with queued data and no cell in progress, with the feed
    aimed at the bank that the head reads. Every cell of the run is known in advance,
    and at A1 queue 1 of every link ends in one rounded cell."""
    run = Run("latency", 3, watchdog=60000, stepping=stepping)
    run.checks(idle=True, latency=True, print_latency=True, minimum_samples=200,
               minimum_rounded=LINKS if stepping == "A1" else 0)
    run.passthrough(True)
    run.adapter(range(LINKS), MANUAL)
    run.wait(8)

    # Queue 1 of every link holds a long packet, and four other queues take the feed
    # under xoff so that only queue 1 can be chosen. The samples send 40 lines of it, and
    # the 142 bytes that the last full cell leaves are one 5-beat cell at A1 and a 4-beat
    # and a one-beat cell at A0.
    head = 1
    length = 9100
    samples = 40
    background = [2, 3, 4, 5]
    for queue in background:
        for link in range(LINKS):
            run.xoff(link, queue, True, same_cycle=link < LINKS - 1)
    run.new_phase()
    for link in range(LINKS):
        run.packet(link % PIPES, link, head, length)
    run.wait_pipes()
    run.wait(1300)
    for link in range(LINKS):
        run.expect_cells(link, head, [1] * samples
                         + cell_sequence(length + 2 - 32 * samples, stepping))

    # One credit per sample gives a one-beat cell of queue 1, whose head moves on by
    # one line, so the cell of sample k reads bank k mod 4. Each background queue is
    # fed every fourth sample, and its packets are sized so that the next one starts
    # in the bank that the head reads at that sample. The credit comes at a different
    # delay after the feed packet in each sample.
    tails = {(link, queue): 0 for link in range(LINKS) for queue in background}
    for sample in range(samples):
        run.new_phase()
        for link in range(LINKS):
            queue = background[(sample + link) % len(background)]
            tail = tails[(link, queue)]
            lines = 4 * (1 + run.random.randrange(2)) + (sample - tail // 32) % 4
            run.packet(link % PIPES, link, queue, 32 * lines - 2)
            tails[(link, queue)] = tail + 32 * lines
        delay = sample % 14
        if delay:
            run.wait(delay)
        for link in range(LINKS):
            run.credit(link, 1, same_cycle=link < LINKS - 1)
        run.wait_silent(16)

    # Every queue is sent with credit to spare, so its cells follow from its bytes alone
    for queue in background:
        for link in range(LINKS):
            run.expect_cells(link, queue, cell_sequence(tails[(link, queue)], stepping))
    for queue in background:
        for link in range(LINKS):
            run.xoff(link, queue, False, same_cycle=link < LINKS - 1)
    run.adapter(range(LINKS), RATE, buffer=200, rate=(1, 1))
    run.finish_checks()
    return run


def config_run():
    run = Run("config", 4, watchdog=120000)
    run.checks()
    run.passthrough(True)
    run.adapter(range(LINKS), RATE)
    run.wait(40)
    run.wait_quiet()

    # Reset values
    run.new_phase()
    run.read_all()
    run.wait_quiet()

    # Writes and read-backs
    run.new_phase()
    commands = [
        run.command(TOP_TARGET, TOP_SCRATCH, True, 0xA5C30F1E),
        run.command(TOP_TARGET, TOP_SCRATCH),
        run.command(TOP_TARGET, TOP_SCRATCH, True, 0x5A3CF0E1),
        run.command(TOP_TARGET, TOP_SCRATCH),
        run.command(TOP_TARGET, TOP_ID, True, 0xFFFFFFFF),
        run.command(TOP_TARGET, TOP_ID),
    ]
    for target in range(LINKS):
        commands += [
            run.command(target, SLICE_CREDIT_MAX, True, 0x1FFF00 | (200 + target)),
            run.command(target, SLICE_CREDIT_MAX),
            run.command(target, SLICE_PAGE_LIMIT, True, 0xFFFF0000 | (300 - target)),
            run.command(target, SLICE_PAGE_LIMIT),
            run.command(target, SLICE_STATUS, True, 0xFFFFFFFF),
            run.command(target, SLICE_STATUS),
        ]
        for address in sorted(SLICE_COUNTERS):
            commands += [run.command(target, address, True, 0xFFFF),
                         run.command(target, address)]
    for address in sorted(TOP_COUNTERS):
        if address != 0x08:
            commands += [run.command(TOP_TARGET, address, True, 1),
                         run.command(TOP_TARGET, address)]
    # Errors: no such target or register
    for target in range(9, 16):
        commands += [run.command(target, 0), run.command(target, 1, True, 7)]
    commands += [
        run.command(TOP_TARGET, 0x09), run.command(TOP_TARGET, 0x10, True, 3),
        run.command(TOP_TARGET, 0xFF), run.command(3, 0x08), run.command(5, 0x80, True, 1),
        run.command(7, 0xFF), run.command(TOP_TARGET, 0x08),
        run.command(TOP_TARGET, 0x08, True, 0), run.command(TOP_TARGET, 0x08),
    ]
    run.config(commands)
    run.wait_quiet()

    # A trailing part word, the shortest packet and bad lengths
    run.new_phase()
    part = [run.command(TOP_TARGET, TOP_SCRATCH, True, 0x12345678),
            run.command(TOP_TARGET, 0x08)]
    part += [run.command(TOP_TARGET, TOP_SCRATCH) for _ in range(3)]
    run.config(part, length=8 * len(part) + 3)
    run.config([run.command(TOP_TARGET, 0x08)])
    run.config([run.command(TOP_TARGET, 0x08), run.command(TOP_TARGET, TOP_SCRATCH),
                run.command(3, SLICE_CREDIT_MAX), run.command(TOP_TARGET, 0x08)], length=36)
    run.config([run.command(TOP_TARGET, 0x08)])
    run.config([run.command(TOP_TARGET, TOP_SCRATCH)], length=4)
    run.config([run.command(TOP_TARGET, TOP_SCRATCH)] * 4, length=9217)
    run.config([run.command(TOP_TARGET, 0x02), run.command(TOP_TARGET, 0x08)])
    run.wait_quiet()

    # Back-to-back packets, answers in order
    run.new_phase()
    for burst in range(4):
        commands = []
        for index in range(16):
            target = run.random.choice([TOP_TARGET] + list(range(LINKS)) + [12])
            address = run.random.randrange(10)
            write = target == TOP_TARGET and address == TOP_SCRATCH and index % 3 == 0
            commands.append(run.command(target, address, write, run.random.getrandbits(32)))
        run.config(commands)
    run.config([run.command(link, 0x07) for link in range(LINKS)] * 20)
    run.wait_quiet()

    # Traffic with commands between the packets of pipe 0
    run.new_phase()
    uniform_traffic(run, range(1, PIPES), 3000, uniform_length(60, 600))
    for step in range(6):
        for _ in range(8):
            run.packet(0, run.random.randrange(LINKS), run.random.randrange(QUEUES),
                       run.random.randint(60, 600))
        link = step % LINKS
        run.config([
            run.command(link, SLICE_CREDIT_MAX, True, 120 + step),
            run.command(link, SLICE_CREDIT_MAX),
            run.command(link, 0x07),
            run.command(link, SLICE_STATUS),
            run.command(TOP_TARGET, TOP_SCRATCH, True, step),
            run.command(TOP_TARGET, TOP_SCRATCH),
            run.command(link, SLICE_CREDIT_MAX, True, 255),
        ], settled=False)
    run.wait_pipes()
    run.wait_quiet()

    admission_limits(run)
    run.finish_checks()
    return run


def admission_limits(run):
    """Every slice is filled to a page limit of its own and then to its last free page,
    twice, the second time after aborts that hand back 33 and 66 pages. The links get
    no credit while they fill, so the reads that follow see exact drop counts and free
    pages, and the second fill has to take every page from the free list."""
    run.adapter(range(LINKS), MANUAL)
    run.new_phase()
    limits = [2 + 3 * link for link in range(LINKS)]
    commands = [run.command(link, SLICE_CREDIT_MAX, True, 0) for link in range(LINKS)]
    commands += [run.command(link, SLICE_CREDIT_MAX, True, 255) for link in range(LINKS)]
    commands += [run.command(link, SLICE_PAGE_LIMIT, True, limits[link]) for link in range(LINKS)]
    run.config(commands)
    run.wait_pipes()
    run.wait(100)

    # Page limit, reached by packets of random length to one queue
    run.new_phase()
    for link in range(LINKS):
        offered = 0
        while offered < 128 * limits[link] + 600:
            length = run.random.randint(60, 400)
            run.packet(link % PIPES, link, 3 + 5 * link, length)
            offered += length + 2
    run.wait_pipes()
    run.wait(200)
    run.new_phase()
    commands = []
    for link in range(LINKS):
        commands += [run.command(link, address)
                     for address in (SLICE_PAGE_LIMIT, SLICE_STATUS, 0x04, 0x07)]
        commands.append(run.command(link, SLICE_PAGE_LIMIT, True, 511 if link % 2 else 256))
    run.config(commands)
    run.wait_pipes()
    run.wait(100)

    for aborts in ((), (33, 66)):
        # Aborted after about that many pages, then memory full and a dropped packet
        # that is also aborted
        run.new_phase()
        for link in range(LINKS):
            queue = (7 * link + 44) % QUEUES
            for pages in aborts:
                run.packet(link % PIPES, link, queue, 9216, eop_beat=4 * pages - 1,
                           driven_beats=4 * pages)
            for index, length in enumerate((9216, 9216, 4000, 2000, 1000, 3000, 600, 300, 3000,
                                            100, 60)):
                run.packet(link % PIPES, link, (7 * link + 3 * index) % QUEUES, length)
            run.packet(link % PIPES, link, queue, 1000, eop_beat=3, driven_beats=4)
        run.wait_pipes()
        run.wait(200)
        run.new_phase()
        commands = []
        for link in range(LINKS):
            commands += [run.command(link, address)
                         for address in (SLICE_STATUS, 0x03, 0x04, 0x05, 0x07)]
        run.config(commands)
        run.wait_pipes()
        run.wait(100)
        run.adapter(range(LINKS), RATE)
        run.wait_quiet()
        run.adapter(range(LINKS), MANUAL)
        run.new_phase()
        run.config([run.command(link, SLICE_CREDIT_MAX, True, value)
                    for value in (0, 255) for link in range(LINKS)])
        run.wait_pipes()
        run.wait(100)

    run.new_phase()
    run.config([run.command(link, SLICE_PAGE_LIMIT, True, 256) for link in range(LINKS)])
    run.wait_pipes()
    run.adapter(range(LINKS), RATE)
    run.wait_quiet()


def resets_run():
    run = Run("resets", 5, watchdog=80000, reset_edges=3, probe=True)
    run.checks()
    run.passthrough(True)
    run.adapter(range(LINKS), RATE)

    # First cycle after the first reset: the longest packet on a never-used page counter
    run.new_phase()
    run.packet(0, 0, 7, 9216)
    run.packet(1, 1, PROBE_TAKEN, 300)
    run.packet(2, 1, PROBE_IGNORED, 1000)
    run.packet(3, 2, PROBE_IGNORED, 9216)
    uniform_traffic(run, range(PIPES), 600, uniform_length(60, 1518))
    run.wait_pipes()
    run.wait(400)
    for link in range(LINKS):
        run.xoff(link, PROBE_TAKEN, False, same_cycle=link < LINKS - 1)
    run.wait_quiet()

    # Reset in mid-traffic, at the minimum length, then the longest packet at once
    for edges, fall, busy in ((3, 40, 1200), (9, 90, 900), (3, 10, 600)):
        run.new_phase()
        uniform_traffic(run, range(PIPES), busy * 2, uniform_length(60, 1518))
        run.wait(busy)
        run.reset(edges, probe=True, fall=fall)
        run.packet(0, 3, 5, 9216)
        run.packet(1, 3, 6, 9216)
        run.packet(2, 0, PROBE_IGNORED, 2000)
        run.packet(3, 4, PROBE_TAKEN, 500)
        uniform_traffic(run, range(PIPES), 300, uniform_length(60, 1518))
        run.wait_pipes()
        run.wait(400)
        for link in range(LINKS):
            run.xoff(link, PROBE_TAKEN, False, same_cycle=link < LINKS - 1)
        run.wait_quiet()
        run.new_phase()
        run.read_all()
        run.wait_quiet()
    arbiter_after_reset(run)
    run.finish_checks()
    return run


def arbiter_after_reset(run):
    """After a reset each slice's arbiter searches from pipe 0 again, whichever pipe it
    granted last before the reset."""
    for link in range(LINKS):
        queue = 20 + link
        run.new_phase()
        run.packet(link % 3, link, queue, 300)
        run.wait_pipes()
        run.wait(40)
        run.reset(3, probe=False)
        requests = {pipe: [run.packet(pipe, link, queue, run.random.randint(150, 400))
                           for _ in range(2)] for pipe in range(PIPES)}
        previous = None
        for packet in round_robin(-1, requests):
            packet.after = previous
            previous = packet
        run.wait_pipes()
        run.wait_quiet()


def errors_run():
    run = Run("errors", 6, watchdog=60000)
    run.checks()
    run.passthrough(True)
    run.adapter([link for link in range(LINKS) if link not in (5, 6)], RATE)
    run.adapter([5, 6], MANUAL)

    # Crossbar errors, each followed by good packets to the same slice
    run.new_phase()
    for pipe, link in ((0, 2), (1, 3), (2, 4), (3, 7)):
        gap = 0 if pipe < 2 else 64
        good = lambda queue, length=200: run.packet(pipe, link, queue, length, gap=gap)
        good(1)
        run.packet(pipe, link, 4, 500, eop_beat=5, driven_beats=6, gap=gap)
        good(5, 64)
        good(6, 1000)
        run.packet(pipe, link, 7, 300, eop_beat=11, driven_beats=12, gap=gap)
        good(8)
        run.packet(pipe, link, 9, 700, eop_beat=None, driven_beats=8, gap=gap)
        good(10, 95)
        run.packet(pipe, link, 11, 59, driven_beats=2, eop_beat=1, gap=gap)
        good(12)
        run.packet(pipe, link, 13, 9217, driven_beats=5, eop_beat=4, gap=gap)
        run.packet(pipe, link, 14, 0, driven_beats=1, eop_beat=0, gap=gap)
        run.packet(pipe, link, 15, 16383, driven_beats=3, eop_beat=2, gap=gap)
        good(16, 127)
        good(17, 300).stray_before = 3
        # Discards that a start of packet ends
        run.packet(pipe, link, 18, 20, driven_beats=3, eop_beat=None, gap=gap)
        good(19, 61)
        run.packet(pipe, link, 20, 100, driven_beats=6, eop_beat=None, gap=gap)
        good(21, 100)
        run.packet(pipe, link, 22, 1200, eop_beat=1, driven_beats=2, gap=gap)
        run.packet(pipe, link, 23, 1200, eop_beat=None, driven_beats=1, gap=gap)
        good(24, 600)
        # Queue that does not exist, with and without a bad length
        run.packet(pipe, link, QUEUES + 2, 200, gap=gap)
        run.packet(pipe, link, 60, 40, driven_beats=2, eop_beat=1, gap=gap)
        # Early eop on the first beat, and a late eop right before a sop
        run.packet(pipe, link, 25, 300, eop_beat=0, driven_beats=1, gap=gap)
        run.packet(pipe, link, 26, 100, eop_beat=None, driven_beats=4, gap=gap)
        good(27, 160)
        good(4, 500)
        good(9, 700)
    run.config([run.command(TOP_TARGET, TOP_SCRATCH)], length=4)
    run.wait_pipes()
    run.wait_quiet()
    run.new_phase()
    run.read_all()
    run.wait_quiet()

    # Pipe 0 alone: a read sees the framing events of every earlier beat of pipe 0
    run.new_phase()
    run.packet(0, 2, 30, 70, driven_beats=3, eop_beat=None)
    run.config([run.command(TOP_TARGET, address) for address in sorted(TOP_COUNTERS)],
               stray_before=5)
    run.wait_quiet()

    # Framing errors inside configuration packets
    run.new_phase()
    twelve = lambda: [run.command(TOP_TARGET, TOP_SCRATCH, index % 2 == 0, index)
                      for index in range(12)]
    run.config(twelve(), eop_beat=1, driven_beats=2)
    run.config(twelve(), eop_beat=0, driven_beats=1)
    run.config(twelve(), eop_beat=None, driven_beats=2)
    part = [run.command(TOP_TARGET, TOP_SCRATCH, True, 0xC0FFEE)] * 5
    run.config(part, length=43, eop_beat=2, driven_beats=3)
    run.config([run.command(TOP_TARGET, address) for address in sorted(TOP_COUNTERS)],
               length=36)
    run.config([run.command(TOP_TARGET, address) for address in sorted(TOP_COUNTERS)])
    run.wait_quiet()

    # Memory full on link 5, which has no credit
    run.new_phase()
    for queue, length in ((0, 9216), (1, 9216), (2, 9216), (3, 9216), (3, 4000), (4, 1000),
                          (0, 100), (5, 600), (6, 60), (7, 9216), (3, 60)):
        run.packet(3, 5, queue, length)
    # Dropped for memory, then aborted: counted in both
    run.packet(3, 5, 8, 1000, eop_beat=3, driven_beats=4)
    run.wait_pipes()
    run.wait(300)
    run.new_phase()
    run.config([run.command(5, address) for address in (SLICE_STATUS, 0x03, 0x04, 0x05, 0x07)])
    run.wait_pipes()
    run.wait(200)

    # Page limit on link 6, which has no credit either
    run.new_phase()
    run.config([run.command(6, SLICE_PAGE_LIMIT, True, 4), run.command(6, SLICE_PAGE_LIMIT)])
    run.wait_pipes()
    run.wait(100)
    run.new_phase()
    for queue, length in ((10, 300), (10, 100), (10, 200), (10, 80), (11, 500), (11, 600)):
        run.packet(2, 6, queue, length)
    run.wait_pipes()
    run.wait(300)
    run.new_phase()
    run.config([run.command(6, SLICE_PAGE_LIMIT, True, 511), run.command(6, SLICE_PAGE_LIMIT),
                run.command(6, SLICE_STATUS), run.command(6, 0x04), run.command(6, 0x07)])
    run.wait_pipes()
    run.wait(100)
    run.new_phase()
    run.packet(2, 6, 11, 600)
    run.packet(2, 6, 10, 200)
    run.wait_pipes()
    run.wait(300)

    # Drain both and send good packets to the same queues
    run.adapter([5, 6], RATE)
    run.wait_quiet()
    run.new_phase()
    for queue in range(8):
        run.packet(3, 5, queue, 9216 if queue < 2 else 700)
        run.packet(2, 6, 10 + queue % 2, 300)
    run.wait_pipes()
    run.wait_quiet()

    abort_restores(run)
    abort_pages(run)
    arbiter_order(run)
    run.finish_checks()
    return run


def restore_pairs(link):
    """Six queue pairs of one link, the queues of pair k differing in bit k only."""
    pairs = []
    for bit in range(6):
        queue = (11 * link + 7 * bit + 3) % QUEUES
        while queue ^ (1 << bit) >= QUEUES:
            queue = (queue + 5) % QUEUES
        pairs.append((queue, queue ^ (1 << bit)))
    for bit in range(6):
        values = {queue >> bit & 1 for pair in pairs for queue in pair}
        assert values == {0, 1}, (link, pairs)
    return pairs


def abort_restores(run):
    """Aborts, each followed 0 to 2 cycles later by a packet to the same queue or to
    one that differs in a single bit. The tail of the aborted packet's queue must be
    put back before the next packet is laid out."""
    run.new_phase()
    length = lambda low, high: run.random.randint(low, high)
    for link in range(LINKS):
        pipe = link % PIPES
        for bit, (queue, other) in enumerate(restore_pairs(link)):
            run.packet(pipe, link, queue, length(61, 300))
            run.packet(pipe, link, other, length(61, 300))
            for first, second in ((queue, queue), (queue, other), (other, queue), (other, other)):
                size = length(200, 2000)
                cut = length(1, min(5, beats_of(size) - 2))
                if (bit + first + second) % 3 == 2:
                    # Aborted by the start of the next packet
                    run.packet(pipe, link, first, size, driven_beats=cut + 1, eop_beat=None)
                    run.packet(pipe, link, second, length(60, 400))
                else:
                    run.packet(pipe, link, first, size, eop_beat=cut, driven_beats=cut + 1)
                    run.packet(pipe, link, second, length(60, 400),
                               delay=(bit + first) % 3)
    run.wait_pipes()
    run.wait_quiet()


def abort_pages(run):
    """The longest packet aborted after 2 to 66 pages on every link, each time followed
    by a packet to the same queue. The closing reads must see every page free again."""
    run.new_phase()
    for link in range(LINKS):
        pipe = (link + 1) % PIPES
        queue = (5 * link + 13) % QUEUES
        for cut in (6, 9, 17, 33, 65, 131, 262):
            run.packet(pipe, link, queue, 9216, eop_beat=cut, driven_beats=cut + 1)
            run.packet(pipe, link, queue, run.random.randint(60, 600))
    run.wait_pipes()
    run.wait_quiet()


def round_robin(last, requests):
    """Grant order of one slice's arbiter when every pipe in `requests` asks from the
    same cycle on, `last` being the pipe granted before."""
    waiting = {pipe: list(packets) for pipe, packets in requests.items()}
    order = []
    while any(waiting.values()):
        asking = [pipe for pipe in range(PIPES) if waiting.get(pipe)]
        later = [pipe for pipe in asking if pipe > last]
        last = min(later) if later else min(asking)
        order.append(waiting[last].pop(0))
    return order


def arbiter_order(run):
    """Packets that several pipes offer to one slice in the same cycle, all to one
    queue, whose stream then shows the arbiter's grant order. A single packet on one
    pipe first sets where the round-robin search starts."""
    for link in range(LINKS):
        queue = 40 + link
        left_out = (link + 1) % PIPES
        for first, pipes in ((link % PIPES, list(range(PIPES))),
                             ((link + 2) % PIPES, [p for p in range(PIPES) if p != left_out])):
            run.new_phase()
            previous = run.packet(first, link, queue, run.random.randint(100, 300))
            run.wait_pipes()
            run.wait(40)
            run.new_phase()
            requests = {}
            for pipe in pipes:
                requests[pipe] = []
                if link % 2 and pipe == pipes[-1]:
                    # Aborted on its first beat, so its grant lasts one cycle
                    requests[pipe].append(run.packet(pipe, link, queue, 500, eop_beat=0,
                                                     driven_beats=1))
                requests[pipe] += [run.packet(pipe, link, queue, run.random.randint(150, 400))
                                   for _ in range(3)]
            for packet in round_robin(first, requests):
                if packet.eop_beat == 0:
                    continue
                packet.after = previous
                previous = packet
            run.wait_pipes()
            run.wait(40)


def credit_run(stepping="A0"):
    run = Run("credit", 7, watchdog=40000, stepping=stepping)
    run.checks()
    run.passthrough(True)
    run.adapter(range(LINKS), MANUAL)

    def settle_read(commands, settled=True):
        run.wait(24)
        run.new_phase()
        run.config(commands, settled=settled)
        run.wait_pipes()
        run.wait(60)

    # Zero credit: nothing may be sent
    run.new_phase()
    for queue in range(4):
        run.packet(queue, 0, queue, 1500)
    run.wait_pipes()
    run.wait(1200)
    settle_read([run.command(0, SLICE_STATUS), run.command(0, 0x07)])

    # Returns of the largest count, past the maximum
    for _ in range(30):
        run.credit(0, 15)
    run.wait_silent(30)
    run.drained([0])
    settle_read([run.command(0, SLICE_STATUS), run.command(0, 0x06)])

    # A second return 1 to 4 cycles after the one that starts a cell. With the
    # maximum at 16, the second return overflows only when it meets the charge.
    for offset, link in ((1, 1), (2, 2), (3, 3), (4, 4)):
        settle_read([run.command(link, SLICE_CREDIT_MAX, True, 16),
                     run.command(link, SLICE_CREDIT_MAX)])
        run.new_phase()
        run.packet(link % PIPES, link, 9, 1000)
        run.wait_pipes()
        run.wait(200)
        run.credit(link, 14)
        if offset > 1:
            run.wait(offset - 1)
        run.credit(link, 5)
        run.wait_silent(24)
        settle_read([run.command(link, SLICE_STATUS), run.command(link, 0x06)], settled="credit")
        for _ in range(8):
            run.credit(link, 12)
            run.wait(8)
        run.wait_silent(30)
        run.drained([link])
        settle_read([run.command(link, SLICE_STATUS), run.command(link, 0x06),
                     run.command(link, SLICE_CREDIT_MAX, True, 255)])

    # Overflow counting, a return up to the maximum, and writes that clear
    for _ in range(17):
        run.credit(5, 15)
    settle_read([run.command(5, SLICE_STATUS), run.command(5, 0x06)])
    run.credit(5, 1)
    run.wait(3)
    for count in (15, 1, 7):
        run.credit(5, count)
    settle_read([run.command(5, SLICE_STATUS), run.command(5, 0x06),
                 run.command(5, 0x06, True, 0), run.command(5, 0x06)])

    # Lowered and raised maximum
    for _ in range(7):
        run.credit(6, 15)
    settle_read([run.command(6, SLICE_STATUS), run.command(6, SLICE_CREDIT_MAX, True, 40),
                 run.command(6, SLICE_STATUS), run.command(6, 0x06)])
    run.credit(6, 5)
    settle_read([run.command(6, SLICE_STATUS), run.command(6, 0x06),
                 run.command(6, SLICE_CREDIT_MAX, True, 200), run.command(6, SLICE_STATUS)])
    run.credit(6, 10)
    settle_read([run.command(6, SLICE_STATUS), run.command(6, 0x06)])
    run.new_phase()
    run.packet(1, 6, 20, 3000)
    run.wait_pipes()
    run.wait_silent(40)
    settle_read([run.command(6, 0x06), run.command(6, SLICE_CREDIT_MAX, True, 255)])

    # Returns of every size under a low maximum while cells run
    settle_read([run.command(7, SLICE_CREDIT_MAX, True, 20)])
    run.new_phase()
    run.packet(3, 7, 2, 2000)
    run.wait_pipes()
    run.wait(200)
    for step in range(40):
        run.credit(7, 1 + step % 15)
        run.wait(1 + step % 5)
    run.wait_silent(30)
    run.drained([7])
    settle_read([run.command(7, SLICE_STATUS), run.command(7, 0x06),
                 run.command(7, SLICE_CREDIT_MAX, True, 255)])

    page_limit_clamp(run)
    run.adapter(range(LINKS), RATE)
    run.finish_checks()
    return run


def page_limit_clamp(run):
    """PAGE_LIMIT values above 256 act as 256. Queue 0 of links 1 to 6 takes three
    9,216-byte packets with no credit, which hold 217 pages, and then a packet that needs
    40 more pages (72 on link 6). Either way the queue would pass 256 pages, so the packet
    is dropped at the limit (DROP_LIMIT) before free memory is looked at. A packet that
    takes a queue to 257 pages tells every written value above 256 from 256."""
    limits = {1: 300, 2: 257, 3: 260, 4: 400, 5: 511, 6: 300}
    zero_credit(run)
    run.new_phase()
    run.config([run.command(link, SLICE_PAGE_LIMIT, True, value) for link, value in limits.items()])
    run.wait_pipes()
    run.wait(60)
    run.new_phase()
    for link in limits:
        for length in (9216, 9216, 9216, 9216 if link == 6 else 5200):
            run.packet(link % PIPES, link, 0, length)
    run.wait_pipes()
    run.wait(200)
    run.new_phase()
    commands = []
    for link in limits:
        commands += [run.command(link, address) for address in (SLICE_PAGE_LIMIT, 0x03, 0x04, 0x07)]
        commands.append(run.command(link, SLICE_PAGE_LIMIT, True, 256))
    run.config(commands)
    run.wait_pipes()
    run.wait(60)


def backpressure_run():
    run = Run("backpressure", 8, watchdog=60000)
    run.checks()
    run.passthrough(True)
    run.adapter([0, 4, 5, 6, 7], RATE)
    run.adapter([1, 2, 3], MANUAL)
    run.wait(8)

    # Xoff for queues that do not exist, never cleared
    for queue in range(QUEUES, 64):
        run.xoff(3, queue, True)

    # Random xoff around running cells
    run.xoff_random([0, 4], 24, 8)
    run.new_phase()
    for pipe in (0, 1):
        for _ in range(40):
            run.packet(pipe, 0 if pipe == 0 else 4, run.random.randrange(8),
                       run.random.randint(60, 1518))
    run.packet(2, 1, 7, 2000)
    run.packet(2, 1, 8, 1000)
    run.packet(3, 2, 3, 9216)
    run.packet(3, 3, 4, 3000)
    run.packet(3, 3, 5, 3000)
    uniform_traffic(run, (2, 3), 1500, uniform_length(60, 1518), links=(5, 6, 7))

    # Xoff while a destination waits for credit
    run.wait(40)
    run.xoff(1, 7, True)
    run.wait(1500)
    for _ in range(12):
        run.credit(1, 15)
        run.wait(6)
    run.wait(300)
    run.xoff(1, 7, False)
    for _ in range(10):
        run.credit(1, 15)
        run.wait(6)

    # Xoff at each offset from the credit return that starts a cell
    for offset in range(12):
        run.credit(2, 2, same_cycle=offset == 0)
        if offset > 1:
            run.wait(offset - 1)
        run.xoff(2, 3, True)
        run.wait(30)
        run.credit(2, 3)
        run.wait(30)
        run.xoff(2, 3, False)
        run.wait_silent(20)

    # On and off in consecutive cycles: the last one holds
    run.xoff(3, 4, True)
    run.xoff(3, 4, False)
    run.xoff(3, 5, False)
    run.xoff(3, 5, True)
    for _ in range(20):
        run.credit(3, 15)
        run.wait(4)
    run.wait(400)
    run.xoff(3, 5, False)
    for _ in range(20):
        run.credit(3, 15)
        run.wait(4)
    run.wait_pipes()
    run.wait(600)
    run.xoff_random([0, 4], 24, 8, enable=False)
    run.adapter([1, 2, 3], RATE)
    run.wait_pipes()
    run.wait_quiet()
    xoff_rounds(run)
    completion_at_load(run)
    completion_behind_move(run)
    run.finish_checks()
    return run


def completion_behind_move(run, starts=(8, 7, 9, 6, 10), held=259, burst=True):
    """Round k uses queues 2k and 2k+1 of every link, both with their heads at byte 127 of a
    page. Queue 2k holds `held` stream bytes, and a 155-byte packet to it then opens the page
    after them while that page lies beyond the third known page, so its link is not taken
    from the writer. Queue 2k+1 holds a stream of five pages. Returns of 2, 5 and 8 credits
    send a 2-beat cell of queue 2k+1, whose fetch of its new third link delays the link write
    that the packet's completion waits for, and a 5-beat cell of queue 2k, which takes its
    head two pages on to byte 31 with the page after next unknown. Queue 2k+1 is picked
    next and gives up its turn under xoff at a different cycle in each round, so that in one
    round the packet completes in the cycle in which queue 2k is loaded. With 259
    bytes its cap must then stop at the 7 beats that its known pages hold, and all 15 beats
    must leave back to back.

    At A1, with 385 bytes, the 225 bytes left after the move make a rounded 8-beat cell, and
    a packet that completes at its charge makes it a plain cell whose last beat lies in the
    unknown page. The 15 beats must still leave back to back. The starts nearest the hit
    come first, because each round leaves the slice's pages and fetches a little differently
    for the next."""
    rounds = [(2 * index, 2 * index + 1) for index in range(len(starts))]
    head = 127
    deep = 420
    late = 155

    def hold(queues, on):
        for queue in queues:
            for link in range(LINKS):
                run.xoff(link, queue, on, same_cycle=link < LINKS - 1)

    def edges(count):
        for _ in range(count):
            run.wait(0)

    # Heads at byte 127 of their first page
    fresh_slices(run)
    every = [queue for pair in rounds for queue in pair]
    hold(every, True)
    run.new_phase()
    for link in range(LINKS):
        for queue in every:
            run.packet(link % PIPES, link, queue, head - 2)
    run.wait_pipes()
    run.wait(100)
    hold(every, False)
    drain(run)
    zero_credit(run)
    hold(every, True)

    # Streams queued without credit
    run.new_phase()
    for link in range(LINKS):
        for short, long in rounds:
            run.packet(link % PIPES, link, short, held - 2)
            run.packet(link % PIPES, link, long, deep - 2)
    run.wait_pipes()
    run.wait(100)

    # One link per pipe, so that every packet of a group ends in the same cycle. The returns
    # and the xoff of a group share the edge that the next wait ends.
    run.checks(idle=burst)
    for (short, long), start in zip(rounds, starts):
        hold([long, short], False)
        run.wait(20)
        for group in (range(PIPES), range(PIPES, LINKS)):
            if burst:
                for link in group:
                    run.burst(link, 2 + 5 + 8)
            run.new_phase()
            for link in group:
                run.packet(link % PIPES, link, short, late)
            edges(start)
            for count, gap in ((2, 2), (5, 1), (8, 3)):
                for link in group:
                    run.credit(link, count, same_cycle=True)
                edges(gap)
            for link in group:
                run.xoff(link, long, True, same_cycle=True)
            run.wait(40)
    hold([long for _, long in rounds], False)
    drain(run)


def completion_at_load(run, delays=range(3, 12)):
    """A fresh queue of every link holds 63 stream bytes under xoff, and a 95-byte packet
    takes it to 160 bytes, into a new page whose link is fetched only once the packet is
    in Q. The xoff is cleared at a different delay after that packet in each round, so that
    in one of them the packet completes in the cycle in which the queue is loaded as the
    candidate. The loaded cap must then stop at the 4 beats of the head page, and whenever
    the packet completes, the first beat comes at E+11. A maximum of 8 lets a return of 8
    fill the credit before every round, whatever the cells of the last round took."""
    run.wait_pipes()
    run.wait_quiet()
    fresh_slices(run)
    run.new_phase()
    run.config([run.command(link, SLICE_CREDIT_MAX, True, 8) for link in range(LINKS)])
    run.wait_pipes()
    run.wait(40)
    for queue, delay in enumerate(delays):
        for link in range(LINKS):
            run.xoff(link, queue, True, same_cycle=True)
            run.credit(link, 8, same_cycle=link < LINKS - 1)
        run.new_phase()
        for link in range(LINKS):
            run.packet(link % PIPES, link, queue, 61)
        run.wait_pipes()
        run.wait(100)

        # one link per pipe, so that every packet of a group ends in the same cycle
        for group in (range(PIPES), range(PIPES, LINKS)):
            run.new_phase()
            for link in group:
                run.packet(link % PIPES, link, queue, 95)
            run.wait_pipes()
            run.wait(delay)
            for link in group:
                run.op(OP_XOFF_START, link | queue << 3 | XOFF_START_EDGES << 10, True)
            for link in group:
                run.xoff(link, queue, False, same_cycle=link < group[-1])
            run.wait(40)
    run.new_phase()
    run.config([run.command(link, SLICE_CREDIT_MAX, True, 255) for link in range(LINKS)])
    run.wait_pipes()


def xoff_rounds(run, held=False):
    """Every link holds bytes in all its queues while the queues with one queue bit set
    (or, last, the even ones) are under xoff. A wrong queue decode either sends a
    blocked queue or leaves a free one idle with credit. With held, the links have no
    credit while the packets come, because short packets to 96 queues at full feed meet the
    bank rule's exception to the idle rule."""
    width = (run.queues - 1).bit_length()
    for queue in range(run.queues, 1 << width):
        for link in range(LINKS):
            run.xoff(link, queue, True, same_cycle=link < LINKS - 1)
    groups = [[queue for queue in range(run.queues) if queue >> bit & 1] for bit in range(width)]
    groups.append([queue for queue in range(run.queues) if queue % 2 == 0])
    for blocked in groups:
        for queue in blocked:
            for link in range(LINKS):
                run.xoff(link, queue, True, same_cycle=link < LINKS - 1)
        if held:
            zero_credit(run)
        run.new_phase()
        for queue in range(run.queues):
            for link in range(LINKS):
                run.packet((queue + link) % PIPES, link, queue, run.random.randint(60, 160))
        run.wait_pipes()
        run.wait(100)
        if held:
            run.adapter(range(LINKS), RATE)
            run.wait(100)
        for queue in blocked:
            for link in range(LINKS):
                run.xoff(link, queue, False, same_cycle=link < LINKS - 1)
        if held:
            run.wait_quiet()


def cells_run(stepping="A0"):
    run = Run("cells", 9, watchdog=60000, stepping=stepping)
    run.checks(minimum_rounded=4 if stepping == "A1" else 0)
    run.passthrough(True)
    run.adapter(range(1, LINKS), RATE)
    run.adapter([0], MANUAL)
    run.wait(8)

    # Back-to-back cells of one destination, lengths known in advance
    run.new_phase()
    lengths = [run.random.randint(60, 1518) for _ in range(16)]
    for length in lengths:
        run.packet(0, 0, 3, length)
    # Lengths 64, 95, 96 and 127 to alternating queues at full feed
    for pipe in range(PIPES):
        for index in range(60):
            run.packet(pipe, 1, (5, 9)[index % 2], (64, 95, 96, 127)[(index + pipe) % 4])
    for index in range(80):
        run.packet(1, 5, (17, 33)[index % 2], (64, 95, 96, 127)[index % 4])
    run.wait_pipes()
    run.wait(300)
    run.expect_cells(0, 3, cell_sequence(sum(length + 2 for length in lengths), run.stepping))
    run.adapter([0], RATE, buffer=200, rate=(1, 1))
    run.wait_quiet()

    # Lone trailing byte: padding, or the high byte of the next length word. Each
    # queue is held under xoff until all its packets are queued, so its cells follow
    # from its byte count alone.
    gates = [6, 7, 8, 9, 10, 11]
    for queue in gates:
        run.xoff(2, queue, True)
    run.new_phase()
    rounds = {6: [[61], [100, 1500]], 7: [[253, 100]], 8: [[253, 1500]], 9: [[253, 60]],
              10: [[61], [1500]], 11: [[60]]}
    packets = {queue: [[run.packet(0, 2, queue, length) for length in rounds[queue][0]]]
               for queue in gates}
    run.wait_pipes()
    run.wait(300)
    for queue in gates:
        stream = sum(packet.length + 2 for packet in packets[queue][0])
        run.expect_cells(2, queue, cell_sequence(stream, run.stepping))
        run.xoff(2, queue, False)
    run.wait_received(packets[6][0][0])
    run.wait_silent(20)
    for queue in (6, 10):
        run.xoff(2, queue, True)
    run.new_phase()
    for queue in (6, 10):
        packets[queue].append([run.packet(0, 2, queue, length) for length in rounds[queue][1]])
    run.wait_pipes()
    run.wait(300)
    for queue in (6, 10):
        stream = sum(packet.length + 2 for packet in packets[queue][1])
        run.expect_cells(2, queue, cell_sequence(stream, run.stepping))
        run.xoff(2, queue, False)

    # The receiver's rule recovers every packet from these cells
    for queue in gates:
        sent = [packet for group in packets[queue] for packet in group]
        stream = pack_stream([packet.length for packet in sent], [packet.id for packet in sent])
        cells = sum((cell_sequence(sum(packet.length + 2 for packet in group), run.stepping)
                     for group in packets[queue]), [])
        found = parse_cells(cut_cells(stream, cells))
        assert found == [(packet.length, packet.id) for packet in sent], (queue, found)
    run.wait_quiet()
    position = fetch_ahead(run)

    # One-beat cells every cycle while the page after next is fetched, with the last
    # page crossing three cells before the long cell
    queues = {link: (36 * link + 1) % QUEUES for link in range(LINKS)}
    credit_bursts(run, position, queues, [20, 24] * 4)
    shared_bursts(run, position)
    grown_candidate(run)
    completion_overflow(run)
    rounded_at_completion(run)
    if run.stepping == "A1":
        completion_behind_move(run, starts=(6, 7, 5, 8, 4, 9), held=385)
    emptied_in_turn(run)
    run.finish_checks()
    return run


def rounded_at_completion(run, delays=range(3, 11)):
    """A fresh queue of every link has its head at page offset 20 and 230 bytes queued under
    xoff, which reach 6 bytes short of the end of the next page. At A1 that is one 8-beat
    cell of all 230 bytes, within the two known pages, where A0 stops at 7 beats. A
    100-byte packet completes into the page after them, whose link is fetched only once
    the packet is in Q, and the xoff is cleared at a different delay after it in each
    round. When the packet completes in the cycle of the charge, the cell is a plain
    8-beat cell whose last 20 bytes lie in that page. The first beat must still come at
    E+11 after the xoff off, and the idle rule holds throughout."""
    drain(run)
    fresh_slices(run)
    run.new_phase()
    run.config([run.command(link, SLICE_CREDIT_MAX, True, 8) for link in range(LINKS)])
    run.wait_pipes()
    run.wait(40)
    for queue, delay in enumerate(delays):
        # head at offset 20 of the queue's second page
        for link in range(LINKS):
            run.credit(link, 8, same_cycle=link < LINKS - 1)
        run.new_phase()
        for link in range(LINKS):
            run.packet(link % PIPES, link, queue, 146)
        run.wait_pipes()
        run.wait(80)
        for link in range(LINKS):
            run.xoff(link, queue, True, same_cycle=True)
            run.credit(link, 8, same_cycle=link < LINKS - 1)
        run.new_phase()
        for link in range(LINKS):
            run.packet(link % PIPES, link, queue, 228)
        run.wait_pipes()
        run.wait(100)

        # one link per pipe, so that every packet of a group ends in the same cycle
        for group in (range(PIPES), range(PIPES, LINKS)):
            run.new_phase()
            for link in group:
                run.packet(link % PIPES, link, queue, 100)
            run.wait_pipes()
            run.wait(delay)
            for link in group:
                run.op(OP_XOFF_START, link | queue << 3 | XOFF_START_EDGES << 10
                       | FAULT_LINK_WAIT << 18, True)
            for link in group:
                run.xoff(link, queue, False, same_cycle=link < group[-1])
            run.wait(40)
            # credit for the cells after the first 8 beats
            for link in group:
                run.credit(link, 8, same_cycle=link < group[-1])
            run.wait(20)
    run.new_phase()
    run.config([run.command(link, SLICE_CREDIT_MAX, True, 255) for link in range(LINKS)])
    run.wait_pipes()
    run.wait(100)
    drain(run)


def fetch_ahead(run):
    """Packets wait in one, two or four queues of every link with no credit, and then
    the credit comes back. One credit per cycle sends one-beat cells that cross a page
    every four cycles, and full credit sends 256-byte cells that cross two pages every
    eight, so each queue's next pages must be fetched ahead of its cells. Meanwhile the
    slice allocates pages for packets of 250 to 700 bytes to queues under xoff, many of
    them lower and so fetched first. Every stream starts unaligned, between bytes 33
    and 93 of its head page, so that the one-beat cells that open some rounds stay in
    the head page and the long cell behind them needs the page after next."""
    interleaved = {link: [(36 * link + 1 + 12 * index) % QUEUES for index in range(4)]
                   for link in range(LINKS)}
    single = {link: interleaved[link][:1] for link in range(LINKS)}
    lowest = {link: [1] for link in range(LINKS)}
    pair = {link: interleaved[link][:2] for link in range(LINKS)}
    rounds = [(single, 96, [1] * 96, False),
              (pair, 128, [1] * 128, False),
              (lowest, 240, [1] + [15] * 16 + [14], False),
              (pair, 240, [1, 1, 1] + [15] * 16 + [12], False),
              (interleaved, 240, [15] * 17, True)]
    return fetch_rounds(run, interleaved, rounds)


def fetch_rounds(run, streams, rounds):
    """Rounds of fetch_ahead. streams names every queue of each link that a round uses.
    The stream end of every queue that was fed, in bytes from the start of its first
    page, is returned."""
    feed = [2 + 2 * index for index in range(12)]
    position = {}

    # Heads unaligned in their page
    run.new_phase()
    for link in range(LINKS):
        for queue in streams[link]:
            length = 63 + (5 * queue + 3 * link) % 29
            run.packet(link % PIPES, link, queue, length)
            position[(link, queue)] = length + 2
    run.wait_pipes()
    run.wait_quiet()

    for queues, budget, credits, exact_cells in rounds:
        run.adapter(range(LINKS), MANUAL)
        run.new_phase()
        run.config([run.command(link, SLICE_CREDIT_MAX, True, value)
                    for value in (0, 255) for link in range(LINKS)])
        for queue in feed:
            for link in range(LINKS):
                run.xoff(link, queue, True, same_cycle=link < LINKS - 1)
        run.wait_pipes()
        run.wait(40)

        # Streams end between bytes 33 and 63 of a page, and take at most `budget` beats
        # of the link, so that the credit never runs out
        run.new_phase()
        for link in range(LINKS):
            beats = 0
            for index, queue in enumerate(queues[link]):
                room = 32 * budget // len(queues[link]) - 128
                lengths = []
                while True:
                    length = run.random.randint(700, 1390)
                    if sum(lengths) + 2 * len(lengths) + length + 2 > room:
                        break
                    lengths.append(length)
                stream = sum(length + 2 for length in lengths)
                end = 33 + run.random.randrange(31)
                lengths[-1] += (end - position[(link, queue)] - stream) % 128
                stream = sum(length + 2 for length in lengths)
                position[(link, queue)] += stream
                for length in lengths:
                    run.packet((link + index) % PIPES, link, queue, length)
                beats += beats_of(stream)
                if exact_cells:
                    run.expect_cells(link, queue, cell_sequence(stream, run.stepping))
            run.burst(link, beats)
        run.wait_pipes()
        run.wait(120)

        run.new_phase()
        for link in range(LINKS):
            for queue in feed:
                length = run.random.randint(250, 700)
                run.packet(link % PIPES, link, queue, length)
                position[(link, queue)] = position.get((link, queue), 0) + length + 2
        run.wait(40)
        for count in credits:
            for link in range(LINKS):
                run.credit(link, count, same_cycle=link < LINKS - 1)
        run.wait_pipes()
        run.wait(20)
        for queue in feed:
            for link in range(LINKS):
                run.xoff(link, queue, False, same_cycle=link < LINKS - 1)
        run.adapter(range(LINKS), RATE)
        run.wait_quiet()
    return position


def stress_run():
    run = Run("stress", 10, watchdog=60000)
    run.checks(idle=False, latency=False)
    run.passthrough(True)
    run.adapter([link for link in range(LINKS) if link != 4], MANUAL)
    run.wait(8)

    # Bank case: every head in bank 0, one credit per cycle, and a long packet arriving
    run.new_phase()
    for queue in range(QUEUES):
        run.packet(queue % PIPES, 4, queue, 60)
    run.wait_pipes()
    run.wait(150)
    run.new_phase()
    run.packet(0, 4, 0, 9216)
    run.packet(1, 4, QUEUES - 1, 9216)
    run.wait(40)
    run.adapter([4], RATE, buffer=4, rate=(1, 1))
    run.wait_pipes()
    run.wait_quiet()

    # Short packets to empty queues while cells read their banks
    run.new_phase()
    for queue in range(4):
        run.packet(queue, 6, queue, 2500)
    run.wait_pipes()
    run.wait(100)
    run.adapter([6], RATE, buffer=64, rate=(1, 1))
    run.new_phase()
    for index in range(40):
        run.packet(index % PIPES, 6, 4 + index, 60 + (index % 5) * 17, gap=40)
    run.wait_pipes()
    run.wait_quiet()

    # Every link reading each cycle under a full feed
    run.adapter(range(LINKS), RATE, buffer=64, rate=(1, 1))
    run.new_phase()
    uniform_traffic(run, range(PIPES), 3000, uniform_length(60, 400))
    run.finish_checks()
    return run


def merges_run():
    run = Run("merges", 11, watchdog=60000)
    run.checks(latency=False)
    run.passthrough(True)
    run.adapter(range(LINKS), RATE, buffer=200, rate=(1, 1))
    run.wait(8)

    # Link fetches and list writes on the link memory port, from a slice with every
    # page unused since reset. The highest queue of each link loses every link fetch
    # to the lower feed queues, so the fetch that its 256-byte cell starts is often
    # picked a cycle or more after the charge.
    highest = {link: [QUEUES - 2 - link] for link in range(LINKS)}
    ends = fetch_rounds(run, highest, [(highest, 240, [15] * 16, False)])
    position = {(link, queue): ends.get((link, queue), 0) % 128
                for link in range(LINKS) for queue in range(QUEUES)}
    page_crossings(run, position)
    page_after_next(run, position)
    fill_memory(run, position)

    run.checks(idle=False, latency=False)
    run.adapter(range(LINKS), RATE)

    # Tails of all queues of link 2 at byte 31 of line 0 of a page, then rounds of
    # 96-byte packets to every queue in turn: each first line is a merge in one bank.
    run.new_phase()
    for queue in range(QUEUES):
        run.packet(queue % PIPES, 2, queue, 157)
    run.wait_pipes()
    run.wait_quiet()
    for _ in range(3):
        run.new_phase()
        for queue in range(QUEUES):
            run.packet(queue % PIPES, 2, queue, 96)
        run.wait_pipes()
    run.finish_checks()
    return run


def queue_bursts(run, position):
    """Each queue number, on one link, runs the burst of row 20 of the design review alone
    from pages that the queue table fetched by itself. The other queues wait under xoff,
    so the next, after and third pages are filled into the table and reach the decision
    through the snapshot. With the head in the last line of its page, one credit moves it
    into the next page and the 256-byte cell that follows at once needs the third page,
    and a three-beat cell then takes the head back to the last line of its new page. Each
    queue does this four times, released one cycle later after each round, because a
    table that keeps asking for a lost third page hides the loss in three of every five
    cycles. Queue 15 of link 0, 37 of link 1 and 11 of link 6 also run, where the sign-off
    draw left survivors in the page logic of the queue table."""
    queues = {link: [link + LINKS * step for step in range(QUEUES // LINKS)]
              for link in range(LINKS)}
    for link, queue in ((0, 15), (1, 37), (6, 11)):
        queues[link].append(queue)
    steps = max(len(queues[link]) for link in range(LINKS))
    rounds = 4
    cells = [1, 8, 3]

    # Heads in the last line of their page
    zero_credit(run)
    run.new_phase()
    for link in range(LINKS):
        for queue in queues[link]:
            target = 97 + run.random.randrange(31)
            length = (target - position[(link, queue)] - 2) % 128
            if length < 60:
                length += 128
            run.packet((link + queue) % PIPES, link, queue, length)
            position[(link, queue)] = target
    run.wait_pipes()
    run.wait(100)
    drain(run)

    # Streams of exactly four rounds, queued under xoff
    zero_credit(run)
    for step in range(steps):
        for link in range(LINKS):
            if step < len(queues[link]):
                run.xoff(link, queues[link][step], True, same_cycle=True)
        run.wait(0)
    run.new_phase()
    for link in range(LINKS):
        for queue in queues[link]:
            stream = rounds * 32 * sum(cells)
            run.packet((link + queue) % PIPES, link, queue, stream - 2)
            position[(link, queue)] = (position[(link, queue)] + stream) % 128
    run.wait_pipes()
    run.wait(150)

    # One queue of every link at a time
    for step in range(steps):
        active = [link for link in range(LINKS) if step < len(queues[link])]
        for turn in range(rounds):
            for _ in range(turn):
                run.wait(0)
            for link in active:
                run.expect_cells(link, queues[link][step], cells)
                run.burst(link, sum(cells))
            for index, link in enumerate(active):
                run.xoff(link, queues[link][step], False, same_cycle=index < len(active) - 1)
            # The returns follow the off by two steps, so that the one credit reaches the
            # counter alone before the candidate, loaded through the stage, can charge.
            run.wait(0)
            run.wait(0)
            for count in cells:
                for index, link in enumerate(active):
                    run.credit(link, count, same_cycle=index < len(active) - 1)
            run.wait(24)
            for index, link in enumerate(active):
                run.xoff(link, queues[link][step], True, same_cycle=index < len(active) - 1)
    for step in range(steps):
        for link in range(LINKS):
            if step < len(queues[link]):
                run.xoff(link, queues[link][step], False, same_cycle=True)
        run.wait(0)
    drain(run)


def chain_bursts(run, position, queues):
    """An empty queue of every link, with its head in the last line of a page, takes a
    224-byte packet that reaches two pages on. Its link fetch reads the next page's link
    and at once the link after it. One credit, returned as the next page arrives, sends a
    one-beat cell into the next page, and the six-beat cell behind it needs the page
    after, which only the second read has brought. The returns are timed from the
    start of the packets."""
    delay = 22
    zero_credit(run)
    # Pipe 0 stalls while the configuration unit carries out the credit writes, so the
    # packets start only once it is done.
    run.wait(100)
    for group in (range(PIPES), range(PIPES, LINKS)):
        for link in group:
            run.expect_cells(link, queues[link], [1, 6])
            run.burst(link, 7)
        run.new_phase()
        for link in group:
            run.packet(link % PIPES, link, queues[link], 222)
            position[(link, queues[link])] = (position[(link, queues[link])] + 224) % 128
        for _ in range(delay):
            run.wait(0)
        for count in (1, 6):
            for link in group:
                run.credit(link, count, same_cycle=True)
            run.wait(0)
        run.wait(30)
    drain(run)


def credit_bursts(run, position, queues, ones):
    """One queue of every link has its head at byte 102 of a page and four 1,400-byte
    packets queued. Link k gets ones[k] one-credit returns and then returns of 15, so
    that its last page crossing falls some cells before the first long cell. With 22,
    link 0 repeats the example of row 20 of the design review, whose head enters a page
    at the 21st cell. position holds each stream's end in bytes and is moved on."""
    head = 102
    lengths = [1400] * 4

    # Head at byte 102
    run.new_phase()
    for link in range(LINKS):
        length = (head - position[(link, queues[link])] - 2) % 128
        if length < 60:
            length += 128
        run.packet(link % PIPES, link, queues[link], length)
    run.wait_pipes()
    run.wait_quiet()

    # Packets queued without credit
    zero_credit(run)
    run.new_phase()
    for link in range(LINKS):
        for length in lengths:
            run.packet(link % PIPES, link, queues[link], length)
    run.wait_pipes()
    run.wait(100)

    # Returns of one credit, then of 15, for exactly the beats of each stream
    stream = sum(length + 2 for length in lengths)
    owed = {}
    for link in range(LINKS):
        position[(link, queues[link])] = head + stream
        cells = [1] * ones[link] + cell_sequence(stream - 32 * ones[link], run.stepping)
        owed[link] = sum(cells)
        run.expect_cells(link, queues[link], cells)
        run.burst(link, owed[link])
    step = 0
    while any(owed.values()):
        returns = []
        for link in range(LINKS):
            count = min(owed[link], 1 if step < ones[link] else 15)
            if count:
                returns.append((link, count))
                owed[link] -= count
        for index, (link, count) in enumerate(returns):
            run.credit(link, count, same_cycle=index < len(returns) - 1)
        step += 1
    run.wait(20)
    drain(run)


def shared_bursts(run, position):
    """Queues 21, 35 and 37 of every link take turns in one-beat cells and then in long
    cells. A link fill often lands in the cycle after a charge of its own queue, and the
    table must keep it there too, because the queue comes back to the decision from
    the table after the other queues' cells."""
    heads = {37: 32, 21: 56, 35: 66}
    lengths = {37: [604, 1222], 21: [302, 949, 891, 1032], 35: [924, 570]}

    # Heads placed in their pages
    run.new_phase()
    for link in range(LINKS):
        for queue, head in heads.items():
            length = (head - position.get((link, queue), 0) - 2) % 128
            if length < 60:
                length += 128
            run.packet(queue % PIPES, link, queue, length)
            position[(link, queue)] = head
    run.wait_pipes()
    run.wait_quiet()

    # Packets queued without credit, then 17 returns of one credit and six of 15
    zero_credit(run)
    run.new_phase()
    for link in range(LINKS):
        for queue in heads:
            for length in lengths[queue]:
                run.packet(queue % PIPES, link, queue, length)
                position[(link, queue)] += length + 2
    run.wait_pipes()
    run.wait(100)
    for count in [1] * 17 + [15] * 6:
        for link in range(LINKS):
            run.credit(link, count, same_cycle=link < LINKS - 1)
    run.wait(20)
    drain(run)


def fresh_slices(run):
    """A reset with every link on manual credit, so that each queue starts at line 0 of a
    new page and the links hold no credit."""
    run.adapter(range(LINKS), MANUAL)
    run.wait_quiet()
    run.reset(3, probe=False)
    # credit and xoff count from the fifth edge after the release
    run.wait(8)


def aligned_burst(run):
    """The interface's example of the bank rule on link 0: one 60-byte packet to each of
    the 48 queues, then 300 more on pipe 1 back to back to the queues in turn, so that every
    tail sits at the same offset and the first lines of a round fall in one bank. With the
    credit near 200 the link must carry a beat on about 37% of the edges of the burst, and
    the run asks for 33%."""
    fresh_slices(run)
    run.checks(idle=False, latency=False)
    run.adapter([0], RATE, buffer=200, rate=(1, 1))
    for queue in range(QUEUES):
        run.packet(1, 0, queue, 60)
    run.wait_pipes()
    run.wait(600)
    run.share(0, len(run.packets), 300, 330)
    run.new_phase()
    for index in range(300):
        run.packet(1, 0, index % QUEUES, 60)
    run.wait_pipes()
    run.wait_quiet()
    run.checks()


def burst_run(stepping="A0"):
    """The aligned burst alone, outside the signoff command's runs: while it misses its
    share, coverage and mutants there, which need every run to pass, still judge the rest."""
    run = Run("burst", 10, watchdog=40000, stepping=stepping)
    run.checks()
    run.passthrough(True)
    run.adapter(range(LINKS), RATE)
    run.wait(8)
    aligned_burst(run)
    run.finish_checks()
    return run


def fetch_run(stepping="A0"):
    """Cells of queues whose new pages' links are still being fetched. An A1 cell must keep
    the length of the A1 rule, such a queue must not hold a free slot while another queue
    can go, and a lone queue must not leave the link idle while it waits for a link. Like
    burst, the run stands apart from the signoff command's twelve, and make fetch-check
    judges it against its pending rows."""
    run = Run("fetch", 15, watchdog=60000, stepping=stepping)
    run.checks()
    run.passthrough(True)
    run.adapter(range(LINKS), MANUAL)
    run.wait(8)
    rounded_in_page(run)
    rounded_past_page(run)
    held_slot(run)
    xoff_behind_fetch(run)
    for groups in LINK_BEHIND_WRITE_ROUNDS:
        link_behind_write(run, groups)
    rounded_behind_fetches(run, BEHIND_FETCHES_GROUPS)
    for heads in ROOM_ROUNDS:
        rounded_at_room(run, heads)
    run.finish_checks()
    return run


# Links, pipes and first packets of aborts_at_page_end, one group at a time
PAGE_END_GROUPS = [[(1, 1, 124), (3, 2, 125), (5, 3, 126)],
                   [(7, 1, 252), (0, 2, 254), (2, 3, 123)]]


def aborts_run(stepping="A0"):
    """Aborted packets back to back to queues whose tails lie just before a page end or
    inside a line, first alone and with no credit, then mixed with good packets while cells
    read the banks, and at the page end once more on a slice whose pages have been round
    the free list. Like burst, the run stands apart from the signoff command's twelve, and
    make abort-check judges it against its pending rows."""
    run = Run("aborts", 16, watchdog=30000, stepping=stepping)
    run.checks()
    run.passthrough(True)
    run.adapter(range(LINKS), MANUAL)
    run.wait(8)
    fresh_slices(run)
    aborts_at_page_end(run, PAGE_END_GROUPS)
    abort_stream(run)
    abort_mix(run)
    aborts_at_page_end(run, [[(2, 1, 124)]])
    run.finish_checks()
    return run


def abort_stream(run, link=2, queue=9, pipe=1, packets=48):
    """Queue 9 of link 2 ends its stream at byte 5 of line 2 of its page. Packets of 100
    bytes, each cut by an early eop on its second beat, then follow back to back on one
    pipe, with no credit. Every first beat merges into that same line of bank 2, and the
    aborts put the tail back each time. A good packet closes the stream. The counters and
    free pages are read before the credit comes, and the cells must carry the two good
    packets alone."""
    fresh_slices(run)
    run.new_phase()
    run.packet(pipe, link, queue, 67)
    run.wait_pipes()
    run.wait(40)

    run.new_phase()
    for _ in range(packets):
        run.packet(pipe, link, queue, 100, eop_beat=1, driven_beats=2)
    closing = run.packet(pipe, link, queue, 100)
    run.wait_pipes()
    run.wait(200)

    run.new_phase()
    commands = [run.command(link, address) for address in (SLICE_STATUS, 0x03, 0x04, 0x05, 0x07)]
    commands += [run.command(TOP_TARGET, address) for address in (0x04, 0x06)]
    run.config(commands)
    run.wait_pipes()
    run.wait(100)

    run.expect_cells(link, queue, returns_cells(69 + 102, [15], run.stepping))
    run.credit(link, 15)
    run.wait_received(closing)
    run.wait_silent(20)


def aborts_at_page_end(run, groups, queue=3, aborts=40):
    """Queue 3 of each link in a group holds one packet whose stream ends 0 to 3 bytes
    before a page end (124 bytes end at stream byte 126, 254 at 256). On the same pipe and
    with no credit, forty packets follow back to back that the crossbar aborts at their
    second beat, and a 100-byte packet closes the stream. Each first beat fills the first
    line of a new page, and each abort hands that page back. The pipe must take every beat
    as it comes, and STATUS must show the free pages of the model before the credit comes
    and after every byte is sent. groups holds (link, pipe, first length) per link."""
    for group in groups:
        zero_credit(run)
        links = [link for link, _, _ in group]
        run.new_phase(same_cycle=True)
        for index, (link, pipe, length) in enumerate(group):
            first = run.packet(pipe, link, queue, length)
            for _ in range(aborts):
                run.packet(pipe, link, queue, 300, eop_beat=1, driven_beats=2)
            closing = run.packet(pipe, link, queue, 100)
            run.feed(first, closing, same_cycle=index < len(group) - 1)
        run.wait_pipes()
        run.wait(200)
        run.new_phase()
        run.config([run.command(link, address) for link in links
                    for address in (SLICE_STATUS, 0x05, 0x07)])
        run.wait_pipes()
        run.wait(100)
        drain(run)
        run.new_phase()
        run.config([run.command(link, SLICE_STATUS) for link in links])
        run.wait_pipes()
        run.wait(60)


def emptied_in_turn(run, lengths=((100, 1000, 80), (200, 1000, 190), (130, 1000, 120),
                                  (290, 1000, 280)),
                    queues=((0, 1, 2), (10, 21, 32))):
    """Three queues of every link hold one packet each and take turns in one-beat cells on
    one credit per edge, and the first and the third run empty a few cells apart. The
    slot after the third queue's last cell belongs to the second queue, so every returned
    credit must give a beat on consecutive edges. Links 0 to 3 use queues 0 to 2 and links
    4 to 7 queues 10, 21 and 32, each link with its own set of lengths, all from a reset."""
    fresh_slices(run)
    run.new_phase()
    owed = {}
    for link in range(LINKS):
        sizes = lengths[link % len(lengths)]
        for pipe, queue, length in zip((1, 2, 3), queues[link * len(queues) // LINKS], sizes):
            run.packet(pipe, link, queue, length)
        owed[link] = sum(beats_of(length + 2) for length in sizes)
        run.burst(link, owed[link], FAULT_EMPTIED_TURN)
    run.wait_pipes()
    run.wait(100)
    for step in range(max(owed.values())):
        links = [link for link in range(LINKS) if owed[link] > step]
        for index, link in enumerate(links):
            run.credit(link, 1, same_cycle=index < len(links) - 1)
    run.wait(20)
    drain(run)


def abort_mix(run, link=2, queues=(9, 10, 11), pipe=1, rounds=40):
    """Rounds on one pipe to three queues of link 2 while the link drains at its full
    rate. Each round sends aborts at the second beat to queue 9 or 10 (24 of them in
    every eighth round), one abort by a start of packet or at beat 0, 2 or 3, then a good
    packet to the same queue that moves its tail to the next of a list of line offsets
    (1, 30 and 31 among them), and a good or aborted packet to the queue after it. Cells
    then read the lines that the merges wait for. The bank rule may idle the link while
    the merges fill a buffer, so the idle rule waits for the drain."""
    run.checks(idle=False, latency=False)
    run.adapter([link], RATE, buffer=64, rate=(1, 1))
    run.new_phase()
    tail = {queue: 0 for queue in queues}
    tail[queues[0]] = 69 + 102
    offsets = (1, 30, 31, 5, 16, 29, 2, 17)
    for round_number in range(rounds):
        queue = queues[round_number % 2]
        other = queues[round_number % 2 + 1]
        aborts = 24 if round_number % 8 == 7 else run.random.randint(1, 6)
        for _ in range(aborts):
            run.packet(pipe, link, queue, 100, eop_beat=1, driven_beats=2)
        kind = round_number % 4
        if kind == 0:
            run.packet(pipe, link, queue, 100, eop_beat=None, driven_beats=1)
        elif kind == 1:
            run.packet(pipe, link, queue, 300, eop_beat=2, driven_beats=3)
        elif kind == 2:
            run.packet(pipe, link, queue, 300, eop_beat=3, driven_beats=4)
        else:
            run.packet(pipe, link, queue, 200, eop_beat=0, driven_beats=1)

        offset = offsets[round_number // 2 % len(offsets)]
        length = (offset - tail[queue] - 2) % 32 + 32 * run.random.randint(2, 8)
        run.packet(pipe, link, queue, length)
        tail[queue] += length + 2

        length = run.random.randint(60, 300)
        if (tail[other] + length + 2) % 32 == 0:
            length += 1
        if run.random.randrange(3) == 0:
            run.packet(pipe, link, other, length, eop_beat=1, driven_beats=2)
        else:
            run.packet(pipe, link, other, length)
            tail[other] += length + 2
    run.wait_pipes()
    drain(run)


def returns_cells(stream, returns, stepping):
    """Cells of a queue holding `stream` bytes on an idle link, when the credit comes as
    these returns, each after the cells of the one before have left."""
    cells = []
    credit = 0
    for count in returns:
        credit += count
        for beats in cell_sequence(stream, stepping, credit):
            cells.append(beats)
            credit -= beats
            stream -= min(stream, 32 * beats)
    return cells


def rounded_in_page(run, link=0, queue=20):
    """Queue 20 holds the last 54 bytes of its page from offset 74, and nothing after them,
    when a credit of 3 comes. One beat would leave 22 bytes, so A1 sends all 54 in 2 beats,
    whose last 10 bytes of padding lie past the page end. No page follows, so no link
    is known there."""
    fault = FAULT_ROUNDED_CELL if run.stepping == "A1" else FAULT_NONE
    fresh_slices(run)

    # Stream bytes 0 to 137 sent, the rest of the credit taken away
    run.new_phase()
    packet = run.packet(1, link, queue, 136)
    run.wait_pipes()
    run.wait(40)
    run.expect_cells(link, queue, returns_cells(138, [15], run.stepping), fault)
    run.credit(link, 15)
    run.wait_received(packet)
    run.wait_silent(20)
    zero_credit(run)

    # Bytes 138 to 255, a 2-beat cell of 138 to 201, then the 54 bytes left
    run.new_phase()
    packet = run.packet(1, link, queue, 116)
    run.wait_pipes()
    run.wait(40)
    run.expect_cells(link, queue, returns_cells(118, [2, 3], run.stepping), fault)
    run.credit(link, 2)
    run.wait(40)
    run.credit(link, 3)
    run.wait_received(packet)
    run.wait_silent(20)


def rounded_past_page(run, link=0):
    """An empty queue takes a 127-byte packet, 129 stream bytes from page offset 0, while a
    credit of 9 waits. Four beats would leave 1 byte, in the next page, whose link is
    fetched only once the packet completes, so A1 sends one 5-beat cell. Packets of 133,
    143 and 157 bytes leave 7, 17 and 31 bytes past four beats."""
    fault = FAULT_ROUNDED_CELL if run.stepping == "A1" else FAULT_NONE
    fresh_slices(run)
    for queue, length in zip(range(21, 25), (127, 133, 143, 157)):
        zero_credit(run)
        run.credit(link, 9)
        run.wait(20)
        run.new_phase()
        packet = run.packet(1, link, queue, length)
        run.expect_cells(link, queue, returns_cells(length + 2, [9], run.stepping), fault)
        run.wait_received(packet)
        run.wait_silent(20)


def held_slot(run, heads=(100, 97, 120, 126, 127, 128), link=0):
    """Queue 1 is empty with its head at the given page offset, and queue 0 holds three
    1,500-byte packets. One credit per edge sends one-beat cells of queue 0 back to back,
    and 60 edges in, a 100-byte packet to queue 1 completes into a new page, whose link
    takes a few cycles to fetch. Queue 0 can go meanwhile, so the 100 beats that the
    returns pay for must leave back to back. A head of 97 or more leaves no whole beat in
    the head page."""
    busy, waiting = 0, 1
    returns, late = 100, 60
    for head in heads:
        fresh_slices(run)
        run.new_phase()
        packet = run.packet(1, link, waiting, head - 2)
        run.wait_pipes()
        run.wait(40)
        run.credit(link, 15)
        run.wait_received(packet)
        run.wait_silent(20)
        zero_credit(run)
        run.new_phase()
        for _ in range(3):
            run.packet(2, link, busy, 1500)
        run.wait_pipes()
        run.wait(100)

        # The burst check judges every edge of the returns.
        run.checks(idle=False)
        run.burst(link, returns, FAULT_HELD_SLOT)
        for index in range(returns):
            if index == late:
                run.new_phase(same_cycle=True)
                run.packet(3, link, waiting, 100)
            run.credit(link, 1)
        run.wait(20)
        drain(run)


def xoff_behind_fetch(run, link=0):
    """Queues 5 and 6 have their heads at page offset 118 and are under xoff, and a 100-byte
    packet to each completes into a new page, whose link is fetched once the packet is in
    Q. The xoff is cleared so that the design samples the off 11 and 12 edges after the
    pipe takes the packet's last beat, on an idle link with credit, and the first beat must
    come at E+11. Queue 7, empty and with its packet inside its first page, shows that the
    packet is in Q by then, and queue 8, whose packet came long before the off, is the case
    with its links known."""
    fresh_slices(run)
    trials = ((5, 118, 11, FAULT_HELD_SLOT), (6, 118, 12, FAULT_HELD_SLOT),
              (7, 0, 11, FAULT_NONE), (8, 118, 200, FAULT_NONE))
    for queue, head, delay, fault in trials:
        if head:
            run.new_phase()
            packet = run.packet(1, link, queue, head - 2)
            run.wait_pipes()
            run.wait(40)
            run.credit(link, 15)
            run.wait_received(packet)
            run.wait_silent(20)
        run.credit(link, 8)
        run.xoff(link, queue, True)
        run.wait(20)
        run.new_phase()
        packet = run.packet(1, link, queue, 100)
        run.wait_pipes()
        # wait_pipes ends one edge after the last beat, and the design samples the xoff
        # one edge after the step
        run.wait(delay - 2)
        run.xoff_start(link, queue, XOFF_START_EDGES, fault)
        run.wait_received(packet)
        run.wait_silent(20)


def place_head(run, links, queue, offset):
    """Sends one packet to the queue of each link, from a fresh slice, so that its head
    sits at the page offset, and leaves the links without credit."""
    run.new_phase()
    for link in links:
        run.packet(link % PIPES, link, queue, offset - 2)
        run.credit(link, 15)
    run.wait_pipes()
    run.wait_silent(20)
    zero_credit(run)


def link_behind_write(run, groups, queue=1, late=1524):
    """Queue 1 of every link has its head at page offset 66 and 816 bytes queued, which end
    at byte 114 of its seventh page, with no credit. A 1,524-byte packet then starts on the
    link's pipe together with returns of exactly the 25 beats that leave the last 16 bytes
    queued. The packet opens the page after them while the head is still in the first
    pages, so the queue table does not take that page's link from the writer, and it
    completes once the head sits at byte 98 of the seventh page, where the next cell
    crosses into that page. A return of 15 comes a few edges after the pipe takes the
    packet's last beat, so that on some links the packet completes just before it. The
    first beat must follow within nine edges of the return all the same. groups holds
    (link, delay) for the links whose packets share their last edge, on pipes 1 to 3."""
    fresh_slices(run)
    place_head(run, range(LINKS), queue, 66)
    run.new_phase()
    for link in range(LINKS):
        run.packet(link % PIPES, link, queue, 814)
    run.wait_pipes()
    run.wait(100)

    # one link per pipe, pipes 1 to 3, so that the packets of a group end in one cycle
    for group in groups:
        run.new_phase(same_cycle=True)
        for index, (link, _) in enumerate(group):
            run.packet(1 + index, link, queue, late)
            run.credit(link, 15, same_cycle=index < len(group) - 1)
        for index, (link, _) in enumerate(group):
            run.credit(link, 10, same_cycle=index < len(group) - 1)
        run.wait_pipes()
        waited = 0
        for link, delay in sorted(group, key=lambda entry: entry[1]):
            if delay > waited:
                run.wait(delay - waited)
                waited = delay
            run.burst(link, 0, FAULT_LINK_WAIT, same_cycle=True)
            run.credit(link, 15)
        run.wait(60)
    drain(run)


# Groups of link_behind_write: (link, edges from the packet's last beat to the return).
# The delays straddle the few edges in which the packet is queued and its page's link is
# still read, which fall a little earlier on pipes 2 and 3 than on pipe 1.
LINK_BEHIND_WRITE_ROUNDS = [
    [[(1, 10), (2, 8), (3, 7)], [(5, 11), (6, 9), (7, 8)], [(0, 10), (4, 10)]],
    [[(1, 9), (2, 7), (3, 6)], [(5, 12), (6, 10), (7, 9)], [(0, 11), (4, 11)]],
]


# Groups of rounded_behind_fetches: (link, edges from the packet's last beat to the first
# return, bytes past the last page end). The delays fall at the end of the window of
# link_behind_write, so that the cells start while the link of the page after next is read.
BEHIND_FETCHES_GROUPS = [[(1, 12, 12), (2, 11, 15), (3, 10, 18)],
                         [(5, 13, 21), (6, 12, 24), (7, 11, 27)],
                         [(0, 11, 30), (4, 13, 31)]]


def rounded_behind_fetches(run, groups, queue=3):
    """Queue 3 of every link has its head at page offset 86 and 810 bytes queued, which end
    at the end of its seventh page, with no credit. A packet of about 1,520 bytes then
    starts on the link's pipe together with returns of exactly the 25 beats that leave the
    last 10 bytes queued, at byte 118 of that page. The packet's pages are opened while the
    head is in the first pages, so their links are read from memory as the head moves on.
    A few edges after the packet's last beat, returns of 15 per edge pay for every byte,
    and the link must carry them all back to back. Cells that start at byte 118 while the
    link of the page after next is read take four beats and move the head one page, and
    the stream ends 12 to 31 bytes past a page end, so that the last cell at A1 is a
    rounded 5-beat cell whose last bytes lie two pages past its head. groups holds
    (link, delay, tail) for the links whose packets share their last edge, on pipes 1
    to 3."""
    fresh_slices(run)
    place_head(run, range(LINKS), queue, 86)
    run.new_phase()
    for link in range(LINKS):
        run.packet(link % PIPES, link, queue, 808)
    run.wait_pipes()
    run.wait(100)
    for group in groups:
        run.new_phase(same_cycle=True)
        owed = {}
        for index, (link, _, tail) in enumerate(group):
            stream = 12 * 128 + tail - 10
            run.packet(1 + index, link, queue, stream - 2)
            owed[link] = beats_of(10 + stream)
            run.credit(link, 15, same_cycle=index < len(group) - 1)
        for index, (link, _, _) in enumerate(group):
            run.credit(link, 10, same_cycle=index < len(group) - 1)
        run.wait_pipes()
        waited = 0
        for link, delay, _ in sorted(group, key=lambda entry: entry[1]):
            if delay > waited:
                run.wait(delay - waited)
                waited = delay
            run.burst(link, owed[link], FAULT_LINK_WAIT, same_cycle=True)
            run.credit(link, 15)
            owed[link] -= 15
        while any(count > 0 for count in owed.values()):
            returns = [(link, min(count, 15)) for link, count in owed.items() if count > 0]
            for index, (link, count) in enumerate(returns):
                run.credit(link, count, same_cycle=index < len(returns) - 1)
                owed[link] -= count
        run.wait(80)
    drain(run)


def rounded_at_room(run, heads, queue=2, pause=60):
    """Queue 2 of link k has its head at page offset 66 and a stream that ends at byte
    heads[k][0] of its fifth page, with no credit. A packet of heads[k][1] bytes then
    starts, whose first beat opens the sixth page while the head is still in the first
    page, so the queue table does not take that page's link from the writer. Its last beat
    waits 60 edges, while returns of exactly the queued stream's beats send it. When the
    packet completes, its 62 or 63 bytes are all that is queued, they cross into the sixth
    page, whose link is read only then, and the credit covers two beats. A1 must send them
    in one 2-beat cell and A0 in two one-beat cells."""
    fresh_slices(run)
    place_head(run, range(LINKS), queue, 66)
    run.new_phase()
    streams = {}
    for link in range(LINKS):
        streams[link] = 4 * 128 + heads[link][0] - 66
        run.packet(link % PIPES, link, queue, streams[link] - 2)
    run.wait_pipes()
    run.wait(100)

    # one link per pipe, so that the packets of a group start and end together
    for group in (range(PIPES), range(PIPES, LINKS)):
        run.new_phase()
        for link in group:
            run.packet(link % PIPES, link, queue, heads[link][1], pause=pause)
        run.wait(8)
        for link in group:
            owed = beats_of(streams[link])
            while owed:
                run.credit(link, min(owed, 15))
                owed -= min(owed, 15)
        run.wait(30)
        for link in group:
            run.expect_cells(link, queue, cell_sequence(heads[link][1] + 2, run.stepping))
            run.credit(link, 15)
        run.wait_pipes()
        run.wait(60)
    drain(run)


# Head offsets and packet lengths of rounded_at_room, one round at a time
ROOM_ROUNDS = [[(120 + link, 60) for link in range(LINKS)],
               [(120 + link, 61) for link in range(LINKS)]]


def completion_overflow(run):
    """Link 0 holds 126 stream bytes in queue 0 and 64 in each other queue, every head at
    line 0 of its page, with no credit. One credit per cycle then sends one-beat cells that
    read bank 0 back to back, while pipe 1 feeds a 60-byte packet to every queue in turn,
    whose first lines all complete behind lines of bank 0. Every packet must still be added
    to its queue and sent in order."""
    fresh_slices(run)
    run.checks(idle=False, latency=False)
    run.packet(1, 0, 0, 124)
    for queue in range(1, QUEUES):
        run.packet(1, 0, queue, 62)
    run.wait_pipes()
    run.wait(100)
    run.new_phase()
    for queue in range(QUEUES):
        run.packet(1, 0, queue, 60)
    # one credit for each line queued
    for _ in range(6 + 4 * (QUEUES - 1)):
        run.credit(0, 1)
    run.wait(40)
    drain(run, idle=False)


def grown_candidate(run, link=6, delays=range(4, 20)):
    """Queue 1 of the link keeps 8-beat cells going, and queue 2 takes turns with it until
    37 bytes are left inside its head page (5 after a one-beat cell in A0). Queue 2 then
    waits as the candidate behind a cell of queue 1, while a packet of about 950 bytes to
    it completes and takes its bytes into pages whose links are not fetched yet. The link
    must not idle while queue 1 has bytes and the credit stays near 64. From one trial to
    the next, both queues are released one cycle later after the packet starts."""
    fresh_slices(run)
    run.adapter([link], RATE, buffer=64, rate=(1, 1))
    busy, grown = 1, 2
    tail = 0
    for delay in delays:
        run.xoff(link, busy, True)
        run.xoff(link, grown, True)
        run.new_phase()
        run.packet(0, link, busy, 1000)
        run.packet(1, link, grown, 291)
        run.wait_pipes()
        run.wait(100)
        # The late packet ends its stream at byte 10 of a page
        tail += 293
        length = 952 + (10 - (tail + 954)) % 128
        tail += length + 2
        run.new_phase()
        run.packet(1, link, grown, length)
        run.wait(delay)
        run.xoff(link, busy, False)
        run.xoff(link, grown, False)
        run.wait_pipes()
        run.wait_quiet()


def zero_credit(run):
    """Sets the credit of every link to 0 by lowering its maximum and raising it again."""
    run.adapter(range(LINKS), MANUAL)
    run.new_phase()
    run.config([run.command(link, SLICE_CREDIT_MAX, True, value)
                for value in (0, 255) for link in range(LINKS)])
    run.wait_pipes()
    run.wait(40)


def drain(run, idle=True):
    """Returns credit at the full link rate until every queue is empty."""
    run.checks(idle=idle)
    run.adapter(range(LINKS), RATE, buffer=200, rate=(1, 1))
    run.wait_quiet()
    run.checks()


def place_heads(run, position, offsets):
    """Sends one packet to every queue of every link, so that each stream ends at the
    page offset that `offsets` gives. position holds each stream's end as a page offset.
    The packets are queued without credit and then sent without feed, because short
    packets to every queue at full feed are the write buffers' exception to the idle
    rule."""
    zero_credit(run)
    run.new_phase()
    for link in range(LINKS):
        for queue in range(QUEUES):
            target = offsets(link, queue)
            length = (target - position[(link, queue)] - 2) % 128
            if length < 60:
                length += 128
            run.packet((link + queue) % PIPES, link, queue, length)
            position[(link, queue)] = target
    run.wait_pipes()
    run.wait(100)
    drain(run)


def page_crossings(run, position):
    """Every head sits in the last line of its page with three more pages known and bytes
    in the page after them, and one credit per cycle sends one-beat cells of all 48 queues
    in turn. Each cell moves its head into the next page, which frees a page and asks for
    the link of a new third page at once, so link fetches hold the link memory port while
    freed pages wait for their list writes, until the write queue reaches six entries and
    takes the port. The cells must leave back to back."""
    place_heads(run, position, lambda link, queue: 97 + run.random.randrange(31))
    zero_credit(run)
    run.new_phase()
    for link in range(LINKS):
        for queue in range(QUEUES):
            start = position[(link, queue)]
            stream = 128 - start + 384 + run.random.randint(1, 60)
            run.packet((link + queue) % PIPES, link, queue, stream - 2)
            position[(link, queue)] = (start + stream) % 128
    run.wait_pipes()
    run.wait(100)
    crossings = 2 * QUEUES
    for link in range(LINKS):
        run.burst(link, crossings)
    for _ in range(crossings):
        for link in range(LINKS):
            run.credit(link, 1, same_cycle=link < LINKS - 1)
    run.wait(20)
    drain(run)


def page_after_next(run, position):
    """Every queue holds a packet that ends in its next page, whose link is fetched, and
    then a second packet that takes the stream at least 256 bytes past the head. The
    first 256-byte cell of each queue needs the page after next, which must be fetched
    when the second packet is added, while the next page is already known."""
    place_heads(run, position, lambda link, queue: 1 + run.random.randrange(127))
    zero_credit(run)
    run.new_phase()
    first = {}
    for link in range(LINKS):
        for queue in range(QUEUES):
            start = position[(link, queue)]
            stream = run.random.randint(max(62, 129 - start), 256 - start)
            run.packet((link + queue) % PIPES, link, queue, stream - 2)
            first[(link, queue)] = stream
            position[(link, queue)] = start + stream
    run.wait_pipes()
    run.wait(100)
    run.new_phase()
    for link in range(LINKS):
        for queue in range(QUEUES):
            shortest = max(60, 258 - first[(link, queue)])
            length = run.random.randint(shortest, shortest + 90)
            run.packet((link + queue + 1) % PIPES, link, queue, length)
            position[(link, queue)] = (position[(link, queue)] + length + 2) % 128
    run.wait_pipes()
    run.wait(100)
    drain(run)


def fill_memory(run, position):
    """Every queue already holds its last page. Packets sized from each queue's tail take
    all the remaining pages of the slice, so that each free page comes out of the cache
    or the free list once, and a page lost from either is handed out twice or never."""
    zero_credit(run)
    run.new_phase()
    free = 256 - QUEUES
    for link in range(LINKS):
        for queue in range(QUEUES):
            room = (128 - position[(link, queue)]) % 128
            pages = free // QUEUES + (1 if queue < free % QUEUES else 0)
            stream = room + 128 * (pages - 1) + run.random.randint(1, 128)
            # One pipe per link, so that the packets of a slice arrive in a known order
            run.packet(link % PIPES, link, queue, stream - 2)
            position[(link, queue)] = (position[(link, queue)] + stream) % 128
    run.wait_pipes()
    run.wait(100)
    drain(run)


def refill_run():
    """Three-page streams at full feed to every queue of links without credit, while the
    free list already holds pages and the never-used page counter has not run out. The
    allocations empty the cache and then take the counter's pages, and refills from the
    list wait for the counter to run out. The allocation in that cycle finds no page, so
    the allocator's check fires, and without the check page 0 is handed out a second
    time and a stream is corrupted. The credit bursts of row 20 of the design review
    follow: a long cell right behind one-beat cells that took the head into a new page
    must leave with no idle cycle, which needs the third page kept per queue."""
    run = Run("refill", 12, watchdog=40000)
    run.checks()
    run.passthrough(True)
    run.adapter(range(LINKS), RATE, buffer=200, rate=(1, 1))
    run.wait(8)
    position = {(link, queue): 0 for link in range(LINKS) for queue in range(QUEUES)}

    # Streams of one to three pages in every queue, sent, so that freed pages go on the
    # free list
    place_heads(run, position, lambda link, queue: 1 + run.random.randrange(127))
    zero_credit(run)
    run.new_phase()
    for link in range(LINKS):
        for queue in range(QUEUES):
            start = position[(link, queue)]
            stream = run.random.randint(max(62, 129 - start), 256 - start)
            run.packet((link + queue) % PIPES, link, queue, stream - 2)
            position[(link, queue)] = start + stream
    run.wait_pipes()
    run.wait(100)
    run.new_phase()
    for link in range(LINKS):
        for queue in range(QUEUES):
            length = run.random.randint(60, 250)
            run.packet((link + queue + 1) % PIPES, link, queue, length)
            position[(link, queue)] = (position[(link, queue)] + length + 2) % 128
    run.wait_pipes()
    run.wait(100)
    drain(run)

    # Heads in the last line of their page, then three new pages for every queue
    place_heads(run, position, lambda link, queue: 97 + run.random.randrange(31))
    zero_credit(run)
    run.new_phase()
    for link in range(LINKS):
        for queue in range(QUEUES):
            start = position[(link, queue)]
            stream = 128 - start + 256 + run.random.randint(1, 60)
            run.packet((link + queue) % PIPES, link, queue, stream - 2)
            position[(link, queue)] = (start + stream) % 128
    run.wait_pipes()
    run.wait(100)
    drain(run)

    # Credit bursts at a queue whose head has just entered a new page (row 20 of the
    # design review), then for every queue number, then for packets just added to empty
    # queues
    credit_bursts(run, position, {link: 25 for link in range(LINKS)},
                  [22, 21, 23, 24, 17, 19, 20, 25])
    queue_bursts(run, position)
    chain_bursts(run, position, {link: link for link in range(LINKS)})
    run.finish_checks()
    return run


def queues96_run(stepping="A0"):
    """The top built with QUEUES = 96, where queue numbers take seven bits. Cells of queues
    64 to 95 must carry their own number, queues 48 to 63 must be sent, xoff must act on
    its own queue, and queues 96 to 127 are bad queues whose xoff is ignored. The run ends
    with the page-end aborts, the queues emptied in turn (three of them above 63) and the
    cells behind link fetches of the cells, aborts and fetch runs."""
    run = Run("queues96", 14, watchdog=120000, stepping=stepping, queues=96)
    run.checks()
    run.passthrough(True)
    run.adapter(range(LINKS), MANUAL)
    run.wait(8)

    # One packet to queue 81 of link 0 after a credit return
    run.credit(0, 15)
    run.new_phase()
    run.packet(1, 0, 81, 115)
    run.expect_cells(0, 81, cell_sequence(117, run.stepping))
    run.wait_pipes()
    run.wait_silent(40)

    # Queues 48 to 63 and 64 to 95 of every link, each with one packet
    run.new_phase()
    for link in range(LINKS):
        for queue in list(range(48, 64)) + [64 + link, 95 - link]:
            run.packet((queue + link) % PIPES, link, queue, run.random.randint(60, 300))
    run.wait_pipes()
    run.wait(100)
    run.adapter(range(LINKS), RATE)
    run.wait_quiet()

    # Xoff of queue 69 leaves queue 5 free, and an xoff off for queue 109 leaves queue 45
    # blocked
    run.adapter(range(LINKS), MANUAL)
    run.xoff(0, 69, True)
    run.xoff(0, 45, True)
    run.xoff(0, 109, False)
    run.new_phase()
    run.packet(2, 0, 45, 600)
    run.wait_pipes()
    run.wait(100)
    # alone, so that the bench counts its bytes as queued
    run.new_phase()
    run.packet(1, 0, 5, 600)
    run.wait_pipes()
    run.wait(100)
    for _ in range(6):
        run.credit(0, 15)
    run.wait(300)
    run.xoff(0, 45, False)
    run.xoff(0, 69, False)
    run.adapter(range(LINKS), RATE)
    run.wait_quiet()

    # Bad queues next to good ones, and traffic over all 96 queues
    run.new_phase()
    for pipe in range(PIPES):
        for queue in (96, 100, 109, 127):
            run.packet(pipe, 2 * pipe, queue, 200)
            run.packet(pipe, 2 * pipe + 1, queue - 32, 200)
    uniform_traffic(run, range(PIPES), 2000, uniform_length(60, 1518), queues=range(96))
    run.wait_pipes()
    run.wait_quiet()
    xoff_rounds(run, held=True)
    run.adapter(range(LINKS), RATE)
    run.wait_pipes()
    run.wait_quiet()
    emptied_in_turn(run, queues=((0, 1, 2), (70, 81, 95)))
    fresh_slices(run)
    aborts_at_page_end(run, PAGE_END_GROUPS[:1])
    link_behind_write(run, LINK_BEHIND_WRITE_ROUNDS[0])
    rounded_behind_fetches(run, BEHIND_FETCHES_GROUPS)
    for heads in ROOM_ROUNDS:
        rounded_at_room(run, heads)
    run.finish_checks()
    return run


def sticky_run(stepping):
    """The credit overflow flag of slice 0: set by an overflow, kept by reads and by
    writes without bit 8, cleared by a write of STATUS with bit 8. Then clearing writes
    meet an overflow at edges around their own, and an overflow at the write's edge must
    leave the flag set. In A0 every read of bit 8 gives 0."""
    name = "sticky" if stepping == "A1" else "sticky_a0"
    run = Run(name, 13, watchdog=30000, stepping=stepping)
    run.checks(minimum_edge_clears=1)
    run.passthrough(True)
    run.adapter(range(LINKS), MANUAL)
    run.wait(8)

    def settle_read(commands):
        run.wait(24)
        run.new_phase()
        run.config(commands)
        run.wait_pipes()
        run.wait(60)

    # C at a maximum of 16, reached without an overflow
    settle_read([run.command(0, SLICE_CREDIT_MAX, True, 16)])
    run.credit(0, 15)
    run.wait(4)
    run.credit(0, 1)
    settle_read([run.command(0, SLICE_STATUS)])

    # Set and kept
    run.credit(0, 1)
    settle_read([run.command(0, SLICE_STATUS), run.command(0, SLICE_STATUS),
                 run.command(1, SLICE_STATUS), run.command(0, 0x06)])
    settle_read([run.command(0, SLICE_STATUS, True, 0xFFFFFEFF),
                 run.command(0, 0x06, True, 0x100), run.command(0, SLICE_STATUS),
                 run.command(0, 0x06)])

    # Cleared
    settle_read([run.command(0, SLICE_STATUS, True, 0x100), run.command(0, SLICE_STATUS)])

    # Each clearing write is the first command of its packet on an idle pipe 0, and an
    # overflow meets it one edge before, at or after its own edge.
    for offset in range(2, 10):
        run.credit(0, 1)
        run.wait(30)
        run.credit_timed(0, 1, offset)
        settle_read([run.command(0, SLICE_STATUS, True, 0x100)])
        settle_read([run.command(0, SLICE_STATUS)])

    settle_read([run.command(0, SLICE_CREDIT_MAX, True, 255)])
    run.adapter(range(LINKS), RATE)
    run.finish_checks()
    return run


def all_runs():
    return [
        workload_run("workload", uniform_length(60, 1518), 0, 10000, 1),
        workload_run("mix", mix_length, 1, 8000, 2),
        latency_run(),
        config_run(),
        resets_run(),
        errors_run(),
        credit_run(),
        backpressure_run(),
        cells_run(),
        stress_run(),
        merges_run(),
        refill_run(),
        queues96_run(),
        burst_run(),
        fetch_run(),
        aborts_run(),
    ]


def a1_runs():
    """Runs of the A1 stepping: the runs whose cells or status follow the A1 changes, a
    shorter workload, and the flag run, which is also judged as A0."""
    return [
        workload_run("workload", uniform_length(60, 1518), 0, 3000, 1, "A1"),
        latency_run("A1"),
        credit_run("A1"),
        cells_run("A1"),
        burst_run("A1"),
        fetch_run("A1"),
        aborts_run("A1"),
        sticky_run("A1"),
        sticky_run("A0"),
        queues96_run("A1"),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--stepping", choices=STEPPINGS, default="A0")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.stepping == "A1":
        runs = a1_runs()
        source = ("Generated by model/reference/generate_cases.py --stepping A1; "
                  "regenerate with make eco-a1-cases")
    else:
        runs = all_runs()
        source = ("Generated by model/reference/generate_cases.py; "
                  "regenerate with make -f tb/tb.mk cases")
    for run in runs:
        if arguments.only and run.name not in arguments.only:
            continue
        path = run.write(arguments.out, source)
        outcomes = {}
        for packet in run.packets:
            outcomes[packet.outcome] = outcomes.get(packet.outcome, 0) + 1
        print(f"{path}: {len(run.packets)} packets, outcomes {dict(sorted(outcomes.items()))}")


if __name__ == "__main__":
    main()
