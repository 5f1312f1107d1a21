#!/usr/bin/env python3
"""Chain lengths of a level as a SystemVerilog include for the scan shift testbenches."""

import argparse
import re
import sys
from collections import Counter


def map_lengths(path):
    counts = Counter()
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            counts[int(fields[0])] += 1
    return counts


def log_lengths(path):
    counts = Counter()
    with open(path) as lines:
        for line in lines:
            found = re.search(r"chain (\d+) has (\d+) flops", line)
            if found:
                counts[int(found.group(1))] = int(found.group(2))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quad-map", required=True, help="scan map of the partition")
    parser.add_argument("--top-log", help="placement log of the top, with its stitch lines")
    parser.add_argument("--quads", type=int, default=4)
    parser.add_argument("--top-chains", type=int, default=7)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    quad = map_lengths(args.quad_map)
    quad_chains = max(quad) + 1 if quad else 0
    lengths = [quad.get(chain, 0) for chain in range(quad_chains)]
    source = args.quad_map

    # top's own chains first, then each partition's in port order
    if args.top_log:
        top = log_lengths(args.top_log)
        own = [top.get(chain, 0) for chain in range(max(args.top_chains, max(top, default=-1) + 1))]
        lengths = own + lengths * args.quads
        source = f"{args.top_log} and {args.quad_map}"

    with open(args.output, "w") as out:
        out.write(f"// chain lengths from {source}\n")
        out.write(f"localparam int MAP_CHAINS = {len(lengths)};\n")
        values = ", ".join(str(length) for length in lengths) if lengths else "0"
        out.write(f"localparam int MAP_LENGTHS [{max(len(lengths), 1)}] = '{{{values}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
