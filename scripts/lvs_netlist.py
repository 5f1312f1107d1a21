#!/usr/bin/env python3
"""Netlists of a routed level for LVS: every cell of the layout that holds devices, with supply pins."""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

KIT = os.path.realpath(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT_CDL = [
    os.path.join(KIT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"),
    os.path.join(KIT, "ihp-sg13g2/libs.ref/sg13g2_sram/cdl/RM_IHPSG13_2P_512x32_c2_bm_bist.cdl"),
]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
ELEMENT = re.compile(r"^[A-Za-z]")


def joined_lines(path):
    """The lines of a SPICE file with continuation lines joined."""
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:].strip()
            else:
                lines.append(line)
    return lines


def subcircuits(paths):
    """Each subcircuit of the CDL files: its pins, its devices and the subcircuits it calls."""
    found = {}
    current = None
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"lvs_netlist: missing {path}")
        for line in joined_lines(path):
            words = line.split()
            if not words or line.startswith("*"):
                continue
            keyword = words[0].upper()
            if keyword == ".SUBCKT":
                current = {"pins": words[2:], "devices": 0, "calls": []}
                found[words[1]] = current
            elif keyword == ".ENDS":
                current = None
            elif current is not None and ELEMENT.match(words[0]):
                if keyword.startswith("X"):
                    current["calls"].append([word for word in words[1:] if "=" not in word][-1])
                else:
                    current["devices"] += 1
    return found


def holds_devices(name, circuits, seen=()):
    circuit = circuits[name]
    if circuit["devices"]:
        return True
    return any(call in circuits and call not in seen and holds_devices(call, circuits, seen + (name,))
               for call in circuit["calls"])


def def_masters(path):
    counts = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = COMPONENT.match(line)
                if found:
                    counts[found.group(2)] += 1
    if not counts:
        raise SystemExit(f"lvs_netlist: no components in {path}")
    return counts


def kind(master, circuits):
    """The class of a master in the run record's count table."""
    if not holds_devices(master, circuits):
        return "fill"
    if master.startswith("sg13g2_antenna"):
        return "diode"
    if master.startswith("sg13g2_decap"):
        return "decap"
    if "tap" in master.lower():
        return "tap"
    if not master.startswith("sg13g2_"):
        return "macro"
    return "logic"


def module_text(path, name):
    """One module of a Verilog file, from its module line to its endmodule."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^module {re.escape(name)}\b.*?^endmodule\b[^\n]*\n", text, re.M | re.S)
    if not found:
        raise SystemExit(f"lvs_netlist: no module {name} in {path}")
    return found.group(0)


def subcircuit_text(path, name):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^\.SUBCKT {re.escape(name)}\s.*?^\.ENDS[^\n]*\n", text, re.M | re.S | re.I)
    if not found:
        raise SystemExit(f"lvs_netlist: no subcircuit {name} in {path}")
    return found.group(0)


def write(arguments):
    level = arguments.level
    blocks = dict(block.split("=", 1) for block in arguments.block)
    masters = KIT_CDL + [prefix + ".cdl" for prefix in blocks.values()]
    circuits = subcircuits(masters)
    used = def_masters(arguments.def_file)
    missing = sorted(master for master in used if master not in circuits)
    if missing:
        raise SystemExit(f"lvs_netlist: no CDL subcircuit for {', '.join(missing)}")
    drop = sorted(master for master in used if not holds_devices(master, circuits))

    os.makedirs(arguments.out, exist_ok=True)
    os.makedirs(arguments.logs, exist_ok=True)
    raw_verilog = os.path.join(arguments.logs, f"{level}_lvs_raw.v")
    raw_cdl = os.path.join(arguments.logs, f"{level}_lvs_raw.cdl")
    for path in raw_verilog, raw_cdl:
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, DEF=arguments.def_file, MACRO_LEFS=" ".join(arguments.lef),
                       DROP=" ".join(drop), MASTERS=" ".join(masters), VERILOG=raw_verilog, CDL=raw_cdl)
    log = os.path.join(arguments.logs, f"{level}_lvs_netlist.log")
    with open(log, "w") as handle:
        run = subprocess.run(shlex.split(arguments.runner) + ["scripts/lvs_netlist.tcl"], env=environment,
                             stdout=handle, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not (os.path.isfile(raw_verilog) and os.path.isfile(raw_cdl)):
        raise SystemExit(f"lvs_netlist: {level}: the netlist session failed (exit {run.returncode}), see {log}")
    with open(log) as handle:
        if re.search(r"^\[ERROR", handle.read(), re.M):
            raise SystemExit(f"lvs_netlist: {level}: errors in {log}")

    # The level's own module or subcircuit comes last, after the hardened
    # blocks it instantiates, so that each file holds the whole level.
    source = os.path.basename(arguments.def_file)
    header = (f"{level} netlist for LVS, written by make handoff (scripts/lvs_netlist.py) from the routed layout "
              f"{source}. It holds every cell that has devices, with VDD and VSS, and leaves out the cells "
              f"whose kit subcircuit is empty ({', '.join(drop) or 'none'}).")
    verilog = os.path.join(arguments.out, f"{level}_lvs.v")
    with open(verilog, "w") as handle:
        handle.write(f"// {header}\n")
        for name, prefix in blocks.items():
            handle.write(module_text(prefix + ".v", name))
        handle.write(module_text(raw_verilog, level))
    cdl = os.path.join(arguments.out, f"{level}_lvs.cdl")
    with open(cdl, "w") as handle:
        handle.write(f"* {header}\n*.BUSDELIMITER [\n\n")
        for name, prefix in blocks.items():
            handle.write(subcircuit_text(prefix + ".cdl", name) + "\n")
        handle.write(subcircuit_text(raw_cdl, level))

    counts = collections.Counter()
    for master, number in used.items():
        counts[kind(master, circuits)] += number
    table = "  ".join(f"{name} {counts[name]}" for name in ("logic", "macro", "diode", "decap", "tap", "fill"))
    print(f"lvs_netlist: {level}: {sum(used.values())} instances in {source}: {table} (fill left out)")
    print(f"lvs_netlist: {level}: {verilog} and {cdl}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="the level's module name")
    parser.add_argument("def_file", metavar="DEF", help="the level's routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=PREFIX of a hardened block's LVS netlists, PREFIX.cdl and PREFIX.v")
    parser.add_argument("--out", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--runner", default="openroad -no_init -threads 4 -exit")
    write(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
