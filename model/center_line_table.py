#!/usr/bin/env python3
"""Print the reference model's figures for rings near a center line, with and
without the sorter's rule that drops a weak record inside a kept ring.

Single rings have radius 8 to 20, 24 to 56 hits and a center within 8 pixels
of one center line or of both. Pairs put a smaller ring (radius 6 to 12, 16 to
36 hits) anywhere that overlaps a larger one (radius 12 to 20, 30 to 50 hits)
whose center lies within 10 pixels of a center line.
"""

import math
import random
from multiprocessing import Pool

import rrf_model as model

SINGLES = 3000
PAIRS = 3000
WORKERS = 3

inside_rule = model.runs_inside


def near(record, x, y, radius):
    return math.hypot(record.x - x, record.y - y) <= 2 and abs(record.radius - radius) <= 2


def records(hits, rule):
    model.runs_inside = inside_rule if rule else (lambda *arguments: False)
    try:
        return [record for record in model.process_event(hits).records if not record.empty]
    finally:
        model.runs_inside = inside_rule


def single_rings(rng):
    for _ in range(SINGLES):
        radius = rng.uniform(8, 20)
        hit_count = rng.randint(24, 56)
        kind = rng.randrange(3)
        across = 63.5 + rng.uniform(-8, 8)
        along = rng.uniform(radius + 1, 126 - radius)
        if kind == 0:
            x, y = across, along
        elif kind == 1:
            x, y = along, across
        else:
            x, y = across, 63.5 + rng.uniform(-8, 8)
        yield x, y, radius, hit_count, rng.randrange(1 << 30)


def ring_pairs(rng):
    for _ in range(PAIRS):
        large = rng.uniform(12, 20)
        small = rng.uniform(6, 12)
        x = 63.5 + rng.uniform(-10, 10)
        y = rng.uniform(large + 1, 126 - large)
        if rng.random() < 0.5:
            x, y = y, x
        angle = rng.uniform(0, 2 * math.pi)
        distance = rng.uniform(0, large + small)
        small_x = x + distance * math.cos(angle)
        small_y = y + distance * math.sin(angle)
        if not (small < small_x < 127 - small and small < small_y < 127 - small):
            continue
        yield (x, y, large, rng.randint(30, 50), small_x, small_y, small, rng.randint(16, 36),
               rng.randrange(1 << 30))


def judge_single(ring):
    x, y, radius, hit_count, seed = ring
    hits = model.ring_hits(x, y, radius, hit_count, random.Random(seed))
    return tuple(len(records(hits, rule)) > 1 for rule in (False, True))


def judge_pair(pair):
    x, y, large, large_hits, small_x, small_y, small, small_hits, seed = pair
    rng = random.Random(seed)
    hits = model.ring_hits(x, y, large, large_hits, rng) + model.ring_hits(small_x, small_y, small, small_hits, rng)
    return tuple(any(near(record, small_x, small_y, small) for record in records(hits, rule))
                 for rule in (False, True))


def main():
    with Pool(WORKERS) as pool:
        singles = pool.map(judge_single, list(single_rings(random.Random(11))), chunksize=20)
        pairs = pool.map(judge_pair, list(ring_pairs(random.Random(12))), chunksize=20)
    extra_without = sum(without for without, _ in singles)
    extra_with = sum(with_rule for _, with_rule in singles)
    found = sum(without for without, _ in pairs)
    lost = sum(without and not with_rule for without, with_rule in pairs)
    print(f"single rings                          {len(singles)}")
    print(f"  with extra records, without the rule  {extra_without}")
    print(f"  with extra records, with the rule     {extra_with}")
    print(f"ring pairs                            {len(pairs)}")
    print(f"  smaller ring found without the rule   {found}")
    print(f"  of those lost with the rule           {lost}")


if __name__ == "__main__":
    main()
