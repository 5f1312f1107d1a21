"""Miter of a module against its mutant copy, with the macro model of the vote proofs.

python3 miter.py [--top MODULE] [--macros INSTANCE,...] [--when INSTANCE.PORT=CONDITION ...]
                 [--package PACKAGE] RTL STUBS MITER SHARE
python3 miter.py --copy SOURCE ... DIR

The copies MODULE (original) and MODULE_mutant (mutant) share every input, and
the one output, differs, rises in any cycle where two outputs differ. A unit
cut out to a stub gives both copies the same outputs and has its inputs
compared, as in the control proofs, and --when compares one of them only while
the original's CONDITION holds. Each macro port named by --macros reads the
same free word in both copies. differs also rises when the two copies do not
write alike, or when the original reads and the mutant does not read the same
address.

The stubs and the words' black boxes are deleted after flattening, and SHARE,
a Yosys script, then ties each undriven net of the mutant to the original's.
A stub's ports are named by the nets they connect to in RTL, and the widths of
packed arrays may use the integer constants of PACKAGE.

With --copy, the RTL files are copied without their concurrent assertions,
which the draws leave out too and which read_slang does not take.
"""
import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(.*?)\s*(\w+)\s*,?\s*$")


def ports(header):
    found = []
    for line in header.split("\n"):
        match = PORT.match(line)
        if match:
            found.append(match.groups())
    return found


def headers(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*(?:#\(.*?\)\s*)?\((.*?)^\);", text, flags=re.M | re.S):
        modules[match.group(1)] = ports(match.group(2))
    return modules


def copy(paths, folder):
    for path in paths:
        text = re.sub(r"^\s*\w+\s*:\s*assert property\s*\(.*?\);\n", "", open(path).read(), flags=re.M | re.S)
        open(f"{folder}/{path.split('/')[-1]}", "w").write(text)


# the net of a port connection, named from the miter
def inside(side, net):
    return re.sub(r"(?<!['\w])([A-Za-z_]\w*)", rf"{side}.\1", net)


# The same net as a Yosys signal. An element of a packed array becomes its bit
# range, because Yosys flattens the array into one vector.
def signal(text, net, constants):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if not match:
        return net
    name, index = match.group(1), int(match.group(2))
    declared = re.search(rf"^\s*logic\s+((?:\[[^]]+\])+)\s+{name}\s*;", text, flags=re.M)
    if not declared:
        sys.exit(f"miter.py: no declaration of {name}")
    ranges = [(eval(high, {}, constants), eval(low, {}, constants))
              for high, low in re.findall(r"\[([^]:]+):([^]]+)\]", declared.group(1))]
    width = 1
    for high, low in ranges[1:]:
        width *= high - low + 1
    return f"{name}[{index * width + width - 1}:{index * width}]"


def miter(arguments):
    text = open(arguments.rtl).read()
    top = headers(text)[arguments.top]
    stubs = headers(open(arguments.stubs).read())
    instances = re.findall(r"^\s*(rrf_\w+)\s+(u_\w+)\s*\((.*?)^\s*\);", text, flags=re.M | re.S)
    conditions = dict(item.split("=", 1) for item in arguments.when)
    constants = {}
    for path in [arguments.package] if arguments.package else []:
        for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", open(path).read()):
            constants[name] = eval(value, {}, constants)

    inputs = [(kind, name) for direction, kind, name in top if direction == "input"]
    outputs = [(kind, name) for direction, kind, name in top if direction == "output"]
    lines = [f"module {arguments.top}_miter ("]
    lines += [",\n".join([f"  input {kind} {name}" for kind, name in inputs] + ["  output logic differs"]), ");", ""]
    for side in ("original", "mutant"):
        lines += [f"  {kind} {side}_{name};" for kind, name in outputs]
    lines.append("")

    for module, side in ((arguments.top, "original"), (f"{arguments.top}_mutant", "mutant")):
        connect = [f".{name}({name})" for _, name in inputs] + [f".{name}({side}_{name})" for _, name in outputs]
        lines += [f"  {module} {side} (", "    " + ",\n    ".join(connect), "  );", ""]

    checks = [f"original_{name} != mutant_{name}" for _, name in outputs]
    tied = []
    for module, instance, connections in instances:
        if module not in stubs:
            continue
        directions = {name: direction for direction, _, name in stubs[module]}
        for name, net in re.findall(r"\.(\w+)\((.*?)\)\s*,?\s*$", connections, flags=re.M):
            if directions[name] == "output":
                tied.append(signal(text, net, constants))
                continue
            check = f"({inside('original', net)}) != ({inside('mutant', net)})"
            when = conditions.pop(f"{instance}.{name}", None)
            checks.append(f"{inside('original', when)} && {check}" if when else check)
    if conditions:
        sys.exit(f"miter.py: no stub input {', '.join(conditions)}")

    for instance in filter(None, arguments.macros.split(",")):
        for port in ("a", "b"):
            original = f"original.{instance}.u_macro.{port}_"
            mutant = f"mutant.{instance}.u_macro.{port}_"
            tied.append(f"{instance}.u_macro.{port}_word")
            checks.append(f"({original}write || {mutant}write) && !({original}write && {mutant}write"
                          f" && {original}addr == {mutant}addr && {original}din == {mutant}din"
                          f" && {original}bm == {mutant}bm)")
            checks.append(f"{original}read && !({mutant}read && {original}addr == {mutant}addr)")

    lines += ["  assign differs = " + "\n                 | ".join(f"({check})" for check in checks) + ";", "",
              "endmodule", ""]
    open(arguments.miter, "w").write("\n".join(lines))
    open(arguments.share, "w").write("".join(f"connect -set mutant.{net} original.{net}\n" for net in tied))


def main():
    if sys.argv[1] == "--copy":
        copy(sys.argv[2:-1], sys.argv[-1])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rrf_quad")
    parser.add_argument("--macros", default="u_hit_ram,u_vote_even_ram,u_vote_odd_ram")
    parser.add_argument("--when", action="append", default=[])
    parser.add_argument("--package")
    for name in ("rtl", "stubs", "miter", "share"):
        parser.add_argument(name)
    miter(parser.parse_args())


if __name__ == "__main__":
    main()
