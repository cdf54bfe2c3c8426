#!/usr/bin/env python3
"""Flow results of a level against the open items."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

# Flow logs of each level and stage
LOGS = {
    ("lpm_slice", "place"): "build/lpm_slice/orfs/logs/asap7/lpm_slice/base",
    ("lpm_slice", "later"): "build/lpm_slice/orfs/logs/asap7/lpm_slice/base",
    ("lpm_top", "place"): "build/lpm_top/orfs/logs/asap7/lpm_top/base",
    ("lpm_top", "later"): "build/lpm_top/backend/logs/asap7/lpm_top/base",
}

# Final timing of each level: its report folder and the database it must have read
TIMING = {
    "lpm_slice": ("build/lpm_slice/sta", "build/lpm_slice/lpm_slice_final.odb"),
    "lpm_top": ("build/lpm_top/sta", "build/lpm_top/lpm_top_final.odb"),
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
        ("setup", "sta", "wns", "ps of setup slack"),
        ("setup_total", "sta", "tns", "ps of total negative setup slack"),
        ("hold", "sta", "hold", "ps of hold slack"),
    ),
}

# Ways to break a copy of the final timing reports, each of which must fail the check
FAULTS = ("setup_miss", "hold_miss", "missing_session", "unfinished", "other_database")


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


def stage_figures(level, stage, reports=None):
    """Figures of one stage, as the stage report prints them."""
    if stage == "sta":
        folder, database = TIMING[level]
        folder = reports or folder
        if not os.path.isdir(folder):
            raise CheckError(f"missing final timing reports {folder}")
        command = ["--stage", stage, "--reports", folder, "--database", database]
    else:
        logs = LOGS[(level, "place" if stage == "place" else "later")]
        if not os.path.isdir(logs):
            raise CheckError(f"missing flow logs {logs}")
        command = ["--logs", logs, "--stage", stage]
    result = subprocess.run([sys.executable, "tools/stage_report.py"] + command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("stage_report:")]
    if result.returncode != 0 or not lines:
        told = lines[-1] if lines else result.stderr.strip()
        raise CheckError(f"no figures for {level} {stage}: {told}")
    figures = {}
    for name, value in re.findall(r"(\w+) (-?[\d.]+)", lines[-1].split(":", 2)[-1]):
        figures[name] = float(value)
    return figures


def judge(level, rows, stages, pending):
    """Count the figures that miss without an open item. A figure misses below
    zero slack, or above zero counts."""
    failures = 0
    for name, stage, figure, unit in rows:
        if figure not in stages[stage]:
            say(f"FAIL: the {stage} stage gives no {figure}")
            failures += 1
            continue
        value = stages[stage][figure]
        missed = value < 0.0 if figure in ("wns", "tns", "hold") else value > 0.0
        key = f"flow_{level}_{name}"
        say(f"{level} {stage} {name}: {value:g} {unit}")
        if missed and key not in pending:
            say(f"FAIL: {key} is missed and signoff/pending does not list it")
            failures += 1
        elif missed:
            say(f"open: {key}, listed as '{pending[key]}'")
        elif key in pending:
            say(f"note: {key} is met here, so its row can leave signoff/pending")
    return failures


def break_reports(source, target, fault):
    """Copy the final timing reports and break the copy in one way."""
    shutil.copytree(source, target)
    slow = os.path.join(target, "func_slow.rpt")
    fast = os.path.join(target, "func_fast.rpt")
    if fault == "missing_session":
        os.remove(fast)
        return
    path = fast if fault == "hold_miss" else slow
    with open(path) as handle:
        text = handle.read()
    if fault == "setup_miss":
        text, count = re.subn(r"^setup wns \S+ ps, tns \S+ ps, \d+ violating endpoints$",
                              "setup wns -3.000 ps, tns -5.000 ps, 2 violating endpoints", text, flags=re.M)
    elif fault == "hold_miss":
        text, count = re.subn(r"^hold wns \S+ ps, tns \S+ ps, \d+ violating endpoints$",
                              "hold wns -1.000 ps, tns -1.000 ps, 1 violating endpoints", text, flags=re.M)
    elif fault == "unfinished":
        text, count = text[:text.rfind("=== summary")], 1
    else:
        text, count = re.subn(r"^(database \S+ sha256 )(\S+)$", lambda match: match.group(1) + "0" * 64, text, flags=re.M)
    if count != 1:
        raise CheckError(f"cannot break {path} for {fault}: the report does not read as expected")
    with open(path, "w") as handle:
        handle.write(text)


# Open items that a fault's miss would hide
FAULT_KEYS = {"setup_miss": ("setup", "setup_total"), "hold_miss": ("hold",)}


def self_test(level, pending):
    """Break a copy of the level's final timing reports in each way in turn; every
    break must fail the check, and the copy as it is must pass. The copy is judged
    with the open items of its final timing, and a miss that such an item
    already lists cannot be told from the copy's own, so that fault is left out
    and said so."""
    rows = [row for row in FIGURES["final"] if row[1] == "sta"]
    source, _ = TIMING[level]
    if not os.path.isdir(source):
        raise CheckError(f"missing final timing reports {source}; run the final timing first")
    open_items = {key: text for key, text in pending.items()
                  if any(key == f"flow_{level}_{name}" for name, *_ in rows)}
    with tempfile.TemporaryDirectory() as scratch:
        say(f"self-test on a copy of {source}, with {len(open_items)} open items")
        copy = os.path.join(scratch, "unbroken")
        shutil.copytree(source, copy)
        if judge(level, rows, {"sta": stage_figures(level, "sta", copy)}, open_items):
            say("FAIL: the unbroken reports already fail")
            return 1
        missed = []
        left_out = []
        for fault in FAULTS:
            hidden = [f"flow_{level}_{name}" for name in FAULT_KEYS.get(fault, ())
                      if f"flow_{level}_{name}" in open_items]
            if hidden:
                say(f"{fault}: left out, since {', '.join(hidden)} is open")
                left_out.append(fault)
                continue
            folder = os.path.join(scratch, fault)
            break_reports(source, folder, fault)
            try:
                failures = judge(level, rows, {"sta": stage_figures(level, "sta", folder)}, open_items)
            except CheckError as error:
                say(f"{fault}: {error}")
                failures = 1
            say(f"{fault}: {'caught' if failures else 'MISSED'}")
            if not failures:
                missed.append(fault)
    if missed:
        say(f"FAIL: no check caught {', '.join(missed)}")
        return 1
    say(f"PASS: each of {len(FAULTS) - len(left_out)} faults was caught"
        + (f", {len(left_out)} left out ({', '.join(left_out)})" if left_out else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold a level's flow results to the targets or an open item.")
    parser.add_argument("--level", required=True, choices=("lpm_slice", "lpm_top"))
    parser.add_argument("--stage", default="final", choices=tuple(FIGURES))
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--self-test", action="store_true",
                        help="break a copy of the final timing reports in each way in turn and require a failure")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
        if args.self_test:
            return self_test(args.level, pending)
        stages = {}
        for _, stage, _, _ in FIGURES[args.stage]:
            if stage not in stages:
                stages[stage] = stage_figures(args.level, stage)
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1

    failures = judge(args.level, FIGURES[args.stage], stages, pending)
    say("PASS" if not failures else f"FAIL: {failures} item(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
