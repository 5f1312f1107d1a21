#!/usr/bin/env python3
"""Write one level's rows of runs/signoff.csv from a sign-off run's report.json.

Usage: scripts/record_figures.py LEVEL build/signoff/LEVEL/report.json

The level keeps the figure names it already has in the file; other levels'
rows stay as they are.
"""

import csv
import json
import sys
from pathlib import Path

RECORD = Path(__file__).resolve().parents[1] / "runs" / "signoff.csv"


def main():
    level, report_path = sys.argv[1], sys.argv[2]
    figures = json.loads(Path(report_path).read_text())["figures"]
    with RECORD.open(newline="") as handle:
        rows = list(csv.reader(handle))
    header, body = rows[0], rows[1:]

    names = [name for row_level, name, _ in body if row_level == level]
    missing = [name for name in names if name not in figures]
    if missing:
        sys.exit(f"report has no figure {', '.join(missing)}")

    updated = []
    for row_level, name, value in body:
        if row_level == level:
            value = f"{figures[name]:.6g}"
        updated.append([row_level, name, value])

    with RECORD.open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(updated)


if __name__ == "__main__":
    main()
