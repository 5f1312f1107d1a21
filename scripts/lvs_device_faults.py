#!/usr/bin/env python3
"""The device-level LVS on faulty copies of the LVS netlists, each of which must end without a match."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from lvs_netlist import KIT_CDL
from lvs_device import SRAM, subcircuit_pins

HERE = os.path.dirname(os.path.abspath(__file__))
INSTANCE = r"^X{name} .*?\n(?=[^+])"


def instance_line(text, name):
    found = re.search(INSTANCE.format(name=re.escape(name)), text, re.M | re.S)
    if not found:
        raise SystemExit(f"lvs_device_faults: no instance {name}")
    return found


def drop_instance(text, name):
    found = instance_line(text, name)
    return text[:found.start()] + text[found.end():]


def connections(text, name, masters):
    """The instance's net on each pin of its master, and its place in the text."""
    found = instance_line(text, name)
    words = found.group(0).replace("\n+", " ").split()
    master = words[-1]
    pins = subcircuit_pins(masters, master)
    if len(words) - 2 != len(pins):
        raise SystemExit(f"lvs_device_faults: {name} has {len(words) - 2} nets for the {len(pins)} pins of {master}")
    return found, words, dict(zip(pins, words[1:-1])), pins


def rewrite(text, found, words):
    return text[:found.start()] + " ".join(words) + "\n" + text[found.end():]


def swap_nets(text, first, second, masters):
    """The nets on two (instance, pin) places exchanged."""
    (name_a, pin_a), (name_b, pin_b) = first, second
    if name_a == name_b:
        found, words, nets, pins = connections(text, name_a, masters)
        index_a, index_b = pins.index(pin_a) + 1, pins.index(pin_b) + 1
        if words[index_a] == words[index_b]:
            raise SystemExit(f"lvs_device_faults: {name_a} has one net on {pin_a} and {pin_b}")
        words[index_a], words[index_b] = words[index_b], words[index_a]
        return rewrite(text, found, words)
    found, words, nets, pins = connections(text, name_a, masters)
    net_a = nets[pin_a]
    _, _, other, _ = connections(text, name_b, masters)
    net_b = other[pin_b]
    if net_a == net_b or {net_a, net_b} & {"VDD", "VSS"}:
        raise SystemExit(f"lvs_device_faults: {net_a} and {net_b} are no two signal nets")
    words[pins.index(pin_a) + 1] = net_b
    text = rewrite(text, found, words)
    found, words, _, pins = connections(text, name_b, masters)
    words[pins.index(pin_b) + 1] = net_a
    return rewrite(text, found, words)


FAULTS = (
    # name, level, change
    ("inputs of two standard cells swapped", "quad",
     lambda text, masters: swap_nets(text, ("_23373_", "A"), ("_23374_", "A"), masters)),
    ("two address nets swapped at an SRAM", "quad",
     lambda text, masters: swap_nets(text, ("u_hit_ram.u_macro", "A_ADDR<0>"),
                                     ("u_hit_ram.u_macro", "A_ADDR<1>"), masters)),
    ("diode removed", "quad", lambda text, masters: drop_instance(text, "ANTENNA_1")),
    ("two pin nets of a partition swapped", "top",
     lambda text, masters: swap_nets(text, ("u_quad_ne", "in_data[0]"), ("u_quad_ne", "in_data[1]"), masters)),
)


def run_fault(number, title, level, change, arguments):
    folder = os.path.join(arguments.out, f"fault_{number}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    name = f"rrf_{level}_lvs.cdl"
    with open(os.path.join(arguments.handoff, name)) as handle:
        text = handle.read()
    changed = change(text, KIT_CDL + [os.path.join(arguments.handoff, name)])
    if changed == text:
        raise SystemExit(f"lvs_device_faults: {title} left {name} unchanged")
    netlist = os.path.join(folder, name)
    black_box = SRAM if level == "quad" else "rrf_quad=" + os.path.join(arguments.handoff, "rrf_quad.gds")
    with open(netlist, "w") as handle:
        handle.write(changed)
    command = [sys.executable, os.path.join(HERE, "lvs_device.py"), f"rrf_{level}",
               "--gds", os.path.join(arguments.handoff, f"rrf_{level}.gds"), "--netlist", netlist,
               "--out", os.path.join(folder, "lvs"), "--black-box", black_box, "--timeout", str(arguments.timeout)]
    run = subprocess.run(command, capture_output=True, text=True)
    output = (run.stdout + run.stderr).strip()
    with open(os.path.join(folder, "check.log"), "w") as handle:
        handle.write(output + "\n")
    last = output.splitlines()[-1] if output else "no output"
    # Only the deck's verdict of a mismatch counts as the expected failure.
    expected = run.returncode == 1 and "netlists don't match" in last
    return title, level, run.returncode, expected, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="a hand-off folder whose LVS netlists match their GDS")
    parser.add_argument("out", help="folder for the faulty copies and their runs")
    parser.add_argument("--jobs", type=int, default=1, help="partition runs at once, one core each")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for each run")
    arguments = parser.parse_args()

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = [pool.submit(run_fault, number, title, level, change, arguments)
                for number, (title, level, change) in enumerate(FAULTS, 1)]
        results = [run.result() for run in runs]
    for title, level, status, expected, last in results:
        print(f"{title:40s} rrf_{level:5s} exit {status}  expected failure {'yes' if expected else 'NO'}  {last}")
    failed = sum(1 for result in results if result[3])
    print(f"{failed} of {len(results)} faulty copies failed as expected")
    return 0 if failed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
