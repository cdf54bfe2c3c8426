#!/usr/bin/env python3
"""Flow results of a level against the open items."""

import argparse
import os
import re
import sys

# Figures of the timing report and the open item that may excuse a miss
FIGURES = (
    ("setup", r"^wns max\s+(\S+)", "ps of setup slack"),
    ("setup_total", r"^tns max\s+(\S+)", "ps of total negative setup slack"),
    ("hold", r"^worst slack min\s+(\S+)", "ps of hold slack"),
)


class CheckError(Exception):
    pass


def say(text):
    print(f"check_flow: {text}", flush=True)


def read_pending(path):
    """Open items of the project's own checks: keys without a colon."""
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" in key:
                continue
            if not reason.strip():
                raise CheckError(f"{path}:{number}: row {key} has no reason")
            rows[key] = reason.strip()
    return rows


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing timing report {path}")
    with open(path) as handle:
        text = handle.read()
    figures = {}
    for name, pattern, _ in FIGURES:
        match = re.search(pattern, text, re.M)
        if not match:
            raise CheckError(f"{path} has no line for {name} ({pattern})")
        try:
            figures[name] = float(match.group(1))
        except ValueError:
            raise CheckError(f"{path}: cannot read {name} from '{match.group(0)}'")
    if re.search(r"^\[ERROR", text, re.M):
        raise CheckError(f"{path} holds an error")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold a level's flow results to zero slack or an open item.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", help="timing report (default build/LEVEL/timing_slow.rpt)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    report = args.report or os.path.join("build", args.level, "timing_slow.rpt")
    try:
        pending = read_pending(args.pending)
        figures = read_report(report)
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1

    failures = 0
    for name, _, unit in FIGURES:
        key = f"flow_{args.level}_{name}"
        value = figures[name]
        missed = value < 0.0
        say(f"{args.level} {name}: {value:.1f} {unit}")
        if missed and key not in pending:
            say(f"FAIL: {key} misses by {-value:.1f} ps and signoff/pending does not list it")
            failures += 1
        elif missed:
            say(f"open: {key} listed as '{pending[key]}'")
        elif key in pending:
            say(f"FAIL: {key} is met, so its row must leave signoff/pending")
            failures += 1

    say("PASS" if not failures else f"FAIL: {failures} item(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
