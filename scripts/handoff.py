#!/usr/bin/env python3
"""Text views for the committed views folder, and the hand-off manifest."""

import argparse
import hashlib
import os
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


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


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
    manifest = commands.add_parser("manifest", help="sizes and checksums of the hand-off")
    manifest.add_argument("folder")
    manifest.add_argument("output")
    arguments = parser.parse_args()
    if arguments.command == "views":
        copy_views(arguments.source, arguments.target)
    else:
        write_manifest(arguments.folder, arguments.output)


if __name__ == "__main__":
    sys.exit(main())
