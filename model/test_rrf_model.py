"""Checks of the reference model against the specification and the plan review cases."""

import random
from itertools import combinations

import numpy as np
import pytest

import rrf_model as model

SEEDS = range(5)


def ring_event(center_x, center_y, radius, hit_count, seed):
    return model.ring_hits(center_x, center_y, radius, hit_count, random.Random(seed))


def ring_records(hits, threshold=model.THRESHOLD_RESET):
    return [record for record in model.process_event(hits, threshold).records if not record.empty]


def full_cells(seed):
    """Every cell of the local grid holding four distinct hits."""
    rng = random.Random(seed)
    cells = []
    for cell in range(model.CELLS):
        column, row = cell % model.CELL_COLS, cell // model.CELL_COLS
        pixels = rng.sample(range(64), model.CELL_HITS)
        cells.append([(column * 8 + pixel % 8, row * 8 + pixel // 8) for pixel in pixels])
    return cells


# distributor and hit store

@pytest.mark.parametrize("x, y, copies", [(10, 10, 1), (100, 30, 1), (60, 10, 2), (10, 70, 2),
                                          (60, 60, 4), (56, 71, 4), (71, 56, 4), (55, 72, 1)])
def test_halo_copies(x, y, copies):
    quadrants = model.quadrants_of(x, y)
    assert len(quadrants) == copies
    assert len(set(quadrants)) == copies
    for quadrant in quadrants:
        u, v = model.to_local(quadrant, x, y)
        assert 0 <= u <= 71 and 0 <= v <= 71
        assert model.to_plane(quadrant, u, v) == (x, y)


def test_own_area_and_center_line():
    # own pixels land in local cells 1 to 8, and the center line at u = 7.5
    for quadrant in range(4):
        own_x = range(64, 128) if model.is_east(quadrant) else range(0, 64)
        local_u = sorted(model.to_local(quadrant, x, 100)[0] for x in own_x)
        assert local_u[0] == 8 and local_u[-1] == 71


def test_fifth_hit_in_a_cell_dropped():
    hits = [model.Hit(96 + index, 100) for index in range(6)]
    result = model.process_event(hits)
    assert result.partitions[3].dropped == 2
    assert len(result.partitions[3].hits) == 4
    assert result.hits_dropped == 2


def test_masked_and_padding_slots():
    hits = [model.Hit(100, 100), model.Hit(101, 100, masked=True), model.Hit(0, 0, present=False)]
    result = model.process_event(hits)
    assert result.hits_present == 2
    assert result.hits_masked == 1
    assert sum(len(partition.hits) for partition in result.partitions) == 1


def test_event_words():
    hits = [model.Hit(1, 2), model.Hit(3, 4), model.Hit(5, 6)]
    words = model.event_words(hits)
    assert len(words) == 2
    assert words[0][1] and not words[0][2]
    assert words[1][2] and not words[1][1]
    assert model.Hit.unpack(words[1][0] & 0xFFFF) == hits[2]
    assert not model.Hit.unpack(words[1][0] >> 16).present


# triplet generator

def test_triplet_count_per_anchor_at_most_452():
    cells = full_cells(0)
    per_anchor = [sum(1 for _ in model.anchor_triplets(cells, anchor)) for anchor in range(model.CELLS)]
    assert max(per_anchor) == 452
    # an anchor with every forward cell present reaches the bound
    assert per_anchor[1 * model.CELL_COLS + 4] == 452


def test_every_triplet_exactly_once():
    rng = random.Random(3)
    cells = [[] for _ in range(model.CELLS)]
    for _ in range(60):
        u, v = rng.randrange(72), rng.randrange(72)
        cell = cells[model.cell_of(u, v)]
        if len(cell) < model.CELL_HITS and (u, v) not in cell:
            cell.append((u, v))
    hits = [hit for cell in cells for hit in cell]

    def fits(triplet):
        columns = [hit[0] // 8 for hit in triplet]
        rows = [hit[1] // 8 for hit in triplet]
        return max(columns) - min(columns) <= 1 and max(rows) - min(rows) <= 1

    expected = {frozenset(triplet) for triplet in combinations(hits, 3) if fits(triplet)}
    generated = [frozenset(triplet) for triplet in model.triplets(cells)]
    assert len(generated) == len(set(generated))
    assert set(generated) == expected


# circle solver

def test_solver_ranges():
    cells = full_cells(1)
    largest_delta = largest_determinant = largest_numerator = 0
    for hit0, hit1, hit2 in model.triplets(cells):
        ax, ay = hit1[0] - hit0[0], hit1[1] - hit0[1]
        bx, by = hit2[0] - hit0[0], hit2[1] - hit0[1]
        largest_delta = max(largest_delta, abs(ax), abs(ay), abs(bx), abs(by))
        largest_determinant = max(largest_determinant, abs(2 * (ax * by - ay * bx)))
        a_square, b_square = ax * ax + ay * ay, bx * bx + by * by
        largest_numerator = max(largest_numerator, abs(by * a_square - ay * b_square),
                                abs(ax * b_square - bx * a_square))
    assert largest_delta <= 15
    assert largest_determinant <= 900
    assert largest_numerator <= 13500


def test_solver_bins_agree_with_circumcircle():
    cells = full_cells(2)
    checked = 0
    for triplet in model.triplets(cells):
        circle = model.circumcircle(*triplet)
        vote = model.solve(*triplet)
        if circle is None:
            assert vote is None
            continue
        center_u, center_v, radius = circle
        position_u = (center_u - 7.5) / 4
        position_v = (center_v - 7.5) / 4
        position_r = (radius - 4) / 2
        # stay clear of edges, where float rounding may differ from the exact bins
        if min(abs(position - round(position)) for position in (position_u, position_v, position_r)) < 1e-6:
            continue
        inside = 0 <= position_u < 16 and 0 <= position_v < 16 and 0 <= position_r < 16
        if not inside:
            assert vote is None
            continue
        assert vote == model.Vote(int(position_u // 1), int(position_v // 1), int(position_r // 1))
        checked += 1
    assert checked > 1000


def test_solver_bin_edges_go_up():
    # center exactly on the edge between center bins 0 and 1
    assert model.circumcircle((14, 15), (9, 15), (14, 8))[:2] == (11.5, 11.5)
    assert model.solve((14, 15), (9, 15), (14, 8)) == model.Vote(1, 1, 0)
    # radius exactly on the edge between radius bins 0 and 1
    assert model.circumcircle((17, 11), (11, 17), (5, 11)) == (11.0, 11.0, 6.0)
    assert model.solve((17, 11), (11, 17), (5, 11)) == model.Vote(0, 0, 1)


def test_collinear_dropped():
    assert model.solve((10, 10), (12, 12), (14, 14)) is None


# vote accumulator

def test_votes_saturate():
    votes = [model.Vote(3, 4, 5)] * 300 + [model.Vote(3, 4, 6)]
    counts = model.count_votes(votes)
    assert counts[4, 3, 5] == 255
    assert counts[4, 3, 6] == 1


# cluster

def counts_with(entries):
    counts = np.zeros((16, 16, 16), dtype=np.int32)
    for (center_x_bin, center_y_bin, radius_bin), count in entries.items():
        counts[center_y_bin, center_x_bin, radius_bin] = count
    return counts


def test_best_radius_smaller_on_tie():
    counts = counts_with({(8, 8, 3): 20, (8, 8, 4): 20, (8, 8, 6): 5})
    candidates = model.find_candidates(counts, 8)
    assert len(candidates) == 1
    assert candidates[0].radius_bin == 3


def test_radius_edge_votes_give_one_candidate():
    counts = counts_with({(8, 8, 4): 30, (8, 8, 5): 28})
    candidates = model.find_candidates(counts, 8)
    assert len(candidates) == 1
    assert candidates[0].radius == 14


@pytest.mark.parametrize("plateau, first", [
    ({(5, 5): 20, (6, 5): 20, (5, 6): 20, (6, 6): 20}, (5, 5)),
    ({(2, 9): 255, (3, 9): 255, (4, 9): 255}, (2, 9)),
    ({(9, 3): 40, (9, 4): 40, (10, 4): 40, (8, 5): 40}, (9, 3)),
])
def test_plateau_gives_one_maximum(plateau, first):
    counts = counts_with({(cx, cy, 7): count for (cx, cy), count in plateau.items()})
    candidates = model.find_candidates(counts, 8)
    assert len(candidates) == 1
    assert (candidates[0].center_x_bin, candidates[0].center_y_bin) == first


def test_threshold_and_half_threshold():
    counts = counts_with({(0, 8, 5): 4, (8, 0, 5): 4, (8, 8, 5): 7, (12, 12, 5): 8})
    found = {(candidate.center_x_bin, candidate.center_y_bin) for candidate in model.find_candidates(counts, 8)}
    assert found == {(0, 8), (8, 0), (12, 12)}
    assert model.find_candidates(counts, 9) == []


def test_eight_strongest_kept():
    entries = {(2 + 3 * (index % 4), 2 + 4 * (index // 4), 5): 10 + index for index in range(12)}
    candidates = model.find_candidates(counts_with(entries), 8)
    assert [candidate.votes for candidate in candidates] == list(range(21, 13, -1))


def test_refinement_centroid():
    counts = counts_with({(6, 6, 5): 30, (7, 6, 5): 30, (6, 7, 5): 30, (7, 7, 5): 30})
    candidate = model.find_candidates(counts, 8)[0]
    # the four bins meet at u = v = 7.5 + 4 * 7 = 35.5, rounded up
    assert (candidate.center_u, candidate.center_v) == (36, 36)
    assert candidate.radius == 15


# recount

def test_recount_annulus_inclusive():
    # distances from (30, 30): 10, 8, 6, 9, 5, 16
    hits = [(40, 30), (38, 30), (30, 36), (30, 39), (33, 34), (46, 30)]
    assert model.recount(hits, 30, 30, 7) == 2
    assert model.recount(hits, 30, 30, 9) == 3
    assert model.recount(hits, 30, 30, 6) == 2


def test_recount_saturates():
    hits = [(40, 30)] * 300
    assert model.recount(hits, 30, 30, 10) == 255


# records and sorting

def test_record_format():
    record = model.Record(x=100, y=37, radius=14, count=200, last=True)
    word = record.pack()
    assert word == 100 | 37 << 7 | 14 << 14 | 200 << 20 | 1 << 31
    assert model.Record.unpack(word) == record
    assert model.EMPTY_RECORD.pack() == 0xA0000000
    assert model.DROPPED_RECORD.pack() == 0xC0000000


def test_event_without_hits():
    assert model.process_event([]).records == [model.EMPTY_RECORD]


def test_records_descending_and_last_on_final():
    hits = []
    rng = random.Random(4)
    for center_x in (16, 48, 80, 112):
        for center_y in (20, 60, 100):
            hits += model.ring_hits(center_x, center_y, 8, 28 + rng.randrange(12), rng)
    records = model.process_event(hits).records
    assert 1 <= len(records) <= 8
    counts = [record.count for record in records]
    assert counts == sorted(counts, reverse=True)
    assert [record.last for record in records] == [False] * (len(records) - 1) + [True]


def test_ring_inside_a_quadrant():
    for seed in SEEDS:
        records = ring_records(ring_event(100, 90, 12, 40, seed))
        assert len(records) == 1
        assert abs(records[0].x - 100) <= 2 and abs(records[0].y - 90) <= 2
        assert abs(records[0].radius - 12) <= 2


# A ring just past the north edge, whose fit carries the center to plane
# y 128 to 130. Mirrored and transposed, it reaches the other three edges.
EDGE_RING = [
    (21, 126), (21, 125), (21, 123), (22, 122), (22, 120), (23, 119), (23, 118), (24, 116), (25, 115), (26, 114),
    (27, 113), (28, 112), (29, 111), (30, 110), (32, 109), (33, 108), (34, 108), (36, 107), (37, 107), (39, 106),
    (40, 106), (42, 106), (43, 106), (45, 106), (46, 106), (48, 106), (49, 107), (51, 107), (52, 108), (53, 108),
    (55, 109), (56, 110), (57, 111), (58, 112), (59, 113), (60, 114), (61, 115), (62, 116), (63, 118), (64, 119),
    (64, 120), (65, 122), (65, 123), (65, 125), (65, 126),
]

EDGE_CASES = {
    "north": (lambda x, y: (x, y), (43, 127)),
    "south": (lambda x, y: (x, 127 - y), (43, 0)),
    "east": (lambda x, y: (y, x), (127, 43)),
    "west": (lambda x, y: (127 - y, x), (0, 43)),
}


@pytest.mark.parametrize("edge", EDGE_CASES)
def test_center_past_the_edge_stays_on_its_side(edge):
    place, center = EDGE_CASES[edge]
    hits = [model.Hit(*place(x, y)) for x, y in EDGE_RING]
    records = model.process_event(hits).records
    assert (records[0].x, records[0].y, records[0].radius, records[0].count) == (*center, 22, 35)
    for record in records:
        assert 0 <= record.x < model.PLANE_SIZE and 0 <= record.y < model.PLANE_SIZE


# plan review cases

CENTER_LINE_CASES = {
    "on the vertical line": (64, 96),
    "on the horizontal line": (96, 64),
    "at the plane center": (64, 64),
    "across the vertical line": (60, 96),
    "across the horizontal line": (96, 60),
    "beside the vertical line": (66, 96),
    "beside the horizontal line": (96, 66),
}


@pytest.mark.parametrize("name", CENTER_LINE_CASES)
def test_center_line_ring_reported_once(name):
    center_x, center_y = CENTER_LINE_CASES[name]
    for seed in SEEDS:
        records = ring_records(ring_event(center_x, center_y, 15, 40, seed))
        assert len(records) == 1
        assert abs(records[0].x - center_x) <= 2 and abs(records[0].y - center_y) <= 2
        assert abs(records[0].radius - 15) <= 2


def test_radius_on_bin_edge_reported_once():
    # radius 14 is the edge between bins 4 and 5, center in the middle of bin 6
    for seed in SEEDS:
        hits = ring_event(89.5, 89.5, 14, 40, seed)
        result = model.process_event(hits)
        votes = model.accumulate(model.store_hits(model.distribute(hits)[0][3])[0])[0]
        assert votes[6, 6, 4] > 0 and votes[6, 6, 5] > 0
        records = [record for record in result.records if not record.empty]
        assert len(records) == 1
        assert abs(records[0].radius - 14) <= 1


def test_bin_corner_and_bin_center_rings_in_true_order():
    # 40 hits around the corner of bins 5 and 6 in the north-east partition,
    # 20 hits around the middle of bin 5 in the south-west one
    for seed in SEEDS:
        rng = random.Random(seed)
        hits = model.ring_hits(87.5, 87.5, 12, 40, rng) + model.ring_hits(41.5, 41.5, 12, 20, rng)
        records = model.process_event(hits).records
        assert len(records) == 2
        assert records[0].x > 64 and records[1].x < 64
        assert records[0].count > records[1].count


def test_identical_one_triplet_events():
    # three hits of a radius-5 circle around plane (100, 100), in one 2 x 2 block of cells
    hits = [model.Hit(105, 100), model.Hit(100, 105), model.Hit(96, 97)]
    assert sum(partition.triplets for partition in model.process_event(hits).partitions) == 1
    for threshold in (1, 8):
        records = model.process_events([hits] * 10, threshold)
        assert all(event == records[0] for event in records)
    assert model.process_events([hits], 1)[0][0].radius == 5
    assert model.process_events([hits], 8)[0] == [model.EMPTY_RECORD]


def test_halo_limit_undercounts():
    # a ring reaching 14 pixels west of the vertical line is counted only up to x = 56
    hits = ring_event(70, 96, 20, 64, 0)
    records = ring_records(hits)
    assert len(records) >= 1
    reachable = sum(1 for hit in hits if hit.x >= 56)
    assert records[0].count <= reachable < len(hits)


# second reading cases

def planted_records(partition_counts, threshold):
    """Records from vote counts set per partition, in the order sw, se, nw, ne.

    Planted votes have no hits behind them, so each candidate's vote count
    stands in for its recount.
    """
    partition_candidates = []
    for counts in partition_counts:
        candidates = []
        for candidate in model.find_candidates(counts, threshold):
            candidates.append(model.Candidate(candidate.center_u, candidate.center_v, candidate.radius,
                                              candidate.center_x_bin, candidate.center_y_bin,
                                              candidate.radius_bin, candidate.votes, candidate.votes))
        partition_candidates.append(candidates)
    return model.make_records(model.merge(partition_candidates))


def test_radius_five_ring_in_one_center_bin():
    # local u = v = 28 in the north-east partition is plane (84, 84)
    offsets = [(5, 0), (-5, 0), (0, 5), (0, -5)]
    offsets += [(3 * sign_x, 4 * sign_y) for sign_x in (1, -1) for sign_y in (1, -1)]
    offsets += [(4 * sign_x, 3 * sign_y) for sign_x in (1, -1) for sign_y in (1, -1)]
    hits = [model.Hit(84 + offset_x, 84 + offset_y) for offset_x, offset_y in offsets]
    records = ring_records(hits)
    assert len(records) == 1
    assert abs(records[0].x - 84) <= 1 and abs(records[0].y - 84) <= 1
    assert records[0].count == 12


def test_votes_across_vertical_line_give_one_record():
    # plane center bins 14 to 18 hold 2, 14, 30, 40, 20 votes at one row and radius
    west = counts_with({(0, 8, 5): 14, (1, 8, 5): 2})
    east = counts_with({(0, 8, 5): 30, (1, 8, 5): 40, (2, 8, 5): 20})
    empty = counts_with({})
    records = planted_records([empty, empty, west, east], 20)
    assert len(records) == 1
    assert records[0].count == 40


def test_ring_at_plane_center_split_four_ways():
    # a ring about plane (63.5, 63.5) puts a quarter of its 36 votes in every corner bin
    corner = counts_with({(0, 0, 5): 9})
    records = planted_records([corner] * 4, 20)
    assert len(records) == 1
    assert not records[0].empty


def test_weak_record_inside_a_ring_dropped():
    # local (18, 42) r 15 and a line bin at (10, 38) r 7, 8 and 4 pixels off
    ring = counts_with({(2, 8, 5): 30, (0, 7, 1): 6})
    empty = counts_with({})
    records = planted_records([empty, empty, empty, ring], 8)
    assert len(records) == 1
    assert records[0].count == 30


@pytest.mark.parametrize("entries", [
    {(2, 8, 5): 30, (0, 7, 1): 21},
    {(2, 8, 7): 30, (0, 8, 1): 6},
    {(4, 8, 5): 30, (2, 7, 1): 8},
], ids=["more than two thirds of the count", "deep inside the ring", "off the center line"])
def test_ring_inside_a_ring_kept(entries):
    empty = counts_with({})
    records = planted_records([empty, empty, empty, counts_with(entries)], 8)
    assert len(records) == 2


# the more flag

def listed(center_u, center_v, radius, count, on_line=False):
    """A candidate of the north-east partition, its vote count standing in for its recount."""
    return model.Candidate(center_u, center_v, radius, 0 if on_line else 1, 1, 2, count, count)


# eight rings of the north-east partition, far enough apart that none merges
EIGHT_RINGS = [listed(18, 42, 15, 60), listed(50, 12, 8, 58), listed(12, 12, 8, 56), listed(30, 12, 8, 54),
               listed(60, 30, 8, 52), listed(60, 50, 8, 50), listed(45, 62, 8, 48), listed(25, 64, 8, 46)]


def sorted_records(candidates):
    return model.make_records(*model.sort_rings([[], [], [], sorted(candidates, key=lambda c: -c.count)]))


def more_flags(records):
    return [record.more for record in records]


def test_more_on_the_last_of_nine_rings():
    records = sorted_records(EIGHT_RINGS + [listed(40, 28, 6, 20)])
    assert len(records) == 8
    assert more_flags(records) == [False] * 7 + [True]
    assert records[-1].last and records[-1].pack() >> 28 & 1


def test_more_clear_with_exactly_eight_rings():
    records = sorted_records(EIGHT_RINGS)
    assert len(records) == 8
    assert not any(more_flags(records))


def test_more_clear_below_eight_rings():
    assert not any(more_flags(sorted_records(EIGHT_RINGS[:3] + [listed(19, 42, 15, 30)])))
    assert model.process_event([]).records[0].pack() == 0xA0000000


@pytest.mark.parametrize("count, more", [(55, False), (47, False), (45, True), (20, True)],
                         ids=["merged early", "merged just before the eighth", "left after the eighth",
                              "left far below"])
def test_more_with_a_merged_copy(count, more):
    # a copy of the first ring, one pixel off, merges wherever it is taken
    records = sorted_records(EIGHT_RINGS + [listed(19, 42, 15, count)])
    assert len(records) == 8
    assert more_flags(records) == [False] * 7 + [more]


@pytest.mark.parametrize("count, more", [(40, False), (30, True)],
                         ids=["taken before the eighth", "left after the eighth"])
def test_more_with_a_weak_record(count, more):
    # a line-bin record inside the first ring, as in the weak record case above
    base = [listed(ring.center_u, ring.center_v, ring.radius, ring.count + 30) for ring in EIGHT_RINGS[:7]]
    base.append(listed(25, 64, 8, 35))
    weak = listed(10, 38, 7, count, on_line=True)
    assert model.runs_inside(3, base[0], 3, weak)
    records = sorted_records(base + [weak])
    assert len(records) == 8
    assert more_flags(records) == [False] * 7 + [more]


def test_more_in_the_record_word():
    word = model.Record(x=1, y=2, radius=9, count=33, last=True, more=True).pack()
    assert word >> 28 & 0xF == 0x9
    assert model.Record.unpack(word).more
