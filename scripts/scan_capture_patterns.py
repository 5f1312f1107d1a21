#!/usr/bin/env python3
"""Random scan capture patterns and the state access code of the capture testbenches."""

import argparse
import random
import re
import sys
from collections import defaultdict

import netlist

QUADS = ["u_quad_sw", "u_quad_se", "u_quad_nw", "u_quad_ne"]
INPUT_BITS = 128
MACRO_PORTS = ["dr_a_r", "dr_b_r"]
MACRO_MODEL = "u_macro.i_SRAM_2P_behavioral_bm_bist"


def read_map(path):
    chains = defaultdict(dict)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3:
                raise SystemExit(f"{path}:{number}: expected chain, position and flop")
            chain, position, flop = int(fields[0]), int(fields[1]), fields[2]
            if position in chains[chain]:
                raise SystemExit(f"{path}:{number}: chain {chain} position {position} listed twice")
            chains[chain][position] = flop
    ordered = []
    for chain in range(max(chains) + 1 if chains else 0):
        positions = chains.get(chain, {})
        if sorted(positions) != list(range(len(positions))) or not positions:
            raise SystemExit(f"{path}: chain {chain} has gaps in its positions")
        ordered.append([positions[position] for position in range(len(positions))])
    return ordered


# A flop of the layout keeps the name of its RTL register bit, with the
# brackets escaped and the cell type of synthesis behind "$_". A vector is
# named by its declared bit, a packed array by its flattened bit from 0, and
# unpacked arrays and generate blocks by their own index in front of it.
FLOP_NAME = re.compile(r"^(?P<register>.+?)(?:\[(?P<bit>\d+)\])?$")


def register_bit(flop):
    name = flop.replace("\\", "").split("$_")[0]
    found = FLOP_NAME.match(name)
    bit = found.group("bit")
    return found.group("register"), int(bit) if bit is not None else 0


def low(register):
    return f"($dimensions(dut.{register}) == 1 ? $low(dut.{register}) : 0)"


# Synthesis flattens every unpacked dimension but the first together with the
# element, so candidates[q][bit] of "candidate_t candidates [4][8]" counts
# over all eight entries. The testbench streams such an element to a vector.
NESTED = re.compile(r"^\s*[A-Za-z_][\w:]*(?:\s*\[[^]]*\])*\s+(\w+)\s*\[[^]]+\]\s*\[[^]]+\]\s*;", re.M)


def nested_arrays(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(NESTED.findall(source.read()))
    return names


def level_chains(args):
    quad = read_map(args.quad_map)
    if not args.top_map:
        return quad
    chains = read_map(args.top_map)
    for instance in QUADS:
        chains += [[f"{instance}.{flop}" for flop in chain] for chain in quad]
    return chains


def sv_name(path):
    # the layout netlist escapes every flattened name of a partition
    parts = path.split(".")
    if parts[0] in QUADS:
        return f"{parts[0]}.\\{'.'.join(parts[1:])} "
    return f"\\{path} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quad-map", required=True, help="scan map of the partition")
    parser.add_argument("--top-map", help="scan map of the top's own chains")
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL sources, for arrays of arrays")
    parser.add_argument("--patterns", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True, help="folder for the patterns and includes")
    args = parser.parse_args()

    chains = level_chains(args)
    nested = nested_arrays(args.rtl)
    lengths = [len(chain) for chain in chains]
    offsets = [sum(lengths[:chain]) for chain in range(len(chains))]
    flops = [flop for chain in chains for flop in chain]

    # registers in first-seen order, each with its (bit, flop index) pairs
    registers = defaultdict(list)
    for index, flop in enumerate(flops):
        register, bit = register_bit(flop)
        registers[register].append((bit, index, "~" if netlist.SET_REGISTER.search(flop) else ""))
    widest = max(bit for pairs in registers.values() for bit, _, _ in pairs) + 1
    inverted = sum(1 for pairs in registers.values() for _, _, sign in pairs if sign)

    # SRAM wrappers are known by their read capture registers
    macros = sorted({register.rsplit(".", 1)[0] for register in registers if register.endswith(".a_rdata")})
    if not macros:
        raise SystemExit("no SRAM read registers (a_rdata) in the scan map")

    generator = random.Random(args.seed)
    state_digits = (len(flops) + 3) // 4
    macro_digits = len(macros) * len(MACRO_PORTS) * 8
    with open(f"{args.output}/load.hex", "w") as load, \
         open(f"{args.output}/inputs.hex", "w") as inputs, \
         open(f"{args.output}/macros.hex", "w") as macro_out:
        for _ in range(args.patterns):
            load.write(f"{generator.getrandbits(len(flops)):0{state_digits}x}\n")
            inputs.write(f"{generator.getrandbits(INPUT_BITS):0{INPUT_BITS // 4}x}\n")
            macro_out.write(f"{generator.getrandbits(macro_digits * 4):0{macro_digits}x}\n")

    with open(f"{args.output}/capture_sizes.svh", "w") as out:
        out.write(f"// from {args.quad_map}" + (f" and {args.top_map}" if args.top_map else "") + "\n")
        out.write(f"localparam int MAP_CHAINS = {len(chains)};\n")
        out.write(f"localparam int FLOPS = {len(flops)};\n")
        out.write(f"localparam int PATTERNS = {args.patterns};\n")
        out.write(f"localparam int INPUT_BITS = {INPUT_BITS};\n")
        out.write(f"localparam int MACRO_BITS = {len(macros) * len(MACRO_PORTS) * 32};\n")
        out.write(f"localparam int MAP_LENGTHS [{len(chains)}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam int MAP_OFFSETS [{len(chains)}] = '{{{', '.join(map(str, offsets))}}};\n")
        out.write("localparam string FLOP_NAMES [FLOPS] = '{\n")
        out.write(",\n".join(f'  "{flop}"' for flop in flops).replace("\\", "\\\\") + "\n};\n")

    # RTL state by hierarchical deposit, one register at a time. Bits that
    # synthesis removed are set to 0, because a register left partly unknown
    # turns whole sums unknown in the RTL where the layout has a constant.
    with open(f"{args.output}/capture_rtl.svh", "w") as out:
        out.write(f"// from {args.quad_map}" + (f" and {args.top_map}" if args.top_map else "") + "\n")
        out.write("task automatic deposit_state(input logic [FLOPS-1:0] state);\n")
        out.write(f"  logic [{widest - 1}:0] value;\n")
        for register, pairs in registers.items():
            if is_nested(register, nested):
                out.write(f"  value[{width(pairs) - 1}:0] = {{>>{{dut.{register}}}}};\n")
                for bit, index, sign in pairs:
                    out.write(f"  value[{bit}] = {sign}state[{index}];\n")
                out.write(f"  {{>>{{dut.{register}}}}} = value[{width(pairs) - 1}:0];\n")
                continue
            out.write("  value = '0;\n")
            for bit, index, sign in pairs:
                out.write(f"  value[{bit} - {low(register)}] = {sign}state[{index}];\n")
            out.write(f"  $deposit(dut.{register}, value);\n")
        out.write("endtask\n\n")
        out.write("task automatic read_state(output logic [FLOPS-1:0] state);\n")
        out.write(f"  logic [{widest - 1}:0] value;\n")
        out.write("  state = 'x;\n")
        for register, pairs in registers.items():
            if is_nested(register, nested):
                out.write(f"  value[{width(pairs) - 1}:0] = {{>>{{dut.{register}}}}};\n")
                for bit, index, sign in pairs:
                    out.write(f"  state[{index}] = {sign}value[{bit}];\n")
                continue
            out.write(f"  value = dut.{register};\n")
            for bit, index, sign in pairs:
                out.write(f"  state[{index}] = {sign}value[{bit} - {low(register)}];\n")
        out.write("endtask\n\n")
        write_macro_task(out, macros, lambda macro: f"dut.{macro}.{MACRO_MODEL}")

    with open(f"{args.output}/capture_netlist.svh", "w") as out:
        out.write(f"// from {args.quad_map}" + (f" and {args.top_map}" if args.top_map else "") + "\n")
        write_macro_task(out, macros, lambda macro: f"dut.{sv_name(macro + '.u_macro')}.i_SRAM_2P_behavioral_bm_bist")

    print(f"{len(chains)} chains, {len(flops)} flops ({inverted} inverted) in {len(registers)} registers, "
          f"{len(macros)} SRAMs, {args.patterns} patterns, seed {args.seed}")
    return 0


def is_nested(register, nested):
    found = re.search(r"(\w+)\[\d+\]$", register)
    return bool(found) and found.group(1) in nested


def width(pairs):
    return max(bit for bit, _, _ in pairs) + 1


def write_macro_task(out, macros, path):
    out.write("task automatic deposit_macros(input logic [MACRO_BITS-1:0] outputs);\n")
    slot = 0
    for macro in macros:
        for port in MACRO_PORTS:
            out.write(f"  $deposit({path(macro)}.{port}, outputs[{slot * 32 + 31}:{slot * 32}]);\n")
            slot += 1
    out.write("endtask\n")


if __name__ == "__main__":
    sys.exit(main())
