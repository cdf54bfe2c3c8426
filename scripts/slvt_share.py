#!/usr/bin/env python3
"""SLVT share of a netlist"""
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "specify", "endspecify", "timescale"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "initial", "function", "task", "generate", "if",
             "case", "for", "begin", "end"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def fail(message):
    print(f"slvt_share.py: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # Hide escaped names, which may hold any character, then drop comments
    escaped = []

    def hide(match):
        escaped.append(match.group(0))
        return f"\\escaped{len(escaped) - 1} "

    text = re.sub(r"\\\S+\s", hide, text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    text = re.sub(r"\bend(module|primitive)\b", ";", text)

    modules = set(re.findall(r"\bmodule\s+([A-Za-z_][\w$]*)", text))
    if not modules:
        fail(f"{path} holds no module")

    masters = Counter()
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        word = re.match(r"[`\w$]+", statement)
        if word and word.group(0) in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in BEHAVIOUR:
            fail(f"{path}: statement {number + 1} is not an instance: {statement[:80]!r}")
        masters[match.group(1)] += 1
    return modules, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist of the level")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"slvt_share.py: reading {args.netlist}")
    modules, masters = read_instances(args.netlist)

    # Sort the instances by flavour
    counts = Counter()
    for master, count in masters.items():
        flavour = CELL.search(master)
        if master in modules:
            counts["hierarchy"] += count
        elif flavour and PHYSICAL.match(master):
            counts["physical"] += count
        elif flavour:
            counts[FLAVOURS[flavour.group(1)]] += count
        else:
            counts["macro"] += count
    cells = sum(counts[name] for name in FLAVOURS.values())
    if cells == 0:
        fail(f"{args.netlist} holds no standard cell")

    print(f"{'flavour':<10} {'cells':>8} {'share':>7}")
    for name in FLAVOURS.values():
        print(f"{name:<10} {counts[name]:>8} {100.0 * counts[name] / cells:>6.1f}%")
    print(f"{'total':<10} {cells:>8}")
    print(f"not counted: {counts['physical']} taps and fillers, {counts['macro']} macros, "
          f"{counts['hierarchy']} hierarchical instances")

    share = 100.0 * counts["SLVT"] / cells
    if share > args.limit:
        fail(f"SLVT share {share:.1f}% is over the limit of {args.limit:g}%")
    print(f"slvt_share.py: PASS, SLVT share {share:.1f}% within {args.limit:g}%")


if __name__ == "__main__":
    main()
