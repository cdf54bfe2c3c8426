#!/usr/bin/env python3
"""Copy of a netlist with output ports turned into plain wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"remove_ports.py: cannot read {args.netlist}: {error.strerror}")

    # Find the top module's header
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports.py: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports.py: {args.top} has no port {port}")
    kept = [name for name in names if name not in args.port]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit(f"remove_ports.py: module {args.top} has no endmodule")
    body = text[body_start:body_end]

    # Turn each output declaration into a wire of the same range
    for port in args.port:
        declaration = re.compile(r"(^|;)(\s*)output\s+((?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: f"{match.group(1)}{match.group(2)}wire {match.group(3)}{port};", body)
        if count != 1:
            sys.exit(f"remove_ports.py: found {count} output declarations of {port}, expected 1")
        print(f"remove_ports.py: {args.top}.{port} is now a wire")

    new_header = f"module {args.top}(" + ",\n    ".join(kept) + ");"
    with open(args.output, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
