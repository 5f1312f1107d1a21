#!/usr/bin/env python3
"""Text views for the committed views folder, the stand-alone SDC and the hand-off manifest."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys

# The text views that chip integration and the test team read
VIEWS = [
    "rrf_quad.lef", "rrf_quad_slow.lib", "rrf_quad_typ.lib", "rrf_quad_fast.lib",
    "rrf_top.lef", "rrf_top_slow.lib", "rrf_top_typ.lib", "rrf_top_fast.lib",
    "rrf_quad_budgets.txt", "rrf_top_bist_map.txt",
    "rrf_quad_scan_chains.txt", "rrf_top_scan_chains.txt",
    "rrf_quad_spares.txt", "rrf_top_spares.txt",
]


def view_header(name):
    label = f"Muscatel-RRF view {name}, written by make handoff from the routed layout"
    if name.endswith(".lib"):
        return f"/* {label} */\n"
    return f"# {label}\n"


def copy_views(source, target):
    os.makedirs(target, exist_ok=True)
    for name in VIEWS:
        path = os.path.join(source, name)
        if not os.path.isfile(path):
            raise SystemExit(f"views: missing {path}")
        with open(path) as handle:
            lines = handle.readlines()
        # The tools' own provenance line is replaced by the project's, so that
        # the committed views are the same whichever tool wrote them.
        if lines and "generated-by:" in lines[0]:
            lines[0] = view_header(name)
        if any("generated-by:" in line for line in lines):
            raise SystemExit(f"views: {path} has a provenance line past its first")
        with open(os.path.join(target, name), "w") as handle:
            handle.writelines(lines)
    print(f"views: {len(VIEWS)} views from {source} in {target}")


# stand-alone SDC

LEVELS = ("quad", "top")
MODES = ("func", "bist", "shift")
CORNERS = ("slow", "typ", "fast")
MODE_NAMES = {"func": "function", "bist": "memory BIST", "shift": "scan shift and capture"}
SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
REFERENCE = re.compile(r"^\s*set outside \[at_mean_arrival clk\]\s*$")
SIGNOFF_PROCEDURES = "/opt/signoff/sdc.tcl"


def sourced_path(argument, current):
    """The file that a source line of the constraints names, from the project's root or beside the current file."""
    if argument == SIGNOFF_PROCEDURES:
        return None
    beside = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", argument)
    if beside:
        return os.path.join(os.path.dirname(current), beside.group(1))
    if re.fullmatch(r"[\w./-]+", argument):
        return argument
    raise SystemExit(f"sdc: {current}: cannot follow 'source {argument}'")


def flatten(path, reference, lines=None):
    """The constraints of one file with every sourced file inlined, the procedure of
    sign-off left out and its answer written in."""
    lines = [] if lines is None else lines
    if not os.path.isfile(path):
        raise SystemExit(f"sdc: missing {path}")
    with open(path) as handle:
        for line in handle.read().splitlines():
            found = SOURCE.match(line)
            if found:
                target = sourced_path(found.group(1), path)
                if target is not None:
                    lines.append(f"# {os.path.normpath(target)}")
                    flatten(target, reference, lines)
                continue
            if REFERENCE.match(line):
                continue
            if "at_mean_arrival" in line or "mean_clock_arrival" in line:
                raise SystemExit(f"sdc: {path}: the procedure is used in a form not resolved here: {line.strip()}")
            if "{*}$outside" in line:
                line = line.replace("{*}$outside", f"-clock clk -reference_pin [get_pins {{{reference}}}]")
            elif "$outside" in line:
                raise SystemExit(f"sdc: {path}: $outside used other than as {{*}}$outside: {line.strip()}")
            lines.append(line)
            # The tree is built, so the clock is propagated here, as sign-off times it.
            if line.startswith("create_clock "):
                lines.append("set_propagated_clock [get_clocks clk]")
    return lines


def reference_session(runner, level, mode, corner, handoff, layout, log_dir):
    environment = dict(os.environ, LEVEL=level, MODE=mode, CORNER=corner, HANDOFF=handoff, DEF=layout)
    log = os.path.join(log_dir, f"reference_{level}_{mode}_{corner}.log")
    with open(log, "w") as handle:
        run = subprocess.run(shlex.split(runner) + ["scripts/handoff_sdc.tcl"], env=environment,
                             stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        found = [line.split() for line in handle if line.startswith("reference ")]
    if run.returncode != 0 or len(found) != 1 or found[0][1:4] != [level, mode, corner]:
        raise SystemExit(f"sdc: no reference pin for {level} {mode} {corner} (exit {run.returncode}), see {log}")
    return found[0][4], float(found[0][5])


def write_sdc(handoff, layouts, runner, jobs, log_dir):
    os.makedirs(log_dir, exist_ok=True)
    sessions = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {key: pool.submit(reference_session, runner, *key, handoff, layouts[key[0]], log_dir)
                   for key in sessions}
        picked = {key: future.result() for key, future in futures.items()}

    written = []
    for level in LEVELS:
        for mode in MODES:
            pins = {corner: picked[(level, mode, corner)][0] for corner in CORNERS}
            # one file for every corner where they agree, else one a corner
            groups = [(None, CORNERS)] if len(set(pins.values())) == 1 else [(corner, (corner,)) for corner in CORNERS]
            source = f"constraints/rrf_{level}_{mode}.sdc"
            for corner, covered in groups:
                name = f"rrf_{level}_{mode}{'' if corner is None else '_' + corner}.sdc"
                pin = pins[covered[0]]
                body = flatten(source, pin)
                where = "every corner" if corner is None else f"the {corner} corner"
                means = ", ".join(f"{picked[(level, mode, one)][1]:.3f} ns at {one}" for one in covered)
                header = [
                    f"# rrf_{level}, {MODE_NAMES[mode]} mode, for {where}: stand-alone constraints",
                    f"# Written by make handoff (scripts/handoff.py sdc) from {source} and the routed layout.",
                    "# The port delays count from the clock pin of the register nearest the mean",
                    f"# clock arrival ({means}), as sign-off picks it, and nothing else is sourced.",
                    "",
                ]
                with open(os.path.join(handoff, name), "w") as handle:
                    handle.write("\n".join(header + body) + "\n")
                written.append((name, pin))
    for name, pin in written:
        print(f"sdc: {name}  reference {pin}")
    print(f"sdc: {len(written)} files in {handoff}")


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


# what each netlist is for, written into the manifest's header
NETLISTS = {
    "rrf_{level}.v": "logical netlist for simulation and timing, without supply pins, diodes or fill",
    "rrf_{level}_lvs.v": "netlist for LVS, every cell that holds devices (diodes included) with VDD and VSS",
    "rrf_{level}_lvs.cdl": "the same netlist for LVS in CDL, for a deck that reads SPICE",
}


def write_manifest(folder, output):
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    entries = []
    for root, _, files in os.walk(folder):
        for name in files:
            path = os.path.join(root, name)
            if os.path.abspath(path) == os.path.abspath(output):
                continue
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            entries.append((os.path.relpath(path, folder), os.path.getsize(path), digest.hexdigest()))
    if not entries:
        raise SystemExit(f"manifest: {folder} is empty")
    with open(output, "w") as handle:
        handle.write(f"# Muscatel-RRF hand-off, built from commit {commit}"
                     f"{' with local changes' if changed else ''}\n")
        for level in ("top", "quad"):
            for pattern, note in NETLISTS.items():
                name = pattern.format(level=level)
                if os.path.isfile(os.path.join(folder, name)):
                    handle.write(f"# {name:20s} {note}\n")
        handle.write("# sha256  bytes  file\n")
        for path, size, digest in sorted(entries):
            handle.write(f"{digest}  {size:10d}  {path}\n")
    print(f"manifest: {len(entries)} files, commit {commit[:12]}{' (local changes)' if changed else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views", help="copy the text views")
    views.add_argument("source")
    views.add_argument("target")
    sdc = commands.add_parser("sdc", help="stand-alone SDC of both levels, each mode and corner")
    sdc.add_argument("handoff")
    sdc.add_argument("--quad-def", required=True, help="the partition's routed DEF")
    sdc.add_argument("--top-def", required=True, help="the top's routed DEF")
    sdc.add_argument("--runner", default="openroad -no_init -threads 1 -exit")
    sdc.add_argument("--jobs", type=int, default=4)
    sdc.add_argument("--logs", required=True, help="folder for the sessions' logs")
    manifest = commands.add_parser("manifest", help="sizes and checksums of the hand-off")
    manifest.add_argument("folder")
    manifest.add_argument("output")
    arguments = parser.parse_args()
    if arguments.command == "views":
        copy_views(arguments.source, arguments.target)
    elif arguments.command == "sdc":
        write_sdc(arguments.handoff, {"quad": arguments.quad_def, "top": arguments.top_def},
                  arguments.runner, arguments.jobs, arguments.logs)
    else:
        write_manifest(arguments.folder, arguments.output)


if __name__ == "__main__":
    sys.exit(main())
