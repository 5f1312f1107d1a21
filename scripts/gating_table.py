#!/usr/bin/env python3
"""Flops, gated flops, cells and area by unit of a flat synthesized netlist.

Usage: gating_table.py NETLIST TOP LIBERTY... [--rst]

Logic cells of a flat netlist carry no unit name, so each one is counted in
the unit of the nearest register or macro that it drives, by a backward walk
from the data, enable and clear pins of every named register. A clock gate
counts in the unit of most of the flops behind it. Gated flops are those whose
clock comes from a gate; the enable column counts those behind a gate that
synthesis made from their own enable, not behind a unit's gate of the RTL.
"""

import re
import sys
from collections import Counter, defaultdict, deque


def read_liberty(paths):
    area = {}
    kind = {}
    outputs = defaultdict(set)
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            found = re.search(r'\barea\s*:\s*([\d.eE+-]+)', body)
            if not found:
                raise SystemExit(f"{path}: cell {name} has no area")
            area[name] = float(found.group(1))
            if 'clock_gating_integrated_cell' in body:
                kind[name] = 'gate'
            elif re.search(r'\bff\s*\(', body) or re.search(r'\bff_bank\s*\(', body):
                kind[name] = 'flop'
            elif re.search(r'\blatch\s*\(', body):
                kind[name] = 'latch'
            elif re.search(r'\bmemory\s*\(', body) or re.search(r'\bis_macro_cell\s*:\s*true', body):
                kind[name] = 'macro'
            else:
                kind[name] = 'logic'
            heads = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
            for number, head in enumerate(heads):
                end = heads[number + 1].start() if number + 1 < len(heads) else len(body)
                direction = re.search(r'direction\s*:\s*"?(\w+)', body[head.end():end])
                if direction and direction.group(1) == 'output':
                    outputs[name].add(head.group(2))
    return area, kind, outputs


def read_netlist(path, top, area):
    text = open(path).read()
    module = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule', text, re.S)
    if not module:
        raise SystemExit(f"{path}: no module {top}")
    body = module.group(1)
    instances = []
    pattern = re.compile(r'^\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ('input', 'output', 'wire', 'assign', 'inout', 'reg'):
            continue
        if master not in area:
            raise SystemExit(f"{path}: cell {master} of {name} is in no library")
        name = name.lstrip('\\')
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins):
            connections[pin.group(1)] = pin.group(2)
        instances.append((name, master, connections))
    if not instances:
        raise SystemExit(f"{path}: module {top} holds no cells")
    return instances


def unit_of(name):
    return name.split('.')[0] if '.' in name else None


def main():
    arguments = [word for word in sys.argv[1:] if not word.startswith('--')]
    if len(arguments) < 3:
        raise SystemExit(__doc__)
    netlist, top, libraries = arguments[0], arguments[1], arguments[2:]
    area, kind, outputs = read_liberty(libraries)
    instances = read_netlist(netlist, top, area)

    driver = {}
    loads = defaultdict(list)
    for index, (name, master, connections) in enumerate(instances):
        for pin, net in connections.items():
            if not net:
                continue
            if pin in outputs[master] or any(pin.startswith(bus + '[') for bus in outputs[master]):
                driver[net] = index
            else:
                loads[net].append((index, pin))

    owner = [None] * len(instances)
    queue = deque()
    for index, (name, master, connections) in enumerate(instances):
        if kind[master] in ('flop', 'latch', 'macro') and unit_of(name):
            owner[index] = unit_of(name)
            queue.append(index)
    while queue:
        index = queue.popleft()
        name, master, connections = instances[index]
        for pin, net in connections.items():
            if pin in outputs[master] or pin in ('CLK', 'GCLK'):
                continue
            source = driver.get(net)
            if source is None or owner[source] is not None:
                continue
            if kind[instances[source][1]] in ('flop', 'latch', 'macro', 'gate'):
                continue
            owner[source] = owner[index]
            queue.append(source)

    gated_clock = {}
    for index, (name, master, connections) in enumerate(instances):
        if kind[master] == 'gate':
            gated_clock[connections.get('GCLK')] = index
    for net, index in gated_clock.items():
        units = Counter(owner[load] for load, pin in loads[net] if owner[load])
        if units and owner[index] is None:
            owner[index] = units.most_common(1)[0][0]

    rows = defaultdict(lambda: Counter())
    for index, (name, master, connections) in enumerate(instances):
        unit = owner[index] or unit_of(name) or (name if kind[master] == 'macro' else top)
        row = rows[unit]
        row['cells'] += 1
        row['area'] += area[master]
        if kind[master] == 'gate':
            row['gates'] += 1
        if kind[master] == 'flop':
            row['flops'] += 1
            gate = gated_clock.get(connections.get('CLK'))
            if gate is not None:
                row['gated'] += 1
                if not unit_of(instances[gate][0]):
                    row['by_enable'] += 1

    total = Counter()
    print(f"{'unit':<18} {'flops':>7} {'gated':>7} {'enable':>7} {'gates':>6} {'cells':>7} {'area_um2':>11}")
    for unit in sorted(rows, key=lambda key: (key == top, key)):
        row = rows[unit]
        total.update(row)
        print(f"{unit:<18} {row['flops']:>7} {row['gated']:>7} {row['by_enable']:>7} {row['gates']:>6} {row['cells']:>7} {row['area']:>11.0f}")
    print(f"{'total':<18} {total['flops']:>7} {total['gated']:>7} {total['by_enable']:>7} {total['gates']:>6} {total['cells']:>7} {total['area']:>11.0f}")


if __name__ == '__main__':
    main()
