"""Cell functions from the kit's Liberty, as small postfix programs."""

import re

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']|\S)")


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.pin_flags = {}
        self.ff = None
        self.latch = None
        self.statetable = False
        self.clock_gate = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    with open(path) as lines:
        for line in lines:
            line = re.sub(r"/\*.*?\*/", "", line)
            opened = GROUP.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(name)
                    cells[name] = cell
                elif kind == "pin" and cell and stack[:-1] == ["library", "cell"]:
                    pin = name
                    cell.pin_flags[pin] = set()
                elif kind == "ff" and cell and len(stack) == 3:
                    cell.ff = {"state": [part.strip() for part in name.split(",")]}
                elif kind == "latch" and cell and len(stack) == 3:
                    cell.latch = {}
                elif kind == "statetable" and cell and len(stack) == 3:
                    cell.statetable = True
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            if line.strip().startswith("}"):
                if not stack:
                    raise LibertyError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                if kind == "pin":
                    pin = None
                continue
            found = ATTRIBUTE.match(line)
            if not found or cell is None:
                continue
            key, value = found.group(1), found.group(2).strip('"')
            depth = len(stack)
            if depth == 2 and key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif depth == 3 and stack[2] == "pin" and pin is not None:
                if key == "direction":
                    cell.pins[pin] = value
                elif key == "function":
                    cell.functions[pin] = value
                elif key in ("clock", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin",
                             "clock_gate_out_pin") and value == "true":
                    cell.pin_flags[pin].add(key)
            elif depth == 3 and stack[2] == "ff" and cell.ff is not None:
                cell.ff[key] = value
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open")
    return cells


def compile_expression(text, inputs):
    """Postfix program of a Liberty function over the listed inputs:
    ('in', index), ('not',), ('and',), ('or',), ('xor',), ('const', 0 or 1)."""
    tokens = EXPRESSION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise LibertyError(f"function '{text}' ends early")
        if token == "!":
            take()
            program = primary()
            return program + [("not",)]
        if token == "(":
            take()
            program = disjunction()
            if take() != ")":
                raise LibertyError(f"function '{text}': unbalanced parentheses")
        elif token in ("0", "1"):
            take()
            program = [("const", int(token))]
        elif re.match(r"[A-Za-z_]", token):
            take()
            if token not in inputs:
                raise LibertyError(f"function '{text}' names {token}, not an input")
            program = [("in", inputs.index(token))]
        else:
            raise LibertyError(f"function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            program = program + [("not",)]
        return program

    def exclusive():
        program = primary()
        while peek() == "^":
            take()
            program = program + primary() + [("xor",)]
        return program

    def conjunction():
        program = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            program = program + exclusive() + [("and",)]
        return program

    def disjunction():
        program = conjunction()
        while peek() in ("+", "|"):
            take()
            program = program + conjunction() + [("or",)]
        return program

    program = disjunction()
    if position != len(tokens):
        raise LibertyError(f"function '{text}': trailing '{tokens[position]}'")
    return program


def evaluate(program, values):
    """Two-valued evaluation, for truth tables."""
    stack = []
    for op in program:
        if op[0] == "in":
            stack.append(values[op[1]])
        elif op[0] == "const":
            stack.append(op[1])
        elif op[0] == "not":
            stack.append(1 - stack.pop())
        else:
            right, left = stack.pop(), stack.pop()
            stack.append(left & right if op[0] == "and" else left | right if op[0] == "or" else left ^ right)
    return stack[0]
