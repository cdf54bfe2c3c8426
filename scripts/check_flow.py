#!/usr/bin/env python3
"""Flow results of a level against the open items."""

import argparse
import os
import re
import subprocess
import sys

# Flow logs of each level and stage
LOGS = {
    ("lpm_slice", "place"): "build/lpm_slice/orfs/logs/asap7/lpm_slice/base",
    ("lpm_slice", "later"): "build/lpm_slice/orfs/logs/asap7/lpm_slice/base",
    ("lpm_top", "place"): "build/lpm_top/orfs/logs/asap7/lpm_top/base",
    ("lpm_top", "later"): "build/lpm_top/backend/logs/asap7/lpm_top/base",
}

# Figure, the stage that gives it, its sign, and its unit
FIGURES = {
    "place": (
        ("setup", "place", "wns", "ps of setup slack"),
        ("setup_total", "place", "tns", "ps of total negative setup slack"),
        ("hold", "place", "hold", "ps of hold slack"),
    ),
    "final": (
        ("overflow", "grt", "overflow", "tracks of global-route overflow"),
        ("drc", "route", "drc", "router DRC violations"),
        ("setup", "final", "wns", "ps of setup slack"),
        ("setup_total", "final", "tns", "ps of total negative setup slack"),
        ("hold", "final", "hold", "ps of hold slack"),
    ),
}


class CheckError(Exception):
    pass


def say(text):
    print(f"check_flow: {text}", flush=True)


def read_pending(path):
    """Open items of the project's own checks: keys without a colon."""
    rows = {}
    if not os.path.isfile(path):
        raise CheckError(f"missing open items {path}")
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


def stage_figures(level, stage):
    """Figures of one stage, as the stage report prints them."""
    logs = LOGS[(level, "place" if stage == "place" else "later")]
    if not os.path.isdir(logs):
        raise CheckError(f"missing flow logs {logs}")
    result = subprocess.run(
        [sys.executable, "tools/stage_report.py", "--logs", logs, "--stage", stage],
        capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("stage_report:")]
    if result.returncode != 0 or not lines:
        raise CheckError(f"no figures for {level} {stage}: {result.stdout.strip()} {result.stderr.strip()}")
    figures = {}
    for name, value in re.findall(r"(\w+) (-?[\d.]+)", lines[-1].split(":", 2)[-1]):
        figures[name] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold a level's flow results to the targets or an open item.")
    parser.add_argument("--level", required=True, choices=("lpm_slice", "lpm_top"))
    parser.add_argument("--stage", default="final", choices=tuple(FIGURES))
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
        stages = {}
        for _, stage, _, _ in FIGURES[args.stage]:
            if stage not in stages:
                stages[stage] = stage_figures(args.level, stage)
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1

    # A figure misses below zero slack, or above zero counts
    failures = 0
    for name, stage, figure, unit in FIGURES[args.stage]:
        if figure not in stages[stage]:
            say(f"FAIL: the {stage} stage gives no {figure}")
            failures += 1
            continue
        value = stages[stage][figure]
        missed = value < 0.0 if figure in ("wns", "tns", "hold") else value > 0.0
        key = f"flow_{args.level}_{name}"
        say(f"{args.level} {stage} {name}: {value:g} {unit}")
        if missed and key not in pending:
            say(f"FAIL: {key} is missed and signoff/pending does not list it")
            failures += 1
        elif missed:
            say(f"open: {key}, listed as '{pending[key]}'")
        elif key in pending:
            say(f"note: {key} is met here, so its row can leave signoff/pending")

    say("PASS" if not failures else f"FAIL: {failures} item(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
