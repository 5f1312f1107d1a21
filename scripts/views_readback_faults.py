#!/usr/bin/env python3
"""Run the hand-off readback on faulty copies of a hand-off, each of which must fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def move_pin(text):
    # shift the first rectangle of hit_data[0] by 5 um along the west edge
    start = text.index("PIN hit_data[0]\n")
    match = re.compile(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;").search(text, start)
    left, bottom, right, top = (float(value) for value in match.groups())
    moved = f"RECT  {left:g} {bottom + 5:g} {right:g} {top + 5:g} ;"
    return text[:match.start()] + moved + text[match.end():]


def cut_obstruction(text):
    # open a 20 um strip of Metal3 along the west edge
    start = text.index("  OBS")
    match = re.compile(r"(LAYER Metal3 ;\s+RECT\s+)0 ").search(text, start)
    return text[:match.start()] + match.group(1) + "20 " + text[match.end():]


def pin_block(text, name):
    start = text.index(f'pin("{name}")')
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index
    raise ValueError(f"pin {name} is not closed")


def widen_setup(text):
    # add 4.5 ns to every setup value of reg_addr[4], more than its whole 4.3 ns budget
    start, end = pin_block(text, "reg_addr[4]")
    block = text[start:end]
    setup = block.index("timing_type : setup_rising")
    close = block.index("\n      }", setup)

    def shift(match):
        return f"{float(match.group(0)) + 4.5:.5f}"

    body = re.sub(r"-?\d+\.\d+", shift, block[setup:close])
    return text[:start] + block[:setup] + body + block[close:] + text[end:]


def cut_row(text):
    # drop the last value of one setup row of hit_valid
    start, end = pin_block(text, "hit_valid")
    block = text[start:end]
    setup = block.index("timing_type : setup_rising")
    row = block.index('values("', setup)
    comma = block.rindex(",", row, block.index('"', row + 8))
    return text[:start] + block[:row] + block[row:comma] + block[block.index('"', row + 8):] + text[end:]


FAULTS = (
    ("pin moved", "rrf_top.lef", move_pin, "LEF pin hit_data[0]: no GDS label"),
    ("obstruction cut", "rrf_top.lef", cut_obstruction, "Metal3 obstructions leave"),
    ("arc over budget", "rrf_top_slow.lib", widen_setup, "slow reg input: setup slack"),
    ("table row short", "rrf_top_typ.lib", cut_row, "typ view"),
    ("corner missing", "rrf_top_fast.lib", None, "fast view"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="a hand-off folder that passes the readback")
    parser.add_argument("out", help="folder for the faulty copies")
    parser.add_argument("--flat", help="flat timing logs (default: ../top beside the hand-off)")
    args = parser.parse_args()
    handoff = os.path.abspath(args.handoff)
    flat = os.path.abspath(args.flat or os.path.join(os.path.dirname(handoff), "top"))

    caught = 0
    rows = []
    for label, target, change, expected in FAULTS:
        folder = os.path.join(args.out, label.replace(" ", "_"))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for name in os.listdir(handoff):
            if name != target:
                os.symlink(os.path.join(handoff, name), os.path.join(folder, name))
        if change:
            with open(os.path.join(handoff, target)) as handle:
                text = handle.read()
            changed = change(text)
            if changed == text:
                raise SystemExit(f"{label}: the change left {target} as it was")
            with open(os.path.join(folder, target), "w") as handle:
                handle.write(changed)
        run = subprocess.run([sys.executable, os.path.join(HERE, "views_readback.py"), folder, "--flat", flat],
                             capture_output=True, text=True)
        output = run.stdout + run.stderr
        with open(folder + ".log", "w") as handle:
            handle.write(output)
        failures = [line[5:] for line in output.splitlines() if line.startswith("FAIL ")]
        found = any(expected in line for line in failures)
        if run.returncode != 0 and found:
            caught += 1
        rows.append((label, target, run.returncode, "yes" if found else "NO",
                     next((line for line in failures if expected in line), failures[0] if failures else "")))

    for label, target, code, found, line in rows:
        print(f"{label:16s} {target:17s} exit {code}  expected failure {found:3s}  {line[:110]}")
    print(f"{caught} of {len(FAULTS)} faulty hand-offs failed as expected")
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
