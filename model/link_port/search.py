#!/usr/bin/env python3
# Reachable fill of the link write queue and the free-page cache, against every feed pattern
import argparse
import sys


# Pages that one packet takes, by feed beat. A line at the start of a page takes one.
def packet(length, tail):
    stream = length + 2
    beats = (length + 31) // 32
    inner = tail % 32
    lines = (inner + stream + 31) // 32
    taken = [0] * beats
    for line in range(lines):
        end = 32 * (line + 1) - inner - 1
        beat = max(0, -(-(end - 33) // 32))
        if end >= stream - 1:
            beat = beats - 1
        beat = min(beat, beats - 1)
        if (tail // 32 + line) % 4 == 0 and (line > 0 or inner == 0):
            taken[beat] += 1
    return beats, taken


parser = argparse.ArgumentParser()
parser.add_argument("--depth", type=int, required=True)
parser.add_argument("--ahead", type=int, default=6)
parser.add_argument("--urgent-below", type=int, default=4)
parser.add_argument("--stage-below", type=int, default=14)
parser.add_argument("--longest", type=int, default=600)
parser.add_argument("--list-wait", action="store_true")
parser.add_argument("--splice-all", action="store_true")
args = parser.parse_args()

# feed patterns: 0 a beat, 1 a beat that takes a page, then for an aborted packet its abort
# beat, "R" and the pages that go straight back to the cache or "S" for a splice
# A packet aborted at beat k sends its beats before k. Every new page is linked behind
# another, which also covers the first page of a queue that had none.
patterns = set()
for length in range(60, args.longest + 1):
    for tail in range(128):
        beats, taken = packet(length, tail)
        patterns.add(tuple(taken))
        for abort in range(1, beats):
            pages = sum(taken[:abort])
            if pages == 0:
                end = "R0"
            elif pages > 2 or args.splice_all:
                end = "S"
            else:
                end = f"R{pages}"
            patterns.add(tuple(taken[:abort]) + (end,))
patterns = sorted(patterns, key=str)

NONE, FETCH, CHAIN, POP = range(4)


# Port choice of one cycle, as in the RTL. The list always holds pages here, so a refill can
# always take the port. With --list-wait a list write waits in the cycle after a refill, as
# it did while the list took pages at its head. fetch is 0 none, 1 a fetch, 2 a fetch
# followed by a second read. idle_pop stands for the wanted refill, which only takes the
# port when nothing else wants it.
def port(queue, cache, first, second, drain, fetch, idle_pop):
    if second == CHAIN:
        return "chain"
    allowed = first != POP
    if allowed and cache < args.urgent_below:
        return "pop"
    ready = bool(queue) and not (args.list_wait and queue[0] and first == POP)
    if ready and (len(queue) >= args.ahead or drain):
        return "queue"
    if fetch:
        return "fetch"
    if ready:
        return "queue"
    if idle_pop and allowed and cache < 12:
        return "pop"
    return None


# breadth-first search over (queue, cache, first and second operation, rest of the packet,
# cache has held the urgent level). Queue entries are 1 for a list write and 0 for a link
# write. An allocation from an empty cache takes the counter of pages never used, which
# only lasts until the cache first holds the urgent level. The search stops at the first
# fill above the depth, at a cache of more than 16 pages, or at an allocation that finds
# the cache empty after that.
frontier = [((), cache, NONE, NONE, (), cache >= args.urgent_below) for cache in range(17)]
seen = set(frontier)
highest = 0
cycles = 0
fault = None
while frontier and not fault:
    following_states = []
    cycles += 1
    for queue, cache, first, second, rest, primed in frontier:
        if fault:
            break
        if rest:
            feeds = [(None, rest), (rest[0], rest[1:])]
        else:
            feeds = [(None, ())] + [(p[0], p[1:]) for p in patterns]
        choices = set()
        for drain in (0, 1):
            for fetch in (0, 1, 2):
                for idle_pop in (0, 1):
                    choices.add((port(queue, cache, first, second, drain, fetch, idle_pop), fetch))
        for operation, fetch in choices:
            if operation in ("chain", "fetch"):
                first_next = CHAIN if operation == "fetch" and fetch == 2 else FETCH
            elif operation == "pop":
                first_next = POP
            else:
                first_next = NONE
            for element, rest_next in feeds:
                for staged in (0, 1):
                    entries = list(queue[1:] if operation == "queue" else queue)
                    remove = element == 1
                    if remove and cache == 0 and primed:
                        fault = "an allocation finds the cache empty"
                    left = max(cache - int(remove), 0)
                    pages = left
                    pushed = None
                    if remove:
                        pushed = 0
                    elif element == "S":
                        pushed = 1
                    elif isinstance(element, str):
                        pages += int(element[1:])
                    if operation == "pop":
                        pages += 1
                    elif staged:
                        if left < args.stage_below:
                            pages += 1
                        elif pushed is None and len(queue) < args.depth:
                            pushed = 1
                    if pushed is not None:
                        entries.append(pushed if args.list_wait else 0)
                    highest = max(highest, len(entries))
                    if len(entries) > args.depth:
                        fault = "the link write queue can overflow"
                    if pages > 16:
                        fault = "the free-page cache can overflow"
                    state = (tuple(entries), pages, first_next, first, rest_next,
                             primed or pages >= args.urgent_below)
                    if state not in seen:
                        seen.add(state)
                        following_states.append(state)
    frontier = following_states

rules = "list writes wait after a refill, " if args.list_wait else ""
rules += "every abort spliced, " if args.splice_all else ""
print(f"{rules}ahead at {args.ahead}, urgent refill below {args.urgent_below}, released pages "
      f"below {args.stage_below}, lengths 60 to "
      f"{args.longest}: {len(patterns)} feed patterns, {len(seen)} states, highest fill "
      f"{highest}{f' after {cycles} cycles' if fault else ''}, depth {args.depth}")
if fault:
    print(f"link port search: FAIL, {fault}")
    sys.exit(1)
print("link port search: PASS")
