#!/usr/bin/env python3
"""Write a mutant copy of an RTL file: line edits, then module renames for the miter.

usage: mutate.py SOURCE DEST [--rename NAME=NEW ...] [LINE OLD NEW ...]
Each edit replaces OLD, which must occur exactly once on LINE of SOURCE, by NEW.
A rename changes the module's name and every instance of it in the file.
"""
import re
import sys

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
for i in range(0, len(args), 3):
    number, old, new = int(args[i]), args[i + 1], args[i + 2]
    text = lines[number - 1]
    if text.count(old) != 1:
        sys.exit(f"{source}:{number}: expected '{old}' once, found it {text.count(old)} times in: {text.strip()}")
    lines[number - 1] = text.replace(old, new)

text = "\n".join(lines)
for name, new_name in renames:
    text, count = re.subn(rf"^(\s*)(module\s+)?{name}(\s+u_\w+\s*\(|\s*\()", rf"\1\2{new_name}\3", text, flags=re.M)
    if count == 0:
        sys.exit(f"{source}: no module or instance {name} to rename")
open(dest, "w").write(text)
