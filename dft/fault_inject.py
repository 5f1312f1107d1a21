#!/usr/bin/env python3
"""Faulty copies of a routed netlist for the replay bench, and the check of their outcomes."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

QUADS = ["u_quad_sw", "u_quad_se", "u_quad_nw", "u_quad_ne"]
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class InjectError(Exception):
    pass


def plain(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def read_results(path):
    faults = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("#"):
                continue
            words = line.split()
            faults.append({"id": int(words[0]), "kind": words[1], "detail": words[2], "name": words[4],
                           "value": int(words[5][2])})
    return faults


def read_decisions(path):
    decided = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().split("\n"):
            words = line.split()
            if len(words) == 3 and words[1] != "tried":
                decided[int(words[0])] = (words[1], words[2])
    return decided


class Netlist:
    """Module text of one netlist file, with its instance statements by name."""

    def __init__(self, path, module):
        text = Path(path).read_text()
        start = re.search(rf"^module\s+{module}\b", text, re.M)
        if not start:
            raise InjectError(f"{path}: no module {module}")
        end = text.index("endmodule", start.start())
        self.text = text
        self.span = (start.start(), end + len("endmodule"))

    def module_text(self):
        return self.text[self.span[0]:self.span[1]]


def inject(module_text, instance, pin, value, number):
    """The module text with one pin of one instance stuck at value."""
    for found in STATEMENT.finditer(module_text):
        if plain(found.group(2)) != instance:
            continue
        end = module_text.index(");", found.end())
        statement = module_text[found.start():end]
        pin_at = re.search(rf"\.{re.escape(pin)}\s*\(", statement)
        if not pin_at:
            raise InjectError(f"{instance} has no connected pin {pin}")
        depth = 1
        cursor = pin_at.end()
        while depth:
            if statement[cursor] == "(":
                depth += 1
            elif statement[cursor] == ")":
                depth -= 1
            cursor += 1
        net = statement[pin_at.end():cursor - 1]
        if not net.strip():
            raise InjectError(f"{instance} pin {pin} is open")
        is_output = pin in ("Y", "X", "Q", "L_HI", "L_LO", "GCLK")
        if is_output:
            replaced = f".{pin}(dft_open_{number})"
            extra = f"  wire dft_open_{number};\n  assign {net.strip()} = 1'b{value};\n"
        else:
            replaced = f".{pin}(1'b{value})"
            extra = ""
        statement = statement[:pin_at.start()] + replaced + statement[cursor:]
        text = module_text[:found.start()] + statement + module_text[end:]
        closing = text.rindex("endmodule")
        return text[:closing] + extra + text[closing:]
    raise InjectError(f"no instance {instance}")


def pattern_blocks(path):
    header, patterns = [], []
    for line in Path(path).read_text().split("\n"):
        if not line:
            continue
        if line.startswith("pattern "):
            patterns.append([])
        if patterns:
            patterns[-1].append(line)
        elif not line.startswith("#"):
            header.append(line)
    return header, patterns


def prepare(args):
    faults = read_results(args.results)
    decided = read_decisions(args.decisions)
    generator = random.Random(args.seed)
    header, patterns = pattern_blocks(args.patterns)

    groups = defaultdict(list)
    for fault in faults:
        pin = fault["name"].rsplit("/", 1)[1]
        if fault["kind"] == "DT":
            groups["detected in the capture cycle"].append(fault)
        elif fault["kind"] == "PT":
            groups["possibly detected, first load"].append(fault)
        elif fault["kind"] == "DI":
            groups[f"detected by the shift, {fault['detail']}"].append(fault)
        elif fault["kind"] == "UT" and fault["detail"] not in ("blocked_open", "spare"):
            # an open output has nothing to drive, so it is left out
            groups[f"untestable, {fault['detail']}"].append(fault)
        elif fault["kind"] == "ND":
            state = decided.get(fault["id"], ("ND", "-"))
            groups["untestable, " + state[1] if state[0] == "UT" else "not detected"].append(fault)
    wanted_detected = {"detected in the capture cycle": args.detected - 2 * args.shift_sample,
                       "detected by the shift, clock": args.shift_sample,
                       "detected by the shift, shift": args.shift_sample,
                       "possibly detected, first load": args.possible_sample}
    sample = []
    for group, count in wanted_detected.items():
        members = groups.get(group, [])
        sample += [(group, "fail", fault) for fault in generator.sample(members, min(count, len(members)))]
    quiet = [group for group in sorted(groups) if group not in wanted_detected]
    share = max(1, args.undetected // max(1, len(quiet)))
    chosen = []
    for group in quiet:
        members = groups[group]
        chosen += [(group, "pass", fault) for fault in generator.sample(members, min(share, len(members)))]
    leftover = [fault for group in quiet for fault in groups[group] if all(fault is not c[2] for c in chosen)]
    while len(chosen) < args.undetected and leftover:
        fault = leftover.pop(generator.randrange(len(leftover)))
        chosen.append(("untestable or not detected", "pass", fault))
    sample += chosen

    quad = Netlist(args.netlist, "rrf_quad")
    top = Netlist(args.top_netlist, "rrf_top") if args.top_netlist else None
    folder = Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    cases = []
    quiet_cases = [entry for entry in sample if entry[1] == "pass"]
    loud_cases = [entry for entry in sample if entry[1] == "fail"]
    batches = [[entry] for entry in loud_cases]
    by_partition = defaultdict(list)
    for entry in quiet_cases:
        parts = entry[2]["name"].split("/")
        by_partition[parts[0] if top and parts[0] in QUADS and len(parts) > 2 else ""].append(entry)
    for partition in sorted(by_partition):
        entries = by_partition[partition]
        batches += [entries[at:at + args.group] for at in range(0, len(entries), args.group)]
    for number, batch in enumerate(batches):
        name = f"case{number:03d}"
        quad_text = quad.module_text()
        top_text = top.module_text() if top else None
        faulty_quads = set()
        for slot, (_, _, fault) in enumerate(batch):
            instance, pin = fault["name"].rsplit("/", 1)
            parts = instance.split("/", 1)
            if top and parts[0] in QUADS and len(parts) == 2:
                if faulty_quads and parts[0] not in faulty_quads:
                    raise InjectError("a group touches two partitions")
                faulty_quads.add(parts[0])
                quad_text = inject(quad_text, parts[1], pin, fault["value"], slot)
            elif top:
                top_text = inject(top_text, instance, pin, fault["value"], slot)
            else:
                quad_text = inject(quad_text, instance, pin, fault["value"], slot)
        files = []
        if top:
            quad_file = folder / f"{name}_quad.v"
            if faulty_quads:
                renamed = re.sub(r"^module\s+rrf_quad\b", "module rrf_quad_faulty", quad_text, count=1)
                quad_file.write_text(quad.text + "\n" + renamed + "\n")
                for instance in faulty_quads:
                    top_text, count = re.subn(rf"^(\s*)rrf_quad(\s+{instance}\s*\()", r"\1rrf_quad_faulty\2",
                                              top_text, count=1, flags=re.M)
                    if count != 1:
                        raise InjectError(f"no instance {instance} in the top")
            else:
                quad_file.write_text(quad.text)
            top_file = folder / f"{name}_top.v"
            top_file.write_text(top.text[:top.span[0]] + top_text + top.text[top.span[1]:])
            files = [quad_file, top_file]
        else:
            quad_file = folder / f"{name}_quad.v"
            quad_file.write_text(quad.text[:quad.span[0]] + quad_text + quad.text[quad.span[1]:])
            files = [quad_file]
        expect = batch[0][1]
        if expect == "fail":
            fault = batch[0][2]
            index = int(fault["detail"]) if fault["kind"] in ("DT", "PT") else 0
            pattern_file = folder / f"{name}_patterns.txt"
            block = [line if not line.startswith("pattern ") else "pattern 0" for line in patterns[index]]
            pattern_file.write_text("\n".join(header + block) + "\n")
        else:
            pattern_file = Path(args.patterns)
        labels = ";".join(f"{group}:{fault['name']} sa{fault['value']}" for group, _, fault in batch)
        cases.append(f"{name} {expect} {pattern_file} {' '.join(map(str, files))} # {labels}")
    # the first detected fault's pattern on the clean netlist must pass
    clean = folder / "clean_netlist.v"
    if top:
        quad_copy = folder / "clean_quad.v"
        quad_copy.write_text(quad.text)
        clean.write_text(top.text)
        clean_files = f"{quad_copy} {clean}"
    else:
        clean.write_text(quad.text)
        clean_files = str(clean)
    if loud_cases:
        cases.append(f"clean pass {folder / 'case000_patterns.txt'} {clean_files} # clean netlist:none")
    (folder / "cases.txt").write_text("\n".join(cases) + "\n")
    print(f"{folder}/cases.txt: {len(loud_cases)} faults that must fail the replay, one a run; "
          f"{len(quiet_cases)} that must leave it passing, {args.group} a run over the whole pattern file")
    return 0


def check(args):
    folder = Path(args.output)
    misses = 0
    counts = defaultdict(lambda: [0, 0])
    for line in (folder / "cases.txt").read_text().split("\n"):
        if not line:
            continue
        head, _, labels = line.partition(" # ")
        name, expect = head.split()[:2]
        log = folder / f"{name}.log"
        summary = None
        if log.exists():
            for text in log.read_text(errors="replace").split("\n"):
                found = re.match(r"^(\d+) passed, (\d+) failed$", text.strip())
                if found:
                    summary = (int(found.group(1)), int(found.group(2)))
        if summary is None:
            outcome = "no result"
        else:
            outcome = "fail" if summary[1] else "pass"
        for label in labels.split(";"):
            group = label.split(":", 1)[0]
            counts[group][0] += 1
            counts[group][1] += outcome == expect
        if outcome != expect:
            misses += 1
            print(f"MISS {name}: expected the replay to {expect}, got {outcome}: {labels}")
    for group, (total, agreed) in sorted(counts.items()):
        print(f"{group:50s} {total:4d} faults, {agreed:4d} as predicted")
    print(f"{sum(1 for line in (folder / 'cases.txt').read_text().split(chr(10)) if line) - misses} passed, "
          f"{misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    preparer = commands.add_parser("prepare")
    preparer.add_argument("--results", required=True, help="fault simulation results of the pattern file")
    preparer.add_argument("--decisions", help="ATPG decisions of the faults left")
    preparer.add_argument("--patterns", required=True)
    preparer.add_argument("--netlist", required=True)
    preparer.add_argument("--top-netlist")
    preparer.add_argument("--detected", type=int, default=60)
    preparer.add_argument("--shift-sample", type=int, default=5)
    preparer.add_argument("--possible-sample", type=int, default=5,
                          help="possibly detected faults, each with the pattern that shows it")
    preparer.add_argument("--undetected", type=int, default=50)
    preparer.add_argument("--group", type=int, default=1, help="undetected faults in one run")
    preparer.add_argument("--seed", type=int, default=1)
    preparer.add_argument("-o", "--output", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else check(args)
    except (OSError, ValueError, KeyError, IndexError, InjectError) as error:
        print(f"FAIL fault_inject: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
