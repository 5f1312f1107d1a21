#!/usr/bin/env python3
"""Print how the reference model meets the interface's single-ring promise.

Rings of radius 8 to 12 pixels with 24 to 40 hits at even angles, inside one
quadrant, either with the whole ring or only its center at least 12 pixels
from both center lines. An event meets the promise when it gives exactly one
record, with its center within 2 pixels of the true one (as a distance) and
its radius within 2 pixels.
"""

import math
import multiprocessing
import random
import sys

import rrf_model as model

CLASSES = (("whole ring", 20000), ("center only", 12000))
LINE = 63.5
CLEARANCE = 12.0


def draw(rng, whole_ring):
    radius = rng.uniform(8.0, 12.0)
    reach = radius + CLEARANCE if whole_ring else max(CLEARANCE, radius)
    offsets = [rng.uniform(reach, LINE - radius) for _ in range(2)]
    quadrant = rng.randrange(4)
    x = LINE + offsets[0] if quadrant & 1 else LINE - offsets[0]
    y = LINE + offsets[1] if quadrant & 2 else LINE - offsets[1]
    return x, y, radius, rng.randint(24, 40)


def judge(task):
    whole_ring, seed = task
    rng = random.Random(seed)
    x, y, radius, hit_count = draw(rng, whole_ring)
    hits = model.ring_hits(x, y, radius, hit_count, rng)
    records = [record for record in model.process_event(hits).records if not record.empty]
    close = [record for record in records
             if math.hypot(record.x - x, record.y - y) <= 2 and abs(record.radius - radius) <= 2]
    if len(records) == 1 and close:
        return "one record"
    if close:
        return "a second record"
    return "missed or off"


def main():
    jobs = int(sys.argv[1]) if len(sys.argv) > 1 else 4
    with multiprocessing.Pool(jobs) as pool:
        for name, rings in CLASSES:
            whole_ring = name == "whole ring"
            tasks = [(whole_ring, (1 if whole_ring else 2) * 1000003 + index) for index in range(rings)]
            outcomes = pool.map(judge, tasks, chunksize=200)
            counts = {outcome: outcomes.count(outcome) for outcome in ("one record", "a second record", "missed or off")}
            print(f"{name:12} {rings:6} rings: " + ", ".join(f"{count} {outcome}" for outcome, count in counts.items()))


if __name__ == "__main__":
    main()
