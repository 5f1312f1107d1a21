#!/usr/bin/env python3
"""Read the top's hand-off views as the chip would, and judge them against the port budgets."""

import argparse
import bisect
import csv
import fnmatch
import math
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
KIT_LIBS = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "typ": "sg13g2_stdcell_typ_1p20V_25C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
DRIVER = "sg13g2_buf_4"
LOAD_PF = 0.010

# port groups of the function mode, as the top's constraints set them
GROUPS = (
    ("hit", "hit_*", 3.9),
    ("ring", "ring_*", 3.4),
    ("reg", "reg_*", 4.3),
    ("scan", "scan_*", 4.3),
)
# no clocked budget in the function mode
UNTIMED = {"clk", "rst_n", "test_mode", "scan_en"}


class ReadError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def sub(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ReadError(f"Liberty: cannot read at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("s", match.group(1).replace("\\\n", "")))
        elif match.group(2):
            tokens.append(("p", match.group(2)))
        elif match.group(3):
            tokens.append(("w", match.group(3)))
    return tokens


def parse_liberty(path):
    try:
        with open(path) as handle:
            tokens = tokenize(handle.read())
    except OSError as error:
        raise ReadError(f"Liberty: {error}")
    stack = [Group("file", [])]
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index] != ("p", value):
            found = tokens[index] if index < len(tokens) else "end of file"
            raise ReadError(f"Liberty {path}: expected '{value}', found {found}")
        index += 1

    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "p" and value == "}":
            if len(stack) == 1:
                raise ReadError(f"Liberty {path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if kind != "w":
            raise ReadError(f"Liberty {path}: unexpected {value!r}")
        name = value
        index += 1
        if index < len(tokens) and tokens[index] == ("p", ":"):
            index += 1
            parts = []
            while index < len(tokens) and tokens[index] != ("p", ";"):
                if tokens[index][0] == "p" and tokens[index][1] in "{}":
                    raise ReadError(f"Liberty {path}: attribute {name} has no ';'")
                parts.append(tokens[index][1])
                index += 1
            expect(";")
            stack[-1].attrs[name] = " ".join(parts)
            continue
        expect("(")
        args = []
        while index < len(tokens) and tokens[index] != ("p", ")"):
            if tokens[index] != ("p", ","):
                args.append(tokens[index][1])
            index += 1
        expect(")")
        if index < len(tokens) and tokens[index] == ("p", "{"):
            index += 1
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            if index < len(tokens) and tokens[index] == ("p", ";"):
                index += 1
            stack[-1].complex.setdefault(name, []).append(args)
    if len(stack) != 1:
        raise ReadError(f"Liberty {path}: file ends inside group {stack[-1].kind}")
    libraries = stack[0].sub("library")
    if len(libraries) != 1:
        raise ReadError(f"Liberty {path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text):
    return [float(item) for item in text.replace("\\", " ").replace(",", " ").split()]


class Table:
    """A lookup table with its axes named by variable, evaluated the way a timer does."""

    def __init__(self, group, templates, where):
        template_name = group.args[0] if group.args else "scalar"
        rows = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        if not rows or not all(rows):
            raise ReadError(f"{where}: table {group.kind} has no values")
        self.axes = []
        if template_name != "scalar":
            if template_name not in templates:
                raise ReadError(f"{where}: unknown template {template_name}")
            template = templates[template_name]
            for number in (1, 2, 3):
                variable = template.attrs.get(f"variable_{number}")
                if variable is None:
                    break
                index = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
                if not index:
                    raise ReadError(f"{where}: {group.kind} has no index_{number}")
                self.axes.append((variable, numbers(index[0][0])))
        if len(self.axes) > 2:
            raise ReadError(f"{where}: three-dimensional table {group.kind}")
        if len(self.axes) <= 1:
            self.values = [value for row in rows for value in row]
            self.values = [self.values] if len(self.axes) == 1 else [self.values[:1]]
        else:
            self.values = rows
        shape = [len(axis[1]) for axis in self.axes]
        found = [len(row) for row in self.values]
        if len(self.axes) == 2 and (len(self.values) != shape[0] or set(found) != {shape[1]}):
            raise ReadError(f"{where}: {group.kind} has rows of {found} values, its axes {shape}")
        if len(self.axes) == 1 and found[0] != shape[0]:
            raise ReadError(f"{where}: {group.kind} has {found[0]} values for {shape[0]} indices")

    def flat(self):
        return [value for row in self.values for value in row]

    def at(self, **point):
        def weights(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
            lower = upper - 1
            return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

        if not self.axes:
            return self.values[0][0]
        picks = []
        for variable, axis in self.axes:
            if variable not in point:
                raise ReadError(f"table variable {variable} has no operating value")
            picks.append(weights(axis, point[variable]))
        if len(picks) == 1:
            lower, upper, fraction = picks[0]
            row = self.values[0]
            return row[lower] + (row[upper] - row[lower]) * fraction
        (row_low, row_high, row_fraction), (column_low, column_high, column_fraction) = picks

        def along(row):
            low = self.values[row][column_low]
            return low + (self.values[row][column_high] - low) * column_fraction

        return along(row_low) + (along(row_high) - along(row_low)) * row_fraction


def templates_of(library):
    return {group.args[0]: group for group in library.sub("lu_table_template")}


def cell_of(library, name, where):
    for cell in library.sub("cell"):
        if cell.args and cell.args[0] == name:
            return cell
    raise ReadError(f"{where}: no cell {name}")


def pins_of(cell):
    pins = {}
    for pin in cell.sub("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.sub("bus"):
        for pin in bus.sub("pin"):
            pins[pin.args[0]] = pin
    return pins


def driver_model(kit_lib, where):
    """Output slew and added delay of the SDC's input driver (zero input slew) as functions of its load."""
    library = parse_liberty(kit_lib)
    templates = templates_of(library)
    cell = cell_of(library, DRIVER, where)
    pin = pins_of(cell).get("X")
    if pin is None:
        raise ReadError(f"{where}: {DRIVER} has no pin X")
    for timing in pin.sub("timing"):
        tables = {}
        for kind in ("rise_transition", "fall_transition"):
            groups = timing.sub(kind)
            if not groups:
                break
            tables[kind] = Table(groups[0], templates, f"{where} {DRIVER}")
        delays = timing.sub("cell_rise")
        if len(tables) == 2 and delays:
            rise = Table(delays[0], templates, f"{where} {DRIVER}")

            def slew(load, edge):
                return tables[f"{edge}_transition"].at(input_net_transition=0.0, total_output_net_capacitance=load)

            # a timer adds only the part of the driver's delay that its load causes
            def delay(load):
                return (rise.at(input_net_transition=0.0, total_output_net_capacitance=load)
                        - rise.at(input_net_transition=0.0, total_output_net_capacitance=0.0))

            return slew, delay
    raise ReadError(f"{where}: {DRIVER} has no transition or delay tables")


def read_view(path, corner, kit_lib):
    """Arcs of every port of one corner's view, worst over the table and at the operating point."""
    library = parse_liberty(path)
    templates = templates_of(library)
    unit = library.attrs.get("time_unit", "")
    if unit.strip('"') != "1ns":
        raise ReadError(f"{path}: time unit {unit}, expected 1ns")
    cap_unit = library.complex.get("capacitive_load_unit")
    if not cap_unit or [item.lower() for item in cap_unit[0]] != ["1", "pf"]:
        raise ReadError(f"{path}: capacitance unit {cap_unit}, expected 1 pF")
    cell = cell_of(library, "rrf_top", path)
    pins = pins_of(cell)
    if "clk" not in pins:
        raise ReadError(f"{path}: no clk pin")
    slew, driver_delay = driver_model(kit_lib, kit_lib)

    def cap(pin, name):
        if "capacitance" not in pin.attrs:
            raise ReadError(f"{path}: pin {name} has no capacitance")
        return float(pin.attrs["capacitance"])

    clock_slew = slew(cap(pins["clk"], "clk"), "rise")
    clock_driver = driver_delay(cap(pins["clk"], "clk"))
    tree = {}
    for timing in pins["clk"].sub("timing"):
        kind = timing.attrs.get("timing_type", "")
        if kind.endswith("_clock_tree_path") and timing.sub("cell_rise"):
            table = Table(timing.sub("cell_rise")[0], templates, f"{path} pin clk")
            tree[kind.split("_")[0]] = table.at(input_net_transition=clock_slew)
    if set(tree) != {"min", "max"}:
        raise ReadError(f"{path}: clk has clock tree arcs {sorted(tree)}, expected min and max")
    ports = {}
    for name, pin in pins.items():
        if name == "clk":
            continue
        direction = pin.attrs.get("direction")
        where = f"{path} pin {name}"
        record = {"direction": direction, "cap": cap(pin, name), "arcs": {}}
        for timing in pin.sub("timing"):
            if timing.attrs.get("related_pin", "").strip('"') != "clk":
                raise ReadError(f"{where}: arc against {timing.attrs.get('related_pin')}")
            kind = timing.attrs.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                operating = []
                tables = []
                edges = [edge for edge in ("rise", "fall") if timing.sub(f"{edge}_constraint")]
                # rst_n is checked on its release alone
                if edges != ["rise", "fall"] and not (name in UNTIMED and edges):
                    raise ReadError(f"{where}: {kind} has constraints for {edges or 'no edge'}")
                for edge in edges:
                    table = Table(timing.sub(f"{edge}_constraint")[0], templates, where)
                    tables.append(table)
                    operating.append(table.at(related_pin_transition=clock_slew,
                                              constrained_pin_transition=slew(record["cap"], edge)))
                check = kind.split("_")[0]
                record["arcs"][check] = {
                    "worst": max(max(table.flat()) for table in tables),
                    "op": max(operating),
                    "edges": dict(zip(edges, operating)),
                }
            elif kind == "rising_edge":
                early = "sdf_cond" in timing.attrs
                # The late arc takes the pin's own capacitance on top of 10 fF, as
                # OpenSTA loads a model's output. The early arc leaves it out, which
                # is safe for hold whether a timer counts it or not.
                load = LOAD_PF if early else LOAD_PF + record["cap"]
                values = []
                operating = []
                for edge in ("rise", "fall"):
                    groups = timing.sub(f"cell_{edge}")
                    if not groups:
                        raise ReadError(f"{where}: clock-to-output has no cell_{edge}")
                    table = Table(groups[0], templates, where)
                    values.extend(table.flat())
                    operating.append(table.at(input_net_transition=clock_slew,
                                              total_output_net_capacitance=load))
                check = "min" if early else "max"
                if check in record["arcs"]:
                    raise ReadError(f"{where}: two {check} clock-to-output arcs")
                record["arcs"][check] = {
                    "worst": min(values) if early else max(values),
                    "op": min(operating) if early else max(operating),
                    "edges": dict(zip(("rise", "fall"), operating)),
                }
            elif kind in ("min_pulse_width", "minimum_period"):
                continue
            else:
                raise ReadError(f"{where}: arc type {kind} not understood")
        ports[name] = record
    return {"corner": corner, "ports": ports, "clock_slew": clock_slew, "clock_driver": clock_driver, "tree": tree}


# constraints

def read_budgets(sdc_path):
    """Period, uncertainties and each group's outside delay, from the delivered SDC."""
    try:
        with open(sdc_path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"SDC: {error}")
    found = {}
    periods = [float(value) for value in re.findall(r"set clock_period ([\d.]+)", text)]
    setup = re.search(r"set_clock_uncertainty -setup ([\d.]+)", text)
    hold = re.search(r"set_clock_uncertainty -hold ([\d.]+)", text)
    if not periods or not setup or not hold:
        raise ReadError(f"{sdc_path}: clock period or uncertainty not found")
    # the shift mode has the longer period
    found["period"] = min(periods)
    derates = dict(re.findall(r"set_timing_derate -(early|late) -cell_delay ([\d.]+)", text))
    if set(derates) != {"early", "late"}:
        raise ReadError(f"{sdc_path}: early and late cell derates not found")
    found["derate"] = {bound: float(value) for bound, value in derates.items()}
    found["setup_uncertainty"] = float(setup.group(1))
    found["hold_uncertainty"] = float(hold.group(1))

    variables = {}
    for name, ports in re.findall(r"set (\w+) \[get_ports \{([^}]*)\}\]", text):
        variables.setdefault(name, []).extend(ports.split())
    delays = []
    # The reference is the sign-off procedure's answer in the constraints, or
    # the register it picked in the hand-off's stand-alone SDC.
    reference = r"(?:\{\*\}\$outside|-clock \S+ -reference_pin \[get_pins \{[^}]*\}\])"
    for direction, bound, value, target in re.findall(
            r"set_(input|output)_delay " + reference + r" -(max|min) ([\d.]+) (\$\w+|\[get_ports \{?[^\]}]*\}?\])", text):
        if target.startswith("$"):
            names = variables.get(target[1:], [])
        else:
            names = re.sub(r"[\[\]{}]|get_ports", " ", target).split()
        delays.append((direction, bound, float(value), names))
    for group, pattern, outside in GROUPS:
        values = {value for direction, bound, value, names in delays
                  if bound == "max" and any(fnmatch.fnmatch(name, pattern) for name in names)}
        if values != {outside}:
            raise ReadError(f"{sdc_path}: {pattern} outside delays {sorted(values)}, expected {outside}")
        minimums = {value for direction, bound, value, names in delays
                    if bound == "min" and any(fnmatch.fnmatch(name, pattern) for name in names)}
        if minimums != {0.0}:
            raise ReadError(f"{sdc_path}: {pattern} minimum outside delays {sorted(minimums)}, expected 0")
    return found


def group_of(name):
    for group, pattern, outside in GROUPS:
        if fnmatch.fnmatch(name, pattern):
            return group, outside
    return None, None


def connected_ports(netlist):
    """Port bits that some instance pin or assignment of the netlist reaches."""
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"netlist: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    if not re.search(r"\bmodule\s+rrf_top\b", text):
        raise ReadError(f"{netlist}: no module rrf_top")
    pieces = re.findall(r"\.\w+\s*\(([^()]*)\)", text)
    pieces += re.findall(r"\bassign\b([^;]*);", text)
    used = set()
    for piece in pieces:
        for name, bit in re.findall(r"\\?([\w$]+)\s*(?:\[\s*(\d+)\s*\])?", piece):
            used.add(f"{name}[{bit}]" if bit else name)
    return used


# insertion and flat figures

def read_paths(path):
    """Per-port slacks and the reference clock latency from one flat timing log."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    ports = {}
    summaries = {}
    latency = []
    block = None
    section = None
    for line in lines:
        if line.startswith(("max_delay/setup group", "min_delay/hold group")):
            section = "setup" if line.startswith("max") else "hold"
        elif line.startswith("Startpoint:"):
            block = {"start": line.split()[1], "start_port": "input port" in line,
                     "start_clocked": "clocked by" in line, "clock": []}
        elif block is None:
            summary = re.match(r"(\S+) \((output|input)\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+) \((MET|VIOLATED)\)", line)
            if summary and section:
                key = (summary.group(1), section)
                summaries[key] = min(summaries.get(key, math.inf), float(summary.group(3)))
            continue
        elif line.startswith("Endpoint:"):
            block["end"] = line.split()[1]
            block["end_port"] = "output port" in line
            block["end_clocked"] = "clocked by" in line
        elif line.startswith("Path Type:"):
            block["type"] = line.split()[2]
        elif "clock network delay" in line:
            block["clock"].append(float(line.split()[0]))
        elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            slack = float(line.split()[0])
            check = "setup" if block.get("type") == "max" else "hold"
            # The port delays' reference register is taken late where it
            # launches a setup path and where it captures a hold path.
            # An unclocked input such as rst_n lists only the capture clock,
            # which is no reference latency.
            if block["start_port"] and block["clock"]:
                ports[(block["start"], check)] = slack
                if check == "setup" and block["start_clocked"]:
                    latency.append(block["clock"][0])
            if block.get("end_port") and len(block["clock"]) > 1:
                ports[(block["end"], check)] = slack
                if check == "hold" and block.get("end_clocked"):
                    latency.append(block["clock"][1])
            block = None
    return ports, latency, summaries


def read_insertion(path):
    """Mean clock arrival over every register, from the insertion check, and its corner."""
    with open(path) as handle:
        text = handle.read()
    corner = next((name for name in CORNERS if f"stdcell_{name}_" in text), None)
    total = 0.0
    count = 0
    for value, pins in re.findall(r"mean arrival at the registers of \S+\s+([\d.]+) ns over (\d+) pins", text):
        total += float(value) * int(pins)
        count += int(pins)
    if not count or corner is None:
        raise ReadError(f"{path}: no mean arrival lines, or no corner")
    return corner, total / count


# LEF

def read_lef(path):
    try:
        with open(path) as handle:
            words = re.sub(r"#[^\n]*", "", handle.read()).split()
    except OSError as error:
        raise ReadError(f"LEF: {error}")
    macro = {"pins": {}, "obs": {}, "size": None}
    index = 0
    current = None
    layer = None
    in_obs = False
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            if macro.get("name"):
                raise ReadError(f"{path}: more than one macro")
            macro["name"] = words[index + 1]
        elif word == "SIZE" and current is None and not in_obs:
            macro["size"] = (float(words[index + 1]), float(words[index + 3]))
        elif word == "PIN":
            current = {"name": words[index + 1], "rects": [], "direction": None, "use": None}
            macro["pins"][current["name"]] = current
            index += 2
            continue
        elif word == "DIRECTION" and current is not None:
            current["direction"] = words[index + 1]
        elif word == "USE" and current is not None:
            current["use"] = words[index + 1]
        elif word == "OBS":
            in_obs = True
        elif word == "LAYER" and (in_obs or current is not None):
            layer = words[index + 1]
        elif word == "RECT" and (in_obs or current is not None):
            try:
                box = tuple(float(value) for value in words[index + 1:index + 5])
            except ValueError:
                raise ReadError(f"{path}: RECT with {words[index + 1:index + 5]}")
            if words[index + 5] != ";":
                raise ReadError(f"{path}: RECT not closed near {box}")
            if in_obs:
                macro["obs"].setdefault(layer, []).append(box)
            else:
                current["rects"].append((layer, box))
            index += 6
            continue
        elif word in ("POLYGON", "VIA"):
            raise ReadError(f"{path}: {word} shapes are not read")
        elif word == "END" and index + 1 < len(words):
            following = words[index + 1]
            if current is not None and following == current["name"]:
                current = None
                index += 2
                continue
            if in_obs and following != macro.get("name") and following not in ("LIBRARY",):
                in_obs = False
        index += 1
    if not macro.get("name") or macro["size"] is None:
        raise ReadError(f"{path}: no macro or no SIZE")
    for pin in macro["pins"].values():
        if not pin["rects"]:
            raise ReadError(f"{path}: pin {pin['name']} has no shape")
    return macro


def pins_off_edge(macro):
    """Pins that no rectangle of theirs brings to the die's edge, where the chip's router reaches them."""
    width, height = macro["size"]
    away = []
    for name, pin in sorted(macro["pins"].items()):
        if not any(left <= 0 or bottom <= 0 or right >= width or top >= height
                   for layer, (left, bottom, right, top) in pin["rects"]):
            away.append(name)
    return away


# GDS

def kit_layers():
    """Layer and datatype of every metal's drawing, pin and text purpose, from the kit's KLayout layer file."""
    candidates = [
        os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/sg13g2.lyp"),
    ]
    for candidate in candidates:
        if os.path.exists(candidate):
            with open(candidate) as handle:
                text = handle.read()
            pairs = dict(re.findall(r"<name>([\w.]+)</name>\s*<source>(\d+/\d+)</source>", text))
            layers = {}
            for metal in METALS + ("prBoundary",):
                for purpose in ("drawing", "pin", "text", "boundary"):
                    source = pairs.get(f"{metal}.{purpose}")
                    if source:
                        layers[(metal, purpose)] = tuple(int(part) for part in source.split("/"))
            missing = [metal for metal in METALS
                       if not all((metal, purpose) in layers for purpose in ("drawing", "pin", "text"))]
            if missing or ("prBoundary", "boundary") not in layers:
                raise ReadError(f"{candidate}: no layer map for {missing or 'prBoundary'}")
            return candidate, layers
    raise ReadError("no KLayout layer file in the kit")


def check_gds(gds_path, lef, problems, notes):
    try:
        import klayout.db as db
    except ImportError:
        raise ReadError("the GDS check needs KLayout's Python module (run with $PYTHON_EXE)")
    source, layers = kit_layers()
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise ReadError(f"GDS: {error}")
    unit = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != lef["name"]:
        raise ReadError(f"GDS: top cells {[cell.name for cell in tops]}, expected {lef['name']}")
    top = tops[0]

    def to_box(rect):
        return db.Box(*(round(value / unit) for value in rect))

    rows = []
    width, height = lef["size"]
    die = db.Box(0, 0, round(width / unit), round(height / unit))
    bbox = top.bbox()
    boundary_index = layout.find_layer(*layers[("prBoundary", "boundary")])
    boundary = top.bbox_per_layer(boundary_index) if boundary_index is not None else db.Box()
    rows.append(("size", f"LEF {width:.2f} x {height:.2f}",
                 f"GDS box {bbox.width() * unit:.2f} x {bbox.height() * unit:.2f} at "
                 f"({bbox.left * unit:.2f}, {bbox.bottom * unit:.2f}), prBoundary "
                 f"{boundary.width() * unit:.2f} x {boundary.height() * unit:.2f}"))
    if bbox != die:
        problems.append(f"GDS: top cell box {bbox.to_dtype(unit)} differs from the LEF size {width} x {height}")
    if boundary != die:
        problems.append(f"GDS: prBoundary {boundary.to_dtype(unit)} differs from the LEF size")

    # labels and pin shapes of the top cell itself
    labels = {}
    pin_shapes = {}
    for metal in METALS:
        text_index = layout.find_layer(*layers[(metal, "text")])
        pin_index = layout.find_layer(*layers[(metal, "pin")])
        if text_index is not None:
            for shape in top.shapes(text_index).each(db.Shapes.STexts):
                labels.setdefault(shape.text_string, []).append((metal, shape.text_pos))
        if pin_index is not None:
            pin_shapes[metal] = db.Region(top.shapes(pin_index))
    lef_shapes = {}
    for name, pin in lef["pins"].items():
        found = False
        for metal, rect in pin["rects"]:
            if metal not in METALS:
                problems.append(f"LEF pin {name} on layer {metal}, which has no GDS map here")
                continue
            box = to_box(rect)
            lef_shapes.setdefault(metal, db.Region()).insert(box)
            if any(layer == metal and box.contains(position) for layer, position in labels.get(name, [])):
                found = True
            if not (db.Region(box) - pin_shapes.get(metal, db.Region())).is_empty():
                problems.append(f"LEF pin {name}: {metal} rectangle {rect} is not on the GDS pin datatype")
        if not found:
            places = ", ".join(f"{layer} ({position.x * unit:.2f}, {position.y * unit:.2f})"
                               for layer, position in labels.get(name, [])) or "none"
            problems.append(f"LEF pin {name}: no GDS label inside its rectangles (labels: {places})")
    for name, places in labels.items():
        if name not in lef["pins"]:
            problems.append(f"GDS label {name} has no LEF pin")
    for metal, region in pin_shapes.items():
        stray = region - lef_shapes.get(metal, db.Region())
        if not stray.is_empty():
            problems.append(f"GDS: {stray.count()} {metal} pin shapes outside every LEF pin, "
                            f"first at {stray.bbox().to_dtype(unit)}")
    pin_count = sum(region.count() for region in pin_shapes.values())
    label_count = sum(len(places) for places in labels.values())
    rows.append(("pins", f"LEF {len(lef['pins'])} pins",
                 f"GDS {label_count} labels, {pin_count} pin shapes"))

    # Metal outside the obstructions and the pins. Only the zone that they leave
    # open is searched, so that the hierarchy is flattened there alone.
    for metal in METALS:
        index = layout.find_layer(*layers[(metal, "drawing")])
        extent = top.bbox_per_layer(index) if index is not None else db.Box()
        covered = db.Region([to_box(rect) for rect in lef["obs"].get(metal, [])])
        covered += lef_shapes.get(metal, db.Region())
        zone = db.Region(die + extent) - covered
        uncovered = 0.0
        if index is not None and not extent.empty() and not zone.is_empty():
            iterator = db.RecursiveShapeIterator(layout, top, index, zone, True)
            uncovered = (db.Region(iterator) & zone).area() * unit * unit
        obs_area = covered.area() * unit * unit
        rows.append((metal, f"OBS {len(lef['obs'].get(metal, []))} rects, {obs_area:.0f} um2",
                     "no metal" if extent.empty() else f"metal uncovered {uncovered:.3f} um2"))
        if uncovered > 0:
            problems.append(f"LEF: {metal} obstructions leave {uncovered:.3f} um2 of GDS metal uncovered")
    for layer in lef["obs"]:
        if layer not in METALS:
            notes.append(f"LEF obstruction on {layer}, not compared")
    notes.append(f"layer map from {source}")
    return rows


# report

def compress(names):
    """Bus bits as ranges, hit_data[3] hit_data[4] hit_data[5] as hit_data[3:5]."""
    buses = {}
    single = []
    for name in names:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            single.append(name)
    parts = list(single)
    for bus, bits in sorted(buses.items()):
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{bus}[{start}]" if start == previous else f"{bus}[{previous}:{start}]")
            if bit is not None:
                start = previous = bit
    return ", ".join(parts)


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def parse_insertions(items):
    values = {}
    for item in items or []:
        corner, _, value = item.partition("=")
        if corner not in CORNERS:
            raise SystemExit(f"--insertion {item}: corner must be one of {CORNERS}")
        values[corner] = float(value)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", nargs="?", default="build/handoff", help="hand-off folder")
    parser.add_argument("--flat", help="folder of the flat timing and insertion logs (default: ../top beside the hand-off)")
    parser.add_argument("--kit-lib", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/ihp-sg13g2/lib"),
                        help="folder of the kit's standard-cell Liberty, for the input driver")
    parser.add_argument("--insertion", action="append", metavar="CORNER=NS",
                        help="mean clock insertion of a corner, where the logs give none")
    parser.add_argument("--ports", metavar="CSV", help="write every port's arcs and slacks to this file")
    parser.add_argument("--skip-gds", action="store_true", help="leave the GDS out (then the run cannot pass)")
    args = parser.parse_args()

    handoff = args.handoff
    flat_dir = args.flat or os.path.join(os.path.dirname(os.path.abspath(handoff)), "top")
    problems = []
    notes = []
    insertion = parse_insertions(args.insertion)
    origin = {corner: "given" for corner in insertion}

    def attempt(what, action):
        try:
            return action()
        except (ReadError, OSError, ValueError, IndexError, KeyError) as error:
            problems.append(f"{what}: {error}")
            return None

    # Budgets are the same at every corner: the function mode's first file serves.
    function_sdc = sorted(name for name in os.listdir(handoff) if re.fullmatch(r"rrf_top_func(_\w+)?\.sdc", name)) \
        if os.path.isdir(handoff) else []
    if not function_sdc:
        problems.append(f"constraints: no rrf_top_func*.sdc in {handoff}")
    budgets = function_sdc and attempt("constraints", lambda: read_budgets(os.path.join(handoff, function_sdc[0])))

    # mean insertion and flat figures, per corner
    flat = {}
    path = os.path.join(flat_dir, "insertion.log")
    result = attempt("insertion", lambda: read_insertion(path))
    if result and result[0] not in insertion:
        insertion[result[0]] = result[1]
        origin[result[0]] = "mean over every register, insertion check"
    for corner in ("slow", "fast"):
        path = os.path.join(flat_dir, f"flat_func_{corner}.log")
        result = attempt(f"flat {corner}", lambda: read_paths(path))
        if result is None:
            continue
        ports, latency, summaries = result
        flat[corner] = (ports, summaries)
        if latency and corner not in insertion:
            insertion[corner] = sum(latency) / len(latency)
            origin[corner] = "reference register of the port delays, flat timing"
    for corner in ("slow", "fast"):
        if corner not in insertion:
            problems.append(f"no mean insertion for the {corner} corner")

    views = {}
    for corner in CORNERS:
        path = os.path.join(handoff, f"rrf_top_{corner}.lib")
        kit = os.path.join(args.kit_lib, KIT_LIBS[corner])
        view = attempt(f"{corner} view", lambda: read_view(path, corner, kit))
        if view:
            views[corner] = view

    # The logs count from the ideal edge ahead of the SDC's driver on clk, the
    # views from the pin, so the driver's own delay comes off.
    logged = dict(insertion)
    for corner in list(insertion):
        if origin[corner] != "given" and corner in views:
            insertion[corner] -= views[corner]["clock_driver"]

    # A corner without a measured mean takes the view's latest clock tree arc,
    # scaled by the ratio that the measured corners show.
    ratios = {corner: insertion[corner] / views[corner]["tree"]["max"]
              for corner in insertion if corner in views}
    if ratios:
        ratio = sum(ratios.values()) / len(ratios)
        for corner in views:
            if corner not in insertion:
                insertion[corner] = views[corner]["tree"]["max"] * ratio
                origin[corner] = f"estimate, {ratio:.3f} x the view's latest clock tree arc"

    lef = attempt("LEF", lambda: read_lef(os.path.join(handoff, "rrf_top.lef")))

    # ports of the views against the LEF
    if lef:
        for name in pins_off_edge(lef):
            problems.append(f"LEF pin {name} does not reach the die's edge")
        signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for corner, view in views.items():
            names = set(view["ports"]) | {"clk"}
            for name in sorted(set(signal_pins) - names):
                problems.append(f"{corner} view: LEF pin {name} is missing")
            for name in sorted(names - set(signal_pins)):
                problems.append(f"{corner} view: pin {name} is not in the LEF")
            for name, record in view["ports"].items():
                pin = signal_pins.get(name)
                if pin and pin["direction"] and pin["direction"].lower() != record["direction"]:
                    problems.append(f"{corner} view: {name} is {record['direction']}, LEF says {pin['direction']}")

    # every grouped port must have its arcs, unless nothing inside reaches it
    used = attempt("netlist", lambda: connected_ports(os.path.join(handoff, "rrf_top.v")))
    unloaded = set()
    for corner, view in views.items():
        for name, record in sorted(view["ports"].items()):
            group, outside = group_of(name)
            if name in UNTIMED or group is None:
                if name not in UNTIMED:
                    problems.append(f"{corner} view: port {name} belongs to no budget group")
                continue
            needed = ("setup", "hold") if record["direction"] == "input" else ("max", "min")
            missing = [check for check in needed if check not in record["arcs"]]
            bus = name.split("[")[0]
            if missing and used is not None and name not in used and bus not in used:
                if record["arcs"]:
                    problems.append(f"{corner} view: {name} has arcs but no connection in the netlist")
                unloaded.add(name)
                continue
            for check in missing:
                problems.append(f"{corner} view: {name} has no {check} arc against clk")
    for corner, view in views.items():
        reset = view["ports"].get("rst_n", {}).get("arcs", {}).get("setup")
        if reset:
            notes.append(f"{corner}: rst_n setup arc {reset['op']:.3f} ns, not judged, because its bound "
                         f"is a maximum delay from the pin and no clocked budget")
    if unloaded:
        notes.append(f"{len(unloaded)} ports have no connection in the netlist and no arc: "
                     f"{compress(sorted(unloaded))}")

    # budgets
    summary_rows = []
    port_slack = {}
    port_rows = []
    if budgets:
        period = budgets["period"]
        setup_margin = budgets["setup_uncertainty"]
        hold_margin = budgets["hold_uncertainty"]
        for corner in CORNERS:
            view = views.get(corner)
            if view is None:
                continue
            if corner not in insertion:
                notes.append(f"{corner}: not judged against the budgets, no mean insertion")
                continue
            clock = insertion[corner]
            # The chip's timer derates the model's delay arcs as it does a cell's,
            # and its check arcs not at all.
            late = budgets["derate"]["late"]
            early = budgets["derate"]["early"]
            for group, pattern, outside in GROUPS:
                inside = period - outside - setup_margin
                worst = {}
                for name, record in view["ports"].items():
                    if name in UNTIMED or group_of(name)[0] != group:
                        continue
                    arcs = record["arcs"]
                    for kind in ("op", "worst"):
                        if record["direction"] == "input":
                            setup = inside - (arcs["setup"][kind] + clock) if "setup" in arcs else None
                            hold = clock - arcs["hold"][kind] - hold_margin if "hold" in arcs else None
                        else:
                            setup = inside - (arcs["max"][kind] * late - clock) if "max" in arcs else None
                            hold = arcs["min"][kind] * early - clock - hold_margin if "min" in arcs else None
                        for check, slack in (("setup", setup), ("hold", hold)):
                            if slack is None:
                                continue
                            if kind == "op":
                                port_slack[(corner, name, check)] = slack
                                if record["direction"] == "input":
                                    arc, factor = arcs[check], 1.0
                                else:
                                    arc, factor = (arcs["max"], late) if check == "setup" else (arcs["min"], early)
                                edges = [f"{arc['edges'][edge]:.4f}" if edge in arc["edges"] else ""
                                         for edge in ("rise", "fall")]
                                port_rows.append((corner, group, name, record["direction"], check, *edges,
                                                  f"{arc['op']:.4f}", f"{arc['worst']:.4f}", f"{factor:.2f}",
                                                  f"{slack:.4f}"))
                            key = (check, kind, record["direction"])
                            if key not in worst or slack < worst[key][0]:
                                worst[key] = (slack, name)
                for direction in ("input", "output"):
                    if ("setup", "op", direction) not in worst:
                        continue
                    setup_op = worst[("setup", "op", direction)]
                    hold_op = worst[("hold", "op", direction)]
                    setup_table = worst[("setup", "worst", direction)]
                    hold_table = worst[("hold", "worst", direction)]
                    summary_rows.append((
                        corner, group, direction[:3], f"{outside:.2f}", f"{inside:.2f}",
                        f"{setup_op[0]:+.3f} {setup_op[1]}", f"{setup_table[0]:+.3f}",
                        f"{hold_op[0]:+.3f} {hold_op[1]}", f"{hold_table[0]:+.3f}"))
                    for check, (slack, name) in (("setup", setup_op), ("hold", hold_op)):
                        if slack < 0:
                            problems.append(f"{corner} {group} {direction}: {check} slack {slack:+.3f} ns at {name}")
                    for check, (slack, name) in (("setup", setup_table), ("hold", hold_table)):
                        if slack < 0:
                            notes.append(f"{corner} {group} {direction}: {check} slack {slack:+.3f} ns at {name} "
                                         f"somewhere in the table, away from the SDC's driver and load")

    print(f"Hand-off views read from {os.path.abspath(handoff)}")
    if budgets:
        print(f"Period {budgets['period']} ns, setup uncertainty {budgets['setup_uncertainty']} ns, "
              f"hold uncertainty {budgets['hold_uncertainty']} ns, outside minimum 0 ns, clock-to-output "
              f"arcs derated by {budgets['derate']['early']} early and {budgets['derate']['late']} late")
    for corner in CORNERS:
        if corner in insertion:
            clock_slew = views[corner]["clock_slew"] if corner in views else math.nan
            tree = views[corner]["tree"] if corner in views else {"min": math.nan, "max": math.nan}
            driver = views[corner]["clock_driver"] if corner in views else math.nan
            source = (f"{origin[corner]}, {logged[corner]:.3f} less {driver:.3f} for the driver"
                      if corner in logged and origin[corner] != "given" else origin[corner])
            print(f"{corner}: mean insertion {insertion[corner]:.3f} ns from the pin ({source}), "
                  f"view's clock tree {tree['min']:.3f} to {tree['max']:.3f} ns, "
                  f"clk slew {clock_slew:.3f} ns from {DRIVER}")
    print()
    print("Port budgets (slack in ns, op = the SDC's driver and 10 fF load, table = worst over the table)")
    print(table(("corner", "group", "dir", "outside", "inside", "setup op", "table", "hold op", "table"),
                summary_rows))

    flat_rows = []
    for corner, (ports, summaries) in sorted(flat.items()):
        # a full path wins over the endpoint summary, which has two decimals
        figures = {**{key: (slack, 2) for key, slack in summaries.items()},
                   **{key: (slack, 3) for key, slack in ports.items()}}
        for (name, check), (slack, digits) in sorted(figures.items()):
            ours = port_slack.get((corner, name, check))
            flat_rows.append((corner, name, check, f"{slack:+.{digits}f}",
                              "-" if ours is None else f"{ours:+.3f}",
                              "-" if ours is None else f"{ours - slack:+.3f}"))
        if not figures:
            notes.append(f"flat {corner}: the log gives no per-port figure")
    print()
    print("Views against the flat timing (function mode, slack in ns)")
    print(table(("corner", "port", "check", "flat", "views", "views - flat"), flat_rows))
    if not flat_rows:
        problems.append("no per-port figure to compare with the flat timing")

    if lef:
        lef_rows = [(metal, len(rects)) for metal, rects in sorted(lef["obs"].items())]
        print()
        print(f"LEF {lef['name']}: {lef['size'][0]} x {lef['size'][1]} um, {len(lef['pins'])} pins, "
              f"obstructions on {len(lef_rows)} layers")
        if args.skip_gds:
            problems.append("GDS not checked (--skip-gds)")
        else:
            rows = attempt("GDS", lambda: check_gds(os.path.join(handoff, "rrf_top.gds"), lef, problems, notes))
            if rows:
                print(table(("item", "LEF", "GDS"), rows))

    if args.ports:
        with open(args.ports, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("corner", "group", "port", "direction", "check", "rise_op_ns", "fall_op_ns", "arc_op_ns", "arc_table_ns", "derate", "slack_ns"))
            writer.writerows(port_rows)

    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(f"FAIL {problem}")
    print()
    print(f"{'PASS' if not problems else 'FAIL'} hand-off readback: {len(problems)} failures")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
