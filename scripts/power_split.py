#!/usr/bin/env python3
"""Power of one level by kind of cell, from sign-off's power/instances.tsv"""
import argparse
import csv
import re
import sys

KINDS = ("SRAMs", "slices", "registers", "clock tree", "other logic")
CLOCK_NAME = re.compile(r"^(clkbuf|clk_|clknet|clkload|cts)")


def kind(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell == "lpm_slice":
        return "slices"
    if cell.startswith("ICG") or CLOCK_NAME.match(instance):
        return "clock tree"
    if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()
    totals = dict.fromkeys(KINDS, 0.0)
    counts = dict.fromkeys(KINDS, 0)
    rows = 0
    try:
        with open(args.table, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            need = {"instance", "cell", "total_w"}
            if not reader.fieldnames or not need <= set(reader.fieldnames):
                sys.exit(f"power_split.py: {args.table} lacks the columns {', '.join(sorted(need))}")
            for row in reader:
                try:
                    watts = float(row["total_w"])
                except (TypeError, ValueError):
                    sys.exit(f"power_split.py: unreadable power on line {reader.line_num} of {args.table}")
                group = kind(row["instance"], row["cell"])
                totals[group] += watts
                counts[group] += 1
                rows += 1
    except OSError as error:
        sys.exit(f"power_split.py: {error}")
    if rows == 0:
        sys.exit(f"power_split.py: no instances in {args.table}")
    print(f"power_split.py: {rows} instances in {args.table}")
    print(f"{'kind':<12} {'cells':>8} {'mW':>10}")
    for group in KINDS:
        print(f"{group:<12} {counts[group]:>8} {1000 * totals[group]:>10.3f}")
    print(f"{'total':<12} {rows:>8} {1000 * sum(totals.values()):>10.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
