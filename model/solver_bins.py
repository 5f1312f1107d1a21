#!/usr/bin/env python3
"""The solver's fixed-point bins against the reference model's exact ones.

``generate`` writes random triplets within 2 x 2 blocks of cells of the local
grid: a block of 16 x 16 pixels whose lower left corner is a cell corner
(columns and rows 0 to 7 of the 9 x 9 cells), and three hits drawn uniformly
inside it, repeats allowed. ``compare`` reads the solver's vote of each
triplet, as tests/solver_bins/solver_bins_tb.sv writes it, solves the same
triplet with the model's exact ``solve`` and sorts the differences:

* both vote, with the center bins and radius bin each moved by -1, 0 or +1;
* the model votes and the solver drops the triplet, or the other way round,
  with the bins of the one that votes.

The rounding that the specification gives (Fixed-point formats) moves a
center bin only one higher and a radius bin one higher or lower, so a triplet
can be kept or dropped against exact arithmetic only where such a move
crosses the edge of the vote space: a lost vote lies at center bin 15 or
radius bin 0 or 15 in exact arithmetic, a gained one at center bin 0 or
radius bin 0 or 15 in the solver. Any other difference, a line that does not
parse, or a count of votes other than the count of triplets fails the
comparison with exit 1. ``faults`` writes faulty copies of a vote file (a
center bin one lower, one two higher, a vote lost or gained inside the vote
space, a line that does not parse, a line missing), each of which
``compare`` must fail.
"""

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rrf_model  # noqa: E402

BLOCK_PIXELS = 2 * rrf_model.CELL_SIZE
BLOCK_ORIGINS = rrf_model.CELL_COLS - 1
EDGE_CENTER = (0, rrf_model.CENTER_BINS - 1)
EDGE_RADIUS = (0, rrf_model.RADIUS_BINS - 1)


def random_triplets(count, seed):
    rng = random.Random(seed)
    for _ in range(count):
        column = rng.randrange(BLOCK_ORIGINS)
        row = rng.randrange(BLOCK_ORIGINS)
        yield tuple((column * rrf_model.CELL_SIZE + rng.randrange(BLOCK_PIXELS),
                     row * rrf_model.CELL_SIZE + rng.randrange(BLOCK_PIXELS)) for _ in range(3))


def generate(args):
    with open(args.out, "w") as out:
        for triplet in random_triplets(args.count, args.seed):
            out.write(" ".join(f"{value:02x}" for hit in triplet for value in hit) + "\n")
    print(f"{args.count} triplets, seed {args.seed}, in {args.out}")
    return 0


def read_triplets(path):
    triplets = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 6:
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected 6")
        values = [int(field, 16) for field in fields]
        triplets.append(((values[0], values[1]), (values[2], values[3]), (values[4], values[5])))
    return triplets


def read_votes(path):
    votes = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if fields == ["0"]:
            votes.append(None)
        elif len(fields) == 4 and fields[0] == "1":
            votes.append(rrf_model.Vote(*(int(field) for field in fields[1:])))
        else:
            raise ValueError(f"{path}:{number}: not a vote line: {line.rstrip()!r}")
    return votes


def edge_bins(vote):
    names = []
    if vote.center_x_bin in EDGE_CENTER:
        names.append(f"center x bin {vote.center_x_bin}")
    if vote.center_y_bin in EDGE_CENTER:
        names.append(f"center y bin {vote.center_y_bin}")
    if vote.radius_bin in EDGE_RADIUS:
        names.append(f"radius bin {vote.radius_bin}")
    return names


def classify(exact, fixed):
    """A difference's kind and whether the specification allows it; None when equal."""
    if exact is None and fixed is None:
        return None
    if exact is not None and fixed is not None:
        moves = (fixed.center_x_bin - exact.center_x_bin, fixed.center_y_bin - exact.center_y_bin,
                 fixed.radius_bin - exact.radius_bin)
        if moves == (0, 0, 0):
            return None
        parts = [f"{name} {'+' if move > 0 else ''}{move}"
                 for name, move in zip(("center x", "center y", "radius"), moves) if move]
        allowed = moves[0] in (0, 1) and moves[1] in (0, 1) and moves[2] in (-1, 0, 1)
        return "both vote, " + ", ".join(parts), allowed
    # Only a bin that an allowed move can take out of range loses or gains a
    # vote: center bin 15 (one higher) and radius bin 0 or 15 for a lost one,
    # center bin 0 and radius bin 0 or 15 for a gained one.
    if fixed is None:
        allowed = (exact.center_x_bin == rrf_model.CENTER_BINS - 1 or exact.center_y_bin == rrf_model.CENTER_BINS - 1
                   or exact.radius_bin in EDGE_RADIUS)
        return "exact votes, solver drops (exact at " + (" and ".join(edge_bins(exact)) or "no edge bin") + ")", allowed
    allowed = fixed.center_x_bin == 0 or fixed.center_y_bin == 0 or fixed.radius_bin in EDGE_RADIUS
    return "exact drops, solver votes (solver at " + (" and ".join(edge_bins(fixed)) or "no edge bin") + ")", allowed


def compare(args, quiet=False):
    triplets = read_triplets(args.triplets)
    failed = False
    if not quiet:
        print(f"{len(triplets)} triplets from {args.triplets}")
    for path in args.votes:
        try:
            votes = read_votes(path)
        except ValueError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        if len(votes) != len(triplets):
            print(f"FAIL {path}: {len(votes)} votes for {len(triplets)} triplets")
            failed = True
            continue
        kinds = Counter()
        refused = Counter()
        exact_votes = 0
        for triplet, fixed in zip(triplets, votes):
            exact = rrf_model.solve(*triplet)
            exact_votes += exact is not None
            kind = classify(exact, fixed)
            if kind is None:
                continue
            kinds[kind[0]] += 1
            if not kind[1]:
                refused[kind[0]] += 1
        differ = sum(kinds.values())
        if quiet:
            failed = failed or bool(refused)
            continue
        lost = sum(n for kind, n in kinds.items() if kind.startswith("exact votes"))
        gained = sum(n for kind, n in kinds.items() if kind.startswith("exact drops"))
        print(f"\n{path}: {len(votes) - differ} of {len(votes)} equal ({100 * (len(votes) - differ) / len(votes):.4f}%), "
              f"{differ} differ; the model votes for {exact_votes}")
        print(f"  moved one bin over: {differ - lost - gained}; lost at the solver: {lost}; gained at the solver: {gained}")
        for kind, number in sorted(kinds.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {number:8d}  {kind}{'' if kind not in refused else '   NOT ALLOWED'}")
        if refused:
            print(f"FAIL {path}: {sum(refused.values())} differences that the specification does not allow")
            failed = True
        else:
            print(f"PASS {path}: every difference is one the specification allows")
    return 1 if failed else 0


def faults(args):
    """Faulty copies of a vote file, each of which compare must fail."""
    lines = open(args.votes).read().splitlines()
    triplets = read_triplets(args.triplets)
    exact = [rrf_model.solve(*triplet) for triplet in triplets[:20000]]
    fixed = read_votes(args.votes)[:20000]

    def first(test):
        for index, (model_vote, solver_vote) in enumerate(zip(exact, fixed)):
            if test(model_vote, solver_vote):
                return index
        raise ValueError("no line of the kind that a faulty copy needs in the first 20,000")

    inner = first(lambda m, f: m is not None and m == f and 0 < m.center_x_bin < 15 and 0 < m.center_y_bin < 15
                  and 1 < m.radius_bin < 14)
    vote = fixed[inner]
    cases = {
        "center_x_lower": (inner, f"1 {vote.center_x_bin - 1} {vote.center_y_bin} {vote.radius_bin}"),
        "center_y_two_higher": (inner, f"1 {vote.center_x_bin} {vote.center_y_bin + 2} {vote.radius_bin}"),
        "lost_inside": (inner, "0"),
        "gained_inside": (first(lambda m, f: m is None and f is None), f"1 7 7 {vote.radius_bin}"),
        "unparsed": (inner, "1 7 7"),
        "short": (len(lines) - 1, None),
    }
    Path(args.dir).mkdir(parents=True, exist_ok=True)
    survivors = []
    for name, (index, text) in cases.items():
        copy = list(lines)
        if text is None:
            del copy[index]
        else:
            copy[index] = text
        path = Path(args.dir) / f"votes_{name}.txt"
        path.write_text("\n".join(copy) + "\n")
        code = compare(argparse.Namespace(triplets=args.triplets, votes=[str(path)]), quiet=True)
        print(f"{name:20s} line {index + 1}: {'fails as it must' if code else 'PASSES'}")
        if not code:
            survivors.append(name)
    if survivors:
        print(f"FAIL faulty vote files that the comparison passed: {', '.join(survivors)}")
        return 1
    print(f"PASS all {len(cases)} faulty vote files fail the comparison")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate", help="write random triplets")
    make.add_argument("--count", type=int, default=1_000_000)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="the solver's votes against the model's")
    check.add_argument("--triplets", required=True)
    check.add_argument("votes", nargs="+", help="vote files of the solver, one a width")
    bad = commands.add_parser("faults", help="faulty copies of a vote file, each of which must fail")
    bad.add_argument("--triplets", required=True)
    bad.add_argument("--votes", required=True)
    bad.add_argument("--dir", required=True)
    args = parser.parse_args(argv)
    try:
        return {"generate": generate, "compare": compare, "faults": faults}[args.command](args)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
