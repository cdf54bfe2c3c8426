#!/usr/bin/env python3
"""Clock gates of a netlist"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def fail(message):
    print(f"clock_gate_count.py: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_modules(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # Hide escaped names, which may hold any character, then drop comments
    escaped = []

    def hide(match):
        escaped.append(match.group(0).strip())
        return f"\\escaped{len(escaped) - 1} "

    text = re.sub(r"\\\S+\s", hide, text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Collect the instances of each module as master and name
    modules = {}
    for match in re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, flags=re.S):
        instances = []
        for statement in match.group(2).split(";"):
            found = INSTANCE.match(statement.strip())
            if found:
                name = found.group(2)
                if name.startswith("\\escaped"):
                    name = escaped[int(name[len("\\escaped"):])][1:]
                instances.append((found.group(1), name))
        modules[match.group(1)] = instances
    return modules


def add_gate(path, module, cell, copy):
    """Write a copy of the netlist with one more gate in the module

    The new gate repeats the module's first gate with the same clock, enable
    and scan enable, and leaves its gated clock open, so it is checked like
    its model and only the count tells it apart.
    """
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"\bmodule\s+{re.escape(module)}\b.*?\bendmodule\b", text, flags=re.S)
    if not body:
        fail(f"{path} holds no module {module}")
    gate = re.compile(rf"^([ \t]*){re.escape(cell)}\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
    found = gate.search(text, body.start(), body.end())
    if not found:
        fail(f"{module} in {path} holds no {cell}")
    ports, count = re.subn(r"\.GCLK\s*\((.*?)\)", ".GCLK()", found.group(3), flags=re.S)
    if count != 1:
        fail(f"the gate {found.group(2).strip()} in {path} has no single GCLK connection")
    extra = f"{found.group(1)}{cell} reset_check_extra_gate ({ports});\n"
    with open(copy, "w") as handle:
        handle.write(text[:found.end()] + extra + text[found.end():])
    print(f"clock_gate_count.py: {copy} adds reset_check_extra_gate, a copy of {found.group(2).strip()}, "
          f"to {module}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist of one level")
    parser.add_argument("--module", required=True, help="module whose own gates are counted")
    parser.add_argument("--cell", default="ICGx8DC_ASAP7_75t_SL", help="clock gate cell")
    parser.add_argument("--list", help="file to take the gates' instance names")
    parser.add_argument("--add-gate", metavar="COPY",
                        help="write a copy of the netlist with one more gate in the module, and count that copy")
    args = parser.parse_args()

    if args.add_gate:
        add_gate(args.netlist, args.module, args.cell, args.add_gate)
        args.netlist = args.add_gate
    modules = read_modules(args.netlist)
    if args.module not in modules:
        fail(f"{args.netlist} holds no module {args.module}")
    gates = sorted(name for master, name in modules[args.module] if master == args.cell)
    if args.list:
        with open(args.list, "w") as handle:
            handle.writelines(f"{name}\n" for name in gates)
    print(len(gates))


if __name__ == "__main__":
    main()
