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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist of one level")
    parser.add_argument("--module", required=True, help="module whose own gates are counted")
    parser.add_argument("--cell", default="ICGx8DC_ASAP7_75t_SL", help="clock gate cell")
    parser.add_argument("--list", help="file to take the gates' instance names")
    args = parser.parse_args()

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
