#!/usr/bin/env python3
"""Write a copy of an RTL file with the edits of one proof.

Each edit replaces one exact piece of text, which must occur exactly once in
the file, so a change to the RTL that moves the piece stops the proof.
"""

import json
import sys


def main():
    source, target, edits = sys.argv[1], sys.argv[2], json.loads(sys.argv[3])
    text = open(source).read()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit("%s: %d matches for %r, expected one" % (source, count, old))
        text = text.replace(old, new)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
