#!/usr/bin/env python3
"""Range of clock transition, input transition and output load within which each port of the top's views meets its budget."""

import argparse
import json
import math
import os
import re
import sys

import views_readback as views

CORNERS = ("slow", "typ", "fast")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CLOCK_AXES = ("related_pin_transition", "input_net_transition")
DATA_AXES = ("constrained_pin_transition", "total_output_net_capacitance")


class Arc:
    """One edge's table with the clock transition as its first variable and the pin's transition or load as its second."""

    def __init__(self, table, where):
        names = [name for name, _ in table.axes]
        if len(names) != 2 or names[0] not in CLOCK_AXES + DATA_AXES or names[1] not in CLOCK_AXES + DATA_AXES:
            raise views.ReadError(f"{where}: table axes {names} not understood")
        self.table = table
        self.clock_name = next(name for name in names if name in CLOCK_AXES)
        self.data_name = next(name for name in names if name in DATA_AXES)
        self.clock_axis = dict(table.axes)[self.clock_name]
        self.data_axis = dict(table.axes)[self.data_name]

    def at(self, clock, data):
        return self.table.at(**{self.clock_name: clock, self.data_name: data})


def port_arcs(path, corner):
    """Per port, the tables of its check or clock-to-output arcs, by kind."""
    library = views.parse_liberty(path)
    templates = views.templates_of(library)
    cell = views.cell_of(library, "rrf_top", path)
    found = {}
    for name, pin in views.pins_of(cell).items():
        if name == "clk" or name in views.UNTIMED:
            continue
        record = {"direction": pin.attrs.get("direction"), "cap": float(pin.attrs.get("capacitance", "nan")),
                  "max_cap": float(pin.attrs["max_capacitance"]) if "max_capacitance" in pin.attrs else None,
                  "arcs": {}}
        for timing in pin.sub("timing"):
            kind = timing.attrs.get("timing_type")
            where = f"{path} pin {name}"
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                tables = [Arc(views.Table(group, templates, where), where)
                          for edge in ("rise", "fall") for group in timing.sub(f"{edge}_constraint")]
            elif kind == "rising_edge":
                check = "min" if "sdf_cond" in timing.attrs else "max"
                tables = [Arc(views.Table(group, templates, where), where)
                          for edge in ("rise", "fall") for group in timing.sub(f"cell_{edge}")]
            else:
                continue
            if not tables:
                raise views.ReadError(f"{where}: {kind} has no tables")
            record["arcs"][check] = tables
        if record["arcs"]:
            found[name] = record
    return found


def slack_terms(record, budgets, inside, clock):
    """(check, arcs, scale, offset, sign, load added): slack = offset + sign * scale * arc."""
    derate = budgets["derate"]
    hold_margin = budgets["hold_uncertainty"]
    arcs = record["arcs"]
    terms = []
    if record["direction"] == "input":
        if "setup" in arcs:
            terms.append(("setup", arcs["setup"], 1.0, inside - clock, -1.0, 0.0))
        if "hold" in arcs:
            terms.append(("hold", arcs["hold"], 1.0, clock - hold_margin, -1.0, 0.0))
    else:
        # as the readback reads them: the late arc with the pin's own capacitance added
        if "max" in arcs:
            terms.append(("setup", arcs["max"], derate["late"], inside + clock, -1.0, record["cap"]))
        if "min" in arcs:
            terms.append(("hold", arcs["min"], derate["early"], -clock - hold_margin, 1.0, 0.0))
    return terms


def worst(term, clock_slews, data_values):
    check, arcs, scale, offset, sign, added = term
    return min(offset + sign * scale * arc.at(clock, data + added)
               for arc in arcs for clock in clock_slews for data in data_values)


def clock_limit(term, data_values, top):
    """The largest clock transition up to top at which the check meets over every data value.

    The tables are bilinear, so the slack is linear in the clock transition between
    their clock indices for each data value, and the crossing is exact."""
    check, arcs, scale, offset, sign, added = term
    points = sorted({0.0, top, *[value for arc in arcs for value in arc.clock_axis if value < top]})
    if worst(term, [0.0], data_values) < 0:
        return 0.0
    for low, high in zip(points, points[1:]):
        end = high
        for arc in arcs:
            for data in data_values:
                at_low = offset + sign * scale * arc.at(low, data + added)
                at_high = offset + sign * scale * arc.at(high, data + added)
                if at_high < 0 <= at_low:
                    end = min(end, low + (high - low) * at_low / (at_low - at_high))
        if end < high:
            return end
    return top


def data_limit(term, clock, points, top):
    """The largest input transition or load up to top at which the check meets at the given clock transition."""
    check, arcs, scale, offset, sign, added = term
    grid = sorted({0.0, top, *[value for value in points if value < top]})
    if worst(term, [clock], [0.0]) < 0:
        return 0.0
    for low, high in zip(grid, grid[1:]):
        end = high
        for arc in arcs:
            at_low = offset + sign * scale * arc.at(clock, low + added)
            at_high = offset + sign * scale * arc.at(clock, high + added)
            if at_high < 0 <= at_low:
                end = min(end, low + (high - low) * at_low / (at_low - at_high))
        if end < high:
            return end
    return top


def mean_arrivals(report_path):
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    found = {}
    for corner, name in SIGNOFF_CORNERS.items():
        key = f"clock_arrival_clk_func_{name}_ns"
        if key not in figures:
            raise views.ReadError(f"{report_path}: no figure {key}")
        found[corner] = float(figures[key])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", nargs="?", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff/top_timing",
                        help="the top's sign-off timing folder, for the mean clock arrival at each corner")
    parser.add_argument("--kit-lib", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/ihp-sg13g2/lib"))
    parser.add_argument("--clk-transition", type=float, default=0.5,
                        help="the clk transition up to which every port must meet its budget (ns), as the "
                             "integration notes state it")
    parser.add_argument("--input-transition", type=float, default=0.9,
                        help="the input transition up to which every input must be judged (ns)")
    parser.add_argument("--load", type=float, default=0.2, help="the load up to which every output must be judged (pF)")
    parser.add_argument("-o", "--output", help="every port's limits as a table")
    args = parser.parse_args()

    problems = []
    try:
        names = sorted(name for name in os.listdir(args.handoff) if re.fullmatch(r"rrf_top_func(_\w+)?\.sdc", name))
        if not names:
            raise views.ReadError(f"no rrf_top_func*.sdc in {args.handoff}")
        budgets = views.read_budgets(os.path.join(args.handoff, names[0]))
        arrivals = mean_arrivals(os.path.join(args.signoff, "report.json"))
    except (views.ReadError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    rows = []
    summary = {}
    for corner in CORNERS:
        path = os.path.join(args.handoff, f"rrf_top_{corner}.lib")
        kit = os.path.join(args.kit_lib, views.KIT_LIBS[corner])
        try:
            ports = port_arcs(path, corner)
            slew, driver_delay = views.driver_model(kit, kit)
            view = views.read_view(path, corner, kit)
        except (views.ReadError, OSError) as error:
            problems.append(f"{corner}: {error}")
            continue
        # The mean arrival counts from the pin, without the constraints' clock driver.
        clock = arrivals[corner] - view["clock_driver"]
        clock_slew = view["clock_slew"]
        for name, record in sorted(ports.items()):
            group, outside = views.group_of(name)
            if group is None:
                problems.append(f"{corner}: port {name} belongs to no budget group")
                continue
            inside = budgets["period"] - outside - budgets["setup_uncertainty"]
            for term in slack_terms(record, budgets, inside, clock):
                check, arcs = term[0], term[1]
                clock_top = min(max(arc.clock_axis) for arc in arcs)
                data_points = sorted({value for arc in arcs for value in arc.data_axis})
                data_top = min(max(arc.data_axis) for arc in arcs)
                if record["direction"] == "output":
                    limit = record["max_cap"] if record["max_cap"] is not None else data_top
                    data_top = min(data_top - term[5], limit)
                values = [value for value in data_points if value <= data_top] + [data_top]
                limit_clock = clock_limit(term, values, clock_top)
                limit_data = data_limit(term, clock_slew, data_points, data_top)
                at_op = worst(term, [clock_slew], values)
                rows.append((corner, group, name, record["direction"], check, clock_slew, at_op,
                             limit_clock, clock_top, limit_data, data_top))
                key = (corner, record["direction"], check)
                if key not in summary or limit_clock < summary[key][0]:
                    summary[key] = (limit_clock, clock_top, name)
                stated = args.input_transition if record["direction"] == "input" else args.load
                if data_top < stated:
                    problems.append(f"{corner} {name} {check}: the view's table ends at {data_top:.3f}, "
                                    f"short of the stated {stated}")
                if limit_clock < args.clk_transition:
                    problems.append(f"{corner} {name} {check}: met only up to a clk transition of {limit_clock:.3f} ns, "
                                    f"below the stated {args.clk_transition} ns")
                if limit_data < data_top:
                    problems.append(f"{corner} {name} {check}: met only up to {limit_data:.3f} of {data_top:.3f} "
                                    f"at the constraints' clock transition")

    print(f"Mean clock arrival from the pin: " + ", ".join(
        f"{corner} {arrivals[corner]:.3f} ns less the clock driver" for corner in CORNERS))
    print("Largest clk transition (ns) at which every input transition up to the table's end (inputs) or every load "
          "up to the pin's limit (outputs) meets the budget")
    headers = ("corner", "direction", "check", "clk limit", "table end", "binding port")
    table_rows = [(corner, direction, check, f"{limit:.3f}", f"{top:.3f}", name if limit < top else "-")
                  for (corner, direction, check), (limit, top, name) in sorted(summary.items())]
    print(views.table(headers, table_rows))

    if args.output:
        with open(args.output, "w") as handle:
            handle.write("# corner group port direction check clk_op_ns slack_at_op_ns clk_limit_ns clk_table_end_ns "
                         "data_limit data_table_end (input transition in ns, output load in pF)\n")
            for row in rows:
                corner, group, name, direction, check, clock_slew, at_op, limit_clock, clock_top, limit_data, data_top = row
                handle.write(f"{corner} {group} {name} {direction} {check} {clock_slew:.4f} {at_op:+.4f} "
                             f"{limit_clock:.4f} {clock_top:.4f} {limit_data:.4f} {data_top:.4f}\n")
        print(f"{len(rows)} port checks in {args.output}")
    if not rows:
        problems.append("no port was read")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{'PASS' if not problems else 'FAIL'} port ranges: {len(rows)} port checks up to a clk transition of "
          f"{args.clk_transition} ns, an input transition of {args.input_transition} ns and a load of {args.load} pF, "
          f"{len(problems)} failures")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
