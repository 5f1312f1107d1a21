#!/usr/bin/env python3
"""Deterministic scan patterns for the faults that the random patterns leave, by SAT on each fault's cone."""

import argparse
import heapq
import random
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from pysat.solvers import Solver


class AtpgError(Exception):
    pass


# fault model as the simulator reads it

class Model:
    def __init__(self, path):
        self.flops = []
        self.inputs = []
        self.sources = {}
        self.gates = []
        self.faults = []
        self.driver = {}
        self.fanout = defaultdict(list)
        self.next_flop = {}
        with open(path) as lines:
            header = lines.readline().split()
            if header[:2] != ["rrf-fault-model", "1"]:
                raise AtpgError(f"{path}: not a fault model")
            self.level = header[2]
            for line in lines:
                words = line.split()
                kind = words[0]
                if kind == "nets":
                    self.nets = int(words[1])
                elif kind == "chains":
                    self.chain_length = [0] * int(words[1])
                elif kind == "chain":
                    self.chain_length[int(words[1])] = int(words[2])
                elif kind == "flop":
                    chain, position, q, next_net, observed = map(int, words[1:6])
                    self.next_flop[next_net] = len(self.flops)
                    self.flops.append((chain, position, q, next_net, bool(observed)))
                elif kind == "input":
                    self.inputs.append((words[1], [int(net) for net in words[3:3 + int(words[2])]]))
                elif kind == "source":
                    self.sources[int(words[1])] = words[2]
                elif kind == "gate":
                    count = int(words[2])
                    inputs = [int(net) for net in words[3:3 + count]]
                    program = words[4 + count:]
                    number = len(self.gates)
                    self.gates.append((int(words[1]), inputs, program))
                    self.driver[int(words[1])] = number
                    for position, net in enumerate(inputs):
                        self.fanout[net].append((number, position))
                elif kind == "fault":
                    self.faults.append(parse_fault(words))
                elif kind == "end":
                    break
        self.flop_of_q = {flop[2]: index for index, flop in enumerate(self.flops)}
        self.input_bit = {}
        for port, nets in self.inputs:
            for bit, net in enumerate(nets):
                self.input_bit[net] = (port, bit)


def parse_fault(words):
    fault = {"id": int(words[1]), "kind": words[2], "reason": words[3], "members": int(words[4])}
    at = 5
    if words[at] == "stem":
        fault["site"] = ("stem", int(words[at + 1]))
        at += 2
    elif words[at] == "pin":
        fault["site"] = ("pin", int(words[at + 1]), int(words[at + 2]))
        at += 3
    else:
        fault["site"] = None
        at += 1
    fault["value"] = int(words[at])
    at += 1
    fault["cut"] = None
    if words[at] == "cut":
        fault["cut"] = tuple(int(word) for word in words[at + 1:at + 4])
        at += 4
    fault["first"] = 0
    if words[at] == "first":
        fault["first"] = int(words[at + 1])
        at += 2 + 2 * fault["first"]
    fault["name"] = " ".join(words[at:at + 2])
    return fault


# CNF of one fault's cone, three-valued where an unknown can reach

class Cone:
    def __init__(self, model, fault, limit, free_unknown=False):
        self.model = model
        self.clauses = []
        self.count = 1
        self.true = 1
        self.clauses.append([self.true])
        self.good = {}
        self.free_unknown = free_unknown
        self.source_vars = {}
        self.truncated = False
        self.build(fault, limit)

    def var(self):
        self.count += 1
        return self.count

    def both(self, net):
        """(rail 1, rail 0) of a good net; one variable where no unknown reaches."""
        if net in self.good:
            return self.good[net]
        model = self.model
        source = model.sources.get(net)
        if net in model.driver:
            raise AtpgError("driven net asked before its gate")
        if source == "const0":
            value = (-self.true, self.true)
        elif source == "const1":
            value = (self.true, -self.true)
        elif source == "x" and not self.free_unknown:
            value = (-self.true, -self.true)
        else:
            variable = self.var()
            self.source_vars[net] = variable
            value = (variable, -variable)
        self.good[net] = value
        return value

    def gate_and(self, literals):
        if any(literal == -self.true for literal in literals):
            return -self.true
        literals = [literal for literal in literals if literal != self.true]
        if not literals:
            return self.true
        if len(literals) == 1:
            return literals[0]
        out = self.var()
        for literal in literals:
            self.clauses.append([-out, literal])
        self.clauses.append([out] + [-literal for literal in literals])
        return out

    def gate_or(self, literals):
        return -self.gate_and([-literal for literal in literals])

    def apply(self, program, values):
        stack = []
        for token in program:
            if token[0] == "i":
                stack.append(values[int(token[1:])])
            elif token == "c0":
                stack.append((-self.true, self.true))
            elif token == "c1":
                stack.append((self.true, -self.true))
            elif token == "!":
                one, zero = stack.pop()
                stack.append((zero, one))
            else:
                right, left = stack.pop(), stack.pop()
                binary = left[1] == -left[0] and right[1] == -right[0]
                if token == "&":
                    one = self.gate_and([left[0], right[0]])
                    zero = -one if binary else self.gate_or([left[1], right[1]])
                elif token == "|":
                    one = self.gate_or([left[0], right[0]])
                    zero = -one if binary else self.gate_and([left[1], right[1]])
                else:
                    one = self.gate_or([self.gate_and([left[0], right[1]]), self.gate_and([left[1], right[0]])])
                    zero = -one if binary else self.gate_or([self.gate_and([left[0], right[0]]),
                                                             self.gate_and([left[1], right[1]])])
                stack.append((one, zero))
        return stack[0]

    def build(self, fault, limit):
        model = self.model
        site = fault["site"]
        stuck = {0: (-self.true, self.true), 1: (self.true, -self.true), 2: (-self.true, -self.true)}[fault["value"]]

        # fanout cone in gate order, up to limit compared flops
        if site[0] == "stem":
            starts = [gate for gate, _ in model.fanout[site[1]]]
        else:
            starts = [site[1]]
        cone = set()
        frontier = sorted(set(starts))
        observed = []
        heap = list(frontier)
        heapq.heapify(heap)
        seen = set(heap)
        while heap:
            number = heapq.heappop(heap)
            cone.add(number)
            out = model.gates[number][0]
            flop = model.next_flop.get(out)
            if flop is not None:
                if model.flops[flop][4]:
                    observed.append(out)
                    if len(observed) >= limit:
                        self.truncated = bool(heap)
                        break
                continue
            for user, _ in model.fanout[out]:
                if user not in seen:
                    seen.add(user)
                    heapq.heappush(heap, user)
        self.observed = observed
        if not observed:
            return

        # fanin of the cone, good machine
        needed = set()
        stack = []
        for number in cone:
            stack.extend(model.gates[number][1])
        while stack:
            net = stack.pop()
            number = model.driver.get(net)
            if number is None or number in needed:
                continue
            needed.add(number)
            stack.extend(model.gates[number][1])
        for number in sorted(needed | cone):
            out, inputs, program = model.gates[number]
            self.good[out] = self.apply(program, [self.both(net) for net in inputs])

        # faulty machine over the fanout cone
        faulty = {}
        if site[0] == "stem":
            faulty[site[1]] = stuck
        for number in sorted(cone):
            out, inputs, program = model.gates[number]
            values = [faulty.get(net, self.good.get(net)) if net in faulty else self.good[net] for net in inputs]
            if site[0] == "pin" and number == site[1]:
                values[site[2]] = stuck
            if site[0] == "stem" and out == site[1]:
                continue
            faulty[out] = self.apply(program, values)

        differences = []
        for out in observed:
            good, bad = self.good[out], faulty.get(out, self.good[out])
            differences.append(self.gate_or([self.gate_and([good[0], bad[1]]), self.gate_and([good[1], bad[0]])]))
        self.differences = differences
        self.clauses.append(differences)


def solve(cone, assumptions, budget):
    with Solver(name="g4", bootstrap_with=cone.clauses) as solver:
        solver.conf_budget(budget)
        answer = solver.solve_limited(assumptions=assumptions)
        if not answer:
            return answer, None
        model = solver.get_model()
    # The sources that the solution needs: with every difference at the
    # observed flops forbidden, the solution's source values conflict, and the
    # conflict's core is a cube that detects the fault whatever the rest holds.
    chosen = [variable if model[variable - 1] > 0 else -variable for variable in cone.source_vars.values()
              if variable <= len(model)]
    with Solver(name="g4", bootstrap_with=cone.clauses[:-1] + [[-literal] for literal in cone.differences]) as solver:
        if solver.solve(assumptions=chosen):
            raise AtpgError("a solution that detects the fault does not hold on its own sources")
        core = set(solver.get_core() or [])
    values = {}
    for net, variable in cone.source_vars.items():
        if variable <= len(model) and (variable in core or -variable in core):
            values[net] = int(model[variable - 1] > 0)
    return True, values


class Generator:
    def __init__(self, args):
        self.args = args
        self.model = Model(args.model)
        self.random = random.Random(args.seed)
        self.decided = {}          # fault id -> (class, reason)
        self.cube_sources = set(self.model.flop_of_q) | set(self.model.input_bit)

    def save_decisions(self, path):
        lines = [f"{fault_id} {kind} {reason}" for fault_id, (kind, reason) in sorted(self.decided.items())]
        lines += [f"{fault_id} tried -" for fault_id in self.tried_ids]
        Path(path).write_text("\n".join(lines) + "\n")

    def load_decisions(self, path):
        self.tried_ids = []
        for line in Path(path).read_text().split("\n"):
            words = line.split()
            if not words:
                continue
            if words[1] == "tried":
                self.tried_ids.append(int(words[0]))
            else:
                self.decided[int(words[0])] = (words[1], words[2])

    def simulate(self, pattern_file, only, results, respond=None):
        command = [self.args.simulator, self.args.model, str(pattern_file), "--results", str(results)]
        if only is not None:
            only_file = Path(results).with_suffix(".only")
            only_file.write_text("\n".join(map(str, sorted(only))) + "\n")
            command += ["--only", str(only_file)]
        if respond:
            command += ["--respond", str(respond)]
        run = subprocess.run(command, capture_output=True, text=True)
        if run.returncode != 0:
            raise AtpgError(f"fault simulation failed ({run.returncode}): {run.stderr.strip() or run.stdout.strip()}")
        states = {}
        with open(results) as lines:
            for line in lines:
                if line.startswith("#"):
                    continue
                words = line.split()
                states[int(words[0])] = (words[1], words[2])
        return states, run.stdout.strip()

    def target(self, fault, assigned):
        """(state, values): state SAT, UNSAT, ABORT; UNSAT means proved on the whole cone."""
        args = self.args
        for limit in (args.observe, args.observe_full):
            cone = Cone(self.model, fault, limit)
            if not cone.observed:
                return "UNSAT", "blocked"
            assumptions = [cone.source_vars[net] if value else -cone.source_vars[net]
                           for net, value in assigned.items() if net in cone.source_vars]
            answer, values = solve(cone, assumptions, args.budget)
            if answer:
                return "SAT", values
            if answer is None:
                return "ABORT", None
            if assumptions:
                return "CONFLICT", None
            if not cone.truncated:
                # untestable: say whether the unknown SRAM data is the cause
                free = Cone(self.model, fault, limit, free_unknown=True)
                answer, _ = solve(free, [], args.budget)
                return "UNSAT", "sram" if answer else "redundant"
        return "ABORT", None

    def fill(self, assigned):
        model = self.model
        loads = []
        for chain, length in enumerate(model.chain_length):
            loads.append(["0"] * length)
        for index, (chain, position, q, _, _) in enumerate(model.flops):
            value = assigned.get(q)
            loads[chain][position] = str(value if value is not None else self.random.getrandbits(1))
        capture = []
        for port, nets in model.inputs:
            bits = "".join(str(assigned.get(net, self.random.getrandbits(1))) for net in nets)
            capture.append(f"{port}={bits}")
        return loads, capture

    def run(self):
        args = self.args
        model = self.model
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        start = time.time()
        states, summary = self.simulate(args.patterns, None, work / "random.results")
        print(f"random: {summary}")
        shifts = max(model.chain_length)
        remaining = [fault for fault in model.faults if states[fault["id"]][0] == "ND"]
        targets = [fault for fault in remaining if fault["site"] is not None and fault["cut"] is None]
        open_faults = {fault["id"] for fault in remaining}
        self.random.shuffle(targets)
        patterns = []
        tried = set()
        batch_number = 0
        while True:
            batch = []
            cursor = 0
            while len(batch) < 64:
                assigned = {}
                merged = 0
                failures = 0
                while cursor < len(targets) and failures < args.merge_failures and merged < args.merge:
                    fault = targets[cursor]
                    cursor += 1
                    if fault["id"] not in open_faults or fault["id"] in tried:
                        continue
                    state, result = self.target(fault, assigned)
                    if state == "CONFLICT":
                        failures += 1
                        cursor -= 1
                        targets.append(targets.pop(cursor))
                        continue
                    tried.add(fault["id"])
                    if state == "SAT":
                        assigned.update({net: value for net, value in result.items() if net in self.cube_sources})
                        merged += 1
                    elif state == "UNSAT":
                        self.decided[fault["id"]] = ("UT", result)
                        open_faults.discard(fault["id"])
                    else:
                        self.decided[fault["id"]] = ("AB", "undecided")
                        open_faults.discard(fault["id"])
                if not merged:
                    break
                batch.append(self.fill(assigned))
                if time.time() - start > args.time_limit:
                    break
            if not batch:
                break
            batch_number += 1
            text = [f"chains {len(model.chain_length)} shifts {shifts}"]
            for number, (loads, capture) in enumerate(batch):
                text.append(f"pattern {number}")
                for chain, bits in enumerate(loads):
                    pads = "0" * (shifts - len(bits))
                    text.append(f"load {chain} {pads}{''.join(reversed(bits))}")
                text.append("capture " + " ".join(capture))
            batch_file = work / f"batch{batch_number}.txt"
            batch_file.write_text("\n".join(text) + "\n")
            states, summary = self.simulate(batch_file, open_faults, work / f"batch{batch_number}.results",
                                            respond=work / f"batch{batch_number}.respond")
            dropped = {fault for fault in open_faults if states.get(fault, ("ND",))[0] == "DT"}
            useful = sorted({int(states[fault][1]) for fault in dropped})
            open_faults -= dropped
            patterns.extend(batch[slot] for slot in useful)
            print(f"batch {batch_number}: {len(batch)} patterns, {len(useful)} kept, {len(dropped)} faults dropped, "
                  f"{len(open_faults)} open, {len(tried)} targeted, {sum(1 for d in self.decided.values() if d[0] == 'UT')} "
                  f"untestable, {time.time() - start:.0f} s", flush=True)
            if time.time() - start > args.time_limit:
                print(f"time limit of {args.time_limit} s reached")
                break
        self.tried_ids = sorted(tried)
        return patterns


def batch_text(model, patterns, first=0):
    shifts = max(model.chain_length)
    text = [f"chains {len(model.chain_length)} shifts {shifts}"]
    for number, (loads, capture) in enumerate(patterns):
        text.append(f"pattern {first + number}")
        for chain, bits in enumerate(loads):
            text.append(f"load {chain} {'0' * (shifts - len(bits))}{''.join(reversed(bits))}")
        text.append("capture " + " ".join(capture))
    return text


def read_generated(path, model, first):
    """Deterministic patterns of a pattern file, from pattern number first on."""
    patterns = []
    current = None
    for line in Path(path).read_text().split("\n"):
        words = line.split()
        if words[:1] == ["pattern"]:
            current = None
            if int(words[1]) >= first:
                current = ([None] * len(model.chain_length), [])
                patterns.append(current)
        elif current is not None and words[:1] == ["load"]:
            chain = int(words[1])
            bits = words[2][max(model.chain_length) - model.chain_length[chain]:]
            current[0][chain] = list(reversed(bits))
        elif current is not None and words[:1] == ["capture"]:
            current[1].extend(words[1:])
    if any(None in loads or not capture for loads, capture in patterns):
        raise AtpgError(f"{path}: an incomplete pattern")
    return patterns


def compact(generator, random_file, patterns, work):
    """Reverse-order fault simulation: keep a deterministic pattern only where it
    is the first to detect a fault, with the random patterns ahead of them all."""
    model = generator.model
    random_text = [line for line in Path(random_file).read_text().split("\n") if line and not line.startswith("#")]
    random_count = sum(1 for line in random_text if line.startswith("pattern "))
    for turn in range(2):
        order = list(reversed(patterns))
        trial = Path(work) / f"compact{turn}.txt"
        trial.write_text("\n".join(random_text + batch_text(model, order, random_count)[1:]) + "\n")
        states, _ = generator.simulate(trial, None, Path(work) / f"compact{turn}.results",
                                       respond=Path(work) / f"compact{turn}.respond")
        first = {int(state[1]) for state in states.values() if state[0] == "DT"}
        kept = [pattern for index, pattern in enumerate(order) if random_count + index in first]
        print(f"compaction {turn + 1}: {len(patterns)} deterministic patterns, {len(kept)} kept", flush=True)
        patterns = kept
    return patterns


CLASS_ORDER = [("DT", "capture"), ("DI", "clock"), ("DI", "shift"), ("PT", "first"), ("UT", "tied"),
               ("UT", "blocked"), ("UT", "blocked_clock"), ("UT", "blocked_sram"), ("UT", "blocked_masked"),
               ("UT", "blocked_output"), ("UT", "blocked_open"), ("UT", "sram"), ("UT", "redundant"), ("UT", "spare"),
               ("AB", "undecided"), ("ND", "-")]
CLASS_TEXT = {
    ("DT", "capture"): "detected in the capture cycle",
    ("DI", "clock"): "detected by the shift, clock network",
    ("DI", "shift"): "detected by the shift, scan enable",
    ("PT", "first"): "possibly detected, first load",
    ("UT", "tied"): "untestable, tied",
    ("UT", "blocked"): "untestable, blocked by constants",
    ("UT", "blocked_clock"): "untestable, blocked, clock of SRAMs",
    ("UT", "blocked_sram"): "untestable, blocked, SRAM inputs",
    ("UT", "blocked_masked"): "untestable, blocked, masked flops",
    ("UT", "blocked_output"): "untestable, blocked, output only",
    ("UT", "blocked_open"): "untestable, blocked, open output",
    ("UT", "sram"): "untestable, SRAM read data unknown",
    ("UT", "redundant"): "untestable, redundant",
    ("UT", "spare"): "untestable, spare cell",
    ("AB", "undecided"): "undecided",
    ("ND", "-"): "not detected",
}

# The test team's classes. Faults that a memory, a masked flop, an unstrobed
# output or the test-mode constants block are ATPG-untestable and stay in the
# denominator of the test coverage.
TEAM_CLASSES = [
    ("DT", "detected, by a pattern", [("DT", "capture")]),
    ("DT", "detected by implication, shift", [("DI", "clock"), ("DI", "shift")]),
    ("PT", "possibly detected", [("PT", "first")]),
    ("AU", "ATPG-untestable, SRAM inputs", [("UT", "blocked_sram")]),
    ("AU", "ATPG-untestable, SRAM clocks", [("UT", "blocked_clock")]),
    ("AU", "ATPG-untestable, masked read capture flops", [("UT", "blocked_masked")]),
    ("AU", "ATPG-untestable, SRAM read data unknown", [("UT", "sram")]),
    ("AU", "ATPG-untestable, primary outputs not strobed", [("UT", "blocked_output")]),
    ("AU", "ATPG-untestable, reset synchronizers, test mode", [("UT", "blocked")]),
    ("UT", "tied", [("UT", "tied")]),
    ("UR", "redundant", [("UT", "redundant")]),
    ("UU", "unused, spare cells", [("UT", "spare")]),
    ("UU", "unused, open outputs", [("UT", "blocked_open")]),
    ("ND", "not detected, aborted", [("AB", "undecided")]),
    ("ND", "not detected", [("ND", "-")]),
]
POSSIBLE_CREDIT = 0.5


def team_table(counts):
    """Lines of the test team's class table, and its two coverages."""
    known = {key for _, _, keys in TEAM_CLASSES for key in keys}
    missing = set(counts) - known
    if missing:
        raise AtpgError(f"classes without a test team's class: {sorted(missing)}")
    total = sum(value[0] for value in counts.values())
    sums = defaultdict(int)
    lines = [f"{'class':52s} {'code':>4s} {'faults':>10s} {'uncollapsed':>12s}"]
    for code, text, keys in TEAM_CLASSES:
        collapsed = sum(counts[key][0] for key in keys if key in counts)
        uncollapsed = sum(counts[key][1] for key in keys if key in counts)
        sums[code] += collapsed
        lines.append(f"{text:52s} {code:>4s} {collapsed:10d} {uncollapsed:12d}")
    lines.append(f"{'total':52s} {'':>4s} {total:10d} {sum(v[1] for v in counts.values()):12d}")
    credited = sums["DT"] + POSSIBLE_CREDIT * sums["PT"]
    testable = total - sums["UT"] - sums["UR"] - sums["UU"]
    return lines, 100.0 * credited / testable, 100.0 * credited / total


def header(random_file, level, random_count, deterministic_count):
    lines = []
    skipping = False
    for line in Path(random_file).read_text().split("\n"):
        if not line.startswith("#"):
            break
        if line.startswith(f"# {level} random scan patterns"):
            seed = line.rsplit("seed", 1)[-1].strip()
            line = (f"# {level} scan patterns, {random_count} random (seed {seed}) and {deterministic_count} "
                    f"deterministic")
        if line.startswith("# No ATPG was run"):
            skipping = True
            lines += ["# The first patterns are seeded random states with the next state of the RTL",
                      "# as the expected response, checked on the routed netlist in simulation. The",
                      "# deterministic patterns that follow were generated for the stuck-at faults",
                      "# that the random ones leave, and their expected responses come from the",
                      "# fault simulator's good machine, which reproduces every compared bit of the",
                      "# random patterns."]
            continue
        if skipping:
            if line.strip() == "#":
                skipping = False
            else:
                continue
        lines.append(line)
    return lines


def table(states, decided, faults, last_pattern):
    """Collapsed and uncollapsed counts by class, with patterns up to last_pattern."""
    counts = defaultdict(lambda: [0, 0])
    for fault in faults:
        kind, reason = states[fault["id"]]
        if kind == "DT" and int(reason) <= last_pattern:
            key = ("DT", "capture")
        elif kind == "PT" and int(reason) <= last_pattern:
            key = ("PT", "first")
        elif kind == "PT" and fault["kind"] == "UT":
            key = ("UT", fault["reason"])
        elif kind in ("DT", "ND", "PT"):
            key = decided.get(fault["id"], ("ND", "-"))
        else:
            key = (kind, reason)
        counts[key][0] += 1
        counts[key][1] += fault["members"]
    return counts


def coverage(counts):
    total = sum(value[0] for value in counts.values())
    detected = sum(value[0] for key, value in counts.items() if key[0] in ("DT", "DI"))
    untestable = sum(value[0] for key, value in counts.items() if key[0] == "UT")
    return 100.0 * detected / (total - untestable), 100.0 * detected / total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--patterns", required=True, help="random pattern file")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True, help="folder for the batches")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--observe", type=int, default=16, help="compared flops in a first cone")
    parser.add_argument("--observe-full", type=int, default=100000)
    parser.add_argument("--budget", type=int, default=20000, help="conflicts a SAT call")
    parser.add_argument("--merge", type=int, default=400, help="faults merged into a pattern")
    parser.add_argument("--merge-failures", type=int, default=40)
    parser.add_argument("--time-limit", type=float, default=7200, help="seconds of generation, after which the faults left stay not detected")
    parser.add_argument("-o", "--output", required=True, help="pattern file with both sets")
    parser.add_argument("--report", required=True)
    parser.add_argument("--resume", help="take the deterministic patterns of this file instead of generating")
    args = parser.parse_args()
    start = time.time()
    try:
        generator = Generator(args)
        model = generator.model
        level = model.level
        random_text = Path(args.patterns).read_text().split("\n")
        random_count = sum(1 for line in random_text if line.startswith("pattern "))
        work = Path(args.work)
        if args.resume:
            patterns = read_generated(args.resume, model, random_count)
            generator.load_decisions(work / "decisions.txt")
        else:
            patterns = generator.run()
            generator.save_decisions(work / "decisions.txt")
            Path(work / "generated.txt").write_text("\n".join(batch_text(model, patterns, random_count)) + "\n")
        generated = len(patterns)
        patterns = compact(generator, args.patterns, patterns, work)
        body = [line for line in random_text if line and not line.startswith("#")]
        body += batch_text(model, patterns, random_count)[1:]
        draft = work / "draft.txt"
        draft.write_text("\n".join(header(args.patterns, level, random_count, len(patterns)) + body) + "\n")
        generator.simulate(draft, None, work / "draft.results", respond=Path(args.output))
        states, summary = generator.simulate(args.output, None, work / "final.results")
    except (OSError, ValueError, KeyError, IndexError, AtpgError) as error:
        print(f"FAIL atpg: {error}")
        return 2
    print(f"final: {summary}")
    decided = generator.decided
    unconfirmed = [fault_id for fault_id in generator.tried_ids if states[fault_id][0] == "ND"
                   and fault_id not in decided]
    before = table(states, decided, model.faults, random_count - 1)
    after = table(states, decided, model.faults, 1 << 30)
    seconds = time.time() - start
    lines = [f"{level} stuck-at faults of {args.model} under {args.output}",
             f"patterns: {random_count} random, {len(patterns)} deterministic "
             f"({generated} generated before compaction), {random_count + len(patterns)} in all",
             f"run time {seconds:.0f} s " + (f"(compaction and fault simulation of the patterns in {args.resume})"
                                            if args.resume else "(ATPG, compaction and fault simulation)"),
             f"targeted faults that the fault simulation did not confirm: {len(unconfirmed)}",
             "",
             f"{'class':40s} {'random':>10s} {'all':>10s} {'uncollapsed':>12s}"]
    for key in CLASS_ORDER + sorted((set(after) | set(before)) - set(CLASS_ORDER)):
        if key in after or key in before:
            lines.append(f"{CLASS_TEXT.get(key, ' '.join(key)):40s} {before[key][0]:10d} {after[key][0]:10d} "
                         f"{after[key][1]:12d}")
    lines.append(f"{'total':40s} {sum(v[0] for v in before.values()):10d} {sum(v[0] for v in after.values()):10d} "
                 f"{sum(v[1] for v in after.values()):12d}")
    test_before, fault_before = coverage(before)
    test_after, fault_after = coverage(after)
    team_lines, team_test, team_fault = team_table(after)
    lines += [f"{'test coverage, %':40s} {test_before:10.2f} {test_after:10.2f}",
              f"{'fault coverage, %':40s} {fault_before:10.2f} {fault_after:10.2f}",
              "",
              "The test coverage above takes every untestable fault out of the denominator.",
              "",
              "as a test team's ATPG counts it, all patterns (codes: DT detected, PT possibly detected,",
              "AU ATPG-untestable, UT tied, UR redundant, UU unused, ND not detected)",
              ""] + team_lines + [
              "",
              f"{'test coverage, %':52s} {'':>4s} {team_test:10.2f}   (DT + PT/2) / (total - UT - UR - UU)",
              f"{'fault coverage, %':52s} {'':>4s} {team_fault:10.2f}   (DT + PT/2) / total",
              f"{'test coverage as above, %':52s} {'':>4s} {test_after:10.2f}   DT / (total - AU - UT - UR - UU)",
              "",
              "faults left (not detected, undecided) and untestable through the SRAM data:"]
    for fault in model.faults:
        if states[fault["id"]][0] != "ND":
            continue
        key = decided.get(fault["id"], ("ND", "-"))
        if key[0] != "UT" or key[1] == "sram":
            lines.append(f"  {key[0]} {key[1]} {fault['name']}")
    for fault_id in unconfirmed:
        lines.append(f"  unconfirmed {model.faults[fault_id]['name']}")
    lines += ["", "possibly detected, with the pattern whose unload shows the unknown bit:"]
    for fault in model.faults:
        if states[fault["id"]][0] == "PT":
            lines.append(f"  PT pattern {states[fault['id']][1]} {fault['name']}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:22]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
