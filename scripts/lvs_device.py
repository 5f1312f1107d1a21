#!/usr/bin/env python3
"""The kit's device-level LVS of a level's GDS against its LVS netlist, with black boxes."""

import argparse
import collections
import os
import re
import signal
import subprocess
import sys
import time

from lvs_netlist import KIT, KIT_CDL, joined_lines, subcircuits

DECK = os.path.join(KIT, "ihp-sg13g2/libs.tech/klayout/tech/lvs/run_lvs.py")
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_GDS = os.path.join(KIT, f"ihp-sg13g2/libs.ref/sg13g2_sram/gds/{SRAM}.gds")
MATCH = "INFO : Congratulations! Netlists match."
MISMATCH = "ERROR : Netlists don't match"
PIN, LABEL, DRAWING, RESISTOR = 2, 25, 0, 29
METAL_RESISTOR = {8: "res_metal1", 10: "res_metal2", 30: "res_metal3", 50: "res_metal4", 67: "res_metal5",
                  126: "res_topmetal1", 134: "res_topmetal2"}
STUB_BODY, STUB_END, STUB_WIDTH = 1000, 500, 260


def subcircuit_pins(paths, name):
    for path in paths:
        for line in joined_lines(path):
            words = line.split()
            if len(words) > 1 and words[0].upper() == ".SUBCKT" and words[1] == name:
                return words[2:]
    raise SystemExit(f"lvs_device: no subcircuit {name} in {', '.join(paths)}")


def dangling_pins(path, name, pins):
    """The pins of name whose net has no other connection in any circuit that places it.

    The extractor makes no pin of such a net in the layout, so these are the
    only pins of a black box that may stay unpaired."""
    nets, uses = collections.defaultdict(collections.Counter), []
    parent = None
    for line in joined_lines(path):
        words = [word for word in line.split() if "=" not in word]
        keyword = words[0].upper() if words else ""
        if keyword == ".SUBCKT":
            parent = words[1]
            nets[parent].update(words[2:])
        elif keyword == ".ENDS":
            parent = None
        elif parent is not None and words and not line.startswith("*"):
            nets[parent].update(words[1:-1] if keyword.startswith("X") else words[1:])
            if keyword.startswith("X") and words[-1] == name:
                uses.append((parent, words[1:-1]))
    if not uses:
        return set()
    dangling = set(pins)
    for parent, connected in uses:
        dangling &= {pin for pin, net in zip(pins, connected) if nets[parent][net] == 1}
    return dangling


def resistor_lines(resistors):
    return "".join(f"Rstub{number} {label} stub{number} {model} l={length:g}u w={width:g}u\n"
                   for number, (label, model, length, width) in enumerate(resistors, 1))


def without_bodies(path, resistors):
    """The netlist's text with each black box reduced to its pins and stub resistors."""
    lines, inside = [], False
    for line in joined_lines(path):
        words = line.split()
        keyword = words[0].upper() if words else ""
        if keyword == ".SUBCKT" and words[1] in resistors:
            lines.append(line + "\n" + resistor_lines(resistors[words[1]]).rstrip("\n"))
            inside = True
        elif keyword == ".ENDS" and inside:
            lines.append(line)
            inside = False
        elif not inside:
            lines.append(line)
    return "\n".join(lines) + "\n"


def write_schematic(path, level, netlist, resistors):
    own = set()
    for line in joined_lines(netlist):
        words = line.split()
        if len(words) > 1 and words[0].upper() == ".SUBCKT":
            own.add(words[1])
    with open(path, "w") as handle:
        handle.write(f"* {level} for the kit's LVS: kit cells, the hand-off's LVS netlist"
                     f"{', black boxes ' + ' '.join(resistors) if resistors else ', kit SRAM'}\n")
        # KLayout's SPICE reader takes an unquoted include path only up to
        # its first dash, so every path is quoted.
        for cdl in KIT_CDL:
            if os.path.basename(cdl)[:-4] not in resistors:
                handle.write(f'.INCLUDE "{cdl}"\n')
        for name in resistors:
            if name not in own:
                pins = subcircuit_pins(KIT_CDL, name)
                handle.write(f"\n.SUBCKT {name} {' '.join(pins)}\n{resistor_lines(resistors[name])}.ENDS {name}\n")
        handle.write("\n" + without_bodies(netlist, resistors))


def shape_set(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype not in (PIN, LABEL):
            continue
        for shape in cell.shapes(index).each():
            key = shape.text.string + str(shape.text.trans) if shape.is_text() else str(shape.polygon)
            found.add((info.layer, info.datatype, key))
    return found


def flatten_instances(layout, cell, keep):
    """Every instance in cell of a cell outside keep is replaced by its shapes."""
    import klayout.db as db

    kept, flat = [], []
    for instance in cell.each_inst():
        (kept if instance.cell_index in keep else flat).append((instance.cell_inst, instance.prop_id))
    if not flat:
        return 0
    cell.clear_insts()
    for array, properties in kept:
        cell.insert(array, properties)
    holder = layout.create_cell("lvs_device_flat")
    for array, _ in flat:
        holder.insert(array)
    holder.flatten(True)
    for index in layout.layer_indexes():
        cell.shapes(index).insert(holder.shapes(index))
    layout.delete_cell(holder.cell_index())
    return len(flat)


def stub(pin, outline):
    """A metal stub from a pin into the cell, away from the nearest edge: the resistor body, then its far end."""
    width = min(STUB_WIDTH, pin.width(), pin.height())
    length = STUB_BODY + STUB_END
    gaps = {"north": pin.bottom - outline.bottom, "south": outline.top - pin.top,
            "east": pin.left - outline.left, "west": outline.right - pin.right}
    if pin.height() > outline.height() / 2:
        # a strap across the cell gets its stub on its east side
        direction = "strap"
    else:
        direction = min(gaps, key=gaps.get)
    if direction == "north":
        whole = db_box(pin.left, pin.top, pin.left + width, pin.top + length)
        body = db_box(pin.left, pin.top, pin.left + width, pin.top + STUB_BODY)
    elif direction == "south":
        whole = db_box(pin.left, pin.bottom - length, pin.left + width, pin.bottom)
        body = db_box(pin.left, pin.bottom - STUB_BODY, pin.left + width, pin.bottom)
    elif direction == "east":
        whole = db_box(pin.right, pin.bottom, pin.right + length, pin.bottom + width)
        body = db_box(pin.right, pin.bottom, pin.right + STUB_BODY, pin.bottom + width)
    elif direction == "west":
        whole = db_box(pin.left - length, pin.bottom, pin.left, pin.bottom + width)
        body = db_box(pin.left - STUB_BODY, pin.bottom, pin.left, pin.bottom + width)
    else:
        whole = db_box(pin.right, pin.bottom + width, pin.right + length, pin.bottom + 2 * width)
        body = db_box(pin.right, pin.bottom + width, pin.right + STUB_BODY, pin.bottom + 2 * width)
    return whole, body, width


def db_box(*corners):
    import klayout.db as db

    return db.Box(*corners)


def write_gds(source, target, level, black_boxes, circuits):
    """A copy of the GDS for the deck: black boxes and device-less cells flattened.

    Each black box keeps only its own pin shapes and labels. The deck
    connects only drawn metal, so each pin shape is drawn on its layer's
    drawing datatype as well. Vias and fill cells, which hold no devices,
    are flattened into their parents. Returns the pins of each black box,
    the labels that name more than one pin shape and the count of flattened
    instances."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    pins, repeated, resistors = {}, set(), {}
    for name, reference_path in black_boxes.items():
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"lvs_device: no cell {name} in {source}")
        reference = db.Layout()
        reference.read(reference_path)
        model = reference.cell(name)
        if model is None:
            raise SystemExit(f"lvs_device: no cell {name} in {reference_path}")
        if reference.dbu != layout.dbu:
            raise SystemExit(f"lvs_device: {reference_path} has another database unit than {source}")

        # The placed cell must carry exactly the reference's pins.
        if shape_set(layout, cell) != shape_set(reference, model):
            raise SystemExit(f"lvs_device: the pins and labels of {name} in {source} differ from {reference_path}")

        cell.prune_subcells()
        cell.clear_insts()
        cell.clear_shapes()
        labels = collections.Counter()
        for index in reference.layer_indexes():
            info = reference.get_info(index)
            shapes = model.shapes(index)
            if shapes.is_empty():
                continue
            if info.datatype == PIN:
                for datatype in (PIN, DRAWING):
                    cell.shapes(layout.layer(info.layer, datatype)).insert(shapes)
            elif info.datatype == LABEL:
                cell.shapes(layout.layer(info.layer, LABEL)).insert(shapes)
                for shape in shapes.each():
                    labels[shape.text.string] += 1
        if not labels:
            raise SystemExit(f"lvs_device: {name} in {reference_path} has no pin labels")

        # KLayout purges a circuit without devices, and with it the pins of
        # an empty black box. A metal resistor on a stub from one shape of
        # each pin keeps every pin net alive, and the schematic's black box
        # holds the same resistors.
        outline = model.bbox()
        taken = collections.defaultdict(db.Region)
        for index in reference.layer_indexes():
            if reference.get_info(index).datatype == PIN:
                taken[reference.get_info(index).layer].insert(model.shapes(index))
        resistors[name] = []
        for index in reference.layer_indexes():
            info = reference.get_info(index)
            if info.datatype != LABEL:
                continue
            pin_layer = reference.find_layer(info.layer, PIN)
            if info.layer not in METAL_RESISTOR or pin_layer is None:
                raise SystemExit(f"lvs_device: {name}: labels on layer {info.layer} without metal resistor")
            pin_shapes = db.Region(model.shapes(pin_layer))
            done = set()
            for text in model.shapes(index).each():
                label = text.text.string
                if label in done:
                    continue
                touched = pin_shapes.interacting(db.Region(text.text.bbox().enlarged(1, 1)))
                if touched.is_empty():
                    raise SystemExit(f"lvs_device: {name}: label {label} on no pin shape")
                whole, body, width = stub(next(iter(touched.each())).bbox(), outline)
                if not (taken[info.layer] & db.Region(whole)).is_empty() or not outline.contains(whole.p2) \
                        or not outline.contains(whole.p1):
                    raise SystemExit(f"lvs_device: {name}: no room for the stub of {label}")
                taken[info.layer].insert(whole)
                cell.shapes(layout.layer(info.layer, DRAWING)).insert(whole)
                cell.shapes(layout.layer(info.layer, RESISTOR)).insert(body)
                resistors[name].append((label, METAL_RESISTOR[info.layer], STUB_BODY * layout.dbu,
                                        width * layout.dbu))
                done.add(label)
        pins[name] = set(labels)
        repeated |= {label for label, count in labels.items() if count > 1}

    # KLayout's netlist purge removes device-less circuits one reference at
    # a time, which took an hour on the partition's vias and fill cells.
    keep = {cell.cell_index() for cell in layout.each_cell()
            if cell.name in circuits and (circuits[cell.name]["devices"] or circuits[cell.name]["calls"])}
    keep |= {layout.cell(name).cell_index() for name in black_boxes}
    flattened = 0
    for index in list(keep):
        cell = layout.cell(index)
        if cell.name not in black_boxes and cell.child_cells():
            flattened += flatten_instances(layout, cell, keep)
    if layout.cell(level) is None or layout.cell(level).cell_index() not in keep:
        raise SystemExit(f"lvs_device: no cell {level} with a subcircuit in {source}")
    layout.write(target)
    return pins, repeated, resistors, flattened


def black_box_pairs(report, black_boxes):
    """Each black box's circuit pair in the deck's report: matched or not, and its paired pins.

    The deck's SPICE reader writes the schematic's names in capitals, so
    names are compared in capitals."""
    import klayout.db as db

    lvs = db.LayoutVsSchematic()
    lvs.read(report)
    wanted = {name.upper(): name for name in black_boxes}
    found = {}
    for pair in lvs.xref().each_circuit_pair():
        layout_circuit, schematic_circuit = pair.first(), pair.second()
        name = wanted.get((layout_circuit or schematic_circuit).name.upper())
        if name is None:
            continue
        paired = set()
        for pin_pair in lvs.xref().each_pin_pair(pair):
            layout_pin, schematic_pin = pin_pair.first(), pin_pair.second()
            if layout_pin is None or schematic_pin is None or pin_pair.status() != db.NetlistCrossReference.Match:
                continue
            if layout_circuit.net_for_pin(layout_pin) is not None:
                paired.add(schematic_pin.name().upper())
        schematic_pins = {pin.name().upper() for pin in schematic_circuit.each_pin()} if schematic_circuit else set()
        found[name] = (pair.status() == db.NetlistCrossReference.Match, paired, schematic_pins)
    return found


def resources(path):
    values = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                key, _, value = line.strip().rpartition(": ")
                values[key] = value
    try:
        memory = int(values["Maximum resident set size (kbytes)"]) / 1024 / 1024
    except (KeyError, ValueError):
        memory = None
    return memory


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="the GDS top cell and netlist subcircuit")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True, help="the level's LVS netlist in CDL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--black-box", action="append", default=[], metavar="CELL[=GDS]",
                        help=f"compare CELL at its pins only, with the pins of CELL in GDS "
                             f"(the kit's GDS for {SRAM})")
    parser.add_argument("--timeout", type=float, default=3 * 3600, help="seconds")
    parser.add_argument("--python", default=sys.executable)
    arguments = parser.parse_args()

    black_boxes = {}
    for item in arguments.black_box:
        name, _, reference = item.partition("=")
        black_boxes[name] = reference or (SRAM_GDS if name == SRAM else "")
        if not black_boxes[name]:
            raise SystemExit(f"lvs_device: no GDS for black box {name}")
    for path in [DECK, arguments.gds, arguments.netlist] + KIT_CDL + list(black_boxes.values()):
        if not os.path.isfile(path):
            raise SystemExit(f"lvs_device: missing {path}")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    for stale in ("lvs.log", "time.txt"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))

    # inputs
    start = time.time()
    circuits = subcircuits(KIT_CDL + [arguments.netlist])
    gds = os.path.join(out, f"{arguments.level}_lvs.gds")
    pins, implicit, resistors, flattened = write_gds(arguments.gds, gds, arguments.level, black_boxes, circuits)
    for name in black_boxes:
        expected = set(subcircuit_pins(KIT_CDL + [arguments.netlist], name))
        if pins[name] != expected:
            raise SystemExit(f"lvs_device: the labels of {name} differ from its subcircuit's pins: "
                             f"{sorted(pins[name] ^ expected)[:8]}")
    schematic = os.path.join(out, f"{arguments.level}_schematic.cdl")
    write_schematic(schematic, arguments.level, arguments.netlist, resistors)
    prepared = time.time() - start

    # The black boxes' supply labels repeat on many pin shapes, which are
    # joined inside the real macro. They are connected implicitly here,
    # and the deck still needs each part joined one level up.
    run_dir = os.path.join(out, "run")
    command = [arguments.python, DECK, f"--layout={gds}", f"--netlist={schematic}",
               f"--topcell={arguments.level}", "--run_mode=deep", f"--run_dir={run_dir}"]
    if implicit:
        command.append(f"--implicit_nets={','.join(sorted(implicit))}")
    log = os.path.join(out, "lvs.log")
    timing = os.path.join(out, "time.txt")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(["/usr/bin/time", "-v", "-o", timing] + command, stdout=handle,
                                   stderr=subprocess.STDOUT, cwd=out, start_new_session=True)
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            # the deck runs KLayout in a shell of its own, so the whole group goes
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    elapsed = time.time() - start - prepared
    memory = resources(timing)

    # The kit's script reports success even where KLayout stopped on an
    # error, so only the deck's own line of a match passes.
    with open(log, errors="replace") as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if re.search(r"\bERROR\b", line) and MISMATCH not in line]
    report = os.path.join(run_dir, f"{os.path.basename(gds).split('.')[0]}.lvsdb")
    notes = []
    if status is None:
        verdict, reason = "FAIL", f"no verdict within {arguments.timeout:.0f} s"
    elif MATCH in text and status == 0 and not errors:
        verdict, reason = "PASS", "netlists match"
    elif MISMATCH in text:
        verdict, reason = "FAIL", "netlists don't match"
    else:
        verdict, reason = "FAIL", f"no verdict (exit {status}): {errors[0][:160] if errors else 'see the log'}"

    # A black box passes only as a matched circuit whose every pin is paired.
    if black_boxes and status is not None:
        if not os.path.isfile(report):
            verdict, reason = "FAIL", f"no report {report}"
        else:
            pairs = black_box_pairs(report, black_boxes)
            for name in black_boxes:
                matched, paired, schematic_pins = pairs.get(name, (False, set(), set()))
                unused = {pin.upper() for pin in dangling_pins(arguments.netlist, name, subcircuit_pins(
                    KIT_CDL + [arguments.netlist], name))}
                expected = {pin.upper() for pin in pins[name]}
                notes.append(f"black box {name}: {'matched' if matched else 'not matched'}, "
                             f"{len(paired)} of {len(pins[name])} pins paired"
                             + (f", unconnected in every parent: {' '.join(sorted(unused))}" if unused else ""))
                if verdict == "PASS" and not (matched and expected == schematic_pins
                                              and paired <= expected and expected - paired <= unused):
                    verdict, reason = "FAIL", f"black box {name} not matched at every pin"
    if memory is None:
        verdict, reason = "FAIL", f"{reason}, and no resource figures in {timing}"
    notes.insert(0, f"{flattened} instances of device-less cells flattened in {os.path.basename(gds)}")
    for note in notes:
        print(f"lvs_device: {arguments.level}: {note}")
    print(f"lvs_device: {verdict} {arguments.level}: {reason}, {elapsed / 60:.1f} min, "
          f"{memory or 0:.1f} GB at most, log {log}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
