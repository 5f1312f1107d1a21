#!/usr/bin/env python3
"""Print the reference model's detection table of the specification's Known limits.

Each entry counts, out of 40 rings with evenly spaced hits and a random center
that keeps the ring inside one quadrant, the events that give exactly one
record, within 2 pixels of the true center and radius.
"""

import math
import random

import rrf_model as model

RADII = (8, 12, 16, 20, 25, 30)
HIT_COUNTS = (16, 24, 32, 48, 64)
RINGS = 40


def ring_centers(radius, rng):
    for _ in range(RINGS):
        quadrant = rng.randrange(4)
        low = radius + 1
        high = 63 - radius - 1
        x = rng.uniform(low, high) + (64 if quadrant & 1 else 0)
        y = rng.uniform(low, high) + (64 if quadrant & 2 else 0)
        yield x, y


def found(x, y, radius, records):
    if len(records) != 1:
        return False
    record = records[0]
    return math.hypot(record.x - x, record.y - y) <= 2 and abs(record.radius - radius) <= 2


def main():
    rng = random.Random(1)
    rows = []
    for radius in RADII:
        row = []
        for hit_count in HIT_COUNTS:
            total = 0
            for x, y in ring_centers(radius, rng):
                hits = model.ring_hits(x, y, radius, hit_count, rng)
                records = [record for record in model.process_event(hits).records if not record.empty]
                total += found(x, y, radius, records)
            row.append(total)
        rows.append((radius, row))

    rule = "==========  " + "  ".join(["======="] * len(HIT_COUNTS))
    print(rule)
    print("Radius      " + "  ".join(f"{count} hits".ljust(7) for count in HIT_COUNTS))
    print(rule)
    for radius, row in rows:
        print((f"{radius:<10}  " + "  ".join(f"{value:<7}" for value in row)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
