#!/usr/bin/env python3
"""Write the directed events of the cluster finder into tb/directed_cluster.svh.

Each event is a fixed list of hits, drawn once from the reference model, and
the block between the two marker lines of the include file is written again
from the records that the model gives for it. An event whose records would
change if the fixed-point solver moved a triplet one bin up is refused, as in
the generator of the model run.
"""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import rrf_model as model  # noqa: E402
from gen_model_events import robust_records  # noqa: E402

INCLUDE = ROOT / "tb" / "directed_cluster.svh"
BEGIN = "  // begin of the events written by tests/proofs/cluster/directed_events.py"
END = "  // end of the written events"


def crowd_hits():
    """Ten lone triplets in the north-west partition, 16 pixels apart.

    Each gives one vote and so one maximum of count 1 at threshold 1. The
    cluster keeps the first eight in scan order.
    """
    hits = []
    for row in (17, 33, 49):
        for column in (17, 33, 49, 65):
            for step_u, step_v in ((0, 0), (6, 0), (0, 6)):
                hits.append((71 - column - step_u, 56 + row + step_v))
    return hits[:30]


# name, comment, threshold, hits
EVENTS = [
    ("NW_CROWD", "ten lone triplets, eight of them kept in scan order", 1, crowd_hits()),

    # Small clusters in the north-east partition at threshold 1, eight
    # candidates and more. A later stronger maximum pushes the fifth
    # candidate, whose x offset is odd, from slot 4 to slot 5.
    ("NE_SLOT_SHIFT", "a later stronger maximum pushes an odd x offset from slot 4 to slot 5", 1, [
        (76, 85), (67, 88), (76, 94), (92, 71), (95, 72), (87, 80), (77, 94), (69, 94),
        (69, 97), (72, 91), (66, 89), (75, 91), (73, 64), (72, 69), (66, 67), (85, 80),
        (89, 88), (91, 80), (88, 82), (96, 88), (96, 87), (107, 91), (111, 92), (107, 92),
        (106, 94), (104, 93),
    ]),

    # A ring of 39 hits in the south-west partition whose best center lies in
    # an odd column and whose radius mean is within two counts of rounding up.
    ("SW_ODD_RADIUS", "odd column, radius mean within two counts of rounding up", 8, [
        (10, 36), (7, 34), (5, 31), (3, 28), (3, 25), (2, 22), (2, 19), (2, 16),
        (3, 13), (4, 10), (6, 7), (8, 5), (11, 3), (14, 2), (17, 1), (20, 0),
        (23, 0), (26, 1), (29, 2), (32, 3), (35, 5), (37, 7), (39, 10), (40, 13),
        (41, 16), (41, 19), (41, 22), (40, 26), (39, 29), (38, 31), (36, 34), (33, 36),
        (31, 37), (28, 39), (25, 39), (21, 40), (18, 40), (15, 39), (12, 37),
    ]),

    # A ring of 35 hits in the south-east partition whose best center lies in
    # an even column, with its best radius bin 3 in the top lane of the first
    # word, so the bin above comes from the next word.
    ("SE_EVEN_TOP_LANE", "even column, best radius bin 3 waits for the bin above", 8, [
        (96, 9), (97, 10), (97, 12), (98, 14), (98, 16), (98, 18), (97, 20), (96, 21),
        (95, 23), (94, 24), (92, 25), (90, 26), (88, 26), (86, 26), (85, 26), (83, 25),
        (81, 24), (80, 23), (79, 21), (77, 20), (77, 18), (77, 16), (76, 14), (77, 12),
        (78, 11), (79, 9), (80, 8), (82, 7), (83, 5), (85, 5), (87, 5), (89, 5),
        (91, 5), (93, 6), (95, 7),
    ]),

    # A ring of 41 hits in the north-east partition with a second candidate
    # in an odd column whose best radius bin is the top lane of a word.
    ("NE_ODD_TOP_LANE", "odd column, best radius bin in the top lane of a word", 8, [
        (107, 91), (109, 92), (112, 93), (114, 94), (116, 95), (118, 97), (119, 99), (120, 102),
        (121, 104), (121, 107), (122, 109), (121, 112), (120, 114), (119, 117), (118, 119), (116, 121),
        (114, 122), (112, 123), (109, 125), (107, 125), (104, 125), (101, 124), (99, 124), (96, 123),
        (94, 122), (92, 120), (91, 118), (90, 115), (88, 113), (88, 111), (88, 108), (88, 105),
        (88, 103), (90, 101), (91, 98), (92, 96), (94, 94), (96, 93), (99, 92), (101, 91),
        (104, 91),
    ]),

    # Two rings in the south-east partition near the horizontal center line,
    # with a weak candidate in center row 1 inside the strong ring, which
    # stays because row 1 is not on the line.
    ("SE_ROW_ONE", "weak candidate in center row 1 inside a strong ring", 8, [
        (115, 60), (111, 63), (106, 64), (101, 63), (97, 60), (94, 56), (93, 51), (94, 46),
        (97, 42), (101, 39), (106, 38), (111, 39), (115, 42), (118, 46), (119, 51), (118, 56),
        (102, 64), (99, 64), (96, 63), (94, 61), (91, 59), (90, 56), (89, 53), (89, 50),
        (89, 47), (91, 44), (93, 42), (96, 39), (99, 38), (102, 38), (105, 38), (108, 39),
        (111, 41), (113, 43), (115, 46), (116, 49), (115, 53), (115, 56), (114, 59), (111, 61),
        (109, 63),
    ]),

    # A dense ring of 47 hits in the north-east partition whose window's
    # right column sums to more than 255, so its ninth bit takes part in the
    # sign of the x moment.
    ("NE_HEAVY_RIGHT", "window's right column above 255", 8, [
        (98, 100), (99, 101), (100, 102), (101, 102), (102, 103), (102, 104), (103, 105), (103, 106),
        (104, 107), (104, 108), (104, 109), (103, 110), (103, 111), (103, 112), (102, 113), (101, 114),
        (101, 115), (100, 116), (99, 116), (97, 116), (97, 117), (95, 117), (94, 117), (93, 116),
        (92, 116), (91, 116), (90, 115), (89, 114), (89, 113), (88, 112), (88, 111), (87, 110),
        (87, 109), (87, 108), (87, 107), (88, 106), (88, 105), (88, 104), (89, 103), (90, 102),
        (91, 102), (92, 101), (93, 100), (94, 100), (95, 100), (96, 100), (97, 101),
    ]),
]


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


def block():
    lines = [BEGIN, f"  localparam int CLUSTER_EVENTS = {len(EVENTS)};", "",
             "  function automatic void cluster_event_data(input int index, output string name, output int threshold,",
             "                                             output int points[$], output logic [31:0] records[$]);",
             "    case (index)"]
    for index, (name, comment, threshold, points) in enumerate(EVENTS):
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
    text = INCLUDE.read_text()
    head, found, rest = text.partition(BEGIN + "\n")
    middle, found_end, tail = rest.partition(END + "\n")
    if not found or not found_end:
        sys.exit(f"{INCLUDE}: marker lines not found")
    INCLUDE.write_text(head + block() + tail)


if __name__ == "__main__":
    main()
