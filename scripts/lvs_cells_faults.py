#!/usr/bin/env python3
"""Run the LVS cell check on faulty copies of the LVS netlists and GDS, each of which must fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))


def drop_cdl(text, name):
    # the instance line and its continuation lines
    match = re.search(rf"^X{re.escape(name)} .*?\n(?=[^+])", text, re.M | re.S)
    return text[:match.start()] + text[match.end():]


def drop_verilog(text, name):
    match = re.search(rf"^ \w+ {re.escape(name)} \(.*?\);\n", text, re.M | re.S)
    return text[:match.start()] + text[match.end():]


def swap_cdl(text, name, master, other):
    match = re.search(rf"^X{re.escape(name)} .*?{master}\n", text, re.M | re.S)
    line = match.group(0)
    return text[:match.start()] + line[:-len(master) - 1] + other + "\n" + text[match.end():]


def swap_verilog(text, name, master, other):
    return text.replace(f" {master} {name} (", f" {other} {name} (", 1)


def cross_supply(text, name):
    match = re.search(rf"^X{re.escape(name)} .*?\n(?=[^+])", text, re.M | re.S)
    line = match.group(0).replace(" VDD VSS ", " VSS VDD ", 1)
    return text[:match.start()] + line + text[match.end():]


def move_cell(source, target, name):
    # one named cell 0.48 um (one site) to the east
    layout = db.Layout()
    layout.read(source)
    for instance in layout.top_cell().each_inst():
        if instance.property(1) == name:
            instance.transform(db.Trans(480, 0))
            break
    else:
        raise SystemExit(f"faults: no instance {name} in {source}")
    layout.write(target)


FAULTS = (
    # name, level, file, change, expected message
    ("diode removed from the CDL", "quad", "cdl", lambda text: drop_cdl(text, "ANTENNA_1"),
     "instances in GDS only: ANTENNA_1"),
    ("diode removed from the Verilog", "quad", "v", lambda text: drop_verilog(text, "ANTENNA_1"),
     "instances in GDS only: ANTENNA_1"),
    ("master swapped in the CDL", "quad", "cdl",
     lambda text: swap_cdl(text, "_23373_", "sg13g2_nand2_1", "sg13g2_nand2_2"),
     "another master in CDL netlist than in GDS: _23373_"),
    ("master swapped in the Verilog", "quad", "v",
     lambda text: swap_verilog(text, "_23373_", "sg13g2_nand2_1", "sg13g2_nand2_2"),
     "another master in Verilog netlist than in GDS: _23373_"),
    ("supply pins crossed in the CDL", "quad", "cdl", lambda text: cross_supply(text, "_23373_"),
     "with a supply pin off VDD or VSS: _23373_"),
    ("diode removed from the top's CDL", "top", "cdl",
     lambda text: drop_cdl(text, "antenna_u_quad_ne_bist_done_0"),
     "rrf_top: 1 instances in GDS only: antenna_u_quad_ne_bist_done_0"),
    ("cell moved in the GDS", "quad", "gds", None, "placed other than in the DEF: _23373_"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="a hand-off folder whose LVS netlists pass the check")
    parser.add_argument("out", help="folder for the faulty copies")
    parser.add_argument("--quad-def", required=True)
    parser.add_argument("--quad-gds", required=True)
    parser.add_argument("--quad-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-gds", required=True)
    arguments = parser.parse_args()

    failed = 0
    for number, (title, level, suffix, change, expected) in enumerate(FAULTS, 1):
        folder = os.path.join(arguments.out, f"fault_{number}")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        name = f"rrf_{level}_lvs"
        for extension in ("cdl", "v"):
            shutil.copy(os.path.join(arguments.handoff, f"{name}.{extension}"), folder)
        gds = arguments.quad_gds if level == "quad" else arguments.top_gds
        if suffix == "gds":
            gds = os.path.join(folder, f"rrf_{level}.gds")
            move_cell(arguments.quad_gds, gds, "_23373_")
        else:
            path = os.path.join(folder, f"{name}.{suffix}")
            with open(path) as handle:
                text = handle.read()
            changed = change(text)
            if changed == text:
                raise SystemExit(f"faults: {title} left {path} unchanged")
            with open(path, "w") as handle:
                handle.write(changed)

        command = [sys.executable, os.path.join(HERE, "lvs_cells.py"), f"rrf_{level}", "--gds", gds,
                   "--netlist", os.path.join(folder, name)]
        if level == "quad":
            command += ["--def", arguments.quad_def]
        else:
            command += ["--def", arguments.top_def, "--lef", arguments.quad_lef,
                        "--block", f"rrf_quad={arguments.quad_def}"]
        run = subprocess.run(command, capture_output=True, text=True)
        output = run.stdout + run.stderr
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(output)
        caught = run.returncode == 1 and expected in output
        failed += 0 if caught else 1
        first = next((line for line in output.splitlines() if "FAIL" not in line and "named instances" not in line),
                     output.strip()[:120])
        print(f"{title:34s} rrf_{level:5s} exit {run.returncode}  expected failure {'yes' if caught else 'NO'}  "
              f"{first[:150]}")
    print(f"{len(FAULTS) - failed} of {len(FAULTS)} faulty copies failed as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
