#!/usr/bin/env python3
"""Time the hand-off's stand-alone SDC in OpenSTA alone and hold it to sign-off's timing of the same layout."""

import argparse
import concurrent.futures
import difflib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
LEVELS = ("quad", "top")
MODES = ("func", "bist", "shift")
CORNERS = ("slow", "typ", "fast")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
KINDS = ("setup", "recovery", "output_setup", "hold", "removal", "output_hold")
# Anything of the sign-off installation in a hand-off SDC makes it depend on that installation.
FORBIDDEN = re.compile(r"/opt/signoff|at_mean_arrival|mean_clock_arrival|^\s*source\b|\$outside", re.M)
TOLERANCE_NS = 0.005


def pick_sdc(handoff, level, mode, corner, problems):
    names = [f"rrf_{level}_{mode}_{corner}.sdc", f"rrf_{level}_{mode}.sdc"]
    found = [name for name in names if os.path.isfile(os.path.join(handoff, name))]
    if len(found) != 1:
        problems.append(f"{level} {mode} {corner}: expected one of {names} in the hand-off, found {found or 'none'}")
        return None
    path = os.path.join(handoff, found[0])
    with open(path) as handle:
        hit = FORBIDDEN.search(handle.read())
    if hit:
        problems.append(f"{found[0]}: not stand-alone, it holds '{hit.group(0).strip()}'")
        return None
    return path


def signoff_figures(folder, problems):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        problems.append(f"sign-off report: {error}")
        return None
    figures = {}
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    if not items:
        problems.append(f"{path}: no slack items")
    for item in items:
        kind, _, rest = item["name"].partition("/")
        value = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?) ns", item.get("text", ""))
        if kind in KINDS:
            if not value:
                problems.append(f"{path}: unread slack item {item['name']}: {item.get('text')}")
                continue
            figures[(kind, rest)] = float(value.group(1))
    for name, value in report.get("figures", {}).items():
        found = re.fullmatch(r"(setup|hold)_slack_(\w+?)_((?:slow|typ|fast)_\w+)_ns", name)
        if found:
            figures[("worst_" + found.group(1), f"{found.group(2)}/{found.group(3)}")] = float(value)
    return figures


def normalized(path):
    """write_sdc's lines without comments, with continuations joined, in sorted order."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    lines = []
    for line in text.splitlines():
        line = re.sub(r"\s+", " ", line).strip()
        if line and not line.startswith("#") and not line.startswith("current_design"):
            lines.append(line)
    return sorted(lines)


def session(runner, handoff, level, mode, corner, sdc, out):
    effective = os.path.join(out, f"{level}_{mode}_{corner}.sdc")
    log = os.path.join(out, f"{level}_{mode}_{corner}.log")
    environment = dict(os.environ, LEVEL=level, MODE=mode, CORNER=corner, HANDOFF=handoff, SDC=sdc,
                       EFFECTIVE=effective)
    with open(log, "w") as handle:
        run = subprocess.run(shlex.split(runner) + [os.path.join(HERE, "handoff_sdc_check.tcl")],
                             env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    slacks = {}
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("slack ") and len(fields) >= 3:
                slacks[fields[1]] = float(fields[2])
            elif line.startswith("worst ") and len(fields) == 3:
                slacks["worst_" + {"max": "setup", "min": "hold"}[fields[1]]] = float(fields[2])
    return run.returncode, slacks, effective, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", nargs="?", default="build/handoff")
    parser.add_argument("--signoff", action="append", metavar="LEVEL=FOLDER",
                        help="a level's sign-off timing folder (default build/signoff/quad_timing and top_timing)")
    parser.add_argument("--out", default="build/handoff_sdc_check", help="folder for logs and constraints as read")
    parser.add_argument("--runner", default="sta -no_init -exit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", action="append", metavar="LEVEL/MODE/CORNER", help="time these alone")
    args = parser.parse_args()

    handoff = os.path.abspath(args.handoff)
    folders = {"quad": "build/signoff/quad_timing", "top": "build/signoff/top_timing"}
    for item in args.signoff or []:
        level, _, folder = item.partition("=")
        if level not in folders:
            raise SystemExit(f"--signoff {item}: level must be quad or top")
        folders[level] = folder
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    problems = []
    notes = []
    if shutil.which(shlex.split(args.runner)[0]) is None:
        problems.append(f"no {shlex.split(args.runner)[0]} on the path")
    figures = {level: signoff_figures(folder, problems) for level, folder in folders.items()}
    sessions = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS
                if not args.only or f"{level}/{mode}/{corner}" in args.only]
    if not sessions:
        problems.append(f"--only {args.only} names no session")
    files = {key: pick_sdc(handoff, *key, problems) for key in sessions}

    results = {}
    if not problems:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {key: pool.submit(session, args.runner, handoff, *key, files[key], args.out) for key in sessions}
            results = {key: future.result() for key, future in futures.items()}

    rows = []
    for key, (code, slacks, effective, log) in results.items():
        level, mode, corner = key
        label = f"{level} {mode} {corner}"
        if code != 0 or "worst_setup" not in slacks or "worst_hold" not in slacks:
            problems.append(f"{label}: the timing session failed (exit {code}), see {log}")
            continue
        reference = figures[level] or {}
        scene = f"{mode}/{SIGNOFF_CORNERS[corner]}"
        # The mode's worst setup and hold must agree. The worst of each kind of
        # check is compared too, but only listed: the hand-off netlist has no
        # antenna diodes, whose load the layout adds to a few port paths.
        for kind in ("worst_setup", "worst_hold") + KINDS:
            ours = slacks.get(kind)
            theirs = reference.get((kind, scene))
            if theirs is None and ours is None:
                continue
            worst = kind.startswith("worst_")
            if theirs is None or ours is None:
                side = "sign-off" if theirs is None else "the hand-off"
                (problems if worst else notes).append(f"{label}: {kind} has no figure from {side}")
                continue
            if abs(ours - theirs) > TOLERANCE_NS:
                (problems if worst else notes).append(
                    f"{label}: {kind} slack {ours:+.4f} ns, sign-off {theirs:+.4f} ns, "
                    f"{(ours - theirs) * 1000:+.1f} ps apart")

        # The constraints as the timer holds them, against sign-off's reading of its own SDC
        signoff_sdc = os.path.join(folders[level], "timing", mode, SIGNOFF_CORNERS[corner], "effective.sdc")
        if not os.path.isfile(signoff_sdc):
            problems.append(f"{label}: no {signoff_sdc}")
            same = "-"
        else:
            ours_lines, theirs_lines = normalized(effective), normalized(signoff_sdc)
            same = "same" if ours_lines == theirs_lines else "differ"
            if ours_lines != theirs_lines:
                changed = [line for line in difflib.unified_diff(theirs_lines, ours_lines, lineterm="", n=0)
                           if line[:1] in "+-" and line[:3] not in ("+++", "---")]
                problems.append(f"{label}: constraints as read differ from sign-off's in {len(changed)} lines, "
                                f"first: {changed[0] if changed else '?'}")
        ours_setup, ours_hold = slacks["worst_setup"], slacks["worst_hold"]
        theirs_setup = reference.get(("worst_setup", scene))
        theirs_hold = reference.get(("worst_hold", scene))

        def show(value):
            return "-" if value is None else f"{value:+.4f}"

        def gap(ours, theirs):
            return "-" if theirs is None else f"{(ours - theirs) * 1000:+.1f}"

        rows.append((level, mode, corner, os.path.basename(files[key]), show(theirs_setup), show(ours_setup),
                     gap(ours_setup, theirs_setup), show(theirs_hold), show(ours_hold), gap(ours_hold, theirs_hold),
                     same))

    headers = ("level", "mode", "corner", "SDC", "setup sign-off", "setup hand-off", "ps",
               "hold sign-off", "hold hand-off", "ps", "constraints")
    if rows:
        widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
        print("  ".join(header.ljust(width) for header, width in zip(headers, widths)))
        for row in rows:
            print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{'PASS' if not problems else 'FAIL'} hand-off SDC against sign-off: {len(rows)} sessions, "
          f"{len(problems)} failures (tolerance {TOLERANCE_NS * 1000:.0f} ps)")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
