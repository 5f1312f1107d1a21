#!/usr/bin/env python3
"""Reference model of the Muscatel-RRF ring finder, one event at a time.

The model solves each circumcircle in exact arithmetic, while the RTL works in
fixed point with a RECIP_BITS reciprocal. It can put a triplet whose center
or radius lies within a reciprocal step of a bin edge one bin over, and in
the edge bins of the vote space keep or drop a triplet where exact arithmetic
does the opposite (specification, Fixed-point formats; model/solver_bins.py
measures both). Comparisons against the RTL therefore allow a small
tolerance on counts, centers and radii. The
refinement of center and radius rounds half up in integer arithmetic, as the
RTL does. Like the core, the model recounts a ring only over its partition's
own quadrant and one-cell halo, so a ring that reaches more than 8 pixels past
a center line is undercounted.
"""

import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from itertools import combinations

import numpy as np

# plane and local grid
PLANE_SIZE = 128
HALF_PLANE = 64
HALO_LOW = 56
HALO_HIGH = 71
CELL_SIZE = 8
CELL_COLS = 9
CELLS = 81
CELL_HITS = 4

# vote space
CENTER_BINS = 16
CENTER_ORIGIN = 7.5
CENTER_BIN_WIDTH = 4
RADIUS_BINS = 16
RADIUS_MIN = 4
RADIUS_BIN_WIDTH = 2
COUNT_MAX = 255
MAX_CANDIDATES = 8
THRESHOLD_RESET = 8

# ring fit and merge
FIT_WALKS = 4
FIT_RADIUS_LOW = 5
FIT_RADIUS_HIGH = 35
MERGE_CENTER_PIXELS = 4
MERGE_RADIUS_PIXELS = 2
INSIDE_BAND_PIXELS = 3

QUADRANT_NAMES = ("sw", "se", "nw", "ne")

# forward cells of an anchor as (column step, row step)
FORWARD_CELLS = {"E": (1, 0), "SW": (-1, 1), "S": (0, 1), "SE": (1, 1)}
CELL_TRIPLES = (("E", "S"), ("E", "SE"), ("S", "SE"), ("SW", "S"))


@dataclass(frozen=True)
class Hit:
    x: int
    y: int
    present: bool = True
    masked: bool = False

    def pack(self):
        return (self.x & 0x7F) | (self.y & 0x7F) << 7 | int(self.present) << 14 | int(self.masked) << 15

    @staticmethod
    def unpack(word):
        return Hit(word & 0x7F, word >> 7 & 0x7F, bool(word >> 14 & 1), bool(word >> 15 & 1))


@dataclass(frozen=True)
class Record:
    x: int = 0
    y: int = 0
    radius: int = 0
    count: int = 0
    empty: bool = False
    dropped: bool = False
    last: bool = False
    more: bool = False

    def pack(self):
        return (self.x | self.y << 7 | self.radius << 14 | self.count << 20 | int(self.more) << 28
                | int(self.empty) << 29 | int(self.dropped) << 30 | int(self.last) << 31)

    @staticmethod
    def unpack(word):
        return Record(word & 0x7F, word >> 7 & 0x7F, word >> 14 & 0x3F, word >> 20 & 0xFF,
                      bool(word >> 29 & 1), bool(word >> 30 & 1), bool(word >> 31 & 1), bool(word >> 28 & 1))


EMPTY_RECORD = Record(empty=True, last=True)
DROPPED_RECORD = Record(dropped=True, last=True)


@dataclass(frozen=True)
class Vote:
    center_x_bin: int
    center_y_bin: int
    radius_bin: int


@dataclass(frozen=True)
class Candidate:
    center_u: int
    center_v: int
    radius: int
    center_x_bin: int
    center_y_bin: int
    radius_bin: int
    votes: int
    count: int = 0


@dataclass
class PartitionResult:
    hits: list = field(default_factory=list)
    dropped: int = 0
    triplets: int = 0
    votes: int = 0
    candidates: list = field(default_factory=list)


@dataclass
class EventResult:
    records: list
    partitions: list
    hits_present: int
    hits_masked: int

    @property
    def hits_dropped(self):
        return sum(partition.dropped for partition in self.partitions)


# distributor

def is_east(quadrant):
    return bool(quadrant & 1)


def is_north(quadrant):
    return bool(quadrant & 2)


def to_local(quadrant, x, y):
    u = x - HALO_LOW if is_east(quadrant) else HALO_HIGH - x
    v = y - HALO_LOW if is_north(quadrant) else HALO_HIGH - y
    return u, v


def to_plane(quadrant, u, v):
    x = u + HALO_LOW if is_east(quadrant) else HALO_HIGH - u
    y = v + HALO_LOW if is_north(quadrant) else HALO_HIGH - v
    return x, y


def quadrants_of(x, y):
    """Own quadrant first, then the neighbours whose halo holds the pixel."""
    own = int(x >= HALF_PLANE) | int(y >= HALF_PLANE) << 1
    in_column_halo = HALO_LOW <= x <= HALO_HIGH
    in_row_halo = HALO_LOW <= y <= HALO_HIGH
    targets = [own]
    if in_column_halo:
        targets.append(own ^ 1)
    if in_row_halo:
        targets.append(own ^ 2)
    if in_column_halo and in_row_halo:
        targets.append(own ^ 3)
    return targets


def distribute(hits):
    """Local hits of every partition in arrival order, and the masked count."""
    streams = [[] for _ in QUADRANT_NAMES]
    masked = 0
    for hit in hits:
        if not hit.present:
            continue
        if hit.masked:
            masked += 1
            continue
        for quadrant in quadrants_of(hit.x, hit.y):
            streams[quadrant].append(to_local(quadrant, hit.x, hit.y))
    return streams, masked


def event_words(hits):
    """Input words of one event as (hit_data, hit_sop, hit_eop), slot 0 first."""
    slots = [hit.pack() for hit in hits]
    if len(slots) % 2:
        slots.append(0)
    if not slots:
        slots = [0, 0]
    words = []
    for index in range(0, len(slots), 2):
        words.append((slots[index] | slots[index + 1] << 16, index == 0, index == len(slots) - 2))
    return words


# hit store

def cell_of(u, v):
    return (v // CELL_SIZE) * CELL_COLS + u // CELL_SIZE


def store_hits(local_hits):
    """Cells of one event buffer, four hits each at most, and the dropped count."""
    cells = [[] for _ in range(CELLS)]
    dropped = 0
    for u, v in local_hits:
        cell = cells[cell_of(u, v)]
        if len(cell) < CELL_HITS:
            cell.append((u, v))
        else:
            dropped += 1
    return cells, dropped


# triplet generator

def forward_cell(cells, anchor, name):
    column_step, row_step = FORWARD_CELLS[name]
    column = anchor % CELL_COLS + column_step
    row = anchor // CELL_COLS + row_step
    if 0 <= column < CELL_COLS and 0 <= row < CELL_COLS:
        return cells[row * CELL_COLS + column]
    return []


def anchor_triplets(cells, anchor):
    """Every triplet whose first cell in raster order is the anchor."""
    own = cells[anchor]
    yield from combinations(own, 3)

    for name in FORWARD_CELLS:
        other = forward_cell(cells, anchor, name)
        for pair in combinations(own, 2):
            for hit in other:
                yield pair + (hit,)
        for hit in own:
            for pair in combinations(other, 2):
                yield (hit,) + pair

    for first, second in CELL_TRIPLES:
        first_hits = forward_cell(cells, anchor, first)
        second_hits = forward_cell(cells, anchor, second)
        for hit0 in own:
            for hit1 in first_hits:
                for hit2 in second_hits:
                    yield hit0, hit1, hit2


def triplets(cells):
    for anchor in range(CELLS):
        yield from anchor_triplets(cells, anchor)


# circle solver

def circumcircle(hit0, hit1, hit2):
    """Center and radius in local pixels, or None for collinear hits."""
    ax, ay = hit1[0] - hit0[0], hit1[1] - hit0[1]
    bx, by = hit2[0] - hit0[0], hit2[1] - hit0[1]
    determinant = 2 * (ax * by - ay * bx)
    if determinant == 0:
        return None
    a_square = ax * ax + ay * ay
    b_square = bx * bx + by * by
    offset_u = (by * a_square - ay * b_square) / determinant
    offset_v = (ax * b_square - bx * a_square) / determinant
    return hit0[0] + offset_u, hit0[1] + offset_v, math.hypot(offset_u, offset_v)


def solve(hit0, hit1, hit2):
    """Vote bins of one triplet, or None when it is dropped.

    The bins come from integer arithmetic on the relative coordinates, so a
    center or radius exactly on a bin edge goes to the upper bin.
    """
    ax, ay = hit1[0] - hit0[0], hit1[1] - hit0[1]
    bx, by = hit2[0] - hit0[0], hit2[1] - hit0[1]
    determinant = 2 * (ax * by - ay * bx)
    if determinant == 0:
        return None
    a_square = ax * ax + ay * ay
    b_square = bx * bx + by * by
    numerator_u = by * a_square - ay * b_square
    numerator_v = ax * b_square - bx * a_square
    if determinant < 0:
        determinant, numerator_u, numerator_v = -determinant, -numerator_u, -numerator_v

    # floor((u0 + n/D - 7.5) / 4) without rounding
    center_x_bin = (2 * hit0[0] * determinant + 2 * numerator_u - 15 * determinant) // (8 * determinant)
    center_y_bin = (2 * hit0[1] * determinant + 2 * numerator_v - 15 * determinant) // (8 * determinant)
    if not (0 <= center_x_bin < CENTER_BINS and 0 <= center_y_bin < CENTER_BINS):
        return None

    # radius bin k for 4 + 2k <= r < 6 + 2k, with r^2 = s / D^2
    radius_square = numerator_u * numerator_u + numerator_v * numerator_v
    whole_radius = math.isqrt(radius_square // (determinant * determinant))
    radius_bin = (whole_radius - RADIUS_MIN) // RADIUS_BIN_WIDTH
    if not 0 <= radius_bin < RADIUS_BINS:
        return None
    return Vote(center_x_bin, center_y_bin, radius_bin)


# vote accumulator

def count_votes(votes):
    """Saturating vote counts indexed [cy, cx, k]."""
    counts = np.zeros((CENTER_BINS, CENTER_BINS, RADIUS_BINS), dtype=np.int32)
    for vote in votes:
        index = (vote.center_y_bin, vote.center_x_bin, vote.radius_bin)
        if counts[index] < COUNT_MAX:
            counts[index] += 1
    return counts


def accumulate(cells):
    """Vote counts of one event buffer, with the triplet and vote totals."""
    all_triplets = list(triplets(cells))
    votes = [vote for vote in (solve(*triplet) for triplet in all_triplets) if vote is not None]
    return count_votes(votes), len(all_triplets), len(votes)


# cluster

def round_half_up(value):
    return math.floor(value + 0.5)


def best_radius(counts):
    """Best radius bin and its count per center, the smaller bin on a tie."""
    return counts.argmax(axis=2), counts.max(axis=2)


def is_local_maximum(best_counts, center_x_bin, center_y_bin):
    """Strictly above the earlier neighbours in scan order, at least the later ones."""
    count = best_counts[center_y_bin, center_x_bin]
    for row_step in (-1, 0, 1):
        for column_step in (-1, 0, 1):
            if row_step == 0 and column_step == 0:
                continue
            row = center_y_bin + row_step
            column = center_x_bin + column_step
            if not (0 <= row < CENTER_BINS and 0 <= column < CENTER_BINS):
                continue
            other = best_counts[row, column]
            earlier = row_step < 0 or (row_step == 0 and column_step < 0)
            if earlier and other >= count:
                return False
            if not earlier and other > count:
                return False
    return True


def center_threshold(threshold, center_x_bin, center_y_bin):
    # a ring split across one center line leaves about half its votes on each
    # side, and one at the crossing of both lines about a quarter in each corner
    if center_x_bin == 0 and center_y_bin == 0:
        return (threshold + 3) // 4
    if center_x_bin == 0 or center_y_bin == 0:
        return (threshold + 1) // 2
    return threshold


def refine(counts, best_bins, best_counts, center_x_bin, center_y_bin):
    """Centroid of the 3 x 3 window and weighted radius, rounded half up to whole local pixels.

    The centroid 9.5 + 4 cx + 4 M / W rounds to 10 + 4 cx + floor(4 M / W), with W
    the window weight and M the difference of the outer columns (rows). The radius
    mean 5 + 2k + 2 (above - below) / S rounds the same way.
    """
    weight = 0
    moment_u = 0
    moment_v = 0
    for row_step in (-1, 0, 1):
        for column_step in (-1, 0, 1):
            row = center_y_bin + row_step
            column = center_x_bin + column_step
            if 0 <= row < CENTER_BINS and 0 <= column < CENTER_BINS:
                count = int(best_counts[row, column])
                weight += count
                moment_u += column_step * count
                moment_v += row_step * count
    center_u = 10 + CENTER_BIN_WIDTH * center_x_bin + (4 * moment_u) // weight
    center_v = 10 + CENTER_BIN_WIDTH * center_y_bin + (4 * moment_v) // weight

    radius_bin = int(best_bins[center_y_bin, center_x_bin])
    best = int(counts[center_y_bin, center_x_bin, radius_bin])
    below = int(counts[center_y_bin, center_x_bin, radius_bin - 1]) if radius_bin > 0 else 0
    above = int(counts[center_y_bin, center_x_bin, radius_bin + 1]) if radius_bin < RADIUS_BINS - 1 else 0
    total = below + best + above
    radius = 5 + RADIUS_BIN_WIDTH * radius_bin + (4 * (above - below) + total) // (2 * total)
    return center_u, center_v, radius


def find_candidates(counts, threshold):
    """Up to eight refined candidates, strongest vote count first.

    A center without votes is never a candidate, whatever the threshold.
    """
    best_bins, best_counts = best_radius(counts)
    maxima = []
    for center_y_bin in range(CENTER_BINS):
        for center_x_bin in range(CENTER_BINS):
            count = int(best_counts[center_y_bin, center_x_bin])
            if count == 0:
                continue
            if count < center_threshold(threshold, center_x_bin, center_y_bin):
                continue
            if is_local_maximum(best_counts, center_x_bin, center_y_bin):
                maxima.append((center_x_bin, center_y_bin, count))

    # stable sort keeps scan order among equal counts
    maxima.sort(key=lambda entry: -entry[2])
    candidates = []
    for center_x_bin, center_y_bin, count in maxima[:MAX_CANDIDATES]:
        center_u, center_v, radius = refine(counts, best_bins, best_counts, center_x_bin, center_y_bin)
        candidates.append(Candidate(center_u, center_v, radius, center_x_bin, center_y_bin,
                                    int(best_bins[center_y_bin, center_x_bin]), count))
    return candidates


# recount

def recount(hits, center_u, center_v, radius):
    inner = (radius - 1) ** 2
    outer = (radius + 1) ** 2
    total = 0
    for u, v in hits:
        distance_square = (u - center_u) ** 2 + (v - center_v) ** 2
        if inner <= distance_square <= outer:
            total += 1
    return min(total, COUNT_MAX)


def fit_count(hits, center_u, center_v, radius):
    if not FIT_RADIUS_LOW <= radius <= FIT_RADIUS_HIGH:
        return 0
    return recount(hits, center_u, center_v, radius)


def fit(hits, center_u, center_v, radius):
    """Hill climb of the recount from the refined center and radius.

    Each walk over the hits counts the 27 rings one pixel or less away in u, v
    and radius, and moves to the one with the highest count. The current ring
    wins a tie, and otherwise the first in the order (du, dv, dr) from -1 to 1.
    The climb stops when the current ring wins or after FIT_WALKS walks.
    """
    count = fit_count(hits, center_u, center_v, radius)
    for _ in range(FIT_WALKS):
        best = (count, center_u, center_v, radius)
        for step_u in (-1, 0, 1):
            for step_v in (-1, 0, 1):
                for step_radius in (-1, 0, 1):
                    trial = fit_count(hits, center_u + step_u, center_v + step_v, radius + step_radius)
                    if trial > best[0]:
                        best = (trial, center_u + step_u, center_v + step_v, radius + step_radius)
        if best[1:] == (center_u, center_v, radius):
            break
        count, center_u, center_v, radius = best
    return center_u, center_v, radius, count


def run_partition(local_hits, threshold):
    cells, dropped = store_hits(local_hits)
    kept = [hit for cell in cells for hit in cell]
    counts, triplet_total, vote_total = accumulate(cells)
    candidates = []
    for candidate in find_candidates(counts, threshold):
        center_u, center_v, radius, count = fit(kept, candidate.center_u, candidate.center_v, candidate.radius)
        candidates.append(Candidate(center_u, center_v, radius,
                                    candidate.center_x_bin, candidate.center_y_bin,
                                    candidate.radius_bin, candidate.votes, count))
    candidates.sort(key=lambda candidate: -candidate.count)
    return PartitionResult(kept, dropped, triplet_total, vote_total, candidates)


# sorter

def plane_center_bins(quadrant, candidate):
    column = 16 + candidate.center_x_bin if is_east(quadrant) else 15 - candidate.center_x_bin
    row = 16 + candidate.center_y_bin if is_north(quadrant) else 15 - candidate.center_y_bin
    return column, row


def plane_center(quadrant, candidate):
    """The center in plane pixels. The fit can carry it up to four pixels past
    the plane's edge, and such a center is taken at the edge pixel."""
    x, y = to_plane(quadrant, candidate.center_u, candidate.center_v)
    return min(max(x, 0), PLANE_SIZE - 1), min(max(y, 0), PLANE_SIZE - 1)


def same_ring(quadrant_a, candidate_a, quadrant_b, candidate_b):
    """Radii within 2 pixels, and centers within 4 pixels in x and y, or from
    different partitions within one plane center bin, or two bins across a
    center line when either of them lies in a bin on that line."""
    if abs(candidate_a.radius - candidate_b.radius) > MERGE_RADIUS_PIXELS:
        return False
    x_a, y_a = plane_center(quadrant_a, candidate_a)
    x_b, y_b = plane_center(quadrant_b, candidate_b)
    if abs(x_a - x_b) <= MERGE_CENTER_PIXELS and abs(y_a - y_b) <= MERGE_CENTER_PIXELS:
        return True
    if quadrant_a == quadrant_b:
        return False
    column_a, row_a = plane_center_bins(quadrant_a, candidate_a)
    column_b, row_b = plane_center_bins(quadrant_b, candidate_b)
    line_x = candidate_a.center_x_bin == 0 or candidate_b.center_x_bin == 0
    line_y = candidate_a.center_y_bin == 0 or candidate_b.center_y_bin == 0
    column_reach = 2 if line_x and is_east(quadrant_a) != is_east(quadrant_b) else 1
    row_reach = 2 if line_y and is_north(quadrant_a) != is_north(quadrant_b) else 1
    return abs(column_a - column_b) <= column_reach and abs(row_a - row_b) <= row_reach


def square(quadrant, candidate):
    """Edges of the square around a ring in plane pixels, as (east, west, north, south)."""
    x, y = plane_center(quadrant, candidate)
    return x + candidate.radius, x - candidate.radius, y + candidate.radius, y - candidate.radius


def runs_inside(quadrant_a, candidate_a, quadrant_b, candidate_b):
    """A weak candidate b from a bin on a center line that runs along the inside of ring a.

    Such a record comes from triplets on an arc of ring a and passes only the
    halved threshold. Its count is at most two thirds of a's, its square lies
    inside a's square widened by 3 pixels, and one of its edges lies within 3
    pixels of a's. That holds exactly when the larger of the center offsets in
    x and y is within 3 pixels of the radius difference.
    """
    if candidate_b.center_x_bin != 0 and candidate_b.center_y_bin != 0:
        return False
    if 3 * candidate_b.count > 2 * candidate_a.count:
        return False
    east_a, west_a, north_a, south_a = square(quadrant_a, candidate_a)
    east_b, west_b, north_b, south_b = square(quadrant_b, candidate_b)
    band = INSIDE_BAND_PIXELS
    bounded = (east_b - east_a <= band and west_a - west_b <= band
               and north_b - north_a <= band and south_a - south_b <= band)
    touching = (east_a - east_b <= band or west_b - west_a <= band
                or north_a - north_b <= band or south_b - south_a <= band)
    return bounded and touching


def sort_rings(partition_candidates):
    """The kept rings, at most eight, and the more flag of the event.

    Candidates are taken in descending count, and one that is the same ring as
    a candidate already kept, or a weak record inside one, is dropped. On equal
    counts the model takes the lower partition index first, then the
    partition's own order, which the interface leaves free.

    The sorter stops at the eighth kept ring. The flag is set when a candidate
    is still untaken at that point, even one that would have merged.
    """
    entries = []
    for quadrant, candidates in enumerate(partition_candidates):
        for order, candidate in enumerate(candidates):
            entries.append((quadrant, order, candidate))
    entries.sort(key=lambda entry: (-entry[2].count, entry[0], entry[1]))

    kept = []
    for taken, (quadrant, order, candidate) in enumerate(entries, start=1):
        if not any(same_ring(kept_quadrant, kept_candidate, quadrant, candidate)
                   or runs_inside(kept_quadrant, kept_candidate, quadrant, candidate)
                   for kept_quadrant, kept_candidate in kept):
            kept.append((quadrant, candidate))
            if len(kept) == MAX_CANDIDATES:
                return kept, taken < len(entries)
    return kept, False


def merge(partition_candidates):
    """One entry per ring, the eight with the highest count."""
    return sort_rings(partition_candidates)[0]


def make_records(kept, more=False):
    if not kept:
        return [EMPTY_RECORD]
    records = []
    for index, (quadrant, candidate) in enumerate(kept):
        x, y = plane_center(quadrant, candidate)
        last = index == len(kept) - 1
        records.append(Record(x, y, candidate.radius, candidate.count, last=last, more=last and more))
    return records


# whole core

def process_event(hits, threshold=THRESHOLD_RESET):
    present = [hit for hit in hits if hit.present]
    streams, masked = distribute(present)
    partitions = [run_partition(stream, threshold) for stream in streams]
    kept, more = sort_rings([partition.candidates for partition in partitions])
    return EventResult(make_records(kept, more), partitions, len(present), masked)


def process_events(events, threshold=THRESHOLD_RESET):
    return [process_event(hits, threshold).records for hits in events]


# event generation

def ring_hits(center_x, center_y, radius, hit_count, rng, jitter=0.0):
    """Hits on a ring at whole pixels, one per pixel, inside the plane."""
    phase = rng.uniform(0.0, 2.0 * math.pi)
    pixels = []
    for index in range(hit_count):
        angle = phase + 2.0 * math.pi * index / hit_count
        distance = radius + rng.uniform(-jitter, jitter)
        x = round_half_up(center_x + distance * math.cos(angle))
        y = round_half_up(center_y + distance * math.sin(angle))
        if 0 <= x < PLANE_SIZE and 0 <= y < PLANE_SIZE and (x, y) not in pixels:
            pixels.append((x, y))
    return [Hit(x, y) for x, y in pixels]


def noise_hits(hit_count, rng):
    return [Hit(rng.randrange(PLANE_SIZE), rng.randrange(PLANE_SIZE)) for _ in range(hit_count)]


def parse_ring(text):
    fields = text.split(",")
    if len(fields) != 4:
        raise argparse.ArgumentTypeError("a ring is X,Y,RADIUS,HITS")
    x, y, radius = (float(value) for value in fields[:3])
    return x, y, radius, int(fields[3])


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate a ring event and print the ring records.")
    parser.add_argument("--ring", type=parse_ring, action="append", default=[],
                        help="ring center, radius and hit count in plane pixels, as X,Y,RADIUS,HITS")
    parser.add_argument("--noise", type=int, default=0, help="random hits added to the event")
    parser.add_argument("--jitter", type=float, default=0.0, help="radial spread of ring hits in pixels")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threshold", type=int, default=THRESHOLD_RESET)
    parser.add_argument("--shuffle", action="store_true", help="send the hits in random order")
    parser.add_argument("--words", action="store_true", help="also print the input words")
    arguments = parser.parse_args(argv)

    rng = random.Random(arguments.seed)
    rings = arguments.ring or [(100.0, 90.0, 14.0, 40)]
    hits = []
    for center_x, center_y, radius, hit_count in rings:
        hits += ring_hits(center_x, center_y, radius, hit_count, rng, arguments.jitter)
    hits += noise_hits(arguments.noise, rng)
    if arguments.shuffle:
        rng.shuffle(hits)

    if arguments.words:
        for data, sop, eop in event_words(hits):
            print(f"word {data:08x} sop {int(sop)} eop {int(eop)}")

    result = process_event(hits, arguments.threshold)
    triplet_total = sum(partition.triplets for partition in result.partitions)
    print(f"hits {result.hits_present} masked {result.hits_masked} dropped {result.hits_dropped} "
          f"triplets {triplet_total}")
    for record in result.records:
        print(f"record {record.pack():08x} x {record.x} y {record.y} radius {record.radius} "
              f"count {record.count} empty {int(record.empty)} last {int(record.last)} more {int(record.more)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
