#!/usr/bin/env python3
"""Pin placement files of a level, and the check of a layout against one.

  pin_placement.py write LEF -o FILE [--source TEXT]
  pin_placement.py check FILE LAYOUT...

write turns the signal pins of an abstract (LEF) into place_pin commands, one
a pin, with layer, centre and size. check reads the pins of a layout (DEF or
LEF) and fails on any pin whose layer or shape differs from the file, and on
any pin that is missing on either side.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

UNITS = 1000


class PinError(Exception):
    pass


def to_units(text):
    return round(float(text) * UNITS)


def microns(value):
    text = f"{value / UNITS:.3f}".rstrip("0").rstrip(".")
    return text if text not in ("", "-0") else "0"


# LEF

def read_lef(path):
    """Signal pins of the abstract: name -> (layer, x0, y0, x1, y1) in DBU."""
    pins = {}
    macros = []
    pin = None
    use = "SIGNAL"
    shapes = []
    in_port = False
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macros.append(words[1])
        elif keyword == "PIN" and pin is None:
            pin, use, shapes = words[1], "SIGNAL", []
        elif pin is None:
            continue
        elif keyword == "USE":
            use = words[1]
        elif keyword == "PORT":
            in_port, layer = True, None
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword == "RECT":
            if layer is None:
                raise PinError(f"{path}:{number}: RECT of pin {pin} before its LAYER")
            numbers = [word for word in words[1:] if word != ";"]
            if len(numbers) != 4 or words[-1] != ";":
                raise PinError(f"{path}:{number}: unparsed RECT of pin {pin}")
            shapes.append((layer, *(to_units(value) for value in numbers)))
        elif in_port and keyword == "END":
            in_port = False
        elif in_port:
            raise PinError(f"{path}:{number}: unparsed line in the port of pin {pin}: {line.strip()}")
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                if len(shapes) != 1:
                    raise PinError(f"{path}: pin {pin} has {len(shapes)} shapes, one expected")
                if pin in pins:
                    raise PinError(f"{path}: pin {pin} twice")
                pins[pin] = shapes[0]
            pin = None
    if len(macros) != 1:
        raise PinError(f"{path}: {len(macros)} macros, one expected")
    if pin is not None:
        raise PinError(f"{path}: pin {pin} not closed")
    if not pins:
        raise PinError(f"{path}: no signal pins")
    return macros[0], pins


# DEF

def read_def(path):
    """Signal pins of a layout's PINS section, as shapes on the die."""
    text = Path(path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not design or not section:
        raise PinError(f"{path}: no DESIGN or PINS section")
    pins = {}
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise PinError(f"{path}: PINS {section.group(1)} but {len(entries)} entries")
    for entry in entries:
        words = entry.split()
        if words[0] != "-":
            raise PinError(f"{path}: unparsed pin entry: {entry.strip()[:80]}")
        name = words[1].replace("\\", "")
        if "SPECIAL" in words:
            continue
        shape = re.fullmatch(
            r"\s*-\s+\S+\s+\+\s+NET\s+\S+(?:\s+\+\s+DIRECTION\s+\S+)?(?:\s+\+\s+USE\s+SIGNAL)?"
            r"\s+\+\s+PORT\s+\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
            r"\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*", entry)
        if not shape:
            raise PinError(f"{path}: unparsed pin {name}: {' '.join(words)[:160]}")
        layer, x0, y0, x1, y1, status, x, y, orient = shape.groups()
        if orient != "N":
            raise PinError(f"{path}: pin {name} in orientation {orient}, only N is read")
        x, y = int(x), int(y)
        pins[name] = (layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1))
    if not pins:
        raise PinError(f"{path}: no signal pins")
    return design.group(1), pins


def read_layout(path):
    return read_def(path) if str(path).endswith(".def") else read_lef(path)


# pin placement file

def read_placement(path):
    """The place_pin commands of a pin placement file, as shapes."""
    design = None
    pins = {}
    pattern = re.compile(
        r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        found = re.match(r"# Pin placement of (\S+),", line)
        if found:
            design = found.group(1)
        if not line.strip() or line.startswith("#"):
            continue
        match = pattern.fullmatch(line.strip())
        if not match:
            raise PinError(f"{path}:{number}: unparsed line: {line.strip()}")
        name, layer, *numbers = match.groups()
        x, y, width, height = (to_units(value) for value in numbers)
        if width % 2 or height % 2:
            raise PinError(f"{path}:{number}: pin {name} of odd size in DBU")
        if name in pins:
            raise PinError(f"{path}:{number}: pin {name} twice")
        pins[name] = (layer, x - width // 2, y - height // 2, x + width // 2, y + height // 2)
    if design is None or not pins:
        raise PinError(f"{path}: no design line or no pins")
    return design, pins


def write(arguments):
    lef = Path(arguments.lef)
    design, pins = read_lef(lef)
    digest = hashlib.sha256(lef.read_bytes()).hexdigest()
    source = arguments.source or str(lef)
    lines = [
        f"# Pin placement of {design}, generated by scripts/pin_placement.py (make pin-files); do not edit",
        f"# from {source} (sha256 {digest[:16]})",
    ]
    for name in sorted(pins, key=natural):
        layer, x0, y0, x1, y1 = pins[name]
        if (x1 - x0) % 2 or (y1 - y0) % 2:
            raise PinError(f"{lef}: pin {name} of odd size in DBU")
        lines.append(
            f"place_pin -pin_name {{{name}}} -layer {layer}"
            f" -location {{{microns((x0 + x1) // 2)} {microns((y0 + y1) // 2)}}}"
            f" -pin_size {{{microns(x1 - x0)} {microns(y1 - y0)}}}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{arguments.output}: {len(pins)} pins of {design}")
    return 0


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check(arguments):
    design, wanted = read_placement(arguments.placement)
    status = 0
    for layout in arguments.layout:
        layout_design, found = read_layout(layout)
        misses = []
        if layout_design != design:
            misses.append(f"design {layout_design}, file is of {design}")
        for name in sorted(set(wanted) | set(found), key=natural):
            if name not in found:
                misses.append(f"{name}: missing in the layout")
            elif name not in wanted:
                misses.append(f"{name}: not in the file")
            elif found[name] != wanted[name]:
                misses.append(f"{name}: {shape_text(found[name])}, file {shape_text(wanted[name])}")
        if misses:
            status = 1
            print(f"FAIL {layout}: {len(misses)} differences from {arguments.placement}")
            for miss in misses:
                print(f"  {miss}")
        else:
            print(f"PASS {layout}: {len(found)} pins as in {arguments.placement}")
    return status


def shape_text(shape):
    layer, *corners = shape
    return f"{layer} ({' '.join(microns(value) for value in corners)})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("lef")
    writer.add_argument("-o", "--output", required=True)
    writer.add_argument("--source", help="the LEF's origin for the header, such as REV:views/NAME.lef")
    checker = commands.add_parser("check")
    checker.add_argument("placement")
    checker.add_argument("layout", nargs="+")
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.command == "write" else check(arguments)
    except (PinError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
