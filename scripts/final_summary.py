#!/usr/bin/env python3
"""The flow's final report of a level from its sessions by mode and corner."""

import argparse
import json
import os
import sys

# the finishing step's timing metrics that its own session took from the flow's constraints
METRICS = {
    "finish__timing__setup__ws": ("setup", min),
    "finish__timing__hold__ws": ("hold", min),
    "finish__timing__setup__tns": ("setup_tns", min),
    "finish__timing__hold__tns": ("hold_tns", min),
    "finish__timing__drv__setup_violation_count": ("setup_violations", max),
    "finish__timing__drv__hold_violation_count": ("hold_violations", max),
}


def read_summary(path):
    sessions = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "final" or len(fields) != 16:
                raise SystemExit(f"{path}: unread line: {line.rstrip()}")
            level, mode, corner = fields[1:4]
            values = dict(zip(fields[4::2], fields[5::2]))
            sessions.append((level, mode, corner, {key: float(value) for key, value in values.items()}))
    if not sessions:
        raise SystemExit(f"{path}: no sessions")
    return sessions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the sessions' folder, with summary.txt and MODE_CORNER.rpt")
    parser.add_argument("--report", required=True, help="the final report to write")
    parser.add_argument("--metrics", required=True, help="the finishing step's metrics, whose timing figures are replaced")
    args = parser.parse_args()

    sessions = read_summary(os.path.join(args.folder, "summary.txt"))
    level = sessions[0][0]
    with open(args.report, "w") as report:
        report.write(f"Final timing of rrf_{level}, one session for each mode and corner (worst slack and TNS in ns)\n")
        for level, mode, corner, values in sessions:
            state = "VIOLATED" if values["setup"] < 0 or values["hold"] < 0 else "MET"
            report.write(f"{mode:5s} {corner:4s} setup {values['setup']:+.4f} hold {values['hold']:+.4f} "
                         f"setup_tns {values['setup_tns']:+.4f} hold_tns {values['hold_tns']:+.4f} {state}\n")
        for level, mode, corner, values in sessions:
            report.write("\n")
            with open(os.path.join(args.folder, f"{mode}_{corner}.rpt")) as handle:
                report.write(handle.read())

    with open(args.metrics) as handle:
        metrics = json.load(handle)
    for key, (field, pick) in METRICS.items():
        if key not in metrics:
            raise SystemExit(f"{args.metrics}: no {key}")
        value = pick(values[field] for _, _, _, values in sessions)
        metrics[key] = int(value) if field.endswith("violations") else value
    with open(args.metrics, "w") as handle:
        json.dump(metrics, handle, indent="\t")
        handle.write("\n")
    worst = min(values["setup"] for *_, values in sessions), min(values["hold"] for *_, values in sessions)
    print(f"final report of rrf_{level}: {len(sessions)} sessions, worst setup {worst[0]:+.4f} ns, "
          f"worst hold {worst[1]:+.4f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
