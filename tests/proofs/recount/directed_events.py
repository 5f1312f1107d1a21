#!/usr/bin/env python3
"""Write the directed events of the recount into tb/directed_recount.svh.

Each event is a fixed list of hits in plane pixels, found once with the
reference model, and the block between the two marker lines of the include
file is written again from the records that the model gives for it. An event
is refused when a fixed-point solver could change its records, as in the
generator of the model run. An event can also be written reflected into the
other quadrants, which gives each partition the same local hits in turn.
"""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import rrf_model as model  # noqa: E402
from gen_model_events import robust_records  # noqa: E402

INCLUDE = ROOT / "tb" / "directed_recount.svh"
BEGIN = "  // begin of the events written by tests/proofs/recount/directed_events.py"
END = "  // end of the written events"

# name, comment, threshold, reflections sent (0 as given, 1 in x, 2 in y, 3 both), hits
EVENTS = [
    # A ring in the north-east partition whose last move is one pixel west,
    # onto a ring of 37 hits, so ring counter 4 passes 32 before the walk ends.
    ("WEST_STEP", "the fit moves west onto a ring of 37 hits", 8, [0, 1, 2, 3], [
        (109, 94), (108, 95), (107, 96), (106, 97), (105, 97), (103, 97), (102, 97), (101, 97),
        (99, 97), (98, 96), (97, 96), (96, 95), (95, 94), (94, 93), (93, 92), (93, 91),
        (92, 90), (92, 88), (92, 87), (92, 86), (92, 84), (92, 83), (93, 82), (94, 81),
        (95, 80), (96, 79), (97, 78), (98, 77), (99, 77), (101, 77), (102, 77), (103, 77),
        (105, 77), (106, 78), (107, 78), (108, 79), (109, 80), (110, 81), (111, 82), (112, 83),
        (112, 84), (112, 86), (112, 87), (112, 88), (112, 90), (111, 91), (111, 92), (110, 93),
        (96, 122), (113, 79), (92, 103), (80, 67), (110, 121), (76, 119), (83, 99), (78, 111),
        (96, 91), (106, 82), (92, 64), (93, 125),
    ]),

    # Eight candidates in the north-east partition. The fifth from the
    # cluster recounts 19 hits, the sixth 9 and the last 35.
    ("FIFTH_COUNT", "eight candidates, the fifth recounts 19 hits", 8, [0], [
        (77, 111), (79, 109), (81, 108), (83, 108), (85, 108), (87, 109), (89, 110), (91, 112),
        (91, 115), (91, 117), (90, 119), (89, 121), (87, 122), (85, 123), (83, 124), (81, 123),
        (79, 122), (77, 121), (76, 119), (75, 117), (75, 115), (76, 112), (95, 69), (97, 68),
        (100, 68), (102, 69), (104, 71), (106, 73), (107, 75), (106, 78), (106, 80), (105, 82),
        (102, 84), (100, 84), (97, 85), (95, 84), (93, 82), (91, 80), (91, 78), (91, 75),
        (91, 73), (93, 71), (76, 109), (75, 111), (74, 112), (73, 113), (71, 114), (69, 114),
        (67, 114), (65, 114), (63, 113), (62, 112), (61, 110), (60, 108), (60, 106), (60, 104),
        (61, 103), (62, 101), (63, 100), (65, 98), (67, 98), (69, 98), (71, 98), (73, 99),
        (74, 100), (75, 102), (76, 103), (77, 105), (77, 107), (109, 83), (111, 81), (114, 80),
        (116, 80), (119, 81), (121, 83), (123, 85), (124, 87), (124, 90), (123, 93), (121, 95),
        (119, 96), (116, 97), (113, 97), (111, 95), (109, 94), (107, 91), (107, 88), (107, 86),
        (102, 92), (104, 94), (105, 95), (106, 97), (106, 99), (106, 101), (105, 103), (103, 104),
        (101, 105), (99, 105), (97, 105), (95, 104), (94, 102), (93, 100), (93, 98), (93, 96),
        (95, 94), (96, 93), (98, 92), (100, 92),
    ]),
    ("EIGHT_CANDIDATES", "eight candidates, the sixth recounts 9 hits and the last 35", 8, [0], [
        (77, 89), (77, 96), (78, 91), (78, 94), (78, 99), (78, 102), (79, 89), (80, 104),
        (81, 87), (81, 106), (83, 85), (83, 107), (84, 95), (84, 97), (84, 100), (85, 84),
        (85, 92), (85, 96), (85, 99), (85, 101), (85, 102), (85, 109), (86, 77), (86, 90),
        (86, 94), (86, 103), (86, 104), (86, 105), (87, 83), (87, 92), (88, 89), (88, 90),
        (88, 106), (88, 107), (88, 110), (89, 89), (89, 109), (90, 82), (90, 87), (90, 107),
        (90, 110), (91, 87), (91, 110), (92, 82), (92, 86), (92, 108), (92, 111), (93, 86),
        (93, 110), (94, 112), (95, 83), (95, 85), (95, 86), (95, 109), (96, 109), (97, 83),
        (97, 85), (97, 86), (97, 108), (97, 113), (98, 108), (99, 84), (99, 85), (99, 113),
        (100, 77), (100, 80), (100, 87), (100, 107), (101, 84), (101, 86), (101, 113), (102, 89),
        (102, 105), (102, 106), (103, 88), (103, 103), (103, 104), (103, 113), (104, 85), (104, 90),
        (104, 91), (104, 121), (105, 93), (105, 96), (105, 98), (105, 101), (105, 102), (105, 112),
        (106, 86), (106, 95), (106, 97), (106, 100), (107, 111), (108, 87), (109, 88), (109, 110),
        (111, 90), (111, 108), (112, 92), (112, 106), (113, 94), (113, 104), (114, 96), (114, 98),
        (114, 100), (114, 102), (120, 85), (124, 99),
    ]),

    ("SEVENTH_ODD_ROW", "seven candidates, the seventh starts its walk on an odd row", 8, [0, 3], [
        (74, 48), (88, 30), (90, 29), (90, 32), (91, 26), (91, 35), (92, 38), (93, 23),
        (94, 40), (95, 21), (96, 14), (96, 16), (96, 18), (96, 20), (96, 42), (97, 12),
        (97, 20), (97, 23), (98, 9), (98, 25), (99, 43), (100, 8), (100, 19), (100, 26),
        (101, 6), (101, 28), (102, 44), (103, 5), (103, 19), (103, 29), (104, 31), (105, 4),
        (105, 30), (105, 43), (106, 19), (107, 3), (107, 23), (107, 31), (108, 43), (109, 20),
        (110, 3), (110, 31), (110, 41), (111, 7), (111, 22), (112, 3), (112, 31), (112, 39),
        (113, 25), (114, 3), (114, 27), (114, 31), (114, 36), (115, 30), (115, 33), (116, 4),
        (116, 30), (118, 5), (118, 29), (120, 7), (120, 27), (122, 8), (122, 25), (122, 50),
        (123, 10), (123, 24), (123, 31), (124, 12), (124, 15), (124, 17), (124, 19), (124, 21),
    ]),

    # A ring of radius 10 at the outer corner of every quadrant, with a few
    # hits across the far halo. Those lie 64 to 66 pixels away in u or v, so
    # only the far test keeps them off the ring: the size that the ring test
    # squares has six bits, and without the test they would count.
    ("FAR_CORNERS", "hits 64 to 66 pixels off a corner ring", 8, [0], [
        (5, 15), (7, 15), (8, 15), (10, 14), (11, 13), (12, 12), (14, 12), (14, 10),
        (15, 9), (16, 7), (16, 6), (16, 4), (16, 3), (15, 1), (14, 0), (0, 12),
        (1, 13), (2, 14), (4, 15), (15, 71), (16, 70), (15, 69), (70, 14), (71, 15),
        (69, 13), (112, 9), (111, 7), (111, 6), (111, 4), (111, 3), (112, 1), (112, 0),
        (126, 13), (125, 14), (123, 15), (122, 15), (120, 15), (119, 15), (117, 14), (116, 14),
        (115, 13), (113, 12), (112, 10), (112, 71), (111, 70), (112, 69), (57, 14), (56, 15),
        (58, 13), (16, 122), (16, 124), (15, 125), (15, 127), (0, 114), (2, 113), (3, 112),
        (5, 112), (6, 112), (8, 112), (9, 113), (11, 114), (12, 114), (13, 115), (14, 117),
        (15, 118), (16, 119), (16, 121), (15, 56), (16, 57), (15, 58), (70, 113), (71, 112),
        (69, 114), (115, 114), (114, 115), (113, 116), (112, 118), (111, 119), (111, 121), (111, 122),
        (111, 124), (111, 125), (112, 127), (127, 114), (125, 113), (124, 113), (122, 112), (121, 112),
        (119, 112), (118, 113), (116, 113), (112, 56), (111, 57), (112, 58), (57, 113), (56, 112),
        (58, 114),
    ]),

    # Three hits at threshold 1 give one candidate whose walk ends before
    # its first hit reaches the ring counters.
    ("SHORT_WALK", "one triplet, a walk shorter than the hit pipeline", 1, [0], [
        (110, 100), (100, 110), (107, 107),
    ]),

    # Seven candidates in the north-west partition at threshold 1, and the
    # seventh recounts more hits than earlier ones.
    ("SEVENTH_RANK", "seven candidates, the seventh ranks ahead of earlier ones", 1, [0, 2], [
        (49, 74), (49, 78), (48, 82), (47, 85), (45, 88), (43, 91), (40, 93), (37, 94),
        (33, 95), (30, 97), (26, 96), (23, 95), (19, 93), (16, 91), (13, 89), (12, 86),
        (10, 82), (10, 79), (10, 75), (11, 71), (12, 68), (14, 65), (16, 62), (19, 60),
        (22, 58), (25, 57), (29, 57), (33, 57), (36, 58), (39, 60), (42, 62), (44, 65),
        (47, 67), (48, 71), (59, 78), (55, 83), (49, 85), (44, 82), (42, 76), (43, 70),
        (49, 67), (54, 68), (59, 72), (54, 61), (56, 62), (57, 64), (58, 66), (59, 68),
        (59, 69), (58, 71), (57, 73), (55, 74), (54, 75), (52, 75), (50, 75), (48, 74),
        (47, 72), (46, 70), (46, 68), (46, 66), (47, 65), (48, 63), (50, 62), (52, 62),
        (57, 106), (55, 108), (52, 110), (49, 109), (47, 107), (45, 105), (45, 101), (47, 99),
        (49, 97), (52, 96), (56, 97), (58, 100), (58, 103), (51, 64), (53, 63), (55, 62),
        (57, 63), (60, 64), (61, 67), (62, 69), (62, 71), (61, 73), (60, 75), (58, 77),
        (56, 78), (54, 77), (51, 77), (49, 76), (47, 70), (48, 67), (49, 65), (38, 123),
        (35, 126), (31, 127), (26, 126), (24, 122), (23, 118), (24, 114), (27, 111), (31, 111),
        (36, 111), (39, 115), (39, 119), (58, 124), (7, 114), (45, 123), (53, 113), (18, 107),
        (3, 109), (34, 103),
    ]),
    # In the north-west partition at threshold 1 a walk meets a row whose
    # inner radius counts more than the best so far and the outer one more
    # than the inner.
    ("OUTER_RADIUS", "the outer radius of a row beats the inner one", 1, [0], [
        (1, 96), (1, 99), (2, 93), (2, 101), (3, 91), (4, 104), (5, 89), (5, 106),
        (7, 87), (8, 107), (10, 86), (10, 108), (12, 86), (12, 96), (13, 92), (13, 100),
        (13, 108), (14, 88), (15, 86), (15, 103), (16, 85), (16, 108), (17, 106), (18, 87),
        (18, 105), (18, 107), (18, 109), (18, 110), (19, 82), (19, 104), (19, 111), (20, 88),
        (20, 103), (20, 105), (20, 113), (21, 101), (21, 109), (21, 114), (22, 90), (22, 100),
        (22, 103), (22, 115), (23, 80), (23, 93), (23, 100), (23, 101), (24, 95), (24, 98),
        (24, 115), (25, 99), (25, 110), (25, 116), (26, 99), (27, 79), (27, 116), (28, 99),
        (28, 115), (29, 100), (29, 110), (30, 115), (31, 80), (31, 101), (31, 114), (32, 102),
        (32, 113), (33, 103), (33, 110), (33, 112), (34, 104), (34, 106), (34, 109), (34, 110),
        (35, 81), (35, 107), (36, 108), (38, 83), (39, 105), (41, 86), (42, 90), (42, 102),
        (43, 94), (43, 98),
    ]),
    ("SEVENTH_AHEAD", "the seventh candidate ranks ahead of the sixth", 1, [0], [
        (14, 37), (14, 39), (14, 41), (14, 42), (15, 35), (15, 44), (16, 33), (16, 46),
        (17, 32), (18, 47), (19, 30), (19, 49), (20, 29), (21, 49), (22, 29), (23, 50),
        (24, 28), (25, 50), (26, 28), (27, 50), (28, 29), (29, 50), (30, 29), (30, 34),
        (30, 36), (30, 37), (30, 39), (30, 49), (31, 31), (31, 33), (31, 40), (31, 42),
        (32, 30), (32, 43), (32, 48), (33, 29), (33, 32), (33, 44), (33, 46), (34, 33),
        (34, 45), (35, 28), (35, 35), (35, 43), (35, 46), (36, 27), (36, 37), (36, 39),
        (36, 41), (37, 26), (37, 47), (38, 47), (39, 26), (40, 48), (41, 26), (41, 48),
        (42, 26), (43, 48), (44, 26), (45, 26), (45, 47), (46, 47), (47, 27), (47, 46),
        (48, 28), (49, 29), (49, 45), (50, 30), (50, 44), (51, 32), (51, 41), (51, 42),
        (52, 33), (52, 35), (52, 36), (52, 38), (52, 39),
    ]),
]


def reflected(points, reflection):
    return [(127 - x if reflection & 1 else x, 127 - y if reflection & 2 else y) for x, y in points]


def records_of(name, threshold, points):
    hits = [model.Hit(x, y) for x, y in points]
    records = robust_records(hits, threshold)
    if records is None:
        sys.exit(f"the records of the event {name} depend on the solver's rounding")
    return [record.pack() for record in records]


def sv_list(values, per_line, indent):
    lines = []
    for start in range(0, len(values), per_line):
        lines.append(indent + ", ".join(values[start:start + per_line]))
    return ",\n".join(lines)


def written_events():
    for name, comment, threshold, reflections, points in EVENTS:
        for reflection in reflections:
            label = name if reflection == 0 else f"{name}_{('X', 'Y', 'XY')[reflection - 1]}"
            yield label, comment, threshold, reflected(points, reflection)


def block():
    events = list(written_events())
    lines = [BEGIN, f"  localparam int RECOUNT_EVENTS = {len(events)};", "",
             "  function automatic void recount_event_data(input int index, output string name, output int threshold,",
             "                                             output int points[$], output logic [31:0] records[$]);",
             "    case (index)"]
    for index, (name, comment, threshold, points) in enumerate(events):
        records = records_of(name, threshold, points)
        coordinates = [str(value) for point in points for value in point]
        lines.append(f"      // {comment}")
        lines.append(f"      {index}: begin")
        lines.append(f"        name = \"{name}\";")
        lines.append(f"        threshold = {threshold};")
        lines.append("        points = '{")
        lines.append(sv_list(coordinates, 16, "          "))
        lines.append("        };")
        lines.append("        records = '{" + ", ".join(f"32'h{word:08x}" for word in records) + "};")
        lines.append("      end")
    lines += ["      default: begin", "        name = \"none\";", "        threshold = 0;", "        points.delete();",
              "        records.delete();", "      end", "    endcase", "  endfunction", END]
    return "\n".join(lines) + "\n"


def main():
    argparse.ArgumentParser(description=__doc__.splitlines()[0]).parse_args()
    text = INCLUDE.read_text()
    head, found, rest = text.partition(BEGIN + "\n")
    middle, found_end, tail = rest.partition(END + "\n")
    if not found or not found_end:
        sys.exit(f"{INCLUDE}: marker lines not found")
    INCLUDE.write_text(head + block() + tail)


if __name__ == "__main__":
    main()
