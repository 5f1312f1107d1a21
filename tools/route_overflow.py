#!/usr/bin/env python3
"""Pass a global route only with no overflow left: route_overflow.py LOG

Reads a laypnr global-route log. laypnr ends each global route that leaves
overflow with a GRT-9010 note ("N gcell edges exceed the adjusted capacity"),
also after incremental routes, and closes the first route with OpenROAD's
final congestion table. Exit 0 with no overflow, 1 with overflow, 2 if the
log lacks the table or cannot be read.
"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 2
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"global route: cannot read the log: {error}")
        return 2

    totals = []
    for number, line in enumerate(lines):
        if 'GRT-0096' not in line:
            continue
        for row in lines[number + 1:number + 16]:
            found = re.match(r'^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$', row)
            if found:
                totals.append(int(found.group(3)))
                break
        else:
            print(f"global route: line {number + 1}: congestion table without a Total row")
            return 2
    if not totals:
        print("global route: no final congestion table in the log")
        return 2

    left = [line for line in lines if 'GRT-9010' in line]
    for line in left:
        print(f"global route: {line.strip()}")
    if totals[-1] or left:
        print(f"global route: FAIL, overflow {totals[-1]} in the final table, {len(left)} overflow notes")
        return 1
    print("global route: PASS, no overflow in the final table or after the incremental routes")
    return 0


if __name__ == '__main__':
    sys.exit(main())
