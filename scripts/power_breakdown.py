#!/usr/bin/env python3
"""Power, area and flops of both levels by unit and by class, from sign-off's power runs.

A cell with a unit name belongs to that unit. A combinational cell belongs to
the units of the register inputs and clock gate enables that its output
reaches through other combinational cells, split by the number of such pins in
each unit. A cell that reaches none (it drives only macro pins or output
ports) goes to the units of the registers, macros and input ports that reach
it, split the same way, and a cell with neither (a tie cell on a macro pin) to
the unit in its name, else to the level's own logic. A clock gate's enable
counts for the unit of most of the flops behind it. The clock network is a
line of its own, and its share by unit follows the clock pins it drives.
"""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

UNITS = {
    "rrf_quad": [
        ("u_hit_store", "hit store"),
        ("u_triplet_gen", "triplet generator"),
        ("u_solver", "circle solver"),
        ("u_vote_accum", "vote accumulator"),
        ("u_cluster", "cluster"),
        ("u_recount", "recount"),
        ("u_hit_ram", "memory wrappers"),
        ("u_vote_even_ram", "memory wrappers"),
        ("u_vote_odd_ram", "memory wrappers"),
        ("u_bist", "BIST engine"),
        ("u_reset_sync", "reset synchronizer"),
        ("", "ports, queue and sequencing"),
    ],
    "rrf_top": [
        ("u_distributor", "distributor"),
        ("u_sorter", "sorter"),
        ("u_regs", "register port"),
        ("u_bist_ctrl", "BIST controller"),
        ("u_reset_sync", "reset synchronizer"),
        ("", "ports and test buffers"),
    ],
}
CLOCK = "clock network"
SRAM = "SRAMs"
PARTITIONS = "partitions"
SPARES = "spare cells"
DIODES = "antenna diodes"
FILL = "fill"

SPARE_NAME = re.compile(r"^spare_\d+_")
# names that the layout flow gives to the cells it adds
LAYOUT_NAME = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|hold|input|output|port_buffer|remap|split|wire)\d+$"
                         r"|^scan_out_buf_\d+$")
CLOCK_PASS = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_\d+)$")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(need(path)).read(), flags=re.S)
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            depth, index = 1, match.end()
            while depth and index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            if depth:
                raise Failure(f"{path}: cell {name} is not closed")
            body = text[match.end():index]
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
            if not area:
                raise Failure(f"{path}: cell {name} has no area")
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\b(ff|ff_bank|latch)\s*\(", body):
                kind = "register"
            elif re.search(r"\bis_filler_cell\s*:\s*true", body) or name.startswith("sg13g2_decap"):
                kind = "fill"
            elif re.search(r"\bmemory\s*\(", body):
                kind = "sram"
            elif re.search(r"\bcell_footprint\b", body) or name.startswith("sg13g2_"):
                kind = "logic"
            else:
                kind = "block"
            clocks = set()
            heads = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', body))
            for number, head in enumerate(heads):
                end = heads[number + 1].start() if number + 1 < len(heads) else len(body)
                if re.search(r'\bclock\s*:\s*"?true', body[head.end():end]):
                    clocks.add(head.group(2).split("[")[0])
            cells[name] = {"area": float(area.group(1)), "kind": kind, "clocks": clocks}
    return cells


def read_lef_sizes(path):
    sizes = {}
    text = open(need(path)).read()
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.S | re.M):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", match.group(2), re.M)
        if not size:
            raise Failure(f"{path}: macro {match.group(1)} has no size")
        sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        raise Failure(f"{path}: no macros")
    return sizes


def liberty_paths(run):
    script = open(need(os.path.join(run, "power", "power.tcl"))).read()
    found = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not found:
        raise Failure(f"{run}/power/power.tcl: no library list")
    # The run's own copies of the macro views sit beside the script, wherever
    # the run folder has moved to since; the kit's library stays where it is.
    paths = []
    for path in re.findall(r'"([^"]+)"', found.group(1)):
        if os.path.basename(os.path.dirname(path)) == "power":
            path = os.path.join(run, "power", os.path.basename(path))
        paths.append(need(path))
    return paths


# sign-off's tables
def read_instances(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: not a number: {line.rstrip()}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    tail = []
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            found = ACTIVITY_LINE.match(line)
            if found and not tail:
                try:
                    activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line: {line}") from None
            elif len(tail) < len(ACTIVITY_TAIL) and line == ACTIVITY_TAIL[len(tail)]:
                tail.append(line)
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line}")
    if len(tail) != len(ACTIVITY_TAIL) or not activity:
        raise Failure(f"{path}: incomplete")
    return activity


def figures(run):
    report = json.load(open(need(os.path.join(run, "report.json"))))
    result = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw", "cell_area_um2", "macro_area_um2", "placed_cells"):
        if not isinstance(result.get(key), (int, float)):
            raise Failure(f"{run}/report.json: no figure {key}")
    return result


# one level
def unit_table(level):
    table = {}
    for prefix, unit in UNITS[level]:
        table[prefix] = unit
    return table


def named_unit(level, name):
    prefixes = unit_table(level)
    head = name.split(".")[0] if "." in name else ""
    if head in prefixes:
        return prefixes[head]
    if head:
        raise Failure(f"{level}: {name} is in no unit that the table knows")
    return prefixes[""]


def breakdown(level, run, known_blocks, block_power, lef_sizes):
    cells = read_liberty(liberty_paths(run))
    # Standard cells take the size of their LEF, as the layout and sign-off do;
    # two Liberty areas of the kit differ from it.
    for name, cell in cells.items():
        if cell["kind"] not in ("sram", "block"):
            if name not in lef_sizes:
                raise Failure(f"cell {name} is in no LEF")
            cell["area"] = lef_sizes[name]
    power = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    netlist_path = need(os.path.join(run, "layout", "final.v"))
    try:
        modules = netlist.read(netlist_path, known_blocks)
    except (ValueError, IndexError) as error:
        raise Failure(f"{netlist_path}: {error}") from None
    if level not in modules:
        raise Failure(f"{netlist_path}: no module {level}")
    module = modules[level]

    for name, (cell, _) in module.instances.items():
        if cell not in cells:
            raise Failure(f"{level}: cell {cell} of {name} is in no library of the power run")
        if name not in power:
            raise Failure(f"{level}: {name} is in the netlist but not in instances.tsv")
        if power[name][0] != cell:
            raise Failure(f"{level}: {name} is {cell} in the netlist and {power[name][0]} in instances.tsv")
    for name, row in power.items():
        if name not in module.instances and cells.get(row[0], {}).get("kind") != "fill":
            raise Failure(f"{level}: {name} ({row[0]}) is in instances.tsv but not in the netlist")

    kind = {name: cells[cell]["kind"] for name, (cell, _) in module.instances.items()}
    master = {name: cell for name, (cell, _) in module.instances.items()}
    pins = {name: bits for name, (_, bits) in module.instances.items()}

    def is_clock_pin(name, pin):
        return pin.split("[")[0] in cells[master[name]]["clocks"]

    def output_nets(name):
        return [net for pin, net in pins[name].items() if netlist.OUTPUT_PINS.match(pin)
                or (kind[name] == "block" and module.drivers.get(net) == (name, pin))]

    # clock network, back from every clock pin
    clock_cells = set()
    gate_above = {}

    def walk_clock(net):
        if net in gate_above:
            return gate_above[net]
        gate_above[net] = None
        driver = module.drivers.get(net)
        if not driver or driver[0] == "":
            return None
        name, _ = driver
        if kind[name] == "gate":
            clock_cells.add(name)
            walk_clock(pins[name]["CLK"])
            gate_above[net] = name
        elif kind[name] == "logic" and CLOCK_PASS.match(master[name]) and not SPARE_NAME.match(name):
            clock_cells.add(name)
            gate_above[net] = walk_clock(pins[name]["A"])
        return gate_above[net]

    sys.setrecursionlimit(100000)
    register_gate = {}
    for name in module.instances:
        for pin, net in pins[name].items():
            if is_clock_pin(name, pin) and not netlist.OUTPUT_PINS.match(pin):
                above = walk_clock(net)
                if kind[name] == "register":
                    register_gate[name] = above

    # The tree builder can leave a buffer that drives nothing, so buffers fed
    # from the tree count too, as sign-off's clock group counts them.
    grown = True
    while grown:
        grown = False
        for name in list(clock_cells):
            for net in output_nets(name):
                for load, pin in module.loads.get(net, []):
                    if (load and load not in clock_cells and pin == "A" and kind[load] == "logic"
                            and CLOCK_PASS.match(master[load]) and not SPARE_NAME.match(load)):
                        clock_cells.add(load)
                        grown = True

    # class and own unit of every named cell
    cls = {}
    unit = {}
    for name in module.instances:
        if SPARE_NAME.match(name):
            cls[name], unit[name] = "spare", SPARES
        elif master[name] == "sg13g2_antennanp":
            cls[name], unit[name] = "diode", DIODES
        elif kind[name] == "fill":
            cls[name], unit[name] = "fill", FILL
        elif kind[name] == "sram":
            cls[name], unit[name] = "sram", SRAM
        elif kind[name] == "block":
            cls[name], unit[name] = "block", PARTITIONS
        elif name in clock_cells:
            cls[name], unit[name] = "clock", CLOCK
        elif kind[name] == "register":
            cls[name], unit[name] = "register", named_unit(level, name)
        elif kind[name] == "gate":
            raise Failure(f"{level}: clock gate {name} drives no clock pin")
        else:
            cls[name] = "logic"

    # clock pins below each clock net, by unit
    below = {}

    def clock_sinks(net):
        if net in below:
            return below[net]
        found = Counter()
        below[net] = found
        for load, pin in module.loads.get(net, []):
            if load == "":
                continue
            if load in clock_cells and pin in ("A", "CLK"):
                found.update(clock_sinks(output_nets(load)[0]))
            elif is_clock_pin(load, pin):
                found[unit[load]] += 1
        return found

    clock_split = {name: clock_sinks(output_nets(name)[0]) for name in clock_cells}
    gate_unit = {}
    for name in clock_cells:
        if kind[name] == "gate":
            ranked = sorted(clock_split[name].items(), key=lambda item: (-item[1], item[0]))
            if not ranked:
                raise Failure(f"{level}: clock gate {name} drives no register")
            gate_unit[name] = ranked[0][0]

    # register and gate enable pins, the sinks of the forward walk
    sink_unit = []
    sink_of = {}
    for name in module.instances:
        if cls[name] == "register":
            owner = unit[name]
        elif name in gate_unit:
            owner = gate_unit[name]
        else:
            continue
        for pin, net in pins[name].items():
            if netlist.OUTPUT_PINS.match(pin) or is_clock_pin(name, pin):
                continue
            sink_of[(name, pin)] = len(sink_unit)
            sink_unit.append(owner)

    # sources of the backward walk: registers, macros, partitions and input ports
    source_unit = []
    source_of = {}
    for net, driver in module.drivers.items():
        name, pin = driver
        if name == "":
            owner = unit_table(level)[""]
        elif cls[name] in ("register", "sram", "block"):
            owner = unit[name] if cls[name] == "register" else unit_table(level)[""]
            if cls[name] == "sram":
                owner = named_unit(level, name)
        else:
            continue
        source_of[net] = len(source_unit)
        source_unit.append(owner)

    def masks(owners):
        result = defaultdict(int)
        for index, owner in enumerate(owners):
            result[owner] |= 1 << index
        return result

    sink_masks = masks(sink_unit)
    source_masks = masks(source_unit)
    forward = {}
    backward = {}

    def reach_forward(name):
        if name in forward:
            return forward[name]
        forward[name] = 0
        bits = 0
        for net in output_nets(name):
            for load, pin in module.loads.get(net, []):
                if (load, pin) in sink_of:
                    bits |= 1 << sink_of[(load, pin)]
                elif load and cls[load] == "logic":
                    bits |= reach_forward(load)
        forward[name] = bits
        return bits

    def reach_backward(name):
        if name in backward:
            return backward[name]
        backward[name] = 0
        bits = 0
        for pin, net in pins[name].items():
            if netlist.OUTPUT_PINS.match(pin):
                continue
            if net in source_of:
                bits |= 1 << source_of[net]
            else:
                driver = module.drivers.get(net)
                if driver and driver[0] and cls[driver[0]] == "logic":
                    bits |= reach_backward(driver[0])
        backward[name] = bits
        return bits

    share = {}
    shared = Counter()
    for name in module.instances:
        if cls[name] != "logic":
            continue
        counts = {}
        for masks_of, bits in ((sink_masks, reach_forward(name)), (source_masks, None)):
            if bits is None:
                bits = reach_backward(name)
            counts = {owner: (bits & mask).bit_count() for owner, mask in masks_of.items() if bits & mask}
            if counts:
                break
        if not counts:
            head = name.split(".")[0] if "." in name else ""
            counts = {named_unit(level, name) if head else unit_table(level)[""]: 1}
        total = sum(counts.values())
        share[name] = {owner: count / total for owner, count in counts.items()}
        if len(counts) > 1:
            shared["cells"] += 1
            shared["area"] += cells[master[name]]["area"]
            shared["power"] += power[name][4]

    # sums
    rows = defaultdict(Counter)
    classes = defaultdict(Counter)
    clock_by_unit = Counter()
    ungated = defaultdict(Counter)
    groups = Counter()
    unloaded = Counter()
    for name in module.instances:
        cell = master[name]
        area = cells[cell]["area"]
        internal, switching, leakage, total = power[name][1:]
        part = cls[name]
        group = "layout" if part == "logic" and LAYOUT_NAME.match(name) else part
        classes[group].update({"cells": 1, "area": area, "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total})
        if part == "block":
            total = block_power
            classes[group]["total"] += total - power[name][4]
        owners = share[name] if part == "logic" else {unit[name]: 1.0}
        for owner, weight in owners.items():
            row = rows[owner]
            row["cells"] += weight
            row["total"] += weight * total
            if part not in ("sram", "block"):
                row["area"] += weight * area
            else:
                row["macro_area"] += weight * area
            if part == "register":
                row["flops"] += 1
                row["register_power"] += total
                if register_gate.get(name):
                    row["gated"] += 1
                else:
                    toggles = activity.get(f"{name}.Q", (None,))[0]
                    if toggles is None:
                        raise Failure(f"{level}: no activity for {name}.Q")
                    ungated[owner].update({"flops": 1, "power": total, "toggles": toggles})
            elif part == "logic":
                row["logic_power"] += weight * total
        if part not in ("clock", "sram", "block"):
            groups["sequential" if kind[name] == "register" else "combinational"] += power[name][4]
        if part == "clock":
            sinks = clock_split[name]
            count = sum(sinks.values())
            if not count:
                unloaded.update({"cells": 1, "power": total})
            for owner, number in sinks.items():
                clock_by_unit[owner] += total * number / count
    clock_rate = activity.get("clk", (0,))[0] / 2
    if clock_rate <= 0:
        raise Failure(f"{level}: no clock activity")
    return {
        "rows": rows, "classes": classes, "clock_by_unit": clock_by_unit, "shared": shared, "groups": groups, "unloaded": unloaded,
        "ungated": ungated, "clock_mhz": clock_rate / 1e6, "modules": modules,
        "fill": sum(1 for name, row in power.items() if name not in module.instances),
    }


# tables
def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) if number == 0 else str(item).rjust(width)
                               for number, (item, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def count(value):
    return f"{round(value):,}"


def level_tables(level, result, sign_off):
    rows = result["rows"]
    order = [unit for _, unit in UNITS[level]]
    order = list(dict.fromkeys(order))
    order += [CLOCK, SRAM] if level == "rrf_quad" else [CLOCK, PARTITIONS]
    order += [SPARES, DIODES]
    unknown = set(rows) - set(order)
    if unknown:
        raise Failure(f"{level}: rows {sorted(unknown)} have no place in the table")
    lines = []
    total = Counter()
    for unit in order:
        row = rows.get(unit, Counter())
        total.update(row)
        clock = result["clock_by_unit"].get(unit, 0.0)
        lines.append([unit, count(row["flops"]), count(row["gated"]), count(row["cells"]), count(row["area"]),
                      mw(row["register_power"]), mw(row["logic_power"]), mw(row["total"]),
                      mw(clock) if unit not in (CLOCK, SPARES, DIODES) else ""])
    lines.append(["total", count(total["flops"]), count(total["gated"]), count(total["cells"]),
                  count(total["area"]), mw(total["register_power"]), mw(total["logic_power"]), mw(total["total"]), ""])
    lines.append(["sign-off", "", "", count(sign_off["placed_cells"] + (3 if level == "rrf_quad" else 4)),
                  count(sign_off["cell_area_um2"]), "", "", mw(sign_off["power_mw"] / 1e3), ""])
    units = rst_table(["Unit", "Flops", "Gated", "Cells", "Area (um2)", "Registers (mW)", "Logic (mW)",
                       "Total (mW)", "Clock share (mW)"], lines)

    classes = result["classes"]
    names = [("clock", "clock network, gates included", "clock"),
             ("register", "registers", "sequential"),
             ("logic", "combinational logic from synthesis", "combinational"),
             ("layout", "buffers and cells added in layout", "combinational"),
             ("sram", "SRAMs (estimate, the macro's Liberty)", "macro"),
             ("block", "partitions, 4 x the partition's run", "macro"),
             ("spare", "spare cells", "sequential and combinational"),
             ("diode", "antenna diodes", "combinational")]
    lines = []
    total = Counter()
    for key, label, group in names:
        if key not in classes:
            continue
        row = classes[key]
        total.update(row)
        lines.append([label, count(row["cells"]), count(row["area"]) if key not in ("sram", "block") else "",
                      mw(row["internal"]), mw(row["switching"]), mw(row["leakage"]), mw(row["total"]), group])
    std_area = sum(classes[key]["area"] for key in classes if key not in ("sram", "block"))
    lines.append(["total", count(total["cells"]), count(std_area), mw(total["internal"]), mw(total["switching"]),
                  mw(total["leakage"]), mw(total["total"]), ""])
    by_class = rst_table(["Class", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                          "Total (mW)", "Sign-off group"], lines)

    lines = []
    for unit in order:
        row = result["ungated"].get(unit)
        if not row:
            continue
        changes = row["toggles"] / row["flops"] / (result["clock_mhz"] * 1e6)
        lines.append([unit, count(row["flops"]), mw(row["power"]), f"{changes:.3f}"])
    ungated = rst_table(["Unit", "Flops not behind a gate", "Their power (mW)", "Q changes per cycle"], lines)
    return units, by_class, ungated, total


def check_sums(level, result, sign_off, partitions, partition_power):
    rows = result["rows"]
    classes = result["classes"]
    total = sum(row["total"] for row in rows.values())
    expected = sign_off["power_mw"] / 1e3
    checks = []

    def compare(label, value, reference, tolerance):
        difference = value - reference
        good = abs(difference) <= tolerance * max(abs(reference), 1e-12)
        checks.append((label, value, reference, difference, good))

    compare(f"{level} units against sign-off power_mw", total, expected, 1e-6)
    compare(f"{level} classes against sign-off power_mw", sum(row["total"] for row in classes.values()),
            expected, 1e-6)
    cell_area = sum(row["area"] for key, row in classes.items() if key not in ("sram", "block", "fill"))
    compare(f"{level} standard-cell area against sign-off cell_area_um2", cell_area, sign_off["cell_area_um2"], 1e-6)
    macro_area = sum(row["area"] for key, row in classes.items() if key in ("sram", "block"))
    if level == "rrf_quad":
        compare(f"{level} SRAM area against sign-off macro_area_um2", macro_area, sign_off["macro_area_um2"], 1e-6)
    clock = classes["clock"]["total"]
    compare(f"{level} clock network against sign-off clock_power_mw", clock, sign_off["clock_power_mw"] / 1e3, 1e-6)
    for group in ("sequential", "combinational"):
        compare(f"{level} {group} cells against sign-off {group}_power_mw", result["groups"][group],
                sign_off[f"{group}_power_mw"] / 1e3, 1e-6)
    macro = sum(classes[key]["total"] for key in ("sram", "block") if key in classes)
    compare(f"{level} SRAMs and partitions against sign-off macro_power_mw", macro,
            sign_off["macro_power_mw"] / 1e3, 1e-6)
    leakage = sum(row["leakage"] for row in classes.values())
    compare(f"{level} leakage against sign-off leakage_power_mw", leakage, sign_off["leakage_power_mw"] / 1e3, 1e-3)
    if partitions:
        compare(f"{level} partitions, {partitions} x the partition run", classes["block"]["total"],
                partitions * partition_power, 1e-9)
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--quad", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
                        help="the standard cells' LEF")
    parser.add_argument("-o", "--out", default="build/power_breakdown")
    arguments = parser.parse_args()

    try:
        quad_figures = figures(arguments.quad)
        top_figures = figures(arguments.top)
        quad_power = quad_figures["power_mw"] / 1e3
        lef_sizes = read_lef_sizes(arguments.lef)
        quad = breakdown("rrf_quad", arguments.quad, {}, None, lef_sizes)
        top = breakdown("rrf_top", arguments.top, {"rrf_quad": quad["modules"]["rrf_quad"]}, quad_power, lef_sizes)
        partitions = top["classes"]["block"]["cells"]
        if partitions != 4:
            raise Failure(f"rrf_top holds {partitions} partitions")
        checks = check_sums("rrf_quad", quad, quad_figures, 0, quad_power)
        checks += check_sums("rrf_top", top, top_figures, partitions, quad_power)
        text = []
        for level, result, sign_off, title in (("rrf_quad", quad, quad_figures, "Partition, rrf_quad"),
                                               ("rrf_top", top, top_figures, "Top, rrf_top")):
            units, by_class, ungated, _ = level_tables(level, result, sign_off)
            shared = result["shared"]
            text += [title, "-" * len(title), "", units, "", by_class, "", ungated, "",
                     f"Cells split over several units: {shared['cells']:,}, {shared['area']:,.0f} um2, "
                     f"{mw(shared['power'])} mW. Clock buffers that drive no clock pin: "
                     f"{result['unloaded']['cells']}, {mw(result['unloaded']['power'])} mW. Fill cells: {result['fill']:,}. "
                     f"Clock: {result['clock_mhz']:.2f} MHz in the workload.", ""]
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}", file=sys.stderr)
        return 1

    text += ["Sums", "----", ""]
    failed = 0
    for label, value, reference, difference, good in checks:
        unit = "um2" if "area" in label else "mW"
        scale = 1 if unit == "um2" else 1e3
        text.append(f"{'ok  ' if good else 'FAIL'} {label}: {value * scale:.6f} against {reference * scale:.6f} "
                    f"{unit}, difference {difference * scale:+.6f}")
        failed += not good
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "power_breakdown.rst"), "w") as output:
        output.write("\n".join(text) + "\n")
    print("\n".join(text))
    if failed:
        print(f"power_breakdown: FAIL {failed} sums differ", file=sys.stderr)
        return 1
    print(f"power_breakdown: PASS, tables in {arguments.out}/power_breakdown.rst")
    return 0


if __name__ == "__main__":
    sys.exit(main())
