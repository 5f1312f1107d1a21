#!/usr/bin/env python3
"""Slow, typical and fast SPEF from one extraction."""

import argparse
import sys

# The kit has one extraction rule set. The corners scale its capacitance as
# sign-off does (slow with maximum, fast with minimum RC) and keep its
# resistance, for which the kit gives no corner data.
CAPACITANCE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def scale_line(line, section, factor):
    fields = line.split()
    if section == "dnet":
        return f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
    if section == "cap" and len(fields) in (3, 4) and fields[0].isdigit():
        fields[-1] = f"{float(fields[-1]) * factor:.6g}"
        return " ".join(fields) + "\n"
    return line


def write_corners(source, prefix):
    outputs = {corner: open(f"{prefix}_{corner}.spef", "w") for corner in CAPACITANCE}
    nets = 0
    section = None
    with open(source) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("*D_NET"):
                section = "dnet"
                nets += 1
                if len(line.split()) != 3:
                    raise SystemExit(f"{source}:{number}: unreadable net header")
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*") and not line.startswith("*I ") and not line.startswith("*P "):
                section = None
            elif section == "cap" and line.strip() and len(line.split()) not in (3, 4):
                raise SystemExit(f"{source}:{number}: unreadable capacitance")
            for corner, output in outputs.items():
                if line.startswith("*C_UNIT") and line.split()[1] != "1":
                    raise SystemExit(f"{source}:{number}: capacitance unit other than 1")
                output.write(scale_line(line, section, CAPACITANCE[corner]) if section in ("dnet", "cap") else line)
            if section == "dnet":
                section = "net"
    for output in outputs.values():
        output.close()
    if not nets:
        raise SystemExit(f"{source}: no nets")
    print(f"{source}: {nets} nets, corners " + ", ".join(f"{c} x{f}" for c, f in CAPACITANCE.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="extracted SPEF")
    parser.add_argument("prefix", help="output prefix, PREFIX_CORNER.spef")
    arguments = parser.parse_args()
    write_corners(arguments.spef, arguments.prefix)


if __name__ == "__main__":
    sys.exit(main())
