"""Flat gate-level Verilog as written by the layout flow, for connectivity checks."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\]:;,.=#]|\S")

# output pins of the kit's cells and the SRAM macro
OUTPUT_PINS = re.compile(r"^(Q|Q_N|X|Y|GCLK|L_HI|L_LO|[AB]_DOUT\[\d+\])$")

# cells that pass a scan or test signal on unchanged
BUFFER_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1|dlygate4sd\d_\d+)$")

INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")

SCAN_FLOP = re.compile(r"^sg13g2_sdf")

# The kit's scan flop resets to 0 only, so synthesis builds a register with an
# asynchronous set ($_DFF_PP1_, $_DFFE_PP1P_) from one that holds its
# complement, and the chain carries the inverted bit.
SET_REGISTER = re.compile(r"\$_DFFE?_[NP][NP]1")


def plain(name):
    """Name as the reports print it: no escape, no bracket backslashes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def _tokens(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    return TOKEN.findall(text)


def _net(tokens, index):
    """One net reference at index, returns (names, next index)."""
    token = tokens[index]
    if token == "{":
        names = []
        index += 1
        while tokens[index] != "}":
            part, index = _net(tokens, index)
            names.extend(part)
            if tokens[index] == ",":
                index += 1
        return names, index + 1
    if token == ")":
        return [], index
    name = plain(token)
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        bit = tokens[index + 1]
        if tokens[index + 2] == ":":
            # a part select is rare in these netlists and kept as one name
            name = f"{name}[{bit}:{tokens[index + 3]}]"
            index += 5
        else:
            name = f"{name}[{bit}]"
            index += 3
    return [name], index


def read(path, known=None):
    """Modules of one netlist by name. known gives modules of other files,
    whose port directions and widths resolve their instances' pins."""
    known = dict(known or {})
    modules = {}
    tokens = _tokens(path)
    index = 0
    module = None
    while index < len(tokens):
        token = tokens[index]

        if token == "module":
            module = Module(plain(tokens[index + 1]))
            while tokens[index] != ";":
                index += 1
            index += 1
            continue

        if token == "endmodule":
            modules[module.name] = module
            known[module.name] = module
            module = None
            index += 1
            continue

        if module is None:
            index += 1
            continue

        # declarations
        if token in ("input", "output", "inout", "wire"):
            index += 1
            msb = lsb = None
            if tokens[index] == "[":
                msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = plain(tokens[index])
                    if token != "wire":
                        module.ports[name] = (token, msb, lsb)
                        for bit in module.port_bits(name):
                            if token == "input":
                                module.drivers[bit] = ("", bit)
                            else:
                                module.loads.setdefault(bit, []).append(("", bit))
                index += 1
            index += 1
            continue

        if token == "assign":
            raise ValueError(f"{path}: assign statements are not handled")

        # instance: CELL NAME ( .PIN(NET), ... );
        cell = plain(token)
        name = plain(tokens[index + 1])
        if tokens[index + 2] != "(":
            raise ValueError(f"{path}: cannot parse the statement at '{cell} {name}'")
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise ValueError(f"{path}: unexpected '{tokens[index]}' in instance {name}")
            pin = plain(tokens[index + 1])
            nets, index = _net(tokens, index + 3)
            if tokens[index] != ")":
                raise ValueError(f"{path}: unexpected '{tokens[index]}' in pin {pin} of {name}")
            index += 1
            pins[pin] = nets
        index += 2
        module.instances[name] = (cell, _bit_pins(cell, pins, known, name))

        for pin, net in module.instances[name][1].items():
            if _is_output(cell, pin, known):
                if net in module.drivers:
                    raise ValueError(f"{path}: net {net} has two drivers")
                module.drivers[net] = (name, pin)
            else:
                module.loads.setdefault(net, []).append((name, pin))
    return modules


def _bit_pins(cell, pins, known, name):
    bits = {}
    for pin, nets in pins.items():
        if cell in known and pin in known[cell].ports:
            names = known[cell].port_bits(pin)
            if len(names) != len(nets):
                raise ValueError(f"{name}: pin {pin} has {len(nets)} nets for {len(names)} bits")
        elif len(nets) == 1:
            names = [pin]
        else:
            # a macro bus: the concatenation lists the highest bit first
            names = [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
        for bit, net in zip(names, nets):
            bits[bit] = net
    return bits


def _is_output(cell, pin, known):
    if cell in known:
        base = pin.split("[")[0]
        return known[cell].ports[base][0] == "output"
    return bool(OUTPUT_PINS.match(pin))


def source(module, net):
    """Driver of net behind any buffers and inverter pairs, and the cells passed.
    An odd number of inverters gives no driver, because the signal is inverted."""
    passed = []
    inverted = False
    while True:
        if net not in module.drivers:
            return None, passed
        driver = module.drivers[net]
        if driver[0] == "":
            break
        cell, pins = module.instances[driver[0]]
        if BUFFER_CELL.match(cell):
            pass
        elif INVERTER_CELL.match(cell):
            inverted = not inverted
        else:
            break
        passed.append(driver[0])
        net = pins.get("A")
    return (None if inverted else driver), passed


def is_sequential(cell, pins):
    return "CLK" in pins or cell.startswith("RM_")


def cone(module, net):
    """Flops and macros whose outputs reach net through logic alone."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen or net not in module.drivers:
            continue
        seen.add(net)
        instance, _ = module.drivers[net]
        if instance == "":
            continue
        cell, pins = module.instances[instance]
        if is_sequential(cell, pins):
            found.add(instance)
            continue
        for pin, input_net in pins.items():
            if not OUTPUT_PINS.match(pin):
                stack.append(input_net)
    return found
