#!/usr/bin/env python3
"""Pictures of a DEF and of its global route's congestion, drawn with KLayout.

Usage:
  layout_picture.py cells DEF PNG --lef LEF... [--macro-def CELL=DEF...] [--title TEXT]
  layout_picture.py congestion REPORT DEF PNG --lef LEF... [--title TEXT]
"""

import argparse
import re
import sys
from pathlib import Path

# the klayout module, as in $PYTHON_EXE on the build machine
import klayout.db as db
import klayout.lay as lay

DBU = 0.001
WIDTH_PX = 1200
TEXT_PX = 18
CHAR_PX = 11.5

# register colors by unit, partition first
UNITS = [
    (r"u_hit_store", "hit store", 0x1F77B4),
    (r"u_triplet_gen", "triplet generator", 0xFF7F0E),
    (r"u_solver", "circle solver", 0x2CA02C),
    (r"u_vote_accum", "vote accumulator", 0xD62728),
    (r"u_cluster", "cluster", 0x9467BD),
    (r"u_recount", "recount", 0x8C564B),
    (r"u_(hit|vote_even|vote_odd)_ram", "memory wrappers", 0x17BECF),
    (r"u_bist(_ctrl)?", "BIST", 0xE377C2),
    (r"u_distributor", "distributor", 0xBCBD22),
    (r"u_sorter", "sorter", 0x1B9E77),
    (r"u_regs", "register port", 0x7570B3),
]
PORT_REGISTERS = ("ports and control", 0x303030)
SPARES = ("spare cells", 0xFF00FF)
LOGIC = ("other cells", 0xC8C8C8)
FAINT_CELLS = ("standard cells", 0xE0E0E0)
MACRO = ("macro", 0xB4C3D8)
MACRO_PINS = ("macro pin edge", 0x3A4A66)
REGISTER_CELL = re.compile(r"sg13g2_(sdf|df|dl|slgcp)")
LEFT_OUT_CELL = re.compile(r"sg13g2_(fill|decap|antenna)")

# pins by port group, both levels
PIN_GROUPS = [
    (r"(hit_|in_)", "pins: hits in", 0x0072B2),
    (r"(ring_|cand_)", "pins: rings out", 0xD55E00),
    (r"(reg_|threshold|bist_|cleared|triplet_issued|vote_done)", "pins: registers and status", 0x009E73),
    (r"(clk|rst_n)$", "pins: clock and reset", 0xCC79A7),
    (r"(scan_|test_mode)", "pins: scan and test", 0xE69F00),
]
OTHER_PINS = ("pins: other", 0x999999)

# congestion levels, in tracks over capacity
CONGESTION = [
    (1, "1 track over", 0xFFD600),
    (2, "2 tracks over", 0xFF8F00),
    (3, "3 tracks over", 0xE53935),
    (4, "4 or more tracks over", 0x7F0000),
]

# drawing order, bottom first
LAYERS = ([FAINT_CELLS[0], LOGIC[0]] + [label for _, label, _ in UNITS] + [PORT_REGISTERS[0], SPARES[0], MACRO[0], MACRO_PINS[0]]
          + [label for _, label, _ in CONGESTION] + [label for _, label, _ in PIN_GROUPS] + [OTHER_PINS[0], "die", "text"])

ORIENTATION = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


class PictureError(Exception):
    pass


def read_lef(paths):
    """Size and signal-pin extent of every macro in the LEF files, in um."""
    macros = {}
    for path in paths:
        name = section = pin_use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": db.DBox()}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, pin_use = "pin", "SIGNAL"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "USE" and section == "pin":
                pin_use = words[1]
            elif words[0] == "RECT" and section == "pin" and pin_use in ("SIGNAL", "CLOCK"):
                macros[name]["pins"] += db.DBox(*map(float, words[1:5]))
            elif words[0] == "END" and words[1:] == [name]:
                name = None
    missing = [macro for macro, data in macros.items() if data["size"] is None]
    if missing:
        raise PictureError(f"LEF macro without SIZE: {', '.join(missing[:5])}")
    return macros


def statements(lines):
    """Statements of one DEF section, each a list of words, up to its END."""
    words = []
    for line in lines:
        if line.startswith("END "):
            return
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    """Die, placed components and signal pins of a DEF, in um."""
    units = die = components = pins = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "COMPONENTS":
                components = [item for item in map(parse_component, statements(lines)) if item]
            elif words[0] == "PINS":
                pins = [item for item in map(parse_pin, statements(lines)) if item]
            if components is not None and pins is not None:
                break
    if units is None or die is None or components is None:
        raise PictureError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    pins = pins or []
    scale = 1.0 / units
    for item in components + pins:
        item["x"] *= scale
        item["y"] *= scale
    for pin in pins:
        pin["shape"] = pin["shape"] * scale
    return {"die": db.DBox(*[value * scale for value in die]), "components": components, "pins": pins}


def parse_component(words):
    if words[0] != "-":
        return None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return {"name": words[1], "cell": words[2], "x": float(words[index + 2]),
                    "y": float(words[index + 3]), "orient": words[index + 5]}
    return None


def parse_pin(words):
    if words[0] != "-" or "SPECIAL" in words:
        return None
    pin = {"name": words[1], "shape": db.DBox(-500, -500, 500, 500)}
    shaped = False
    for index, word in enumerate(words):
        if word == "LAYER" and not shaped:
            numbers = [float(value) for value in words[index + 2:index + 10] if value not in ("(", ")")]
            pin["shape"], shaped = db.DBox(*numbers[:4]), True
        elif word in ("PLACED", "FIXED"):
            pin["x"], pin["y"] = float(words[index + 2]), float(words[index + 3])
            pin["orient"] = words[index + 5]
    return pin if "x" in pin else None


def placement(size, x, y, orient):
    """Transformation that puts a cell of this size at a DEF location."""
    rotation = db.DCplxTrans(db.DTrans(ORIENTATION[orient]))
    box = rotation * db.DBox(0, 0, size[0], size[1])
    return db.DCplxTrans(x - box.left, y - box.bottom) * rotation


class Picture:
    """A KLayout layout with one layer per drawing style, rendered to PNG."""

    def __init__(self, die):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.die = die
        self.um_per_px = die.width() * 1.06 / WIDTH_PX
        self.styles = {}

    def layer(self, label, fill, hollow=False):
        if label not in self.styles:
            self.styles[label] = {"index": self.layout.layer(len(self.styles) + 1, 0),
                                  "fill": fill, "hollow": hollow}
        return self.styles[label]["index"]

    def box(self, cell, label, fill, box, hollow=False):
        cell.shapes(self.layer(label, fill, hollow)).insert(box)

    def text(self, string, x, y, centered=False):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.valign = db.VAlign.VAlignCenter
        if centered:
            text.halign = db.HAlign.HAlignCenter
        self.top.shapes(self.layer("text", 0x000000)).insert(text)

    def legend(self, labels, top):
        """Swatches and labels in columns below the die, returns the bottom."""
        swatch = TEXT_PX * 0.8 * self.um_per_px
        column_width = (max(len(label) for label in labels) * CHAR_PX + 3 * TEXT_PX) * self.um_per_px
        columns = max(1, int(self.die.width() // column_width))
        rows = -(-len(labels) // columns)
        pitch = TEXT_PX * 1.5 * self.um_per_px
        for number, label in enumerate(labels):
            column, row = divmod(number, rows)
            x = self.die.left + column * column_width
            y = top - (row + 0.5) * pitch
            self.box(self.top, label, self.styles[label]["fill"],
                     db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
            self.text(label, x + swatch * 1.6, y)
        return top - rows * pitch

    def finish(self, png, title, notes=()):
        """Die frame, title, notes and legend, then the PNG."""
        margin = self.die.width() * 0.03
        line = TEXT_PX * 1.5 * self.um_per_px
        self.box(self.top, "die", 0x000000, self.die, hollow=True)
        labels = [label for label in LAYERS if label in self.styles and label not in ("die", "text")]
        top = self.die.bottom - margin
        for string in ([title] if title else []) + list(notes):
            self.text(string, self.die.left, top - line / 2)
            top -= line
        bottom = self.legend(labels, top - line / 2)
        area = db.DBox(self.die.left - margin, bottom - margin, self.die.right + margin, self.die.top + margin)
        self.render(png, area)

    def render(self, png, area):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for label in sorted(self.styles, key=LAYERS.index):
            style = self.styles[label]
            props = lay.LayerProperties()
            props.source = f"{self.layout.get_info(style['index']).layer}/0@1"
            props.fill_color = style["fill"]
            props.frame_color = style["fill"]
            props.dither_pattern = 1 if style["hollow"] else 0
            # no frame on the text layer, which would mark each text's origin
            props.width = 0 if label == "text" else 1
            view.insert_layer(view.end_layers(), props)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.max_hier()
        height = int(round(WIDTH_PX * area.height() / area.width()))
        # Oversampling smooths the edges, and a third of a pixel per screen
        # pixel sets the text to about 18 pixels.
        view.save_image_with_options(str(png), WIDTH_PX, height, 0, 2, 1.0 / 3, area, False)


def unit_of(name):
    for pattern, label, color in UNITS:
        if re.match(pattern + r"[./]", name):
            return label, color
    return PORT_REGISTERS


def group_of(pin):
    for pattern, label, color in PIN_GROUPS:
        if re.match(pattern, pin):
            return label, color
    return OTHER_PINS


def draw_design(picture, cell, design, macros, contents=None, faint=False, labels=True):
    """Cells and macros of one DEF into a cell of the picture."""
    contents = contents or {}
    for component in design["components"]:
        master = component["cell"]
        if master not in macros:
            raise PictureError(f"no LEF for cell {master} of {component['name']}")
        size = macros[master]["size"]
        trans = placement(size, component["x"], component["y"], component["orient"])
        outline = trans * db.DBox(0, 0, size[0], size[1])
        if master in contents:
            cell.insert(db.DCellInstArray(contents[master].cell_index(), trans))
            if labels:
                picture.text(component["name"], outline.center().x, outline.center().y, centered=True)
        elif min(size) > 50:
            picture.box(cell, *MACRO, outline)
            if not macros[master]["pins"].empty():
                picture.box(cell, *MACRO_PINS, (trans * macros[master]["pins"]).enlarged(2, 2))
            if labels:
                picture.text(component["name"].split(".")[0], outline.center().x, outline.center().y, centered=True)
        elif LEFT_OUT_CELL.match(master):
            continue
        elif faint:
            picture.box(cell, *FAINT_CELLS, outline)
        elif component["name"].startswith("spare_"):
            picture.box(cell, *SPARES, outline)
        elif REGISTER_CELL.match(master):
            picture.box(cell, *unit_of(component["name"]), outline)
        else:
            picture.box(cell, *LOGIC, outline)


def draw_pins(picture, design):
    """A bar outside the die edge at every signal pin, colored by port group."""
    die = design["die"]
    length = 20 * picture.um_per_px
    for pin in design["pins"]:
        rotation = db.DCplxTrans(db.DTrans(ORIENTATION[pin["orient"]]))
        box = (rotation * pin["shape"]).moved(db.DVector(pin["x"], pin["y"]))
        center = box.center()
        gaps = {"west": center.x - die.left, "east": die.right - center.x,
                "south": center.y - die.bottom, "north": die.top - center.y}
        edge = min(gaps, key=gaps.get)
        along = box.height() if edge in ("west", "east") else box.width()
        half = max(along, 2 * picture.um_per_px) / 2
        bar = {
            "west": db.DBox(die.left - length, center.y - half, die.left, center.y + half),
            "east": db.DBox(die.right, center.y - half, die.right + length, center.y + half),
            "south": db.DBox(center.x - half, die.bottom - length, center.x + half, die.bottom),
            "north": db.DBox(center.x - half, die.top, center.x + half, die.top + length),
        }[edge]
        picture.box(picture.top, *group_of(pin["name"]), bar)


def cells_picture(args):
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    picture = Picture(design["die"])
    contents = {}
    for item in args.macro_def:
        name, _, path = item.partition("=")
        contents[name] = picture.layout.create_cell(name)
        draw_design(picture, contents[name], read_def(path), macros, labels=False)
    draw_design(picture, picture.top, design, macros, contents)
    draw_pins(picture, design)
    picture.finish(args.png, args.title)


def read_congestion(path):
    """Entries of a global-route congestion report, refusing any line it does not know."""
    if not Path(path).is_file():
        raise PictureError(f"{path}: no congestion report")
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        found = re.fullmatch(r"violation type: (Horizontal|Vertical) congestion", text)
        if found:
            entries.append({"direction": found.group(1)})
            continue
        if not text:
            continue
        if not entries:
            raise PictureError(f"{path}:{number}: line before the first entry: {text[:60]}")
        if text.startswith("srcs: "):
            continue
        found = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", text)
        if found:
            entries[-1].update(zip(("capacity", "usage", "over"), map(int, found.groups())))
            continue
        found = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+", text)
        if found:
            entries[-1]["box"] = db.DBox(*map(float, found.groups()))
            continue
        raise PictureError(f"{path}:{number}: unparsed line: {text[:60]}")
    if not entries:
        raise PictureError(f"{path}: no congestion entries")
    incomplete = [entry for entry in entries if "box" not in entry or "over" not in entry]
    if incomplete:
        raise PictureError(f"{path}: {len(incomplete)} entries lack their comment or bbox line")
    return entries


def congestion_picture(args):
    entries = read_congestion(args.report)
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    die = design["die"]
    outside = [entry for entry in entries if not die.contains(entry["box"].center())]
    if outside:
        raise PictureError(f"{len(outside)} congestion entries lie outside the die of {args.def_file}")

    picture = Picture(die)
    for _, label, color in CONGESTION:
        picture.layer(label, color)
    for entry in entries:
        _, label, color = CONGESTION[min(entry["over"], len(CONGESTION)) - 1]
        picture.box(picture.top, label, color, entry["box"])
    draw_design(picture, picture.top, design, macros, faint=True)
    draw_pins(picture, design)

    worst = max(entries, key=lambda entry: (entry["usage"] - entry["capacity"], entry["over"]))
    span = db.DBox()
    for entry in entries:
        span += entry["box"]
    horizontal = sum(entry["direction"] == "Horizontal" for entry in entries)
    notes = [
        f"{len(entries)} gcells over capacity ({horizontal} horizontal, {len(entries) - horizontal} vertical), "
        f"{sum(entry['over'] for entry in entries)} tracks over in all",
        f"worst usage {worst['usage']} of capacity {worst['capacity']} at {worst['box']} um, "
        f"all within {span} um",
    ]
    print("\n".join(notes))
    picture.finish(args.png, args.title, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("def_file")
    cells.add_argument("png")
    cells.add_argument("--macro-def", action="append", default=[])
    congestion = commands.add_parser("congestion")
    congestion.add_argument("report")
    congestion.add_argument("def_file")
    congestion.add_argument("png")
    for command in (cells, congestion):
        command.add_argument("--lef", action="append", required=True)
        command.add_argument("--title")
    args = parser.parse_args()

    # A failed run must leave no picture behind, old or half written.
    Path(args.png).unlink(missing_ok=True)
    try:
        if args.command == "cells":
            cells_picture(args)
        else:
            congestion_picture(args)
    except (PictureError, OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"layout_picture: {error}")
    if not Path(args.png).is_file() or Path(args.png).stat().st_size == 0:
        sys.exit(f"layout_picture: {args.png} was not written")


if __name__ == "__main__":
    main()
