#!/usr/bin/env python3
"""Capture-cycle model and collapsed stuck-at fault list of a routed netlist, for the fault simulator."""

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import liberty  # noqa: E402
import netlist  # noqa: E402

QUADS = ["u_quad_sw", "u_quad_se", "u_quad_nw", "u_quad_ne"]
MACRO = re.compile(r"^RM_")
MACRO_OUTPUT = re.compile(r"^[AB]_DOUT\[\d+\]$")
HELD_PORTS = {"test_mode": 1, "rst_n": 1}


class ModelError(Exception):
    pass


# flat netlist

class Flat:
    def __init__(self):
        self.net_ids = {}
        self.net_names = []
        self.cells = []            # (name, cell type, {pin: net id})
        self.ports = {}            # port bit -> (direction, net id)

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_ids[name]


def flatten(quad_path, top_path=None):
    flat = Flat()
    quad = netlist.read(quad_path)
    if "rrf_quad" not in quad:
        raise ModelError(f"{quad_path}: no module rrf_quad")
    quad = quad["rrf_quad"]
    if top_path is None:
        level, prefixes = quad, {}
    else:
        modules = netlist.read(top_path, {"rrf_quad": quad})
        if "rrf_top" not in modules:
            raise ModelError(f"{top_path}: no module rrf_top")
        level = modules["rrf_top"]
    for port in level.ports:
        direction = level.ports[port][0]
        for bit in level.port_bits(port):
            flat.ports[bit] = (direction, flat.net(bit))
    for name, (cell, pins) in level.instances.items():
        if cell == "rrf_quad" and top_path is not None:
            mapping = {}
            for port in quad.ports:
                for bit in quad.port_bits(port):
                    if bit in pins:
                        mapping[bit] = pins[bit]
            for inner, (inner_cell, inner_pins) in quad.instances.items():
                connected = {}
                for pin, net in inner_pins.items():
                    outer = mapping.get(net)
                    connected[pin] = flat.net(outer if outer is not None else f"{name}/{net}")
                flat.cells.append((f"{name}/{inner}", inner_cell, connected))
            continue
        flat.cells.append((name, cell, {pin: flat.net(net) for pin, net in pins.items()}))
    return flat


# chain lists and pattern file facts

def read_chains(path):
    chains = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            found = re.match(r"# chain (\d+): (\S+) to (\S+), (\d+) flops", line)
            if found:
                chains.append({"in": found.group(2), "out": found.group(3), "length": int(found.group(4)),
                               "flops": []})
                continue
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5 or not chains or int(fields[0]) != len(chains) - 1 \
                    or int(fields[1]) != len(chains[-1]["flops"]):
                raise ModelError(f"{path}:{number}: cannot read chain line")
            chains[-1]["flops"].append(fields[2])
    if not chains or any(len(chain["flops"]) != chain["length"] for chain in chains):
        raise ModelError(f"{path}: no chains or a chain of the wrong length")
    return chains


def read_masks(path):
    masks = defaultdict(set)
    capture_ports = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[:1] == ["mask"]:
                for part in fields[2:]:
                    low, _, high = part.partition("-")
                    masks[int(fields[1])].update(range(int(low), int(high or low) + 1))
            elif fields[:1] == ["capture"] and capture_ports is None:
                capture_ports = [field.split("=")[0] for field in fields[1:]]
    if capture_ports is None:
        raise ModelError(f"{path}: no capture line")
    return masks, capture_ports


# model

def unary_cell(cells, cell_type):
    """(True, inverted) for a one-input cell that passes or inverts its input."""
    cell = cells.get(cell_type)
    if cell is None or cell.ff or cell.clock_gate or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False, False
    output = cell.outputs[0]
    if output not in cell.functions:
        return False, False
    program = liberty.compile_expression(cell.functions[output], cell.inputs)
    table = [liberty.evaluate(program, [value]) for value in (0, 1)]
    if table == [0, 1]:
        return True, False
    if table == [1, 0]:
        return True, True
    return False, False


class Model:
    def __init__(self, args):
        self.cells_lib = liberty.read(args.liberty)
        self.flat = flatten(args.netlist, args.top_netlist)
        self.chains = read_chains(args.chains)
        self.masks, self.capture_ports = read_masks(args.patterns)
        self.spare_prefix = args.spare_prefix
        self.build()

    def kind(self, cell_type):
        if MACRO.match(cell_type):
            return "macro"
        cell = self.cells_lib.get(cell_type)
        if cell is None:
            raise ModelError(f"cell {cell_type} is neither in the Liberty nor a macro")
        if cell.clock_gate:
            return "clock_gate"
        if cell.ff:
            if "SCD" in cell.pins and "SCE" in cell.pins:
                return "scan_flop"
            return "flop"
        if cell.latch or cell.statetable:
            raise ModelError(f"cell {cell_type}: latches are not modelled")
        outputs = [pin for pin in cell.outputs if pin in cell.functions]
        if not outputs:
            return "passive"
        if len(outputs) != 1 or len(cell.outputs) != 1:
            raise ModelError(f"cell {cell_type}: more than one output")
        return "logic"

    def build(self):
        flat = self.flat
        # An unused spare has tied inputs and open outputs, so it is not
        # modelled and every pin of it is a fault of its own class. A spare
        # that an ECO wired in keeps its name and is modelled as logic.
        self.kinds = [self.kind(cell_type) for _, cell_type, _ in flat.cells]
        for index in self.unused_spares():
            self.kinds[index] = "spare"
        self.driver = {}
        self.loads = defaultdict(list)
        for index, (name, cell_type, pins) in enumerate(flat.cells):
            kind = self.kinds[index]
            if kind == "passive":
                continue
            for pin, net in pins.items():
                output = bool(MACRO_OUTPUT.match(pin)) if kind == "macro" else \
                    self.cells_lib[cell_type].pins.get(pin) == "output"
                if kind == "spare":
                    if output and net in self.driver:
                        raise ModelError(f"net {flat.net_names[net]} has two drivers")
                    if output:
                        self.driver[net] = (index, pin)
                    continue
                if output:
                    if net in self.driver:
                        raise ModelError(f"net {flat.net_names[net]} has two drivers")
                    self.driver[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
        for bit, (direction, net) in flat.ports.items():
            if direction == "input":
                if net in self.driver:
                    raise ModelError(f"input port {bit} is driven inside")
                self.driver[net] = (-1, bit)
            else:
                self.loads[net].append((-1, bit))
        self.cell_index = {name: index for index, (name, _, _) in enumerate(flat.cells)}
        self.unary = {}
        for cell_type in {cell_type for _, cell_type, _ in flat.cells}:
            if self.kind(cell_type) == "logic":
                self.unary[cell_type] = unary_cell(self.cells_lib, cell_type)
        self.trace_chains()
        self.trace_clocks()
        self.trace_scan_enable()

    def unused_spares(self):
        """Spare cells whose inputs are all tied or open and whose outputs drive nothing."""
        flat = self.flat
        named = [index for index, (name, _, _) in enumerate(flat.cells)
                 if name.split("/")[-1].startswith(self.spare_prefix) and self.kinds[index] not in ("passive", "macro")]
        driver = {}
        users = defaultdict(set)
        for index, (_, cell_type, pins) in enumerate(flat.cells):
            kind = self.kinds[index]
            if kind == "passive":
                continue
            for pin, net in pins.items():
                if kind == "macro":
                    output = bool(MACRO_OUTPUT.match(pin))
                else:
                    output = self.cells_lib[cell_type].pins.get(pin) == "output"
                if output:
                    driver[net] = index
                else:
                    users[net].add(index)
        for direction, net in flat.ports.values():
            if direction == "input":
                driver[net] = -1
            else:
                users[net].add(-1)

        def is_tie(index):
            return index is not None and index >= 0 and not self.cells_lib[flat.cells[index][1]].inputs

        def outputs(index):
            directions = self.cells_lib[flat.cells[index][1]].pins
            return [net for pin, net in flat.cells[index][2].items() if directions.get(pin) == "output"]

        in_use = set()
        for index in named:
            if is_tie(index):
                continue
            directions = self.cells_lib[flat.cells[index][1]].pins
            wired_input = any(directions.get(pin) == "input" and net in driver and not is_tie(driver[net])
                              for pin, net in flat.cells[index][2].items())
            if wired_input or any(users[net] for net in outputs(index)):
                in_use.add(index)

        # a spare tie cell is in use once it holds an input of a cell in use
        named_set = set(named)
        for index in named:
            if is_tie(index) and any(user in in_use or user not in named_set
                                     for net in outputs(index) for user in users[net]):
                in_use.add(index)
        self.spares_in_use = sorted(in_use)
        return [index for index in named if index not in in_use]

    def is_unary(self, index):
        return self.unary.get(self.flat.cells[index][1], (False, False))

    def unary_input(self, index):
        cell = self.cells_lib[self.flat.cells[index][1]]
        return cell.inputs[0]

    def port_net(self, bit):
        if bit not in self.flat.ports:
            raise ModelError(f"no port {bit}")
        return self.flat.ports[bit][1]

    # chains: each flop's scan data path back to the previous flop or scan_in
    def trace_chains(self):
        flat = self.flat
        self.flop_position = {}
        self.path_net = {}          # net -> (chain, segment, parity to the far end)
        self.path_pin = {}          # (cell, pin) -> (chain, segment, parity)
        for number, chain in enumerate(self.chains):
            flop_cells = []
            for position, flop in enumerate(chain["flops"]):
                index = self.cell_index.get(flop)
                if index is None or self.kinds[index] != "scan_flop":
                    raise ModelError(f"chain {number} position {position}: {flop} is not a scan flop of the netlist")
                self.flop_position[index] = (number, position)
                flop_cells.append(index)
            chain["cells"] = flop_cells
            ends = [(index, "SCD") for index in flop_cells] + [(-1, chain["out"])]
            for segment, (end_cell, end_pin) in enumerate(ends):
                if end_cell >= 0:
                    net = flat.cells[end_cell][2][end_pin]
                else:
                    net = self.port_net(end_pin)
                    self.path_pin[(-1, end_pin)] = (number, segment, 0)
                if end_cell >= 0:
                    self.path_pin[(end_cell, end_pin)] = (number, segment, 0)
                parity = 0
                while True:
                    self.path_net[net] = (number, segment, parity)
                    if net not in self.driver:
                        raise ModelError(f"chain {number} segment {segment}: undriven net {flat.net_names[net]}")
                    cell, pin = self.driver[net]
                    if cell == -1:
                        if segment != 0 or pin != chain["in"]:
                            raise ModelError(f"chain {number} segment {segment} starts at port {pin}")
                        break
                    if segment > 0 and cell == flop_cells[segment - 1] and pin == "Q":
                        break
                    passing, inverted = self.is_unary(cell)
                    if not passing:
                        raise ModelError(f"chain {number} segment {segment}: {flat.cells[cell][0]} is on the path")
                    parity ^= int(inverted)
                    input_pin = self.unary_input(cell)
                    self.path_pin[(cell, input_pin)] = (number, segment, parity)
                    net = flat.cells[cell][2][input_pin]
        self.observed = set()
        for number, chain in enumerate(self.chains):
            for position, index in enumerate(chain["cells"]):
                if position not in self.masks.get(number, set()):
                    self.observed.add(index)

    # clock tree: each flop's clock traced back to clk through buffers and gates
    def trace_clocks(self):
        flat = self.flat
        clock = self.port_net("clk")
        self.clock_nets = set()
        self.clock_pins = set()
        self.gates_of = {}
        parity = {clock: 0}
        queue = deque([clock])
        while queue:
            net = queue.popleft()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for cell, pin in self.loads[net]:
                if cell < 0:
                    continue
                self.clock_pins.add((cell, pin))
                kind = self.kinds[cell]
                if kind in ("clock_gate", "scan_flop", "flop") and pin == "CLK" and parity[net]:
                    raise ModelError(f"{flat.cells[cell][0]} is clocked by the inverted clock")
                if kind == "clock_gate" and pin == "CLK":
                    self.clock_pins.add((cell, "GCLK"))
                    if "GCLK" in flat.cells[cell][2]:
                        parity[flat.cells[cell][2]["GCLK"]] = 0
                        queue.append(flat.cells[cell][2]["GCLK"])
                elif kind == "logic":
                    passing, inverted = self.is_unary(cell)
                    if not passing:
                        raise ModelError(f"clock passes {flat.cells[cell][0]}, neither a buffer nor an inverter")
                    output = self.cells_lib[flat.cells[cell][1]].outputs[0]
                    self.clock_pins.add((cell, output))
                    if output in flat.cells[cell][2]:
                        parity[flat.cells[cell][2][output]] = parity[net] ^ int(inverted)
                        queue.append(flat.cells[cell][2][output])
        for index, kind in enumerate(self.kinds):
            if kind not in ("scan_flop", "flop", "clock_gate"):
                continue
            net = flat.cells[index][2].get("CLK")
            if net not in self.clock_nets:
                raise ModelError(f"{flat.cells[index][0]}: clock not from clk")
        # gates between clk and each flop or gate
        memo = {}

        def gates(index):
            if index in memo:
                return memo[index]
            net = flat.cells[index][2]["CLK"]
            found = []
            while True:
                cell, pin = self.driver[net]
                if cell == -1:
                    break
                if self.kinds[cell] == "clock_gate":
                    found = gates(cell) + [cell]
                    break
                net = flat.cells[cell][2][self.unary_input(cell)]
            memo[index] = found
            return found

        for index, kind in enumerate(self.kinds):
            if kind in ("scan_flop", "flop", "clock_gate"):
                self.gates_of[index] = gates(index)
        self.clocked_scan = defaultdict(bool)
        for index, kind in enumerate(self.kinds):
            if kind == "scan_flop":
                net = flat.cells[index][2]["CLK"]
                self.mark_clocked(net)

    def clock_sinks(self, net):
        """Kinds of the cells that a clock net clocks, through buffers and gates."""
        found = set()
        stack = [net] if net is not None else []
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.loads[net]:
                if cell < 0:
                    found.add("port")
                    continue
                kind = self.kinds[cell]
                pins = self.flat.cells[cell][2]
                if kind == "logic":
                    output = self.cells_lib[self.flat.cells[cell][1]].outputs[0]
                    if output in pins:
                        stack.append(pins[output])
                elif kind == "clock_gate":
                    if "GCLK" in pins:
                        stack.append(pins["GCLK"])
                else:
                    found.add(kind)
        return found

    def mark_clocked(self, net):
        # every clock net upstream of a scan flop
        while net is not None and not self.clocked_scan[net]:
            self.clocked_scan[net] = True
            cell, pin = self.driver[net]
            if cell == -1:
                return
            input_pin = "CLK" if self.kinds[cell] == "clock_gate" else self.unary_input(cell)
            net = self.flat.cells[cell][2][input_pin]

    # scan enable tree, with each net's value in the capture cycle
    def trace_scan_enable(self):
        flat = self.flat
        self.scan_enable = {}
        queue = deque([(self.port_net("scan_en"), 0)])
        while queue:
            net, value = queue.popleft()
            if net in self.scan_enable:
                continue
            self.scan_enable[net] = value
            for cell, pin in self.loads[net]:
                if cell >= 0 and self.kinds[cell] == "logic":
                    passing, inverted = self.is_unary(cell)
                    if passing:
                        output = self.cells_lib[flat.cells[cell][1]].outputs[0]
                        if output in flat.cells[cell][2]:
                            queue.append((flat.cells[cell][2][output], value ^ int(inverted)))

    # combinational model of the capture cycle
    def build_gates(self):
        flat = self.flat
        self.net_count = len(flat.net_names)
        self.gates = []             # (output net, input nets, program, cell)
        self.gate_of = {}           # (cell, "out" or "next" or "enable") -> gate index
        self.sources = {}
        capture_bits = set()
        self.capture_inputs = []
        for port in self.capture_ports:
            bits = sorted((bit for bit in flat.ports if bit == port or bit.startswith(port + "[")),
                          key=lambda bit: -int(bit[len(port) + 1:-1]) if "[" in bit else 0)
            if not bits or any(flat.ports[bit][0] != "input" for bit in bits):
                raise ModelError(f"capture port {port} is not an input of the netlist")
            self.capture_inputs.append((port, [flat.ports[bit][1] for bit in bits]))
            capture_bits.update(bits)
        for bit, (direction, net) in flat.ports.items():
            if direction != "input":
                continue
            base = bit.split("[")[0]
            if bit in capture_bits:
                self.sources[net] = "pi"
            elif base in HELD_PORTS:
                self.sources[net] = f"const{HELD_PORTS[base]}"
            elif base == "scan_en":
                self.sources[net] = "const0"
            else:
                self.sources[net] = "x"

        # The bench holds each scan_in at the last bit that it shifted in, the
        # one that ends in the chain's first flop, through the capture cycle.
        for number, chain in enumerate(self.chains):
            net = self.port_net(chain["in"])
            first = chain["cells"][0]
            parity = self.path_net[net][2]
            program = [("in", 0)] + ([("not",)] if parity else [])
            self.sources.pop(net, None)
            self.gates.append((net, [flat.cells[first][2]["Q"]], program, first))

        def pseudo(name):
            return flat.net(name)

        for index, (name, cell_type, pins) in enumerate(flat.cells):
            kind = self.kinds[index]
            if kind == "logic":
                cell = self.cells_lib[cell_type]
                output = cell.outputs[0]
                program = liberty.compile_expression(cell.functions[output], cell.inputs)
                inputs = [pins[pin] if pin in pins else pseudo(f"{name}/{pin}") for pin in cell.inputs]
                out = pins[output] if output in pins else pseudo(f"{name}/{output}")
                self.gate_of[(index, "out")] = len(self.gates)
                self.gates.append((out, inputs, program, index))
            elif kind == "clock_gate":
                cell = self.cells_lib[cell_type]
                enable = [pin for pin in cell.inputs if cell.pin_flags[pin] & {"clock_gate_enable_pin", "clock_gate_test_pin"}]
                if len(enable) != 2:
                    raise ModelError(f"{cell_type}: expected an enable and a test pin")
                inputs = [pins[pin] if pin in pins else pseudo(f"{name}/{pin}") for pin in enable]
                self.gate_of[(index, "enable")] = len(self.gates)
                self.gates.append((pseudo(f"{name}/enable"), inputs, [("in", 0), ("in", 1), ("or",)], index))
            elif kind == "macro":
                for pin, net in pins.items():
                    if MACRO_OUTPUT.match(pin):
                        self.sources[net] = "x"
        self.enable_net = {index: flat.net(f"{flat.cells[index][0]}/enable")
                           for index, kind in enumerate(self.kinds) if kind == "clock_gate"}

        # steady state of flops outside the chains, from the shift cycles
        self.flop_pins = {}
        for index, kind in enumerate(self.kinds):
            if kind == "flop":
                self.sources[flat.cells[index][2]["Q"]] = "x"
            elif kind == "scan_flop":
                if index not in self.flop_position:
                    raise ModelError(f"scan flop {flat.cells[index][0]} is in no chain")
                self.sources[flat.cells[index][2]["Q"]] = "load"
        for net in self.clock_nets:
            if net not in self.sources and self.driver.get(net, (None,))[0] == -1:
                self.sources[net] = "x"

        for index, kind in enumerate(self.kinds):
            if kind != "scan_flop":
                continue
            name, cell_type, pins = flat.cells[index]
            cell = self.cells_lib[cell_type]
            data = [pin for pin in cell.inputs if pin != cell.ff["clocked_on"]]
            inputs = [pins[pin] if pin in pins else pseudo(f"{name}/{pin}") for pin in data]
            gates = self.gates_of[index]
            inputs += [pins["Q"]] + [self.enable_net[gate] for gate in gates]
            program = liberty.compile_expression(cell.ff["next_state"], data)
            hold = [("in", len(data))]
            if gates:
                enable = [("in", len(data) + 1)]
                for extra in range(1, len(gates)):
                    enable += [("in", len(data) + 1 + extra), ("and",)]
                program = enable + program + [("and",)] + enable + [("not",)] + hold + [("and",), ("or",)]
            if "clear" in cell.ff:
                program = liberty.compile_expression(cell.ff["clear"], data) + [("not",)] + program + [("and",)]
            if "preset" in cell.ff:
                raise ModelError(f"{cell_type}: flops with preset are not modelled")
            self.flop_pins[index] = data
            self.gate_of[(index, "next")] = len(self.gates)
            self.gates.append((pseudo(f"{name}/next"), inputs, program, index))

        # topological order
        producer = {}
        for number, (out, _, _, _) in enumerate(self.gates):
            if out in producer:
                raise ModelError(f"net {flat.net_names[out]} has two drivers in the model")
            if out in self.sources:
                raise ModelError(f"net {flat.net_names[out]} is both a source and a gate output")
            producer[out] = number
        waiting = [0] * len(self.gates)
        users = defaultdict(list)
        for number, (_, inputs, _, _) in enumerate(self.gates):
            for net in set(inputs):
                if net in producer:
                    waiting[number] += 1
                    users[producer[net]].append(number)
        ready = deque(number for number in range(len(self.gates)) if waiting[number] == 0)
        order = []
        while ready:
            number = ready.popleft()
            order.append(number)
            for user in users[number]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            loop = next(number for number in range(len(self.gates)) if waiting[number])
            raise ModelError(f"combinational loop through {flat.cells[self.gates[loop][3]][0]}")
        position = {number: rank for rank, number in enumerate(order)}
        self.gates = [self.gates[number] for number in order]
        self.gate_of = {key: position[number] for key, number in self.gate_of.items()}
        self.net_count = len(flat.net_names)
        for net in range(self.net_count):
            if net not in self.sources and net not in producer:
                self.sources[net] = "x"


    def observability(self, capture):
        observable_net = [False] * self.net_count
        observable_pin = {}
        observed_next = {self.gates[self.gate_of[(index, "next")]][0] for index in self.observed}
        users = defaultdict(list)
        for number, (_, inputs, _, _) in enumerate(self.gates):
            for position, net in enumerate(inputs):
                users[net].append((number, position))
        for net in observed_next:
            observable_net[net] = True
        for number in range(len(self.gates) - 1, -1, -1):
            out, inputs, program, _ = self.gates[number]
            known = [capture[net] for net in inputs]
            for position in range(len(inputs)):
                if not observable_net[out]:
                    observable_pin[(number, position)] = False
                    continue
                low = evaluate3(program, known[:position] + [0] + known[position + 1:])
                high = evaluate3(program, known[:position] + [1] + known[position + 1:])
                blocked = low is not None and low == high
                observable_pin[(number, position)] = not blocked
                if not blocked:
                    observable_net[inputs[position]] = True
        return observable_net, observable_pin

    def sink_kinds(self):
        """Per net, the kinds of sink that it reaches through logic: 1 a compared
        flop, 2 a masked flop, 4 an SRAM input, 8 a primary output."""
        kinds = [0] * self.net_count
        for index, kind in enumerate(self.kinds):
            if kind == "scan_flop":
                kinds[self.gates[self.gate_of[(index, "next")]][0]] = 1 if index in self.observed else 2
        for net, loads in self.loads.items():
            for cell, pin in loads:
                if cell < 0:
                    kinds[net] |= 8
                elif self.kinds[cell] == "macro":
                    kinds[net] |= 4
        for number in range(len(self.gates) - 1, -1, -1):
            out, inputs, _, _ = self.gates[number]
            for net in inputs:
                kinds[net] |= kinds[out]
        return kinds

    def scan_enable_reach(self):
        reach = {}
        for net in self.scan_enable:
            for cell, pin in self.loads[net]:
                if cell >= 0 and pin == "SCE" and self.kinds[cell] in ("scan_flop", "clock_gate"):
                    walk = net
                    while walk in self.scan_enable and not reach.get(walk):
                        reach[walk] = True
                        driver, _ = self.driver[walk]
                        if driver < 0:
                            break
                        walk = self.flat.cells[driver][2][self.unary_input(driver)]
        return reach

    # three-valued constants: 0, 1, None
    def constants(self, scan_enable):
        values = [None] * self.net_count
        for net, source in self.sources.items():
            if source.startswith("const"):
                values[net] = int(source[-1])
        if scan_enable:
            values[self.port_net("scan_en")] = 1
        for _ in range(4):
            for out, inputs, program, _ in self.gates:
                values[out] = evaluate3(program, [values[net] for net in inputs])
            changed = False
            for index, kind in enumerate(self.kinds):
                if kind != "flop":
                    continue
                pins = self.flat.cells[index][2]
                cell = self.cells_lib[self.flat.cells[index][1]]
                data = [pin for pin in cell.inputs if pin != cell.ff["clocked_on"]]
                state = evaluate3(liberty.compile_expression(cell.ff["next_state"], data),
                                  [values[pins.get(pin, -1)] if pin in pins else None for pin in data])
                if "clear" in cell.ff:
                    clear = evaluate3(liberty.compile_expression(cell.ff["clear"], data),
                                      [values[pins[pin]] if pin in pins else None for pin in data])
                    state = 0 if clear == 1 else state if clear == 0 else None
                if values[pins["Q"]] != state:
                    values[pins["Q"]] = state
                    changed = True
            if not changed:
                break
        return values


def evaluate3(program, values):
    stack = []
    for op in program:
        code = op[0]
        if code == "in":
            stack.append(values[op[1]])
        elif code == "const":
            stack.append(op[1])
        elif code == "not":
            value = stack.pop()
            stack.append(None if value is None else 1 - value)
        else:
            right, left = stack.pop(), stack.pop()
            if code == "and":
                stack.append(0 if left == 0 or right == 0 else 1 if left == 1 and right == 1 else None)
            elif code == "or":
                stack.append(1 if left == 1 or right == 1 else 0 if left == 0 and right == 0 else None)
            else:
                stack.append(None if left is None or right is None else left ^ right)
    return stack[0]


class Faults:
    """Collapsed stuck-at faults on the cell pins, each class with its first decision."""

    def __init__(self, model):
        self.model = model
        flat = model.flat
        self.parent = {}
        self.pin_net = {}
        keys = []
        self.passive = 0
        for index, (name, cell_type, pins) in enumerate(flat.cells):
            kind = model.kinds[index]
            if kind == "passive":
                self.passive += 1
                continue
            if kind == "macro":
                continue
            cell = model.cells_lib[cell_type]
            for pin in cell.inputs + cell.outputs:
                for value in (0, 1):
                    keys.append((index, pin, value))
        self.keys = keys
        self.spare_loads = defaultdict(int)
        for index, (name, cell_type, pins) in enumerate(flat.cells):
            if model.kinds[index] == "spare":
                for pin, net in pins.items():
                    if model.cells_lib[cell_type].pins.get(pin) == "input":
                        self.spare_loads[net] += 1
        for key in keys:
            self.parent[key] = key

        # wires with one load, then gates whose input value fixes the output
        for net, (cell, pin) in model.driver.items():
            if cell < 0 or model.kinds[cell] not in ("logic", "scan_flop", "flop"):
                continue
            loads = model.loads.get(net, [])
            if len(loads) == 1 and loads[0][0] >= 0 and model.kinds[loads[0][0]] in ("logic", "scan_flop", "flop"):
                for value in (0, 1):
                    self.union((cell, pin, value), (loads[0][0], loads[0][1], value))
        for index, kind in enumerate(model.kinds):
            if kind == "logic":
                cell = model.cells_lib[flat.cells[index][1]]
                output = cell.outputs[0]
                program = liberty.compile_expression(cell.functions[output], cell.inputs)
                count = len(cell.inputs)
                if count > 6:
                    continue
                for position, pin in enumerate(cell.inputs):
                    for value in (0, 1):
                        seen = set()
                        for row in range(1 << count):
                            bits = [row >> bit & 1 for bit in range(count)]
                            if bits[position] != value:
                                continue
                            seen.add(liberty.evaluate(program, bits))
                        if len(seen) == 1:
                            self.union((index, pin, value), (index, output, seen.pop()))
            elif kind == "scan_flop" and "RESET_B" in model.cells_lib[flat.cells[index][1]].pins:
                self.union((index, "RESET_B", 0), (index, "Q", 0))

        groups = defaultdict(list)
        for key in keys:
            groups[self.find(key)].append(key)
        self.classes = []
        outputs = lambda key: model.cells_lib[flat.cells[key[0]][1]].pins.get(key[1]) == "output"
        for members in groups.values():
            members.sort(key=lambda key: (not outputs(key), key))
            self.classes.append(members)
        self.classes.sort(key=lambda members: members[0])

    def find(self, key):
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def union(self, first, second):
        if first in self.parent and second in self.parent:
            self.parent[self.find(first)] = self.find(second)

    def name(self, key):
        return f"{self.model.flat.cells[key[0]][0]}/{key[1]}"

    def decide(self):
        model = self.model
        flat = model.flat
        capture = model.constants(False)
        observable_net, observable_pin = model.observability(capture)
        self.sinks = model.sink_kinds()
        scan_enable_sinks = model.scan_enable_reach()
        self.decisions = []
        for members in self.classes:
            self.decisions.append(self.decide_class(members, capture, observable_net, observable_pin,
                                                    scan_enable_sinks))

    # The tester loads the first pattern straight after power-up, with the
    # reset synchronizers unknown. A fault that hands a scan flop's reset to a
    # synchronizer in test mode makes the bits that pass the first flops of its
    # chain unknown until the synchronizer settles, two shift edges later.
    def first_load(self, edges=6):
        model = self.model
        flat = model.flat
        cell_of_q = {}
        resets = {}
        for index, kind in enumerate(model.kinds):
            pins = flat.cells[index][2]
            if kind == "flop":
                cell_of_q[pins["Q"]] = index
            elif kind == "scan_flop" and "RESET_B" in pins:
                chain, position = model.flop_position[index]
                if position < edges:
                    resets[(chain, position)] = pins["RESET_B"]
        self.unsettled = {}
        if not resets:
            return

        # gates in the fanin of those resets, through the non-scan flops
        producer = {model.gates[number][0]: number for number in range(len(model.gates))}
        cone = set()
        flop_inputs = set()
        stack = list(resets.values())
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in producer:
                cone.add(producer[net])
                stack.extend(model.gates[producer[net]][1])
            elif net in cell_of_q:
                index = cell_of_q[net]
                cell = model.cells_lib[flat.cells[index][1]]
                for pin in cell.inputs:
                    if pin != cell.ff["clocked_on"] and pin in flat.cells[index][2]:
                        flop_inputs.add(flat.cells[index][2][pin])
                        stack.append(flat.cells[index][2][pin])
        order = sorted(cone)
        flops = sorted({cell_of_q[net] for net in seen if net in cell_of_q})
        programs = {}
        for index in flops:
            cell = model.cells_lib[flat.cells[index][1]]
            data = [pin for pin in cell.inputs if pin != cell.ff["clocked_on"]]
            programs[index] = (data, liberty.compile_expression(cell.ff["next_state"], data),
                               liberty.compile_expression(cell.ff["clear"], data) if "clear" in cell.ff else None)

        # shift: scan_en 1, capture inputs 0, flops outside the chains unknown
        start = [None] * model.net_count
        for net, source in model.sources.items():
            if source in ("const0", "const1"):
                start[net] = int(source[-1])
            elif source == "pi":
                start[net] = 0
        start[model.port_net("scan_en")] = 1
        for net in cell_of_q:
            start[net] = None

        def run(forced_net=None, forced_gate=None, forced_input=None, value=None):
            values = list(start)
            history = []
            for _ in range(edges):
                if forced_net is not None:
                    values[forced_net] = value
                for number in order:
                    out, inputs, program, _ = model.gates[number]
                    known = [values[net] for net in inputs]
                    if number == forced_gate:
                        known[forced_input] = value
                    if out != forced_net:
                        values[out] = evaluate3(program, known)
                history.append({spot: values[net] for spot, net in resets.items()})
                state = {}
                for index in flops:
                    data, next_program, clear_program = programs[index]
                    pins = flat.cells[index][2]
                    known = [values[pins[pin]] if pin in pins else None for pin in data]
                    next_value = evaluate3(next_program, known)
                    clear = evaluate3(clear_program, known) if clear_program else 0
                    state[pins["Q"]] = 0 if clear == 1 else next_value if clear == 0 else \
                        (0 if next_value == 0 else None)
                for net, next_value in state.items():
                    if net != forced_net:
                        values[net] = next_value
            return history

        good = run()
        for spot, net in resets.items():
            if any(step[spot] != 1 for step in good):
                raise ModelError(f"the reset of chain {spot[0]} position {spot[1]} is not held off in the shift")
        shifts = max(chain["length"] for chain in model.chains)
        reach = set(seen) | flop_inputs
        for number, (members, decision) in enumerate(zip(self.classes, self.decisions)):
            if decision[0] not in ("UT", "SIM"):
                continue
            key = members[0]
            index, pin, value = key
            kind = model.kinds[index]
            if kind not in ("logic", "flop") or (kind == "flop" and pin != "Q"):
                continue
            site = self.site(key)
            if site is None:
                continue
            if site[0] == "stem":
                if site[1] not in reach:
                    continue
                history = run(forced_net=site[1], value=value)
            else:
                if site[1] not in cone:
                    continue
                history = run(forced_gate=site[1], forced_input=site[2], value=value)
            spoiled = set()
            for edge, step in enumerate(history):
                for (chain, position), reset in step.items():
                    # a reset held at 0 spoils every load, which the capture cycle shows
                    if reset is not None or position > edge:
                        continue
                    # bits edge - position and the one before it sit in this flop
                    for bit in (edge - position, edge - position - 1):
                        end = shifts - 1 - bit
                        if bit >= 0 and end < model.chains[chain]["length"]:
                            spoiled.add((chain, end))
            if spoiled:
                self.unsettled[number] = sorted(spoiled)

    def site(self, key):
        """Simulation site of one fault: ('stem', net), ('pin', gate, input) or None."""
        model = self.model
        index, pin, value = key
        kind = model.kinds[index]
        pins = model.flat.cells[index][2]
        cell = model.cells_lib[model.flat.cells[index][1]]
        if kind == "logic":
            if pin == cell.outputs[0]:
                return ("stem", model.gates[model.gate_of[(index, "out")]][0])
            return ("pin", model.gate_of[(index, "out")], cell.inputs.index(pin))
        if kind == "clock_gate":
            gate = model.gate_of[(index, "enable")]
            inputs = model.gates[gate][1]
            if pin in pins and pins[pin] in inputs and pin != "CLK" and pin != "GCLK":
                enable = [name for name in cell.inputs if name not in ("CLK",)]
                return ("pin", gate, [p for p in enable if cell.pin_flags[p] &
                                      {"clock_gate_enable_pin", "clock_gate_test_pin"}].index(pin))
            return None
        if kind == "scan_flop":
            if pin == "Q":
                return ("stem", pins["Q"]) if "Q" in pins else None
            if pin in model.flop_pins[index]:
                return ("pin", model.gate_of[(index, "next")], model.flop_pins[index].index(pin))
            return None
        if kind == "flop":
            if pin in ("Q", "D", "RESET_B", "CLK") and "Q" in pins:
                return ("stem", pins["Q"])
        return None

    def decide_class(self, members, capture, observable_net, observable_pin, scan_enable_sinks):
        """(class, reason, representative, site, value, cut)"""
        model = self.model
        flat = model.flat
        key = members[0]
        index, pin, value = key
        name = flat.cells[index][0]
        pins = flat.cells[index][2]
        kind = model.kinds[index]
        if any(model.kinds[member[0]] == "spare" for member in members):
            return ("UT", "spare", key, None, value, None)
        if kind == "logic" and not model.cells_lib[flat.cells[index][1]].inputs:
            spare_loads = self.spare_loads.get(pins.get(pin), 0)
            if spare_loads and not model.loads.get(pins.get(pin)):
                return ("UT", "spare", key, None, value, None)

        # clock network
        clock_members = [member for member in members if (member[0], member[1]) in model.clock_pins]
        if clock_members:
            member = clock_members[0]
            cell_kind = model.kinds[member[0]]
            member_pins = flat.cells[member[0]][2]
            if cell_kind == "scan_flop":
                return ("DI", "clock", member, None, member[2], None)
            if cell_kind == "flop":
                return ("SIM", "", member, ("stem", member_pins["Q"]), 2, None)
            if cell_kind == "clock_gate":
                net = member_pins.get("GCLK")
            else:
                net = member_pins.get(model.cells_lib[flat.cells[member[0]][1]].outputs[0])
            if net is not None and model.clocked_scan[net]:
                return ("DI", "clock", member, None, member[2], None)
            sinks = model.clock_sinks(net)
            reason = "blocked_clock" if "macro" in sinks else "blocked" if sinks else "blocked_open"
            return ("UT", reason, member, None, member[2], None)

        # scan enable stuck at its capture value: the shift breaks
        for member in members:
            net = flat.cells[member[0]][2].get(member[1])
            if net is None or net not in model.scan_enable or model.scan_enable[net] != member[2]:
                continue
            member_kind = model.kinds[member[0]]
            is_output = model.cells_lib[flat.cells[member[0]][1]].pins.get(member[1]) == "output"
            if member_kind == "scan_flop" and member[1] == "SCE":
                return ("DI", "shift", member, None, member[2], None)
            if member_kind == "clock_gate" and member[1] != "CLK":
                gate_net = flat.cells[member[0]][2].get("GATE")
                if gate_net is not None and capture[gate_net] == 1:
                    continue
                return ("DI", "shift", member, None, member[2], None)
            if (is_output or model.is_unary(member[0])[0]) and scan_enable_sinks.get(net):
                return ("DI", "shift", member, None, member[2], None)

        # scan data path: the fault cuts its chain at one segment
        for member in members:
            member_index, member_pin, member_value = member
            net = flat.cells[member_index][2].get(member_pin)
            is_output = model.cells_lib[flat.cells[member_index][1]].pins.get(member_pin) == "output"
            path = None
            if is_output and net in model.path_net:
                path = model.path_net[net]
            elif not is_output and (member_index, member_pin) in model.path_pin:
                path = model.path_pin[(member_index, member_pin)]
            if path:
                chain, segment, parity = path
                site = self.site(member)
                if not is_output and model.kinds[member_index] == "logic":
                    # a buffer's input on the path acts only on the path
                    site = None
                if model.kinds[member_index] == "scan_flop" and member_pin == "SCD":
                    site = None
                return ("SIM", "", member, site, member_value, (chain, segment, member_value ^ parity))

        # constant at the stuck value, or no way to a compared flop
        site = self.site(key)
        if site is None:
            raise ModelError(f"no simulation site for {self.name(key)}")
        if site[0] == "stem":
            net = site[1]
        else:
            net = model.gates[site[1]][1][site[2]]
        if kind == "flop" and pin != "Q":
            stuck = 0 if pin == "RESET_B" and value == 0 else value if pin == "D" else None
            if pin == "RESET_B" and value == 1:
                reset = pins.get("RESET_B")
                if reset is not None and capture[reset] == 1:
                    return ("UT", "tied", key, None, value, None)
            return ("SIM", "", key, site, stuck if stuck is not None else 2, None) \
                if capture[net] != stuck else ("UT", "tied", key, None, value, None)
        if capture[net] == value:
            return ("UT", "tied", key, None, value, None)
        observable = observable_net[net] if site[0] == "stem" else observable_pin[(site[1], site[2])]
        if not observable:
            sinks = self.sinks[net] if site[0] == "stem" else self.sinks[model.gates[site[1]][0]]
            reason = "blocked" if sinks & 1 else "blocked_sram" if sinks & 4 else "blocked_masked" if sinks & 2 \
                else "blocked_output" if sinks & 8 else "blocked_open"
            return ("UT", reason, key, None, value, None)
        return ("SIM", "", key, site, value, None)


OPS = {"not": "!", "and": "&", "or": "|", "xor": "^"}


def program_text(program):
    return " ".join(f"i{op[1]}" if op[0] == "in" else f"c{op[1]}" if op[0] == "const" else OPS[op[0]]
                    for op in program)


def write_model(model, faults, path, level):
    flat = model.flat
    lines = [f"rrf-fault-model 1 {level}", f"nets {model.net_count}", f"chains {len(model.chains)}"]
    for number, chain in enumerate(model.chains):
        lines.append(f"chain {number} {chain['length']}")
    for number, chain in enumerate(model.chains):
        for position, index in enumerate(chain["cells"]):
            next_net = model.gates[model.gate_of[(index, "next")]][0]
            lines.append(f"flop {number} {position} {flat.cells[index][2]['Q']} {next_net} "
                         f"{int(index in model.observed)}")
    for port, nets in model.capture_inputs:
        lines.append(f"input {port} {len(nets)} " + " ".join(map(str, nets)))
    for net in range(model.net_count):
        source = model.sources.get(net)
        if source in ("const0", "const1", "x"):
            lines.append(f"source {net} {source}")
    for out, inputs, program, _ in model.gates:
        lines.append(f"gate {out} {len(inputs)} {' '.join(map(str, inputs))} : {program_text(program)}")
    for number, (members, decision) in enumerate(zip(faults.classes, faults.decisions)):
        kind, reason, key, site, value, cut = decision
        site_text = "none" if site is None else f"stem {site[1]}" if site[0] == "stem" else f"pin {site[1]} {site[2]}"
        cut_text = f" cut {cut[0]} {cut[1]} {cut[2]}" if cut else ""
        spoiled = faults.unsettled.get(number)
        first_text = f" first {len(spoiled)} " + " ".join(f"{chain} {position}" for chain, position in spoiled) \
            if spoiled else ""
        lines.append(f"fault {number} {kind} {reason or '-'} {len(members)} {site_text} {value}{cut_text}{first_text} "
                     f"{faults.name(key)} sa{key[2]}")
    lines.append("end")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True, help="routed partition netlist")
    parser.add_argument("--top-netlist", help="routed top netlist, for the top level")
    parser.add_argument("--chains", required=True, help="chain list of the level")
    parser.add_argument("--patterns", required=True, help="pattern file, for its masks and capture ports")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--level", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        model = Model(args)
        model.build_gates()
        steady = model.constants(True)
        for index, kind in enumerate(model.kinds):
            if kind == "flop":
                net = model.flat.cells[index][2]["Q"]
                if steady[net] is not None:
                    model.sources[net] = f"const{steady[net]}"
        faults = Faults(model)
        faults.decide()
        faults.first_load()
    except (OSError, ValueError, KeyError, IndexError, liberty.LibertyError, ModelError) as error:
        print(f"FAIL fault_model: {error}")
        return 2
    write_model(model, faults, args.output, args.level)
    counts = defaultdict(int)
    for members, decision in zip(faults.classes, faults.decisions):
        counts[(decision[0], decision[1])] += 1
    uncollapsed = len(faults.keys)
    print(f"{args.output}: {len(model.flat.cells)} cells ({faults.passive} without logic), {len(model.gates)} gates, "
          f"{uncollapsed} faults, {len(faults.classes)} collapsed, "
          + ", ".join(f"{kind}{'-' + reason if reason else ''} {count}" for (kind, reason), count in sorted(counts.items()))
          + f"; {len(faults.unsettled)} spoil the first load, {len(model.spares_in_use)} spare cells in use")
    for index in model.spares_in_use:
        print(f"  spare in use: {model.flat.cells[index][0]}")
    for number in sorted(faults.unsettled):
        print(f"  spoils the first load: {faults.name(faults.classes[number][0])} sa{faults.classes[number][0][2]}, "
              f"{len(faults.unsettled[number])} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
