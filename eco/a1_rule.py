#!/usr/bin/env python3
"""Checks that the A1 length rule as worded equals a cap of ceil(Q/32) in the A0 loop."""

import sys

LINE_BYTES = 32
QUEUED_MAX = 32768
CREDIT_MAX = 255


def a0_beats(queued, credit):
    return min(max(1, min(8, queued // LINE_BYTES)), credit)


def worded_beats(queued, credit):
    # Take the next length up when the A0 length leaves 1 to 31 bytes and the credit
    # covers it. There is no length above 8 beats.
    beats = a0_beats(queued, credit)
    left = queued - LINE_BYTES * beats
    if 1 <= left <= LINE_BYTES - 1 and beats < 8 and credit >= beats + 1:
        return beats + 1
    return beats


def ceil_beats(queued, credit):
    return min(max(1, min(8, -(-queued // LINE_BYTES))), credit)


def room_beats(queued, credit, room):
    # The A1 cap within a room of P beats: the rounded cap while the whole lines fit in
    # max(1, P), and max(1, P) otherwise.
    room = max(1, room)
    if queued // LINE_BYTES <= room:
        return ceil_beats(queued, credit)
    return min(room, credit)


def room_misses():
    """Cells that a room leaves with 1 to 31 bytes and the credit for the next length. Q above
    288 always has a cap of 8, and C above 9 acts as 9."""
    misses = []
    for queued in range(1, 10 * LINE_BYTES + 1):
        for credit in range(1, 10):
            for room in range(0, 9):
                beats = room_beats(queued, credit, room)
                left = queued - LINE_BYTES * beats
                if 1 <= left <= LINE_BYTES - 1 and beats < 8 and credit >= beats + 1:
                    misses.append((queued, credit, room, beats))
    return misses


def main():
    cases = 0
    changed = 0
    wrong = []
    for queued in range(1, QUEUED_MAX + 1):
        for credit in range(1, CREDIT_MAX + 1):
            cases += 1
            worded = worded_beats(queued, credit)
            changed += worded != a0_beats(queued, credit)
            if worded != ceil_beats(queued, credit):
                wrong.append((queued, credit, worded, ceil_beats(queued, credit)))
    print(f"{cases} cases of Q 1 to {QUEUED_MAX} and C 1 to {CREDIT_MAX}, "
          f"{changed} where A1 differs from A0, {len(wrong)} where ceil differs from the rule")
    for queued, credit, worded, ceil in wrong[:10]:
        print(f"Q {queued} C {credit}: rule {worded} beats, ceil cap {ceil} beats")
    misses = room_misses()
    print(f"{len(misses)} cells with a room of 0 to 8 beats that leave 1 to 31 bytes with credit "
          f"for the next length")
    for queued, credit, room, beats in misses[:10]:
        print(f"Q {queued} C {credit} P {room}: {beats} beats")
    if wrong or changed == 0 or misses:
        print("A1 rule check: FAIL")
        return 1
    print("A1 rule check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
