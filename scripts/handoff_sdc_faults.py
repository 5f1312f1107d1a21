#!/usr/bin/env python3
"""Run the hand-off SDC check on faulty copies of a hand-off, each of which must fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PIN = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def other_corner_pin(handoff, name):
    # the reference of the same level and mode at another corner
    level_mode = name.rsplit("_", 1)[0]
    for corner in ("fast", "typ", "slow"):
        other = os.path.join(handoff, f"{level_mode}_{corner}.sdc")
        if other.endswith(name):
            continue
        if os.path.isfile(other):
            with open(other) as handle:
                found = PIN.search(handle.read())
            if found:
                return found.group(1)
    raise SystemExit(f"{name}: no other corner's SDC to take a reference pin from")


def swap_pin(handoff, name):
    def change(text):
        pins = set(PIN.findall(text))
        other = other_corner_pin(handoff, name)
        if len(pins) != 1 or other in pins:
            raise SystemExit(f"{name}: reference pins {sorted(pins)}, and {other} at the other corner")
        return text.replace(pins.pop(), other)
    return change


def drop_line(pattern):
    def change(text):
        lines = text.splitlines(keepends=True)
        kept = [line for line in lines if not re.search(pattern, line)]
        if len(lines) - len(kept) != 1:
            raise SystemExit(f"the pattern {pattern} matches {len(lines) - len(kept)} lines, expected one")
        return "".join(kept)
    return change


def add_signoff_procedures(text):
    return text.replace("\ncreate_clock ", "\nsource /opt/signoff/sdc.tcl\ncreate_clock ", 1)


FAULTS = (
    ("reference from another corner", "rrf_quad_func_slow.sdc", "swap", "quad/func/slow",
     "constraints as read differ"),
    ("output hold budget missing", "rrf_quad_func_slow.sdc",
     drop_line(r"^set_output_delay .* -min 0\.0 \[get_ports \{cand_valid"), "quad/func/slow",
     "constraints as read differ"),
    ("procedure sourced", "rrf_top_func_fast.sdc", add_signoff_procedures, "top/func/fast", "not stand-alone"),
    ("corner missing", "rrf_top_shift_typ.sdc", None, "top/shift/typ", "expected one of"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="a hand-off folder that passes the check")
    parser.add_argument("out", help="folder for the faulty copies")
    parser.add_argument("--signoff", action="append", metavar="LEVEL=FOLDER")
    args = parser.parse_args()
    handoff = os.path.abspath(args.handoff)

    caught = 0
    rows = []
    for label, target, change, session, expected in FAULTS:
        folder = os.path.join(args.out, label.replace(" ", "_"))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for name in os.listdir(handoff):
            if name != target:
                os.symlink(os.path.join(handoff, name), os.path.join(folder, name))
        if change == "swap":
            change = swap_pin(handoff, target)
        if change:
            with open(os.path.join(handoff, target)) as handle:
                text = handle.read()
            changed = change(text)
            if changed == text:
                raise SystemExit(f"{label}: the change left {target} as it was")
            with open(os.path.join(folder, target), "w") as handle:
                handle.write(changed)
        command = [sys.executable, os.path.join(HERE, "handoff_sdc_check.py"), folder, "--only", session,
                   "--out", folder + "_check"]
        for item in args.signoff or []:
            command += ["--signoff", item]
        run = subprocess.run(command, capture_output=True, text=True)
        output = run.stdout + run.stderr
        with open(folder + ".log", "w") as handle:
            handle.write(output)
        failures = [line[5:] for line in output.splitlines() if line.startswith("FAIL ")]
        found = next((line for line in failures if expected in line), None)
        if run.returncode != 0 and found:
            caught += 1
        rows.append((label, target, run.returncode, "yes" if found else "NO",
                     found or (failures[0] if failures else "")))

    for label, target, code, found, line in rows:
        print(f"{label:30s} {target:23s} exit {code}  expected failure {found:3s}  {line[:120]}")
    print(f"{caught} of {len(FAULTS)} faulty hand-offs failed as expected")
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
