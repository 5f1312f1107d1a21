#!/usr/bin/env python3
"""Write empty modules with the ports of the given RTL files, which the miters read as black boxes."""
import re
import sys

dest = sys.argv[1]
with open(dest, "w") as out:
    for path in sys.argv[2:]:
        text = open(path).read()
        header = re.search(r"^module\s+\w+\s*(#\(.*?\)\s*)?\(.*?^\);", text, flags=re.M | re.S)
        if not header:
            sys.exit(f"{path}: no module header")
        out.write(f"// ports of {path.split('/')[-1]}\n{header.group(0)}\nendmodule\n\n")
