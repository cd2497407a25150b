#!/usr/bin/env python3
# Reachable fill of one bank's write buffer, against every feed and cell-read pattern
import argparse
import sys


# Work that one packet puts on each bank, by feed beat: 1 for a plain line, 2 for a merge.
def packet(length, tail):
    stream = length + 2
    beats = (length + 31) // 32
    inner = tail % 32
    lines = (inner + stream + 31) // 32
    units = [[0] * beats for _ in range(4)]
    entries = [[0] * beats for _ in range(4)]
    for line in range(lines):
        end = 32 * (line + 1) - inner - 1
        beat = max(0, -(-(end - 33) // 32))
        if end >= stream - 1:
            beat = beats - 1
        beat = min(beat, beats - 1)
        bank = (tail // 32 + line) % 4
        units[bank][beat] += 2 if (line == 0 and inner != 0) else 1
        entries[bank][beat] += 1
    return beats, units, entries


parser = argparse.ArgumentParser()
parser.add_argument("--busy", type=int, default=3)
parser.add_argument("--full", type=int, default=4)
parser.add_argument("--longest", type=int, default=600)
parser.add_argument("--depth", type=int, required=True)
parser.add_argument("--in-order", action="store_true")
parser.add_argument("--row-wait", action="store_true")
args = parser.parse_args()

# arrival patterns of one bank: 0 none, 1 plain line, 2 merge
# A packet aborted at beat k pushes the lines of its beats before k and nothing at beat k.
patterns = set()
for length in range(60, args.longest + 1):
    for tail in range(128):
        beats, units, entries = packet(length, tail)
        for bank in range(4):
            whole = tuple(units[bank][b] if entries[bank][b] else 0 for b in range(beats))
            patterns.add(whole)
            for abort in range(1, beats):
                patterns.add(whole[:abort] + (0,))
patterns = sorted(patterns)

# cell reads of one bank: the beats that read it, with one or two lines in beat 0
cells = set()
for beats in range(1, 9):
    for two in (0, 1):
        for shift in range(4):
            lines = [[0, 1] if (b == 0 and two) else [b + two] for b in range(beats)]
            cells.add(tuple(any((line + shift) % 4 == 0 for line in group) for group in lines))
cells = sorted(cells)


# One cycle of the buffer, as in the RTL. Entries: P plain, E plain written early, M merge not
# read, R merge not read in the row of the entry in front, M1 read last cycle, M2 data this
# cycle. Any merge can be pushed in the row of the entry in front, since after an abort the
# queue's next packet merges into the same line again. A plain line never follows a merge of
# its own row, so plain lines are pushed in another row. With --row-wait an R instead waits
# for the write of the merge in front.
def step(entries, read, push):
    count = len(entries)
    head = entries[0] if count else None
    following = entries[1] if count >= 2 else None
    write_merged = not read and head == "M2"
    write_plain = not read and not write_merged and head == "P" and following != "M2"
    read_head = not read and not write_merged and head in ("M", "R")
    waiting = not read and not write_merged and head == "M1" and count >= 2
    read_next = waiting and (following == "M" or (following == "R" and not args.row_wait))
    write_next = waiting and following == "P" and not args.in_order
    pop = write_plain or write_merged
    pop_two = pop and following == "E"
    assert head != "E"
    new = list(entries)
    if read_head:
        new[0] = "M1+"
    if read_next:
        new[1] = "M1+"
    if write_next:
        new[1] = "E"
    for index, entry in enumerate(new):
        if entry == "M2":
            new[index] = "P"
        elif entry == "M1":
            new[index] = "M2"
        elif entry == "M1+":
            new[index] = "M1"
    if pop_two:
        new = new[2:]
    elif pop:
        new = new[1:]
    if push:
        new.append(push)
    return tuple(new)


# breadth-first search over (entries, rest of the packet, reads ahead, cycles to the next charge)
# The search stops at the first fill above the depth, where the buffer overflows.
start = ((), (), (), 0)
seen = {start}
frontier = [start]
highest = 0
cycles = 0
overflow = False
while frontier and not overflow:
    following_states = []
    cycles += 1
    for entries, arrival, reads, free in frontier:
        if overflow:
            break
        count = len(entries)
        read = reads[0] if reads else False
        rest = reads[1:]
        if arrival:
            feeds = [(arrival[0], arrival[1:])]
        else:
            feeds = [(0, ())] + [(p[0], p[1:]) for p in patterns]
        charges = [(rest, max(0, free - 1))]
        # The full level holds back only the cells that read this bank.
        if free == 0:
            for hits in cells:
                if hits[0] and count >= args.busy:
                    continue
                if any(hits) and count >= args.full:
                    continue
                combined = tuple((rest[i] if i < len(rest) else False) or hits[i] for i in range(len(hits)))
                charges.append((combined, len(hits) - 1))
        pushes = []
        for unit, arrival_next in feeds:
            if unit == 2:
                pushes += [("M", arrival_next), ("R", arrival_next)]
            else:
                pushes.append(("P" if unit else None, arrival_next))
        for push, arrival_next in pushes:
            entries_next = step(entries, read, push)
            highest = max(highest, len(entries_next))
            if len(entries_next) > args.depth:
                overflow = True
                break
            for reads_next, free_next in charges:
                state = (entries_next, arrival_next, reads_next, free_next)
                if state not in seen:
                    seen.add(state)
                    following_states.append(state)
    frontier = following_states

order = "in order, " if args.in_order else ""
order += "same-row merges wait, " if args.row_wait else ""
print(f"{order}busy {args.busy}, full {args.full}, lengths 60 to {args.longest}: "
      f"{len(patterns)} feed patterns, {len(cells)} cell patterns, {len(seen)} states, "
      f"highest fill {highest}{f' after {cycles} cycles' if overflow else ''}, depth {args.depth}")
if overflow:
    print("write buffer search: FAIL, the buffer can overflow")
    sys.exit(1)
print("write buffer search: PASS")
