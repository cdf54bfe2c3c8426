#!/usr/bin/env python3
"""Core utilization of a level"""
import argparse
import glob
import re
import sys


def fail(message):
    print(f"utilization.py: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path, sizes):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    name = None
    found = 0
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("MACRO", "SITE") and len(words) == 2:
            name = words[1]
            sizes[name] = {"class": "", "size": None}
        elif name and words[0] == "CLASS":
            sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "SIZE" and len(words) >= 4:
            sizes[name]["size"] = (float(words[1]), float(words[3]))
            found += 1
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            if sizes[name]["size"] is None:
                fail(f"{path}: macro {name} has no SIZE")
            name = None
    return found


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = None
    rows = []
    components = []
    section = None
    pending = ""
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    section = None
                    continue
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", pending)
                    if not match:
                        fail(f"{path}: unreadable component {pending.strip()[:80]!r}")
                    components.append(match.group(2))
                    pending = ""
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = float(words[11]), float(words[12])
                rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if not rows:
        fail(f"{path} has no ROW")
    if not components:
        fail(f"{path} has no COMPONENTS")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or floorplan DEF of the level")
    parser.add_argument("--lef", action="append", required=True,
                        help="cell or macro LEF, or a quoted pattern; give it once a file")
    parser.add_argument("--target", type=float, required=True, help="target utilization in percent")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed distance in percent points")
    args = parser.parse_args()

    # Read the cell and macro sizes
    sizes = {}
    for pattern in args.lef:
        paths = sorted(glob.glob(pattern)) if any(c in pattern for c in "*?[") else [pattern]
        if not paths:
            fail(f"no LEF matches {pattern}")
        for path in paths:
            print(f"utilization.py: reading {path}")
            if read_lef(path, sizes) == 0:
                fail(f"{path} defines no macro with a size")

    print(f"utilization.py: reading {args.def_file}")
    units, rows, components = read_def(args.def_file)

    # Take the core as the box around the rows, which the flow may cut around macros
    sites = {}
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            size = sizes.get(site)
            if size is None or size["size"] is None:
                fail(f"no LEF gives the size of site {site}; add the technology LEF")
            sites[site] = size["size"]
        width, height = sites[site]
        left, bottom = min(left, x / units), min(bottom, y / units)
        right = max(right, x / units + (count_x - 1) * step_x / units + width)
        top = max(top, y / units + (count_y - 1) * step_y / units + height)
    core = (right - left) * (top - bottom)

    # Add up the cells by class
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fillers": 0.0}
    counts = dict.fromkeys(areas, 0)
    missing = set()
    for master in components:
        entry = sizes.get(master)
        if entry is None:
            missing.add(master)
            continue
        lef_class = entry["class"]
        if lef_class.startswith("BLOCK") or lef_class.startswith("RING") or lef_class.startswith("PAD"):
            kind = "macros"
        elif "WELLTAP" in lef_class or master.startswith("TAPCELL"):
            kind = "taps"
        elif "SPACER" in lef_class or master.startswith("FILLER"):
            kind = "fillers"
        else:
            kind = "cells"
        width, height = entry["size"]
        areas[kind] += width * height
        counts[kind] += 1
    if missing:
        fail(f"no LEF gives the size of {len(missing)} masters, such as {', '.join(sorted(missing)[:5])}")

    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core
    print(f"core {right - left:.3f} x {top - bottom:.3f} um at ({left:.3f}, {bottom:.3f}), {core:.1f} um2")
    print(f"{'kind':<8} {'count':>8} {'area um2':>11} {'share':>7}")
    for kind in ("cells", "taps", "macros"):
        print(f"{kind:<8} {counts[kind]:>8} {areas[kind]:>11.1f} {100.0 * areas[kind] / core:>6.1f}%")
    print(f"{'total':<8} {sum(counts[k] for k in ('cells', 'taps', 'macros')):>8} {used:>11.1f} {utilization:>6.1f}%")
    if counts["fillers"]:
        print(f"not counted: {counts['fillers']} fillers")

    if abs(utilization - args.target) > args.tolerance:
        fail(f"utilization {utilization:.1f}% is not within {args.tolerance:g} points of {args.target:g}%")
    print(f"utilization.py: PASS, {utilization:.1f}% within {args.tolerance:g} points of {args.target:g}%")


if __name__ == "__main__":
    main()
