#!/usr/bin/env python3
"""Write the events of the testbench's model run and the records that the
reference model gives for them, as a memory image that the bench reads.

The events of the more run, at the sorter's limit of eight rings, the events
of the bursts run and the full window of the identical run go to images of
their own with the same layout.

Layout of the image, one 32-bit word a line in hex: the number of events,
then for each event a word with the number of input words in [31:16], the
vote threshold in [15:8] and the number of records in [7:0], the input words,
and the records.

The core's solver works in fixed point and can put a triplet one bin higher
than the model's exact arithmetic when the exact center or radius lies just
below a bin edge. An event is kept only when moving every such triplet one
bin up leaves its records as they are, so that the bench can compare the
records exactly.
"""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import rrf_model as model  # noqa: E402

EVENTS = 48
SMALL_EVENTS = 32
SMALL_THRESHOLD = 1

# how far below a bin edge the fixed-point solver may still round up, in
# pixels, with room for the smallest reciprocal of 10 bits
RADIUS_MARGIN = 0.05
CENTER_MARGIN = 0.08

exact_solve = model.solve


# Directed events, drawn once from the model and kept as fixed hits.
# A ring of 46 hits whose best center has two neighbours in the row above
# with more than 255 votes together, so the window's top row sum needs its
# ninth bit.
WINDOW_TOP_HEAVY = [
    (118, 87), (119, 87), (121, 87), (122, 88), (123, 88), (124, 89), (124, 90), (125, 90),
    (126, 91), (126, 92), (127, 93), (127, 95), (127, 96), (127, 97), (127, 98), (126, 99),
    (125, 100), (125, 101), (124, 102), (123, 103), (122, 103), (121, 104), (120, 104), (118, 104),
    (117, 104), (116, 104), (115, 103), (114, 103), (113, 102), (112, 101), (112, 100), (111, 99),
    (110, 98), (110, 97), (110, 96), (109, 95), (110, 94), (110, 93), (111, 92), (111, 91),
    (112, 90), (113, 89), (114, 88), (115, 88), (116, 87), (117, 87),
]

# Two rings and noise. The first walk of the weaker candidate meets a row of
# rings where the inner radius counts more than the best so far and the outer
# radius more than the inner one, and the fit must take the outer one.
FIT_OUTER_RADIUS = [
    (116, 92), (116, 93), (118, 94), (118, 95), (118, 96), (117, 97), (117, 99), (117, 100),
    (115, 101), (114, 101), (113, 102), (112, 103), (111, 103), (110, 103), (108, 103), (108, 102),
    (106, 102), (106, 101), (104, 101), (104, 99), (103, 99), (103, 97), (102, 96), (103, 95),
    (103, 94), (102, 92), (104, 92), (105, 91), (105, 89), (106, 89), (108, 88), (109, 88),
    (110, 89), (111, 89), (112, 89), (113, 89), (115, 89), (115, 91), (108, 84), (107, 83),
    (109, 82), (109, 81), (109, 80), (110, 80), (110, 79), (110, 78), (112, 78), (112, 77),
    (113, 77), (114, 78), (115, 77), (116, 78), (117, 77), (118, 77), (118, 78), (120, 78),
    (121, 78), (120, 80), (120, 81), (122, 81), (121, 82), (122, 83), (122, 84), (121, 85),
    (122, 86), (121, 86), (121, 87), (120, 88), (120, 89), (119, 89), (118, 90), (118, 91),
    (117, 91), (116, 91), (114, 91), (113, 90), (112, 90), (109, 89), (110, 87), (108, 87),
    (108, 86), (108, 85), (84, 119), (74, 76), (112, 106), (92, 108), (95, 117), (89, 104),
    (89, 114), (125, 102),
]

# A ring of 42 hits in the north-east partition whose best center has 77
# votes in the window's row above and 33 in the row below. The y moment is
# negative, and the sum of the row below has its bit 5 set.
MOMENT_Y_NEGATIVE = [
    (72, 89), (71, 88), (70, 86), (69, 84), (69, 82), (69, 80), (69, 78), (69, 77),
    (70, 75), (71, 73), (72, 72), (74, 70), (75, 69), (77, 68), (79, 68), (81, 68),
    (83, 68), (85, 68), (86, 68), (88, 69), (90, 70), (91, 72), (92, 73), (93, 75),
    (94, 77), (94, 79), (95, 81), (94, 83), (94, 85), (93, 86), (92, 88), (91, 89),
    (90, 91), (88, 92), (86, 93), (84, 93), (82, 93), (80, 93), (79, 93), (77, 93),
    (75, 92), (73, 91),
]

# A ring of 28 hits in the north-east partition only, whose refined radius
# is 11 pixels. The fit grows the radius a pixel a walk and still moves in its
# fourth walk, which must end it at radius 15 with 21 hits, one walk short of
# radius 16 with 24.
FIT_WALK_LIMIT = [
    (94, 97), (97, 96), (100, 95), (104, 95), (107, 96), (110, 97), (113, 99), (115, 102),
    (117, 105), (118, 108), (118, 112), (118, 115), (116, 118), (114, 121), (111, 123), (108, 125),
    (105, 125), (101, 126), (98, 125), (95, 124), (92, 122), (90, 119), (88, 116), (87, 113),
    (87, 109), (88, 106), (89, 102), (91, 100),
]

DIRECTED_EVENTS = (WINDOW_TOP_HEAVY, FIT_OUTER_RADIUS, MOMENT_Y_NEGATIVE, FIT_WALK_LIMIT)


# Events at the sorter's limit of eight rings, as rings (x, y, radius, hits)
# whose hits the model draws from the seed with 0.3 pixels of jitter. Each
# was picked from random draws by the order in which the model's sorter takes
# the candidates, which the comment gives, and the flag that it must set.
MORE_EVENTS = {
    # nine rings, the ninth left after the eighth kept
    "nine rings": (14, True, [
        (42.7, 84.6, 9.6, 25), (13.1, 86.5, 8.6, 36), (41.0, 15.2, 9.3, 26), (111.6, 85.7, 8.6, 24),
        (14.6, 12.5, 8.7, 25), (41.1, 114.4, 8.8, 33), (16.0, 41.8, 9.2, 34), (85.7, 111.4, 9.2, 34),
        (13.5, 114.5, 9.5, 31)]),
    # twelve rings, sixteen candidates
    "twelve rings": (0, True, [
        (112.1, 43.0, 9.2, 28), (114.9, 85.1, 9.4, 33), (43.6, 112.2, 9.5, 34), (41.3, 14.2, 8.7, 29),
        (85.4, 15.7, 9.9, 31), (13.8, 42.1, 8.1, 32), (43.7, 40.4, 9.7, 35), (86.3, 42.7, 8.0, 31),
        (86.3, 112.3, 9.5, 35), (43.5, 83.8, 9.1, 27), (114.2, 12.6, 9.1, 25), (12.3, 112.3, 9.0, 31)]),
    # exactly eight candidates, all kept
    "eight rings": (2, False, [
        (114.2, 114.4, 9.0, 29), (85.2, 41.8, 8.5, 24), (43.5, 84.5, 9.9, 30), (84.7, 114.5, 8.3, 26),
        (12.9, 83.1, 8.7, 26), (14.0, 13.4, 9.0, 32), (111.7, 15.6, 9.6, 35), (42.1, 43.6, 8.7, 33)]),
    # a ring on the vertical line whose second copy merges before the eighth
    "copy merged before the eighth": (96, False, [
        (84.4, 12.5, 9.6, 33), (13.9, 113.2, 8.9, 27), (113.8, 112.4, 9.8, 36), (43.6, 84.3, 8.3, 25),
        (13.8, 43.3, 8.7, 26), (85.4, 83.5, 9.1, 36), (84.2, 114.3, 9.3, 28), (62.8, 43.1, 10.7, 39)]),
    # the same, with the copy left after the eighth
    "copy left after the eighth": (9, True, [
        (40.7, 43.8, 9.9, 30), (40.6, 13.0, 8.2, 32), (15.5, 87.0, 8.1, 35), (112.5, 15.0, 8.2, 28),
        (111.8, 40.9, 9.6, 25), (86.1, 86.6, 8.8, 29), (114.2, 111.8, 9.8, 30), (60.6, 114.4, 8.2, 27)]),
    # a large ring near a line with a weak record inside it dropped before the eighth
    "weak record before the eighth": (248, False, [
        (13.7, 84.8, 7.1, 15), (14.3, 15.9, 7.9, 15), (112.1, 13.8, 7.0, 13), (85.2, 14.5, 7.4, 15),
        (114.6, 41.6, 6.5, 12), (13.9, 111.2, 8.3, 14), (15.8, 42.6, 8.0, 14), (59.4, 113.0, 13.4, 54)]),
    # the weak record left after the eighth
    "weak record after the eighth": (9, True, [
        (40.7, 43.8, 8.4, 15), (40.6, 13.0, 6.7, 16), (15.5, 87.0, 6.6, 14), (112.5, 15.0, 6.7, 14),
        (111.8, 40.9, 8.1, 13), (86.1, 86.6, 7.3, 13), (114.2, 111.8, 8.3, 12), (114.6, 59.3, 11.4, 41)]),
    # one weak record dropped before the eighth and one left after it
    "weak records on both sides": (530, True, [
        (14.5, 86.7, 7.5, 14), (15.4, 43.0, 8.1, 12), (15.9, 15.6, 6.5, 16), (84.4, 114.8, 8.4, 13),
        (40.1, 112.1, 7.0, 16), (84.0, 84.1, 6.5, 15), (12.1, 114.1, 8.1, 12), (111.7, 59.1, 12.2, 56)]),
}


# Events of the bursts run: a ring of radius 16 and random hits in the
# north-east quadrant clear of the halo, then the blocked south-west quadrant
# (two rings that fill its hit buffers, three lone hits, and 40 random hits at
# most four a cell).
BURST_SIZES = (40, 58, 60, 64, 120)
BLOCKED_RINGS = ((31.0, 31.0, 12.0, 26), (27.0, 35.0, 10.0, 24))
BLOCKED_LONE_HITS = ((47, 7), (7, 47), (27, 27))
BLOCKED_HITS = 40

# The identical run's full window: four hits in each of six north-east cells,
# sent at threshold 1.
WINDOW_OFFSETS = ((1, 1), (5, 2), (2, 5), (6, 6))
WINDOW_THRESHOLD = 1


def more_event_hits(seed, rings):
    rng = random.Random(seed)
    hits = []
    for x, y, radius, count in rings:
        hits += model.ring_hits(x, y, radius, count, rng, jitter=0.3)
    rng.shuffle(hits)
    return hits


def image_lines(header, events):
    lines = ["// Generated by tests/cases/gen_model_events.py from the reference model; do not edit.", header,
             f"{len(events):08x}"]
    for hits, threshold, records in events:
        words = model.event_words(hits)
        lines.append(f"{len(words) << 16 | threshold << 8 | len(records):08x}")
        lines += [f"{data:08x}" for data, _, _ in words]
        lines += [f"{record.pack():08x}" for record in records]
    return "\n".join(lines) + "\n"


def bin_below_edge(value, origin, width, margin):
    position = (value - origin) / width
    index = math.floor(position)
    return index, (position - index) * width > width - margin


def solve_one_bin_up(hit0, hit1, hit2):
    """The model's vote, moved one bin up where the exact value lies just below an edge."""
    circle = model.circumcircle(hit0, hit1, hit2)
    if circle is None:
        return None
    center_u, center_v, radius = circle
    center_x_bin, x_up = bin_below_edge(center_u, model.CENTER_ORIGIN, model.CENTER_BIN_WIDTH, CENTER_MARGIN)
    center_y_bin, y_up = bin_below_edge(center_v, model.CENTER_ORIGIN, model.CENTER_BIN_WIDTH, CENTER_MARGIN)
    radius_bin, r_up = bin_below_edge(radius, model.RADIUS_MIN, model.RADIUS_BIN_WIDTH, RADIUS_MARGIN)
    if not (x_up or y_up or r_up):
        return exact_solve(hit0, hit1, hit2)
    center_x_bin += int(x_up)
    center_y_bin += int(y_up)
    radius_bin += int(r_up)
    if not (0 <= center_x_bin < model.CENTER_BINS and 0 <= center_y_bin < model.CENTER_BINS
            and 0 <= radius_bin < model.RADIUS_BINS):
        return None
    return model.Vote(center_x_bin, center_y_bin, radius_bin)


def robust_records(hits, threshold):
    """The model's records, or None when a fixed-point solver could change them."""
    records = model.process_event(hits, threshold).records
    model.solve = solve_one_bin_up
    try:
        moved = model.process_event(hits, threshold).records
    finally:
        model.solve = exact_solve
    return records if moved == records else None


def inside_ring(rng, radius_low, radius_high):
    radius = rng.uniform(radius_low, radius_high)
    x = rng.uniform(radius, 127.0 - radius)
    y = rng.uniform(radius, 127.0 - radius)
    return x, y, radius


def line_ring(rng):
    radius = rng.uniform(8.0, 16.0)
    line = 63.5 + rng.uniform(-6.0, 6.0)
    other = rng.uniform(radius, 127.0 - radius)
    return (line, other, radius) if rng.random() < 0.5 else (other, line, radius)


def event_hits(index, rng):
    """Single rings, several rings, rings near a center line, and rings with noise."""
    kind = index % 4
    rings = []
    if kind == 0:
        rings.append(inside_ring(rng, 5.0, 30.0) + (rng.randint(12, 48),))
    elif kind == 1:
        for _ in range(rng.randint(2, 4)):
            rings.append(inside_ring(rng, 6.0, 20.0) + (rng.randint(16, 40),))
    elif kind == 2:
        rings.append(line_ring(rng) + (rng.randint(20, 40),))
    else:
        rings.append(inside_ring(rng, 8.0, 16.0) + (rng.randint(20, 36),))
    hits = []
    for x, y, radius, count in rings:
        hits += model.ring_hits(x, y, radius, count, rng, jitter=0.3)
    if kind == 3:
        hits += model.noise_hits(rng.randint(4, 12), rng)
    rng.shuffle(hits)
    return hits


def small_hits(rng):
    """A few hits in one 2 x 2 block of cells. At threshold 1 their single
    votes tie everywhere, which exercises the tie rules of the cluster scan."""
    column = rng.randrange(15) * 8
    row = rng.randrange(15) * 8
    pixels = rng.sample(range(256), rng.randint(4, 7))
    return [model.Hit(column + pixel % 16, row + pixel // 16) for pixel in pixels]


def random_hits(hits, count, low, high, rng, cell_limit=None):
    """Hits at distinct random pixels in [low, high] on both axes, up to count."""
    taken = {(hit.x, hit.y) for hit in hits}
    cells = {}
    while len(hits) < count:
        pixel = (rng.randint(low, high), rng.randint(low, high))
        cell = (pixel[0] // 8, pixel[1] // 8)
        if pixel in taken or (cell_limit is not None and cells.get(cell, 0) >= cell_limit):
            continue
        taken.add(pixel)
        cells[cell] = cells.get(cell, 0) + 1
        hits.append(model.Hit(*pixel))
    return hits


def burst_hits(index, rng):
    hits = []
    if index == 0:
        radius = rng.uniform(16.0, 16.5)
        x = rng.uniform(72.5 + radius, 127.0 - radius)
        y = rng.uniform(72.5 + radius, 127.0 - radius)
        hits = model.ring_hits(x, y, radius, 40, rng)
    return random_hits(hits, BURST_SIZES[index], 73, 127, rng)


def blocked_ring_hits(x, y, radius, count, rng):
    # the bench holds the ring to the interface's promise, so it needs all its hits
    while True:
        hits = model.ring_hits(x, y, radius, count, rng)
        if len(hits) == count:
            rng.shuffle(hits)
            return hits


def bursts_events(rng):
    """The events of the bursts run in the order sent, and the number of draws left out."""
    makers = [lambda index=index: burst_hits(index, rng) for index in range(len(BURST_SIZES))]
    makers += [lambda ring=ring: blocked_ring_hits(*ring, rng) for ring in BLOCKED_RINGS]
    makers.append(lambda: [model.Hit(x, y) for x, y in BLOCKED_LONE_HITS])
    makers.append(lambda: random_hits([], BLOCKED_HITS, 0, 54, rng, cell_limit=model.CELL_HITS))
    events = []
    skipped = 0
    for index, make in enumerate(makers):
        for _ in range(100):
            hits = make()
            records = robust_records(hits, model.THRESHOLD_RESET)
            if records is not None:
                break
            skipped += 1
        else:
            sys.exit(f"the records of bursts event {index} depend on the solver's rounding in 100 draws")
        events.append((hits, model.THRESHOLD_RESET, records))
    return events, skipped


def window_hits():
    return [model.Hit(8 * column + dx, 8 * row + dy)
            for row in range(10, 12) for column in range(10, 13) for dx, dy in WINDOW_OFFSETS]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path, default=ROOT / "tests" / "cases" / "model_events.hex")
    parser.add_argument("--more-output", type=pathlib.Path, default=ROOT / "tests" / "cases" / "more_events.hex")
    parser.add_argument("--bursts-output", type=pathlib.Path, default=ROOT / "tests" / "cases" / "bursts_events.hex")
    parser.add_argument("--window-output", type=pathlib.Path, default=ROOT / "tests" / "cases" / "window_events.hex")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    events = []
    skipped = 0
    while len(events) < EVENTS + SMALL_EVENTS:
        index = len(events)
        if index < EVENTS:
            hits, threshold = event_hits(index, rng), model.THRESHOLD_RESET
        else:
            hits, threshold = small_hits(rng), SMALL_THRESHOLD
        records = robust_records(hits, threshold)
        if records is None:
            skipped += 1
        else:
            events.append((hits, threshold, records))
    for pixels in DIRECTED_EVENTS:
        hits = [model.Hit(x, y) for x, y in pixels]
        records = robust_records(hits, model.THRESHOLD_RESET)
        if records is None:
            sys.exit("a directed event's records depend on the solver's rounding")
        events.append((hits, model.THRESHOLD_RESET, records))
    header = (f"// Seed {arguments.seed}: {EVENTS} ring events at threshold {model.THRESHOLD_RESET},"
              f" {SMALL_EVENTS} small events at threshold {SMALL_THRESHOLD}, {skipped} events drawn and left out,"
              f" {len(DIRECTED_EVENTS)} directed events at threshold {model.THRESHOLD_RESET}.")
    arguments.output.write_text(image_lines(header, events))

    more_events = []
    for name, (seed, more, rings) in MORE_EVENTS.items():
        hits = more_event_hits(seed, rings)
        records = robust_records(hits, model.THRESHOLD_RESET)
        if records is None:
            sys.exit(f"the records of the event '{name}' depend on the solver's rounding")
        if len(records) != model.MAX_CANDIDATES or records[-1].more != more:
            sys.exit(f"the event '{name}' gives {len(records)} records and more {int(records[-1].more)}")
        more_events.append((hits, model.THRESHOLD_RESET, records))
    header = (f"// {len(more_events)} events at the limit of eight rings at threshold {model.THRESHOLD_RESET}: "
              + ", ".join(MORE_EVENTS) + ".")
    arguments.more_output.write_text(image_lines(header, more_events))

    # random draws of their own, so that the model run's events stay as they are
    events, skipped = bursts_events(random.Random(f"bursts {arguments.seed}"))
    header = (f"// Seed {arguments.seed}: bursts of {', '.join(map(str, BURST_SIZES))} hits into the north-east"
              f" quadrant, {len(BLOCKED_RINGS)} rings, {len(BLOCKED_LONE_HITS)} lone hits and {BLOCKED_HITS}"
              f" random hits into the south-west quadrant, at threshold {model.THRESHOLD_RESET},"
              f" {skipped} events drawn and left out.")
    arguments.bursts_output.write_text(image_lines(header, events))

    hits = window_hits()
    records = robust_records(hits, WINDOW_THRESHOLD)
    if records is None:
        sys.exit("the full window's records depend on the solver's rounding")
    header = f"// The full window of {len(hits)} hits in six north-east cells at threshold {WINDOW_THRESHOLD}."
    arguments.window_output.write_text(image_lines(header, [(hits, WINDOW_THRESHOLD, records)]))


if __name__ == "__main__":
    main()
