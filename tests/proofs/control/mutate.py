#!/usr/bin/env python3
"""Write a mutant copy of an RTL file: line edits, then module renames for the miter.

usage: mutate.py SOURCE DEST [--rename NAME=NEW ...] [LINE OLD NEW ...]
Each edit replaces OLD, which must occur exactly once on LINE of SOURCE, by NEW.
A rename changes the module's name and every instance of it in the file.

Line numbers are those of the sources that the mutants were drawn from, release
1.3 (commit DRAW_COMMIT). Where a later change moved such a line, the edit
goes to the line that a diff of the file against that commit maps it to, and
the move is printed.
"""
import difflib
import os
import re
import subprocess
import sys

DRAW_COMMIT = "bed0fbe"


def line_map(source):
    """Old line number to new line number for the lines a diff keeps."""
    root = subprocess.run(["git", "rev-parse", "--show-toplevel"], cwd=os.path.dirname(os.path.abspath(source)),
                          capture_output=True, text=True, check=True).stdout.strip()
    relative = os.path.relpath(os.path.abspath(source), root)
    old_text = subprocess.run(["git", "show", f"{DRAW_COMMIT}:{relative}"], cwd=root,
                              capture_output=True, text=True, check=True).stdout.split("\n")
    mapping = {}
    matcher = difflib.SequenceMatcher(None, old_text, open(source).read().split("\n"), autojunk=False)
    for block in matcher.get_matching_blocks():
        for k in range(block.size):
            mapping[block.a + k + 1] = block.b + k + 1
    return mapping

args = sys.argv[1:]
source, dest = args[0], args[1]
args = args[2:]
renames = []
while args and args[0] == "--rename":
    renames.append(args[1].split("="))
    args = args[2:]
if len(args) % 3:
    sys.exit("mutate.py: edits come as LINE OLD NEW")

lines = open(source).read().split("\n")
moved = None
for i in range(0, len(args), 3):
    number, old, new = int(args[i]), args[i + 1], args[i + 2]
    text = lines[number - 1] if number <= len(lines) else ""
    if text.count(old) != 1:
        if moved is None:
            moved = line_map(source)
        if number not in moved or lines[moved[number] - 1].count(old) != 1:
            sys.exit(f"{source}:{number}: expected '{old}' once, found it {text.count(old)} times in: {text.strip()}")
        print(f"mutate.py: {source}:{number} of {DRAW_COMMIT} is line {moved[number]} now")
        number = moved[number]
        text = lines[number - 1]
    lines[number - 1] = text.replace(old, new)

text = "\n".join(lines)
for name, new_name in renames:
    text, count = re.subn(rf"^(\s*)(module\s+)?{name}(\s+u_\w+\s*\(|\s*\()", rf"\1\2{new_name}\3", text, flags=re.M)
    if count == 0:
        sys.exit(f"{source}: no module or instance {name} to rename")
open(dest, "w").write(text)
