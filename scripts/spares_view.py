#!/usr/bin/env python3
"""Spare cells of one level, by group, from its routed DEF."""

import argparse
import math
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^(spare_\d+)_(\w+)$")
GROUP_MIX = {
    "sg13g2_sdfrbpq_1": 2, "sg13g2_inv_1": 2, "sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1,
    "sg13g2_a22oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_1": 1, "sg13g2_buf_2": 1, "sg13g2_tielo": 4,
}
TIE_NET = re.compile(r"^spare_\d+_tie\d_lo$")
OTHER_THAN_LOGIC = re.compile(r"^(sg13g2_(fill|decap|antenna)|RM_|rrf_quad$)")
REACH_UM = 100.0


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise SystemExit(f"spares: no {name} section")
    return text[start:end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design = re.search(r"^DESIGN (\S+)", text, re.M)
    if not units or not design:
        raise SystemExit(f"spares: {path} has no DESIGN or UNITS line")
    scale = float(units.group(1))

    cells = {}
    logic = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", section(text, "COMPONENTS"), re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not SPARE.match(name):
            if place and not OTHER_THAN_LOGIC.match(master):
                logic.append((int(place.group(2)) / scale, int(place.group(3)) / scale))
            continue
        if not place:
            raise SystemExit(f"spares: {name} is not placed")
        status, x, y, orient = place.groups()
        cells[name] = {"master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale,
                       "orient": orient, "nets": set()}

    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]*\))*)", section(text, "NETS"), re.M):
        net, pins = match.groups()
        for instance, _ in re.findall(r"\( (\S+) (\S+) \)", pins):
            if instance in cells:
                cells[instance]["nets"].add(net)
    return design.group(1), cells, logic


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    design, cells, logic = read_def(arguments.def_file)
    groups = defaultdict(list)
    for name in cells:
        groups[SPARE.match(name).group(1)].append(name)

    # distance from each logic cell's origin to the nearest group's middle
    middles = [(sum(cells[name]["x"] for name in names) / len(names), sum(cells[name]["y"] for name in names) / len(names))
               for names in groups.values()]
    distances = [min(math.hypot(x - middle_x, y - middle_y) for middle_x, middle_y in middles) for x, y in logic] \
        if middles else []
    farthest = max(distances, default=0.0)
    beyond = sum(distance > REACH_UM for distance in distances)

    errors = []
    if not groups:
        errors.append("no spare cells")
    for group, names in sorted(groups.items()):
        mix = defaultdict(int)
        for name in names:
            mix[cells[name]["master"]] += 1
        if dict(mix) != GROUP_MIX:
            errors.append(f"{group}: mix {dict(mix)}")
    for name, cell in sorted(cells.items()):
        if cell["status"] != "FIXED":
            errors.append(f"{name}: {cell['status']}, not FIXED")

    lines = [
        f"# Spare cells of {design}, written by make handoff from the routed layout",
        "# A cell is in use once any pin of it is on a net other than its group's ties.",
        "# x and y are the lower left corner in um, orientation as in DEF.",
        f"# Of {len(logic)} placed logic cells, {beyond} lie more than {REACH_UM:.0f} um from the middle of a group,"
        f" the farthest {farthest:.0f} um.",
        "# group  instance  master  x  y  orientation  state",
    ]
    used = []
    touched = set()
    body = []
    for group, names in sorted(groups.items()):
        for name in sorted(names, key=lambda name: (cells[name]["y"], cells[name]["x"])):
            cell = cells[name]
            in_use = any(not TIE_NET.match(net) for net in cell["nets"])
            if in_use:
                used.append(name)
                touched.add(group)
            body.append(f"{group} {name} {cell['master']} {cell['x']:.2f} {cell['y']:.2f} {cell['orient']} "
                        f"{'used' if in_use else 'free'}")
    whole = len(groups) - len(touched)
    lines.insert(-1, f"# {len(used)} cells in use in {len(touched)} groups, {whole} of {len(groups)} groups whole"
                 + (f": {' '.join(used)}" if used else ""))
    lines.extend(body)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"spares: {design}: {len(groups)} groups, {len(cells)} cells, {len(used)} in use, {whole} groups whole, "
          f"in {arguments.output}; "
          f"{beyond} of {len(logic)} logic cells beyond {REACH_UM:.0f} um of a group, the farthest at {farthest:.0f} um")
    for error in errors:
        print(f"spares: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
