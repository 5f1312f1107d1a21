#!/usr/bin/env python3
"""Write the reference model's records for the top group's directed events."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import rrf_model as model  # noqa: E402
from gen_model_events import robust_records  # noqa: E402

OUTPUT = ROOT / "tb" / "directed_top_records.svh"
THRESHOLD_DEFAULT = model.THRESHOLD_RESET
OFFSETS = [(1, 1), (5, 2), (2, 5), (6, 6)]


# patterns in local pixels, in the order of directed_top.svh, with their thresholds
def full_windows():
    return [(8 * column + dx, 8 * row + dy) for row in range(3, 5) for column in range(3, 6) for dx, dy in OFFSETS]


def windows_of_eighteen():
    hits = []
    for column in range(3, 7):
        for row in range(3, 5):
            for h, (dx, dy) in enumerate(OFFSETS):
                if row == 4 and column != 4 and h == (1 if column == 6 else 3):
                    continue
                hits.append((8 * column + dx, 8 * row + dy))
    return hits


def one_triplet_windows():
    hits = []
    for row, column in [(2, 3), (2, 6), (5, 3)]:
        hits += [(8 * column + 3, 8 * row + 2), (8 * column - 3, 8 * row + 12), (8 * column + 4, 8 * row + 14)]
    return hits


SHIFT = [(54, 44), (44, 54), (51, 51)]

# One ring of radius 8 across the vertical center line, its center 5.5 pixels
# inside the partition it is sent to. That partition finds it in center bin 1,
# the neighbour across the line only as a weak radius 6 ring 7 pixels away in
# its bin on the line, and the sorter joins the two by their plane bins. Three
# stronger rings in the south of the same partition come first, so that the
# weak half meets the ring as the fourth kept one.
RING_ACROSS_LINE = [
    (17, 51), (18, 52), (19, 52), (20, 54), (20, 55), (21, 56), (21, 58), (21, 59), (20, 60), (19, 62),
    (18, 63), (17, 64), (16, 64), (14, 64), (13, 65), (12, 64), (10, 64), (9, 64), (8, 62), (7, 62),
    (6, 60), (5, 59), (6, 58), (5, 56), (6, 55), (6, 54), (7, 52), (8, 52), (9, 51), (10, 50),
    (12, 49), (13, 50), (14, 50), (16, 50),
]

RINGS_BEFORE_LINE = [
    (48, 14), (48, 15), (48, 17), (48, 19), (47, 20), (46, 21), (45, 23), (44, 24), (43, 25), (42, 25),
    (40, 26), (39, 26), (37, 26), (35, 26), (34, 25), (33, 24), (31, 23), (30, 22), (29, 21), (29, 20),
    (28, 18), (28, 17), (28, 15), (28, 13), (29, 12), (30, 11), (31, 9), (32, 8), (33, 7), (34, 7),
    (36, 6), (37, 6), (39, 6), (41, 6), (42, 7), (43, 8), (45, 9), (46, 10), (47, 11), (47, 12),
    (50, 23), (49, 22), (48, 21), (48, 20), (47, 18), (47, 17), (47, 16), (47, 14), (48, 13), (48, 12),
    (49, 10), (50, 9), (51, 8), (52, 8), (54, 7), (55, 7), (56, 7), (58, 7), (59, 8), (60, 8),
    (62, 9), (63, 10), (64, 11), (64, 12), (65, 14), (65, 15), (65, 16), (65, 18), (64, 19), (64, 20),
    (63, 22), (62, 23), (61, 24), (60, 24), (58, 25), (57, 25), (56, 25), (54, 25), (53, 24), (52, 24),
    (54, 42), (55, 44), (55, 45), (55, 47), (55, 49), (54, 50), (53, 51), (52, 53), (51, 54), (50, 55),
    (49, 55), (47, 56), (46, 56), (44, 56), (42, 56), (41, 55), (40, 54), (38, 53), (37, 52), (36, 51),
    (36, 50), (35, 48), (35, 47), (35, 45), (35, 43), (36, 42), (37, 41), (38, 39), (39, 38), (40, 37),
    (41, 37), (43, 36), (44, 36), (46, 36), (48, 36), (49, 37), (50, 38), (52, 39), (53, 40), (54, 41),
]

# Events around a BIST flush: eight rings that wait at the held output, two
# rings behind them that the flush drops, and two other rings after the run.
FLUSH_AHEAD = [
    (36, 26), (36, 28), (36, 29), (35, 31), (35, 33), (33, 34), (32, 35), (30, 36), (28, 36), (27, 36),
    (25, 35), (23, 35), (22, 33), (21, 32), (20, 30), (20, 28), (20, 27), (21, 25), (21, 23), (23, 22),
    (24, 21), (26, 20), (28, 20), (29, 20), (31, 21), (33, 21), (34, 23), (35, 24), (59, 29), (58, 31),
    (58, 32), (56, 33), (55, 34), (53, 35), (52, 35), (50, 35), (49, 34), (47, 33), (46, 32), (45, 30),
    (45, 29), (45, 27), (46, 25), (46, 24), (48, 23), (49, 22), (51, 21), (52, 21), (54, 21), (55, 22),
    (57, 23), (58, 24), (59, 26), (59, 27), (41, 47), (42, 48), (43, 50), (43, 52), (43, 54), (42, 56),
    (41, 57), (40, 59), (39, 60), (37, 61), (35, 61), (33, 61), (31, 61), (30, 60), (28, 59), (27, 57),
    (26, 56), (25, 54), (25, 52), (25, 50), (26, 48), (27, 47), (28, 45), (29, 44), (31, 43), (33, 43),
    (35, 43), (37, 43), (38, 44), (40, 45),
]

FLUSH_DROPPED = [
    (26, 22), (28, 21), (30, 21), (32, 21), (33, 22), (35, 23), (36, 24), (38, 25), (38, 27), (39, 29),
    (39, 31), (39, 32), (38, 34), (37, 36), (36, 37), (34, 38), (32, 39), (30, 39), (28, 39), (27, 38),
    (25, 37), (24, 36), (22, 35), (22, 33), (21, 31), (21, 29), (21, 28), (22, 26), (23, 24), (24, 23),
    (52, 42), (53, 43), (54, 44), (55, 46), (55, 47), (55, 49), (54, 51), (54, 52), (52, 53), (51, 54),
    (49, 55), (48, 55), (46, 55), (44, 54), (43, 53), (42, 52), (41, 50), (41, 49), (41, 47), (42, 45),
    (42, 44), (44, 43), (45, 42), (47, 41), (48, 41), (50, 41),
]

FLUSH_AFTER = [
    (33, 54), (32, 55), (30, 56), (28, 56), (27, 56), (25, 55), (23, 55), (22, 53), (21, 52), (20, 50),
    (20, 48), (20, 47), (21, 45), (21, 43), (23, 42), (24, 41), (26, 40), (28, 40), (29, 40), (31, 41),
    (33, 41), (34, 43), (35, 44), (36, 46), (36, 48), (36, 49), (35, 51), (35, 53), (44, 26), (44, 25),
    (45, 23), (46, 22), (47, 21), (48, 20), (50, 20), (51, 20), (53, 21), (54, 22), (55, 23), (56, 24),
    (56, 26), (56, 27), (55, 29), (54, 30), (53, 31), (52, 32), (50, 32), (49, 32), (47, 31), (46, 30),
    (45, 29), (44, 28),
]

# The part inside the plane of a ring of radius 22.4 around (43.0, 128.2),
# in the local pixels of the north-west partition, in which the fit carries
# the center past the north edge. Its transpose, taken in the south-east
# partition's local pixels, puts the center past the east edge. Mirrored into
# the four partitions the two patterns reach every edge twice.
EDGE_RING_PLANE = [
    (21, 126), (21, 125), (21, 123), (22, 122), (22, 120), (23, 119), (23, 118), (24, 116), (25, 115), (26, 114),
    (27, 113), (28, 112), (29, 111), (30, 110), (32, 109), (33, 108), (34, 108), (36, 107), (37, 107), (39, 106),
    (40, 106), (42, 106), (43, 106), (45, 106), (46, 106), (48, 106), (49, 107), (51, 107), (52, 108), (53, 108),
    (55, 109), (56, 110), (57, 111), (58, 112), (59, 113), (60, 114), (61, 115), (62, 116), (63, 118), (64, 119),
    (64, 120), (65, 122), (65, 123), (65, 125), (65, 126),
]
RING_PAST_NORTH = [(71 - x, y - 56) for x, y in EDGE_RING_PLANE]
RING_PAST_EAST = [(v, u) for u, v in RING_PAST_NORTH]

PATTERNS = [
    ("full windows", full_windows(), 1),
    ("windows of 18 hits", windows_of_eighteen(), 1),
    ("two hits and one in the SW cell", list(zip([33, 36, 28], [58, 61, 66])), THRESHOLD_DEFAULT),
    ("one hit each in an anchor, its SW and S cells", list(zip([34, 29, 35], [59, 67, 68])), THRESHOLD_DEFAULT),
    ("two hits and a full SE cell", list(zip([50, 53, 57, 61, 58, 62], [34, 37, 41, 42, 45, 46])), THRESHOLD_DEFAULT),
    ("three one-triplet windows", one_triplet_windows(), THRESHOLD_DEFAULT),
    ("one triplet at threshold 1", SHIFT, 1),
    ("one triplet", SHIFT, THRESHOLD_DEFAULT),
    ("a center just below a row edge", [(28, 28), (32, 33), (39, 25)], 1),
    ("one hit in an anchor and one in its S cell", [(50, 34), (51, 42)], THRESHOLD_DEFAULT),
    ("a ring across the vertical center line", RINGS_BEFORE_LINE + RING_ACROSS_LINE, THRESHOLD_DEFAULT),
    ("eight rings ahead of a BIST flush", FLUSH_AHEAD, THRESHOLD_DEFAULT),
    ("two rings dropped by the flush", FLUSH_DROPPED, THRESHOLD_DEFAULT),
    ("two rings after the flush", FLUSH_AFTER, THRESHOLD_DEFAULT),
    ("a ring fitted past the north edge", RING_PAST_NORTH, THRESHOLD_DEFAULT),
    ("a ring fitted past the east edge", RING_PAST_EAST, THRESHOLD_DEFAULT),
]

# patterns whose hits the bench takes from the generated file
WRITTEN_HITS = {"a ring across the vertical center line", "eight rings ahead of a BIST flush",
                "two rings dropped by the flush", "two rings after the flush",
                "a ring fitted past the north edge", "a ring fitted past the east edge"}

# The solver's fixed point may round a center just below a bin edge up, so the
# generator takes the model's exact records only for events whose triplets the
# design was seen to put in the model's bins.
MEASURED = {"a center just below a row edge"}


def plane(quadrant, u, v):
    x = u + 56 if quadrant & 1 else 71 - u
    y = v + 56 if quadrant & 2 else 71 - v
    return model.Hit(x, y)


# an assignment of an int queue, twenty values a line
def sv_list(name, values):
    rows = [", ".join(str(value) for value in values[start:start + 20]) for start in range(0, len(values), 20)]
    lines = [f"      {name} = '{{" + rows[0]]
    lines += [" " * 11 + row for row in rows[1:]]
    lines = [line + "," for line in lines[:-1]] + [lines[-1] + "};"]
    return lines


def main():
    lines = [f"// Generated by tb/{pathlib.Path(__file__).name} from the reference model; do not edit.",
             "function automatic void top_model_records(input int pattern, input int quadrant,",
             "                                          output logic [31:0] records[$]);",
             "  case (pattern * 4 + quadrant)"]
    for index, (name, local, threshold) in enumerate(PATTERNS):
        for quadrant in range(4):
            hits = [plane(quadrant, u, v) for u, v in local]
            if name in MEASURED:
                records = model.process_event(hits, threshold).records
            else:
                records = robust_records(hits, threshold)
            if records is None:
                sys.exit(f"the records of '{name}' in partition {quadrant} depend on the solver's rounding")
            words = ", ".join(f"32'h{record.pack():08x}" for record in records)
            lines.append(f"    {index * 4 + quadrant}: records = '{{{words}}};")
    lines += ["    default: records = {};", "  endcase", "endfunction", "",
              "function automatic void top_pattern_hits(input int pattern, output int u[$], output int v[$]);",
              "  case (pattern)"]
    for index, (name, local, _) in enumerate(PATTERNS):
        if name in WRITTEN_HITS:
            lines.append(f"    {index}: begin")
            lines += sv_list("u", [u for u, _ in local])
            lines += sv_list("v", [v for _, v in local])
            lines.append("    end")
    lines += ["    default: begin", "      u = {};", "      v = {};", "    end", "  endcase", "endfunction", ""]
    lines.insert(1, "// " + ", ".join(f"{index}: {name}" for index, (name, _, _) in enumerate(PATTERNS)))
    OUTPUT.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
