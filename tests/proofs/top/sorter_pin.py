#!/usr/bin/env python3
"""Pin A bit 3 of one of the four 4-bit compares of a type at rrf_sorter.sv:139
(the range check of the candidate write) tied to 0 in the RTLIL of the
sorter, and the module renamed to rrf_sorter_mutant."""

import re
import sys


def main():
    source, target, kind, index = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    lines = open(source).read().split("\n")
    compares = []
    for i, line in enumerate(lines):
        if re.match(r"\s*cell \$%s \S+$" % kind, line) and "rrf_sorter.sv:139" in lines[i - 1] \
                and lines[i + 1].strip() == r"parameter \A_WIDTH 4":
            compares.append(i)
    if len(compares) != 4:
        sys.exit("%d cells $%s of 4 bits at rrf_sorter.sv:139, expected four" % (len(compares), kind))
    i = compares[index]
    while not lines[i].strip().startswith(r"connect \A "):
        i += 1
    fields = lines[i].split()
    if len(fields) != 3 or not fields[2].startswith("$"):
        sys.exit("pin A is not one wire: " + lines[i])
    lines[i] = lines[i].replace(fields[2], "{ 1'0 %s [2:0] }" % fields[2])
    text = "\n".join(lines)
    if text.count("module \\rrf_sorter\n") != 1:
        sys.exit("no module rrf_sorter in " + source)
    open(target, "w").write(text.replace("module \\rrf_sorter\n", "module \\rrf_sorter_mutant\n"))


if __name__ == "__main__":
    main()
