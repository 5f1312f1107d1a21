#!/usr/bin/env python3
"""Scan chain maps of both levels, checked against the routed netlists."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import netlist

PARTITIONS = ["u_quad_sw", "u_quad_se", "u_quad_nw", "u_quad_ne"]
TOP_CHAINS = 10
QUAD_CHAINS = 11
CHAIN_LIMIT = 500

SCAN_PIN = re.compile(r"^scan_(in|out|en)\b")


def read_map(path):
    chains = defaultdict(list)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected chain, position and flop")
            chain, position, flop = int(fields[0]), int(fields[1]), netlist.plain(fields[2])
            if position != len(chains[chain]):
                raise ValueError(f"{path}:{number}: position {position} of chain {chain} out of order")
            chains[chain].append(flop)
    return dict(chains)


class Checker:
    def __init__(self):
        self.errors = []
        self.buffered = 0

    def fail(self, text):
        self.errors.append(text)

    # One chain inside one module: flops, SCE, SCD links and both ends.
    def chain(self, module, label, flops, scan_in, scan_out):
        if not flops:
            self.fail(f"{label}: no flops")
            return
        if len(flops) > CHAIN_LIMIT:
            self.fail(f"{label}: {len(flops)} flops, over the limit of {CHAIN_LIMIT}")

        previous = ("", scan_in)
        for flop in flops:
            if flop not in module.instances:
                self.fail(f"{label}: {flop} is not in the netlist")
                previous = None
                continue
            cell, pins = module.instances[flop]
            if not netlist.SCAN_FLOP.match(cell) or "SCD" not in pins or "SCE" not in pins:
                self.fail(f"{label}: {flop} is a {cell}, not a scan flop")
                previous = (flop, "Q")
                continue

            enable, _ = netlist.source(module, pins["SCE"])
            if enable != ("", "scan_en"):
                self.fail(f"{label}: SCE of {flop} comes from {describe(enable)}, not scan_en")

            data, buffers = netlist.source(module, pins["SCD"])
            self.buffered += bool(buffers)
            if previous is not None and data != previous:
                self.fail(f"{label}: SCD of {flop} comes from {describe(data)}, not {describe(previous)}")
            previous = (flop, "Q")

        end, _ = netlist.source(module, scan_out)
        if previous is not None and end != previous:
            self.fail(f"{label}: {scan_out} comes from {describe(end)}, not {describe(previous)}")

    # Every scan flop of the module in exactly one chain, the spares in none.
    def coverage(self, module, label, chains):
        seen = defaultdict(int)
        for flops in chains.values():
            for flop in flops:
                seen[flop] += 1
        for flop, count in seen.items():
            if count > 1:
                self.fail(f"{label}: {flop} is in {count} chain positions")
        for name, (cell, _) in module.instances.items():
            if netlist.SCAN_FLOP.match(cell) and name not in seen and not name.startswith("spare_"):
                self.fail(f"{label}: scan flop {name} is in no chain")

    # A partition's scan pins at the top: its bit of the top's scan ports.
    def partition_pins(self, top, partition, chain, bit):
        pins = top.instances[partition][1]
        label = f"rrf_top chain {bit}"
        driver, _ = netlist.source(top, pins[f"scan_in[{chain}]"])
        if driver != ("", f"scan_in[{bit}]"):
            self.fail(f"{label}: {partition}/scan_in[{chain}] comes from {describe(driver)}, not scan_in[{bit}]")
        driver, _ = netlist.source(top, f"scan_out[{bit}]")
        if driver != (partition, f"scan_out[{chain}]"):
            self.fail(f"{label}: scan_out[{bit}] comes from {describe(driver)}, not {partition}/scan_out[{chain}]")


# Pins that are the same in the RTL and the routed netlist: the ports and the
# pins of macros, partitions and instantiated clock gates. A clock gate that synthesis
# inferred is named clockgate$_N and its enable is built logic, so it is left
# out. Scan pins are left out too, because the chain carries a flop's own bit.
def kept(module, instance, pin):
    if SCAN_PIN.match(pin):
        return False
    if instance == "":
        return True
    cell = module.instances[instance][0]
    return cell.startswith("RM_") or cell == "rrf_quad" or (cell.startswith("sg13g2_slgcp") and "$" not in instance)


def readers(module, net, inverted=False):
    """Kept pins that net reaches through buffers and inverters alone, each
    with True where an odd number of inverters lies on the way."""
    found = []
    for instance, pin in module.loads.get(net, []):
        cell, pins = module.instances[instance] if instance else ("", {})
        if netlist.BUFFER_CELL.match(cell):
            found += readers(module, pins["X"], inverted)
        elif netlist.INVERTER_CELL.match(cell):
            found += readers(module, pins["Y"], not inverted)
        elif kept(module, instance, pin):
            found.append((describe((instance, pin)), inverted))
    return found


def writer(module, net):
    """Kept pin that drives net through buffers and inverters alone, or None."""
    inverted = False
    while net in module.drivers:
        instance, pin = module.drivers[net]
        cell, pins = module.instances[instance] if instance else ("", {})
        if netlist.BUFFER_CELL.match(cell):
            net = pins["A"]
        elif netlist.INVERTER_CELL.match(cell):
            inverted = not inverted
            net = pins["A"]
        elif kept(module, instance, pin):
            return describe((instance, pin)), inverted
        else:
            return None
    return None


def polarity(checker, module, label, flops):
    """Polarity of each flop from its synthesis name, and from the netlist
    where the flop's Q reaches a kept pin, or its D comes from one, through
    buffers and inverters alone. Both must agree."""
    found = {}
    for flop in flops:
        named = bool(netlist.SET_REGISTER.search(flop))
        pins = module.instances.get(flop, ("", {}))[1]
        if "Q" not in pins or "D" not in pins:
            found[flop] = ("inv" if named else "true", "name")
            continue
        paths = readers(module, pins["Q"])
        source = writer(module, pins["D"])
        if source:
            paths.append(source)
        traced = {inverted for _, inverted in paths}
        if len(traced) > 1:
            through = next(pin for pin, inverted in paths if inverted)
            direct = next(pin for pin, inverted in paths if not inverted)
            checker.fail(f"{label}: {flop} reaches {through} inverted and {direct} as it is")
        elif traced and traced != {named}:
            pin = paths[0][0]
            held = "its complement" if paths[0][1] else "its own bit"
            checker.fail(f"{label}: {flop} is {'' if named else 'not '}named as a set register, "
                         f"but the netlist shows {held} at {pin}")
        found[flop] = ("inv" if named else "true", "traced" if traced else "name")
    return found


def polarity_counts(label, polarities):
    inverted = [evidence for sign, evidence in polarities if sign == "inv"]
    true = [evidence for sign, evidence in polarities if sign == "true"]
    return (f"{label}: {len(inverted)} inverted ({inverted.count('traced')} traced, "
            f"{inverted.count('name')} by name alone), {len(true)} true ({true.count('traced')} traced)")


def describe(pin):
    if pin is None:
        return "no driver (or an inverted one)"
    instance, name = pin
    return name if instance == "" else f"{instance}/{name}"


def write_level(path, title, chains, polarities):
    with open(path, "w") as out:
        out.write(f"# {title}\n")
        out.write("# chain  position  flop  polarity  evidence (position 0 is next to scan_in)\n")
        out.write("# polarity inv: the flop holds the complement of its RTL register bit\n")
        out.write("# evidence traced: the routed netlist shows the polarity, name: the synthesis name alone\n")
        for number, (scan_in, scan_out, flops) in enumerate(chains):
            out.write(f"# chain {number}: {scan_in} to {scan_out}, {len(flops)} flops\n")
            for position, flop in enumerate(flops):
                out.write(f"{number} {position} {flop} {' '.join(polarities[flop])}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quad-netlist", required=True)
    parser.add_argument("--quad-map", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-map", required=True)
    parser.add_argument("-o", "--out", required=True, help="folder for the maps")
    args = parser.parse_args()

    checker = Checker()
    try:
        quad = netlist.read(args.quad_netlist)["rrf_quad"]
        top = netlist.read(args.top_netlist, {"rrf_quad": quad})["rrf_top"]
        quad_map = read_map(args.quad_map)
        top_map = read_map(args.top_map)
    except (OSError, ValueError, KeyError) as error:
        print(f"scan_maps: cannot read the inputs: {error}")
        return 2

    # chain counts against the ports
    if quad.ports["scan_in"][1] + 1 != QUAD_CHAINS or sorted(quad_map) != list(range(QUAD_CHAINS)):
        checker.fail(f"rrf_quad: {len(quad_map)} chains in the map, {QUAD_CHAINS} expected")
    top_bits = top.ports["scan_in"][1] + 1
    if top_bits != TOP_CHAINS + QUAD_CHAINS * len(PARTITIONS) or sorted(top_map) != list(range(TOP_CHAINS)):
        checker.fail(f"rrf_top: {top_bits} scan bits and {len(top_map)} own chains")
    for partition in PARTITIONS:
        if top.instances.get(partition, ("",))[0] != "rrf_quad":
            checker.fail(f"rrf_top: no rrf_quad instance {partition}")
    if checker.errors:
        print("\n".join(f"FAIL {error}" for error in checker.errors))
        return 1

    # partition level
    quad_chains = []
    for chain in range(QUAD_CHAINS):
        flops = quad_map[chain]
        checker.chain(quad, f"rrf_quad chain {chain}", flops, f"scan_in[{chain}]", f"scan_out[{chain}]")
        quad_chains.append((f"scan_in[{chain}]", f"scan_out[{chain}]", flops))
    checker.coverage(quad, "rrf_quad", quad_map)
    quad_polarity = polarity(checker, quad, "rrf_quad", [flop for flops in quad_map.values() for flop in flops])

    # top level: own chains, then eleven a partition in the order sw, se, nw, ne
    top_chains = []
    for chain in range(TOP_CHAINS):
        flops = top_map[chain]
        checker.chain(top, f"rrf_top chain {chain}", flops, f"scan_in[{chain}]", f"scan_out[{chain}]")
        top_chains.append((f"scan_in[{chain}]", f"scan_out[{chain}]", flops))
    checker.coverage(top, "rrf_top", top_map)
    top_polarity = polarity(checker, top, "rrf_top", [flop for flops in top_map.values() for flop in flops])
    for index, partition in enumerate(PARTITIONS):
        enable, _ = netlist.source(top, top.instances[partition][1]["scan_en"])
        if enable != ("", "scan_en"):
            checker.fail(f"rrf_top: {partition}/scan_en comes from {describe(enable)}, not scan_en")
        for chain in range(QUAD_CHAINS):
            bit = TOP_CHAINS + QUAD_CHAINS * index + chain
            checker.partition_pins(top, partition, chain, bit)
            flops = [f"{partition}/{flop}" for flop in quad_map[chain]]
            top_polarity.update({f"{partition}/{flop}": quad_polarity[flop] for flop in quad_map[chain]})
            top_chains.append((f"scan_in[{bit}]", f"scan_out[{bit}]", flops))

    # maps only from a netlist that matches them
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("rrf_quad_scan_chains.txt", "rrf_top_scan_chains.txt"):
        (out / name).unlink(missing_ok=True)
    if not checker.errors:
        write_level(out / "rrf_quad_scan_chains.txt", f"rrf_quad scan chains, {QUAD_CHAINS}, from {args.quad_netlist}", quad_chains, quad_polarity)
        write_level(out / "rrf_top_scan_chains.txt", f"rrf_top scan chains, {len(top_chains)}, from {args.top_netlist} and {args.quad_netlist}", top_chains, top_polarity)

    flops = sum(len(flops) for _, _, flops in top_chains)
    for error in checker.errors[:50]:
        print(f"FAIL {error}")
    if len(checker.errors) > 50:
        print(f"FAIL and {len(checker.errors) - 50} more")
    own = [top_polarity[flop] for flops in top_map.values() for flop in flops if flop in top_polarity]
    print(polarity_counts("rrf_quad polarity", quad_polarity.values()))
    print(polarity_counts("rrf_top polarity", top_polarity.values()))
    print(polarity_counts("rrf_top own chains", own))
    verdict = "FAIL" if checker.errors else "PASS"
    print(f"{verdict} scan maps: {len(quad_chains)} partition chains, {len(top_chains)} top chains, "
          f"{flops} flops at the top, {checker.buffered} scan inputs through buffers, {len(checker.errors)} errors")
    return 1 if checker.errors else 0


if __name__ == "__main__":
    sys.exit(main())
