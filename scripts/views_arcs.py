#!/usr/bin/env python3
"""The hand-off's Liberty views against a timing of the netlist with the delivered SPEF."""

import argparse
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
TOLERANCE = 0.02
FLOOR_NS = 0.005
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_arcs.tcl")
TIMER = os.environ.get("VIEWS_ARCS_TIMER", "sta")
# The top's views are written with the bound on rst_n in place, a maximum
# delay from the pin that no clocked arc of a timing model can stand for, and
# the readback does not judge that arc either.
NOT_COMPARED = {"rrf_top": {("setup", "rst_n")}}
KINDS = ("clock_to_output_max", "clock_to_output_min", "setup", "hold", "through_max", "through_min")


class CheckError(Exception):
    pass


def bar(reference):
    return max(TOLERANCE * abs(reference), FLOOR_NS)


# inputs

def module_ports(netlist, design):
    """Port declarations of the design's module, as (direction, range, name)."""
    ports = []
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if line.startswith(f"module {design} "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        raise CheckError(f"{netlist}: no ports of module {design}")
    return ports


def write_wrapper(ports, design, path):
    names = [name for _, _, name in ports]
    with open(path, "w") as wrapper:
        wrapper.write(f"module {design}_wrapper ({', '.join(names)});\n")
        for direction, width, name in ports:
            wrapper.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        wrapper.write(f"  {design} u_view ({connections});\n")
        wrapper.write("endmodule\n")


def sdc_setting(sdc, pattern, what):
    with open(sdc) as lines:
        for line in lines:
            match = re.match(pattern, line)
            if match:
                return match.group(1)
    raise CheckError(f"{sdc}: no {what}")


# timing sessions

def run_session(side, corner, log, environment):
    command = [TIMER, "-no_init", "-exit", SCRIPT]
    # HELD_SLEW comes only from --others-at-limit, never from the caller's shell
    inherited = {name: value for name, value in os.environ.items() if name != "HELD_SLEW"}
    with open(log, "w") as output:
        status = subprocess.run(command, env={**inherited, "SIDE": side, "CORNER": corner, **environment},
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"{side} {corner}: the timer exited with {status} (see {log})")
    arcs = {}
    done = False
    with open(log) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0] not in ("arc", "none", "slew", "period", "done"):
                continue
            if fields[0] == "done":
                done = True
            elif fields[0] == "arc" and len(fields) == 5:
                kind, port, direction = fields[1:4]
                if kind.startswith("through_"):
                    port = port.split(">")[0]
                try:
                    arcs[(kind, port, direction)] = float(fields[4])
                except ValueError:
                    raise CheckError(f"{log}:{number}: unreadable arc: {line.strip()}")
            elif fields[0] == "none" and len(fields) == 4:
                arcs[tuple(fields[1:4])] = None
            elif fields[0] == "period" and len(fields) == 2:
                arcs[("period", "", "")] = float(fields[1])
            elif fields[0] == "slew" and len(fields) == 4:
                arcs[("slew", fields[1], "")] = (float(fields[2]), float(fields[3]))
            else:
                raise CheckError(f"{log}:{number}: unreadable line: {line.strip()}")
    if side != "drive" and not done:
        raise CheckError(f"{side} {corner}: the session did not finish (see {log})")
    return arcs


def compare(netlist, view, design):
    rows = []
    failures = []
    for key in sorted(set(netlist) | set(view)):
        kind, port, direction = key
        if (kind, port) in NOT_COMPARED.get(design, ()):
            print(f"  note: {kind} {port} {direction} not compared (view {view.get(key)}, netlist {netlist.get(key)})")
            continue
        if kind == "clock_to_output":
            kinds = ("clock_to_output_max", "clock_to_output_min")
            if any((name, port, direction) in netlist or (name, port, direction) in view for name in kinds):
                continue
        reference = netlist.get(key, "missing")
        value = view.get(key, "missing")
        if reference is None and value in (None, "missing") or value is None and reference == "missing":
            continue
        if reference in (None, "missing") or value in (None, "missing"):
            side = "netlist" if reference in (None, "missing") else "view"
            failures.append(f"{kind} {port} {direction}: no arc in the {side}")
            continue
        difference = value - reference
        rows.append((kind, port, direction, reference, value, difference, bar(reference)))
        if abs(difference) > bar(reference):
            failures.append(f"{kind} {port} {direction}: view {value:.4f} ns, netlist {reference:.4f} ns, "
                            f"off by {difference * 1000:+.1f} ps (bar {bar(reference) * 1000:.1f} ps)")
    if not rows:
        failures.append("no arc to compare")
    return rows, failures


def check_corner(handoff, views, out, corner, design, ports, netlist=None, held=False):
    sdc = os.path.join(handoff, f"{design}_func_{corner}.sdc")
    spef = os.path.join(handoff, f"{design}_{corner}.spef")
    netlist = netlist or os.path.join(handoff, f"{design}.v")
    library = os.path.join(views, f"{design}_{corner}.lib")
    inputs = [sdc, spef, netlist, library]
    common = {"DESIGN": design}
    # The top's netlist holds the partition, which both sides read as its
    # hand-off view.
    if design == "rrf_top":
        common["MACRO_LIB"] = os.path.join(handoff, f"rrf_quad_{corner}.lib")
        inputs.append(common["MACRO_LIB"])
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    load = sdc_setting(sdc, r"set_load ([0-9.]+) \[all_outputs\]", "output load")
    wrapper = os.path.join(out, f"{design}_wrapper.v")
    write_wrapper(ports, design, wrapper)
    slews = os.path.join(out, f"drive_{corner}.log")
    common.update({"NETLIST": netlist, "SPEF": spef, "SDC": sdc, "SLEWS": slews})
    drive = run_session("drive", corner, slews, common)
    period = drive.pop(("period", "", ""), None)
    inputs = [name for direction, width, name in ports if direction == "input"]
    if period is None or len(drive) < len(inputs):
        raise CheckError(f"drive {corner}: no clock period, or {len(drive)} input slews for {len(inputs)} input ports")
    netlist_side = dict(common)
    if held:
        netlist_side["HELD_SLEW"] = sdc_setting(sdc, r"set_max_transition ([0-9.]+) \[current_design\]", "slew limit")
    reference = run_session("netlist", corner, os.path.join(out, f"netlist_{corner}.log"), netlist_side)
    view = run_session("view", corner, os.path.join(out, f"view_{corner}.log"),
                       {**common, "LIB": library, "WRAPPER": wrapper, "PERIOD": str(period), "LOAD": load})
    return compare(reference, view, design)


def report(corner, rows, failures, out):
    with open(os.path.join(out, f"arcs_{corner}.csv"), "w") as table:
        table.write("kind,port,direction,netlist_ns,view_ns,difference_ps,bar_ps\n")
        for kind, port, direction, reference, value, difference, limit in rows:
            table.write(f"{kind},{port},{direction},{reference:.5f},{value:.5f},{difference * 1000:.2f},{limit * 1000:.2f}\n")
    print(f"{corner}: {len(rows)} arcs")
    for kind in KINDS if rows else ():
        of_kind = [row for row in rows if row[0] == kind]
        if not of_kind:
            print(f"  {kind:20s}    0 arcs in the netlist and in the view")
            continue
        worst = max(of_kind, key=lambda row: abs(row[5]))
        kind_name, port, direction, reference, value, difference, limit = worst
        print(f"  {kind:20s} {len(of_kind):4d} arcs, worst {difference * 1000:+7.1f} ps "
              f"({difference / abs(reference) * 100 if reference else 0:+.2f}%, bar {limit * 1000:.1f} ps) "
              f"at {port} {direction}: view {value:.4f}, netlist {reference:.4f}")
    for failure in failures:
        print(f"  FAIL {corner} {failure}")


def check(handoff, views, out, corners, design, netlist=None, held=False):
    os.makedirs(out, exist_ok=True)
    ports = module_ports(netlist or os.path.join(handoff, f"{design}.v"), design)
    failed = 0
    for corner in corners:
        try:
            rows, failures = check_corner(handoff, views, out, corner, design, ports, netlist, held)
        except (CheckError, OSError) as error:
            rows, failures = [], [str(error)]
        report(corner, rows, failures, out)
        failed += len(failures)
    return failed


# faulty views

def scale_arc(source, target, pin, table, factor):
    """Copy a Liberty with the first TABLE group of PIN scaled by FACTOR."""
    with open(source) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise CheckError(f"{source}: no pin {pin}")
    group = text.find(f"{table}(", start)
    values = text.find("values(", group)
    end = text.find(");", values)
    if group < 0 or values < 0 or end < 0:
        raise CheckError(f"{source}: no {table} table at pin {pin}")
    scaled = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                    lambda number: f"{float(number.group(0)) * factor:.5f}", text[values + 7:end])
    with open(target, "w") as handle:
        handle.write(text[:values + 7] + scaled + text[end:])


FAULTS = (
    ("clock_to_output", "cand_valid", "cell_rise", 1.10, "clock_to_output_max cand_valid rise"),
    ("hold", "in_valid", "rise_constraint", 1.10, "hold in_valid rise"),
)


def faults(handoff, views, out, held=False):
    ports = module_ports(os.path.join(handoff, "rrf_quad.v"), "rrf_quad")
    missed = 0
    for name, pin, table, factor, expected in FAULTS:
        folder = os.path.join(out, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        scale_arc(os.path.join(views, "rrf_quad_slow.lib"), os.path.join(folder, "rrf_quad_slow.lib"),
                  pin, table, factor)
        try:
            rows, failures = check_corner(handoff, folder, folder, "slow", "rrf_quad", ports, held=held)
        except CheckError as error:
            rows, failures = [], [str(error)]
        caught = [failure for failure in failures if failure.startswith(expected)]
        others = [failure for failure in failures if not failure.startswith(expected)]
        if caught and not others:
            print(f"caught {name}: {pin} {table} x{factor}: FAIL slow {caught[0]}")
        else:
            missed += 1
            print(f"MISSED {name}: {pin} {table} x{factor}: " + ("; ".join(failures) or "the check passed"))
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="hand-off folder with the netlists, SPEF and stand-alone SDC")
    parser.add_argument("--design", default="rrf_quad", choices=("rrf_quad", "rrf_top"))
    parser.add_argument("--views", help="folder of the Liberty views (default: the hand-off folder)")
    parser.add_argument("--netlist", help="another netlist of the design than the hand-off's")
    parser.add_argument("--out", default="build/views_arcs")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--faults", action="store_true",
                        help="check faulty copies of the slow view, each of which must fail")
    parser.add_argument("--others-at-limit", action="store_true",
                        help="time the netlist for setup with every other data input at the SDC's slew limit, "
                             "as the view writer does, in place of the driver's slew")
    arguments = parser.parse_args()
    views = arguments.views or arguments.handoff
    held = arguments.others_at_limit
    reading = ", other inputs at the slew limit" if held else ""
    if arguments.faults:
        missed = faults(arguments.handoff, views, arguments.out, held)
        print(f"{'PASS' if not missed else 'FAIL'} views arcs faults rrf_quad{reading}: "
              f"{len(FAULTS) - missed} of {len(FAULTS)} caught")
        return 1 if missed else 0
    failed = check(arguments.handoff, views, arguments.out, arguments.corners, arguments.design, arguments.netlist, held)
    print(f"{'PASS' if not failed else 'FAIL'} views arcs {arguments.design}{reading}: {failed} failures "
          f"(bar {TOLERANCE * 100:.0f}% or {FLOOR_NS * 1000:.0f} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
