#!/usr/bin/env python3
"""Tester pattern files from a scan capture run, and their check against the run."""

import argparse
import random
import re
import sys
from collections import deque
from pathlib import Path

import netlist

QUADS = ["u_quad_sw", "u_quad_se", "u_quad_nw", "u_quad_ne"]
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
READ_CAPTURE = re.compile(r"\.[ab]_rdata\[\d+\]")


class Failure(Exception):
    pass


# chain lists as the scan map check writes them
def read_chains(path):
    chains = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            found = re.match(r"# chain (\d+): (\S+) to (\S+), (\d+) flops", line)
            if found:
                if int(found.group(1)) != len(chains):
                    raise Failure(f"{path}:{number}: chain {found.group(1)} out of order")
                chains.append((found.group(2), found.group(3), int(found.group(4)), []))
                continue
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5 or fields[3] not in ("inv", "true"):
                raise Failure(f"{path}:{number}: expected chain, position, flop, polarity and evidence")
            chain, position = int(fields[0]), int(fields[1])
            if not chains or chain != len(chains) - 1 or position != len(chains[-1][3]):
                raise Failure(f"{path}:{number}: chain {chain} position {position} out of order")
            chains[-1][3].append((fields[2], fields[3] == "inv"))
    if not chains:
        raise Failure(f"{path}: no chains")
    for number, (_, _, length, flops) in enumerate(chains):
        if len(flops) != length:
            raise Failure(f"{path}: chain {number} lists {len(flops)} flops, its header {length}")
    return chains


# sizes and flop order of the capture run
def read_sizes(folder):
    text = Path(folder, "capture_sizes.svh").read_text()
    sizes = {}
    for name in ("MAP_CHAINS", "FLOPS", "PATTERNS", "INPUT_BITS", "MACRO_BITS"):
        found = re.search(rf"localparam int {name} = (\d+);", text)
        if not found:
            raise Failure(f"{folder}/capture_sizes.svh: no {name}")
        sizes[name] = int(found.group(1))
    for name in ("MAP_LENGTHS", "MAP_OFFSETS"):
        found = re.search(rf"localparam int {name} \[\d+\] = '\{{([\d, ]+)\}};", text)
        if not found:
            raise Failure(f"{folder}/capture_sizes.svh: no {name}")
        sizes[name] = [int(value) for value in found.group(1).split(",")]
    found = re.search(r"FLOP_NAMES \[FLOPS\] = '\{\n(.*?)\n\};", text, re.S)
    if not found:
        raise Failure(f"{folder}/capture_sizes.svh: no FLOP_NAMES")
    sizes["FLOP_NAMES"] = [line.strip().rstrip(",").strip('"').replace("\\\\", "\\")
                           for line in found.group(1).split("\n")]
    if len(sizes["FLOP_NAMES"]) != sizes["FLOPS"] or sum(sizes["MAP_LENGTHS"]) != sizes["FLOPS"]:
        raise Failure(f"{folder}/capture_sizes.svh: {len(sizes['FLOP_NAMES'])} names, "
                      f"{sum(sizes['MAP_LENGTHS'])} flops in the chains, FLOPS {sizes['FLOPS']}")
    return sizes


def map_name(name):
    """A flop name of the capture run as the chain lists give it."""
    parts = name.split(".", 1)
    if parts[0] in QUADS:
        name = f"{parts[0]}/{parts[1]}"
    return name.replace("\\[", "[").replace("\\]", "]").lstrip("\\")


def read_hex(path, bits, count):
    words = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("@") or not re.fullmatch(r"[0-9a-fA-F_]+", line):
                raise Failure(f"{path}:{number}: not a plain hex word (unknown bits or an address)")
            word = int(line.replace("_", ""), 16)
            if word >> bits:
                raise Failure(f"{path}:{number}: wider than {bits} bits")
            words.append(word)
    if len(words) != count:
        raise Failure(f"{path}: {len(words)} words, {count} expected")
    return words


def inverted_deposits(folder):
    """State bits that the RTL run deposits inverted."""
    text = Path(folder, "capture_rtl.svh").read_text()
    deposit = text.split("task automatic deposit_state", 1)[1].split("endtask", 1)[0]
    return {int(index) for index in re.findall(r"= ~state\[(\d+)\];", deposit)}


def bench_inputs(path):
    """Primary inputs of a capture bench as (port, lowest bit, width), from its apply_inputs."""
    text = Path(path).read_text()
    widths = {}
    for msb, lsb, names in re.findall(r"^\s*logic\s+(?:\[(\d+):(\d+)\]\s+)?([\w\s,]+);", text, re.M):
        for name in names.split(","):
            widths[name.strip()] = int(msb) - int(lsb) + 1 if msb else 1
    found = re.search(r"\{([\w\s,]+)\}\s*=\s*values\[(\d+):0\];", text)
    if not found:
        raise Failure(f"{path}: no input assignment in apply_inputs")
    ports = [name.strip() for name in found.group(1).split(",")]
    if sum(widths[port] for port in ports) != int(found.group(2)) + 1:
        raise Failure(f"{path}: the inputs do not fill values[{found.group(2)}:0]")
    placed = []
    low = 0
    for port in reversed(ports):
        placed.append((port, low, widths[port]))
        low += widths[port]
    return list(reversed(placed))


# One capture edge: the flops (and output ports) that a change on the start
# nets can reach through logic. A clock gate passes it on to its gated clock,
# a flop or macro stops it. A partition instance at the top is entered
# through its own reach table.
def reach(module, starts, partition=None):
    flops = set()
    outputs = set()
    seen = set()
    queue = deque(starts)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in module.loads.get(net, []):
            if instance == "":
                outputs.add(pin)
                continue
            cell, pins = module.instances[instance]
            if cell == "rrf_quad" and partition:
                inner_flops, inner_outputs = partition(pin)
                flops.update(f"{instance}/{flop}" for flop in inner_flops)
                queue.extend(pins[output] for output in inner_outputs)
            elif netlist.SCAN_FLOP.match(cell):
                if pin not in ("SCD", "SCE"):
                    flops.add(instance)
            elif cell.startswith("RM_") or (netlist.is_sequential(cell, pins) and not CLOCK_GATE.match(cell)):
                continue
            else:
                queue.extend(net for out, net in pins.items() if netlist.OUTPUT_PINS.match(out))
    return flops, outputs


def macro_outputs(module):
    return [net for name, (cell, pins) in module.instances.items() if cell.startswith("RM_")
            for pin, net in pins.items() if re.match(r"^[AB]_DOUT\[", pin)]


def sram_flops(quad_path, top_path=None):
    """Scan flops whose capture depends on SRAM read data, by chain list name."""
    quad = netlist.read(quad_path)["rrf_quad"]
    quad_flops, quad_outputs = reach(quad, macro_outputs(quad))
    if not top_path:
        return quad_flops
    top = netlist.read(top_path, {"rrf_quad": quad})["rrf_top"]
    tables = {}

    def partition(pin):
        if pin not in tables:
            tables[pin] = reach(quad, [pin])
        return tables[pin]

    starts = macro_outputs(top)
    found = set()
    for instance in QUADS:
        pins = top.instances[instance][1]
        starts += [pins[port] for port in quad_outputs]
        found.update(f"{instance}/{flop}" for flop in quad_flops)
    top_flops, _ = reach(top, starts, partition)
    return found | top_flops


def positions_text(positions):
    """Positions as ranges, 3-7 10 12-13."""
    ranges = []
    for position in sorted(positions):
        if ranges and position == ranges[-1][1] + 1:
            ranges[-1][1] = position
        else:
            ranges.append([position, position])
    return " ".join(f"{low}-{high}" if high > low else f"{low}" for low, high in ranges)


def header(args, sizes, inverted, masked, inputs):
    macros = sizes["MACRO_BITS"] // 64
    lines = f"""\
{args.level} random scan patterns, {sizes['PATTERNS']} patterns, seed {args.seed}
from the scan capture run in {args.capture}, chain order of {args.chains}

No ATPG was run, and the fault coverage of these patterns is not measured.
They are seeded random states with the next state of the RTL as the expected
response, checked on the routed netlist in simulation.

Format
  chains N shifts M      every pattern shifts all chains together, M cycles
  chain C IN OUT L       chain C runs from port IN to port OUT over L flops
  pattern P              starts pattern P
  load C BITS            bits driven on scan_in of chain C, one a shift
                         cycle, first bit first. A chain shorter than M begins
                         with M - L pad bits (0), which leave through scan_out
                         before the load completes.
  capture PORT=BITS ...  primary inputs in the capture cycle, most significant
                         bit first
  unload C BITS          bits expected on scan_out of chain C, one a shift
                         cycle, first bit at the first shift after the capture.
                         X is not compared: the last M - L bits of a shorter
                         chain and the flops that capture SRAM read data.
  mask C POSITIONS       chain positions that are X in every unload
                         (position 0 is next to scan_in)

Procedure
  test_mode 1 and rst_n 1 from the start, no reset.
  Shift: scan_en 1, the inputs of the capture lines 0, one clock pulse a
    cycle. scan_in is set and scan_out strobed with the clock low, ahead of
    the rising edge. The simulation used a 40 ns cycle with the rising edge
    at 20 ns.
  Capture: after the last shift cycle, with the clock low, scan_en goes to 0
    and the capture inputs are applied, half a cycle ahead of one rising
    edge. Then scan_en returns to 1 and the inputs to 0.
  Pattern P + 1 loads while pattern P unloads. After the last pattern, M
    more shift cycles with scan_in 0 unload it.
  Clock gates: while scan_en is 1, their test enable keeps every gated clock
    running. scan_en falls while the clock is low and their latches are open,
    so at the capture edge each gate follows its functional enable from the
    loaded state, and flops behind a closed gate keep their loaded bit. The
    expected responses include this.

Polarity
  Bits are the scan flops' own values as they shift. The {len(inverted)} flops below
  hold the complement of their RTL register bit (a register that resets to 1,
  built from a reset-to-0 flop), so their load and unload bits are the
  inverse of the RTL value. Nothing else in the chains inverts.
""".rstrip("\n").split("\n")
    for chain, position, flop in inverted:
        lines.append(f"    chain {chain} position {position} {flop}")
    lines += f"""
SRAMs
  The {macros} SRAMs' read data outputs reach {len(masked)} flops in the capture cycle,
  {"the read capture registers of both ports" if all(READ_CAPTURE.search(flop) for flop in masked) else "listed in the mask lines"}. The simulation deposited
  random words (macros.hex) on the SRAM models' outputs before the capture
  edge. A tester cannot set them: the macros are clocked during the shift
  with whatever enables and addresses the chains hold, so the read data at
  the capture edge is that of an unknown word. These flops are therefore X
  in every unload (the mask lines below). The other response bits depend on
  no SRAM output in the capture cycle. The shift also writes random data
  into the arrays, so their contents are lost after the scan test.

Primary inputs in the capture cycle, in the order of the capture lines
""".rstrip("\n").split("\n")
    for port, low, width in inputs:
        lines.append(f"  {port}[{width - 1}:0]" if width > 1 else f"  {port}")
    lines += ["", "Primary outputs are not compared.", ""]
    return ["#" + (" " + line if line else "") for line in lines]


def write(args):
    sizes = read_sizes(args.capture)
    chains = read_chains(args.chains)
    inputs = bench_inputs(args.bench)
    count = sizes["PATTERNS"]
    folder = Path(args.capture)
    load = read_hex(folder / "load.hex", sizes["FLOPS"], count)
    expected = read_hex(folder / "expected.hex", sizes["FLOPS"], count)
    applied = read_hex(folder / "inputs.hex", sizes["INPUT_BITS"], count)
    macros = read_hex(folder / "macros.hex", sizes["MACRO_BITS"], count)

    # the seed in the header must be the run's, drawn as the pattern generator draws
    generator = random.Random(int(args.seed))
    for pattern in range(count):
        drawn = [generator.getrandbits(sizes[name]) for name in ("FLOPS", "INPUT_BITS", "MACRO_BITS")]
        if drawn != [load[pattern], applied[pattern], macros[pattern]]:
            raise Failure(f"pattern {pattern} of {args.capture} was not drawn with seed {args.seed}")

    # the run's flop order and polarity must be those of the chain lists
    if [length for _, _, length, _ in chains] != sizes["MAP_LENGTHS"]:
        raise Failure("the chain lists and the capture run have different chain lengths")
    flops = [flop for _, _, _, listed in chains for flop, _ in listed]
    names = [map_name(name) for name in sizes["FLOP_NAMES"]]
    for index, (flop, name) in enumerate(zip(flops, names)):
        if flop != name:
            raise Failure(f"flop {index} is {flop} in the chain lists and {name} in the capture run")
    listed = {index for index, (_, sign) in enumerate(flop for _, _, _, c in chains for flop in c) if sign}
    deposited = inverted_deposits(args.capture)
    if listed != deposited:
        raise Failure(f"{len(listed)} flops inverted in the chain lists, {len(deposited)} in the capture run, "
                      f"{len(listed ^ deposited)} differ")

    sram = sram_flops(args.netlist, args.top_netlist)
    unknown = sram - set(flops)
    if unknown:
        raise Failure(f"{len(unknown)} flops that capture SRAM data are not in the chains, such as {min(unknown)}")

    shifts = max(sizes["MAP_LENGTHS"])
    offsets = sizes["MAP_OFFSETS"]
    inverted = [(c, p, flop) for c, (_, _, _, listed) in enumerate(chains)
                for p, (flop, sign) in enumerate(listed) if sign]
    masks = [{p for p, (flop, _) in enumerate(listed) if flop in sram} for _, _, _, listed in chains]
    lines = header(args, sizes, inverted, sram, inputs)
    lines.append(f"chains {len(chains)} shifts {shifts}")
    for number, (scan_in, scan_out, length, _) in enumerate(chains):
        lines.append(f"chain {number} {scan_in} {scan_out} {length}")
    for number, positions in enumerate(masks):
        if positions:
            lines.append(f"mask {number} {positions_text(positions)}")

    for pattern in range(count):
        lines.append(f"pattern {pattern}")
        for number, (_, _, length, _) in enumerate(chains):
            bits = ["0"] * (shifts - length)
            bits += [str(load[pattern] >> (offsets[number] + position) & 1) for position in range(length - 1, -1, -1)]
            lines.append(f"load {number} {''.join(bits)}")
        values = [f"{port}={applied[pattern] >> low & ((1 << width) - 1):0{width}b}" for port, low, width in inputs]
        lines.append("capture " + " ".join(values))
        for number, (_, _, length, _) in enumerate(chains):
            bits = ["X" if position in masks[number] else str(expected[pattern] >> (offsets[number] + position) & 1)
                    for position in range(length - 1, -1, -1)]
            bits += ["X"] * (shifts - length)
            lines.append(f"unload {number} {''.join(bits)}")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {len(chains)} chains, {shifts} shifts, {count} patterns, {len(inverted)} inverted flops, "
          f"{len(sram)} flops masked for SRAM data")
    return 0


# The check reads the pattern file back and compares it with the run's own
# files, through the run's chain offsets and the bench's shift order.
def check(args):
    sizes = read_sizes(args.capture)
    inputs = bench_inputs(args.bench)
    count = sizes["PATTERNS"]
    folder = Path(args.capture)
    load = read_hex(folder / "load.hex", sizes["FLOPS"], count)
    expected = read_hex(folder / "expected.hex", sizes["FLOPS"], count)
    applied = read_hex(folder / "inputs.hex", sizes["INPUT_BITS"], count)
    lengths = sizes["MAP_LENGTHS"]
    offsets = sizes["MAP_OFFSETS"]
    shifts = max(lengths)
    deposited = inverted_deposits(args.capture)

    errors = []
    patterns = []
    masks = {}
    listed_inverted = set()
    declared = None
    chain_lines = 0
    with open(args.patterns) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            found = re.match(r"#\s+chain (\d+) position (\d+) ", line)
            if found:
                listed_inverted.add(offsets[int(found.group(1))] + int(found.group(2)))
                continue
            if fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "chains":
                declared = (int(fields[1]), int(fields[3]))
            elif kind == "chain":
                chain_lines += 1
                if int(fields[4]) != lengths[int(fields[1])] or fields[2] != f"scan_in[{fields[1]}]" \
                        or fields[3] != f"scan_out[{fields[1]}]":
                    errors.append(f"line {number}: chain {fields[1]} is not {lengths[int(fields[1])]} flops "
                                  f"from its own scan_in to its scan_out")
            elif kind == "mask":
                positions = set()
                for part in fields[2:]:
                    low, _, high = part.partition("-")
                    positions.update(range(int(low), int(high or low) + 1))
                masks[int(fields[1])] = positions
            elif kind == "pattern":
                patterns.append({"load": {}, "unload": {}, "capture": None})
            elif kind in ("load", "unload"):
                patterns[-1][kind][int(fields[1])] = fields[2]
            elif kind == "capture":
                patterns[-1]["capture"] = dict(field.split("=") for field in fields[1:])
            else:
                raise Failure(f"{args.patterns}:{number}: cannot read '{line.strip()}'")

    if declared != (len(lengths), shifts) or chain_lines != len(lengths):
        errors.append(f"chains and shifts are {declared}, the run has {len(lengths)} chains of up to {shifts}")
    if len(patterns) != count:
        errors.append(f"{len(patterns)} patterns, the run has {count}")
    if listed_inverted != deposited:
        errors.append(f"{len(listed_inverted)} inverted flops listed, the run deposits {len(deposited)} inverted")
    masked = sum(len(positions) for positions in masks.values())

    # the mask must be the SRAMs' read capture flops, one a read data bit
    capture_flops = {index for index, name in enumerate(sizes["FLOP_NAMES"]) if READ_CAPTURE.search(map_name(name))}
    mask_flops = {offsets[chain] + position for chain, positions in masks.items() for position in positions}
    if mask_flops != capture_flops or len(capture_flops) != sizes["MACRO_BITS"]:
        errors.append(f"{len(mask_flops)} flops masked, {len(capture_flops)} read capture flops in the run, "
                      f"{sizes['MACRO_BITS']} read data bits")

    for pattern, vectors in enumerate(patterns[:count]):
        loaded = 0
        unloaded = 0
        known = 0
        for chain, length in enumerate(lengths):
            bits = vectors["load"].get(chain, "")
            if len(bits) != shifts or bits[:shifts - length].strip("0"):
                errors.append(f"pattern {pattern} chain {chain}: load is not {shifts} bits with 0 pads")
                continue
            # the first bit in ends next to scan_out, at the chain's last position
            for shift in range(shifts - length, shifts):
                loaded |= int(bits[shift]) << (offsets[chain] + shifts - 1 - shift)
            bits = vectors["unload"].get(chain, "")
            if len(bits) != shifts or bits[length:].strip("X"):
                errors.append(f"pattern {pattern} chain {chain}: unload is not {shifts} bits with X pads")
                continue
            for shift in range(length):
                position = length - 1 - shift
                index = offsets[chain] + position
                if bits[shift] == "X":
                    if position not in masks.get(chain, set()):
                        errors.append(f"pattern {pattern} chain {chain} position {position}: X outside the mask")
                elif position in masks.get(chain, set()):
                    errors.append(f"pattern {pattern} chain {chain} position {position}: masked but given")
                else:
                    unloaded |= int(bits[shift]) << index
                    known |= 1 << index
        if loaded != load[pattern]:
            errors.append(f"pattern {pattern}: load differs from load.hex in {bin(loaded ^ load[pattern]).count('1')} bits")
        if unloaded != expected[pattern] & known:
            wrong = (unloaded ^ expected[pattern]) & known
            first = (wrong & -wrong).bit_length() - 1
            chain = max(number for number, offset in enumerate(offsets) if offset <= first)
            errors.append(f"pattern {pattern}: unload differs from expected.hex in {bin(wrong).count('1')} bits, "
                          f"the first at chain {chain} position {first - offsets[chain]} {sizes['FLOP_NAMES'][first]}")
        if bin(known).count("1") != sizes["FLOPS"] - masked:
            errors.append(f"pattern {pattern}: {bin(known).count('1')} bits compared, {sizes['FLOPS'] - masked} expected")
        given = vectors["capture"] or {}
        for port, low, width in inputs:
            value = applied[pattern] >> low & ((1 << width) - 1)
            if given.get(port) != f"{value:0{width}b}":
                errors.append(f"pattern {pattern}: input {port} is {given.get(port)}, inputs.hex gives {value:0{width}b}")

    for error in errors[:20]:
        print(f"FAIL {error}")
    verdict = "FAIL" if errors else "PASS"
    print(f"{verdict} {args.patterns}: {len(patterns)} patterns of {len(lengths)} chains against {args.capture}, "
          f"{len(listed_inverted)} inverted flops, {masked} masked, {len(errors)} errors")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the pattern file of one level")
    writer.add_argument("--level", required=True, help="design name for the header")
    writer.add_argument("--chains", required=True, help="chain list of the level, with polarity")
    writer.add_argument("--netlist", required=True, help="routed partition netlist")
    writer.add_argument("--top-netlist", help="routed top netlist, for the top level")
    writer.add_argument("--seed", required=True)
    writer.add_argument("-o", "--output", required=True)
    checker = commands.add_parser("check", help="compare a pattern file with its capture run")
    checker.add_argument("--patterns", required=True, help="pattern file")
    for command in (writer, checker):
        command.add_argument("--capture", required=True, help="folder of the capture run")
        command.add_argument("--bench", required=True, help="capture bench of the level")
    args = parser.parse_args()
    try:
        return write(args) if args.command == "write" else check(args)
    except (OSError, ValueError, KeyError, IndexError, Failure) as error:
        print(f"FAIL scan_patterns_export: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
