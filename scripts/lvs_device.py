#!/usr/bin/env python3
"""The kit's device-level LVS of a level's GDS against its LVS netlist."""

import argparse
import os
import re
import resource
import subprocess
import sys
import time

from lvs_netlist import KIT, KIT_CDL

DECK = os.path.join(KIT, "ihp-sg13g2/libs.tech/klayout/tech/lvs/run_lvs.py")
MATCH = "INFO : Congratulations! Netlists match."
MISMATCH = "ERROR : Netlists don't match"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="the GDS top cell and netlist subcircuit")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True, help="the level's LVS netlist in CDL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=3 * 3600, help="seconds")
    parser.add_argument("--python", default=sys.executable)
    arguments = parser.parse_args()

    for path in [DECK, arguments.gds, arguments.netlist] + KIT_CDL:
        if not os.path.isfile(path):
            raise SystemExit(f"lvs_device: missing {path}")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # The deck reads one schematic file. KLayout's SPICE reader takes an
    # unquoted include path only up to its first dash, so every path is quoted.
    schematic = os.path.join(out, f"{arguments.level}_schematic.cdl")
    with open(schematic, "w") as handle:
        handle.write(f"* {arguments.level} for the kit's LVS: kit cells, SRAM and the hand-off's LVS netlist\n")
        for path in KIT_CDL + [os.path.abspath(arguments.netlist)]:
            handle.write(f'.INCLUDE "{path}"\n')

    log = os.path.join(out, "lvs.log")
    command = [arguments.python, DECK, f"--layout={os.path.abspath(arguments.gds)}", f"--netlist={schematic}",
               f"--topcell={arguments.level}", "--run_mode=deep", f"--run_dir={os.path.join(out, 'run')}"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out,
                                 timeout=arguments.timeout)
            status = run.returncode
        except subprocess.TimeoutExpired:
            status = None
    elapsed = time.time() - start
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024

    # The kit's script reports success even where KLayout stopped on an
    # error, so only the deck's own line of a match passes.
    with open(log, errors="replace") as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if re.search(r"\bERROR\b", line) and MISMATCH not in line]
    if status is None:
        verdict, reason = "FAIL", f"no verdict within {arguments.timeout:.0f} s"
    elif MATCH in text and status == 0 and not errors:
        verdict, reason = "PASS", "netlists match"
    elif MISMATCH in text:
        verdict, reason = "FAIL", "netlists don't match"
    else:
        verdict, reason = "FAIL", f"no verdict (exit {status}): {errors[0][:160] if errors else 'see the log'}"
    print(f"lvs_device: {verdict} {arguments.level}: {reason}, {elapsed / 60:.1f} min, "
          f"{memory:.1f} GB at most, log {log}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
