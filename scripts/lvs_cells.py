#!/usr/bin/env python3
"""The cell instances of a level's GDS against its routed DEF and its LVS netlists."""

import argparse
import collections
import filecmp
import os
import re
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lvs_netlist import KIT_CDL, holds_devices, joined_lines, kind, subcircuits  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
KIT_LEFS = [
    os.path.join(PLATFORM, "lef/sg13g2_stdcell.lef"),
    os.path.join(os.path.realpath(os.environ.get("PDK_ROOT", "/opt/pdk")),
                 "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
]
# GDS property that carries the instance name, as the flow's GDS writer sets it
NAME_PROPERTY = 1
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
# supply pins of the kit's cells, the SRAM and the partition, and their nets
SUPPLY = {"VDD": "VDD", "VSS": "VSS", "VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
SHOWN = 8


def plain(name):
    """An instance name without the escapes of DEF, Verilog or CDL."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"lvs_cells: missing {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[:1] == ["ORIGIN"] and macro and words[1:3] != ["0", "0"]:
                    raise SystemExit(f"lvs_cells: {path}: {macro} has its origin off 0 0")
    return sizes


def def_components(path):
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise SystemExit(f"lvs_cells: {path}: unplaced or unread component: {line.strip()}")
                name, master, x, y, orient = match.groups()
                found[plain(name)] = (master, int(x), int(y), orient)
    if not found:
        raise SystemExit(f"lvs_cells: no components in {path}")
    return found


def expected_trans(master, x, y, orient, sizes):
    """The GDS placement of a DEF component, whose location is its lower left corner."""
    width, height = sizes[master]
    places = {
        "N": (db.Trans.R0, x, y),
        "S": (db.Trans.R180, x + width, y + height),
        "FN": (db.Trans.M90, x + width, y),
        "FS": (db.Trans.M0, x, y + height),
    }
    if orient not in places:
        raise SystemExit(f"lvs_cells: orientation {orient} of a {master} is not handled")
    rotation, dx, dy = places[orient]
    return db.Trans(rotation, dx, dy)


def gds_instances(layout, cell_name):
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"lvs_cells: no cell {cell_name} in the GDS")
    named = {}
    unnamed = collections.Counter()
    duplicates = []
    for instance in cell.each_inst():
        master = instance.cell.name
        if instance.is_regular_array():
            raise SystemExit(f"lvs_cells: {cell_name}: an array of {master}, which the check does not read")
        name = instance.property(NAME_PROPERTY)
        if name is None:
            unnamed[master] += 1
            continue
        name = str(name)
        if name in named:
            duplicates.append(name)
        named[name] = (master, instance.trans)
    return named, unnamed, duplicates


def cdl_instances(path, circuit, pins):
    """Instances of one subcircuit: name, master and the nets on its supply pins."""
    found = {}
    inside = False
    for line in joined_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0].upper() == ".SUBCKT":
            inside = words[1] == circuit
            if inside and not {"VDD", "VSS"} <= set(words[2:]):
                raise SystemExit(f"lvs_cells: {path}: {circuit} has no VDD and VSS ports")
            continue
        if words[0].upper() == ".ENDS":
            inside = False
            continue
        if not inside or line.startswith("*"):
            continue
        if not words[0].upper().startswith("X"):
            raise SystemExit(f"lvs_cells: {path}: unread line in {circuit}: {line[:80]}")
        master = words[-1]
        nets = words[1:-1]
        if master not in pins or len(nets) != len(pins[master]):
            raise SystemExit(f"lvs_cells: {path}: {words[0]} does not match the pins of {master}")
        supply = {pin: net for pin, net in zip(pins[master], nets) if pin in SUPPLY}
        found[plain(words[0][1:])] = (master, supply)
    return found


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)")


def verilog_instances(path, module):
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule\b", text, re.M | re.S)
    if not body:
        raise SystemExit(f"lvs_cells: no module {module} in {path}")
    if not re.search(r"^\s*inout VDD;\s*$", body.group(1), re.M) or not re.search(r"^\s*inout VSS;", body.group(1), re.M):
        raise SystemExit(f"lvs_cells: {path}: {module} has no VDD and VSS ports")
    found = {}
    for match in INSTANCE.finditer(body.group(1)):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        supply = {}
        for pin, net in CONNECTION.findall(connections):
            pin = plain(pin.strip())
            if pin in SUPPLY:
                supply[pin] = net
        found[plain(name.strip())] = (master, supply)
    return found


def compare(label, left, right, failures):
    """Instances in one view and not the other, and masters that differ."""
    only_left = sorted(set(left) - set(right))
    only_right = sorted(set(right) - set(left))
    swapped = sorted(name for name in set(left) & set(right) if left[name] != right[name])
    for what, names in ((f"{label[0]} only", only_left), (f"{label[1]} only", only_right)):
        if names:
            failures.append(f"{len(names)} instances in {what}: "
                            + ", ".join(f"{name} ({(left.get(name) or right.get(name))})" for name in names[:SHOWN]))
    if swapped:
        failures.append(f"{len(swapped)} instances with another master in {label[1]} than in {label[0]}: "
                        + ", ".join(f"{name} ({left[name]} / {right[name]})" for name in swapped[:SHOWN]))


def check_cell(layout, cell_name, def_path, netlist, sizes, circuits, pins):
    failures = []
    gds, unnamed, duplicates = gds_instances(layout, cell_name)
    if duplicates:
        failures.append(f"{len(duplicates)} GDS instance names used twice: {', '.join(duplicates[:SHOWN])}")
    # Only vias are drawn without a name.
    cells = {master: count for master, count in unnamed.items() if not master.startswith("VIA_")}
    if cells:
        failures.append(f"GDS instances without a name: {cells}")

    layout_def = def_components(def_path)
    missing = sorted({master for master, *_ in layout_def.values()} - set(sizes))
    if missing:
        raise SystemExit(f"lvs_cells: no LEF size for {', '.join(missing)}")
    compare(("GDS", "DEF"), {name: master for name, (master, _) in gds.items()},
            {name: entry[0] for name, entry in layout_def.items()}, failures)
    moved = sorted(name for name, (master, trans) in gds.items()
                   if name in layout_def and layout_def[name][0] == master
                   and trans != expected_trans(*layout_def[name], sizes))
    if moved:
        failures.append(f"{len(moved)} GDS instances placed other than in the DEF: "
                        + ", ".join(f"{name} ({gds[name][1]})" for name in moved[:SHOWN]))

    # Cells whose kit subcircuit holds no device are fill, and stay out of the netlists.
    unknown = sorted({master for master, _ in gds.values()} - set(circuits))
    if unknown:
        raise SystemExit(f"lvs_cells: no CDL subcircuit for {', '.join(unknown)}")
    with_devices = {name: master for name, (master, _) in gds.items() if holds_devices(master, circuits)}
    for view, found in (("CDL", cdl_instances(netlist + ".cdl", cell_name, pins)),
                        ("Verilog", verilog_instances(netlist + ".v", cell_name))):
        compare(("GDS", f"{view} netlist"), with_devices, {name: master for name, (master, _) in found.items()},
                failures)
        wrong = sorted(name for name, (master, supply) in found.items()
                       if any(SUPPLY[pin] != net for pin, net in supply.items())
                       or {SUPPLY[pin] for pin in pins.get(master, []) if pin in SUPPLY} != {SUPPLY[pin] for pin in supply})
        if wrong:
            failures.append(f"{len(wrong)} instances of the {view} netlist with a supply pin off VDD or VSS: "
                            + ", ".join(f"{name} {found[name][1]}" for name in wrong[:SHOWN]))

    counts = collections.Counter()
    for master, _ in gds.values():
        counts[kind(master, circuits)] += 1
    table = "  ".join(f"{name} {counts[name]}" for name in ("logic", "macro", "diode", "decap", "tap", "fill"))
    print(f"lvs_cells: {cell_name}: {len(gds)} named instances in the GDS: {table}; "
          f"{sum(unnamed.values())} unnamed vias")
    return failures


def check(arguments):
    start = time.time()
    if arguments.copy and not filecmp.cmp(arguments.gds, arguments.copy, shallow=False):
        raise SystemExit(f"lvs_cells: FAIL {arguments.copy} is not the layout's GDS {arguments.gds}")
    sizes = macro_sizes(KIT_LEFS + arguments.lef)
    blocks = dict(block.split("=", 1) for block in arguments.block)
    circuits = subcircuits(KIT_CDL + [arguments.netlist + ".cdl"])
    pins = {name: circuit["pins"] for name, circuit in circuits.items()}

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.level]:
        raise SystemExit(f"lvs_cells: top cells of {arguments.gds} are {tops}, not {arguments.level}")

    failures = []
    for cell_name, def_path in [(arguments.level, arguments.def_file)] + list(blocks.items()):
        failures += [f"{cell_name}: {failure}" for failure in
                     check_cell(layout, cell_name, def_path, arguments.netlist, sizes, circuits, pins)]
    elapsed = time.time() - start
    for failure in failures:
        print(f"lvs_cells: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"lvs_cells: {verdict} {arguments.level}: GDS {os.path.basename(arguments.gds)} against "
          f"{os.path.basename(arguments.netlist)}.cdl and .v, {len(failures)} failures, {elapsed:.1f} s")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="the GDS top cell and netlist module")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--copy", help="the hand-off's copy of the GDS, which must equal it")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--netlist", required=True, help="PREFIX of the LVS netlists PREFIX.cdl and PREFIX.v")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=DEF of a hardened block merged into the GDS, checked as well")
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
