#!/usr/bin/env python3
"""Check the BIST map's table of macros and fail bits against the routed netlists."""

import argparse
import re
import sys

import netlist

PARTITIONS = ["u_quad_sw", "u_quad_se", "u_quad_nw", "u_quad_ne"]
MACROS_PER_PARTITION = 3
MACRO_CELL = "RM_IHPSG13_2P_512x32_c2_bm_bist"
ROW = re.compile(r"^(\d+)\s+``([^`/]+)/([^`]+)``")


def read_table(path):
    rows = []
    with open(path) as lines:
        for line in lines:
            found = ROW.match(line)
            if found:
                rows.append((int(found.group(1)), found.group(2), found.group(3)))
    return rows


def flop_named(module, prefix):
    found = [name for name in module.instances if name.startswith(prefix)]
    return found[0] if len(found) == 1 else None


def fed_macros(module, flop):
    """Macros whose outputs reach the flop's D through logic and capture flops."""
    macros = set()
    for source in netlist.cone(module, module.instances[flop][1]["D"]):
        pins = module.instances[source][1]
        if "D" not in pins:
            continue
        driver, _ = netlist.source(module, pins["D"])
        if driver and driver[0] and module.instances[driver[0]][0] == MACRO_CELL:
            macros.add(driver[0])
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", required=True, help="the BIST map document")
    parser.add_argument("--quad-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    args = parser.parse_args()

    try:
        rows = read_table(args.doc)
        quad = netlist.read(args.quad_netlist)["rrf_quad"]
        top = netlist.read(args.top_netlist, {"rrf_quad": quad})["rrf_top"]
    except (OSError, ValueError, KeyError) as error:
        print(f"bist_map: cannot read the inputs: {error}")
        return 2

    errors = []
    expected = len(PARTITIONS) * MACROS_PER_PARTITION
    bits = sorted(bit for bit, _, _ in rows)
    if bits != list(range(expected)):
        errors.append(f"the table has bits {bits}, not 0 to {expected - 1} once each")

    # engine fail bit m of the partition and the macro it tests
    engine = {}
    for index in range(MACROS_PER_PARTITION):
        driver, _ = netlist.source(quad, f"bist_fail[{index}]")
        if driver is None or driver[0] == "":
            errors.append(f"rrf_quad: bist_fail[{index}] has no flop behind it")
            continue
        fail_flop = flop_named(quad, f"u_bist.fail[{index}]$")
        if fail_flop is None or fail_flop not in netlist.cone(quad, quad.instances[driver[0]][1]["D"]):
            errors.append(f"rrf_quad: bist_fail[{index}] is not loaded from the engine's fail bit {index}")
            continue
        macros = fed_macros(quad, fail_flop)
        if len(macros) != 1:
            errors.append(f"rrf_quad: engine fail bit {index} compares the words of {sorted(macros) or 'no macro'}")
            continue
        engine[macros.pop()] = index

    for bit, partition, macro in rows:
        path = f"{partition}/{macro}"
        if partition not in PARTITIONS or top.instances.get(partition, ("",))[0] != "rrf_quad":
            errors.append(f"bit {bit}: {partition} is not a partition instance of rrf_top")
            continue
        if quad.instances.get(macro, ("",))[0] != MACRO_CELL:
            errors.append(f"bit {bit}: {path} is not a {MACRO_CELL} in the routed partition")
            continue
        if macro not in engine:
            errors.append(f"bit {bit}: {path} is checked by no engine fail bit")
            continue
        index = engine[macro]
        wanted = MACROS_PER_PARTITION * PARTITIONS.index(partition) + index
        if bit != wanted:
            errors.append(f"bit {bit}: {path} is engine bit {index} of partition {PARTITIONS.index(partition)}, so bit {wanted}")
            continue

        # the partition's fail output into the controller
        capture = flop_named(top, f"u_bist_ctrl.bist_fail_q[{bit}]$")
        if capture is None:
            errors.append(f"bit {bit}: rrf_top has no capture flop u_bist_ctrl.bist_fail_q[{bit}]")
            continue
        driver, _ = netlist.source(top, top.instances[capture][1]["D"])
        if driver != (partition, f"bist_fail[{index}]"):
            errors.append(f"bit {bit}: {capture} takes {driver}, not {partition}/bist_fail[{index}]")

    for error in errors:
        print(f"FAIL {error}")
    verdict = "FAIL" if errors else "PASS"
    print(f"{verdict} BIST map: {len(rows)} macros in the table, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
