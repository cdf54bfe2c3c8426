#!/usr/bin/env python3
# Top supply bumps

import argparse
import re
import sys

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
POINT_STEP = 2.0
LAYER = "M9"
NETS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"bumps.py: {message}")


def read_def(path):
    """Return the DEF's units, die box and the supply nets' straight wires on LAYER."""
    units = None
    die = None
    wires = {net: [] for net in NETS}
    net = None
    in_special = False
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
    segment = re.compile(
        rf"(?:ROUTED|NEW)\s+{LAYER}\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s+{point}\s+{point}\s*;?\s*$"
    )
    with open(path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1]
                    continue
                if net not in wires:
                    continue
                found = segment.search(text)
                if not found:
                    continue
                width, x1, y1, x2, y2 = found.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                wires[net].append((int(width), int(x1), int(y1), int(x2), int(y2)))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not in_special:
        fail(f"{path} has no SPECIALNETS")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for name in NETS:
        if not wires[name]:
            fail(f"{path} has no {LAYER} wires on {name}")
        wires[name] = [tuple(value * scale for value in wire) for wire in wires[name]]
    return die, wires


def full_straps(wires, die):
    """Return the x of the vertical straps that run the die's whole height."""
    x_low, y_low, x_high, y_high = die
    straps = set()
    for width, x1, y1, x2, y2 in wires:
        if x1 == x2 and min(y1, y2) <= y_low + width and max(y1, y2) >= y_high - width:
            straps.add(round(x1, 4))
    return sorted(straps)


def bump_points(wires, x, y):
    """Return points on the net's wires under a pad centred at (x, y), POINT_STEP apart."""
    half = PAD_SIZE / 2
    points = []
    for width, x1, y1, x2, y2 in wires:
        if x1 == x2 and abs(x1 - x) <= half:
            low = max(min(y1, y2), y - half)
            high = min(max(y1, y2), y + half)
            steps = int((high - low) / POINT_STEP + 1e-6)
            points += [(x1, low + step * POINT_STEP) for step in range(steps + 1)]
        elif y1 == y2 and abs(y1 - y) <= half:
            low = max(min(x1, x2), x - half)
            high = min(max(x1, x2), x + half)
            steps = int((high - low) / POINT_STEP + 1e-6)
            points += [(low + step * POINT_STEP, y1) for step in range(steps + 1)]
    return sorted(set((round(px, 3), round(py, 3)) for px, py in points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="top DEF with its supply grid")
    parser.add_argument("--out", required=True, help="TOML file to write")
    args = parser.parse_args()

    die, wires = read_def(args.def_path)
    x_low, y_low, x_high, y_high = die
    half = PAD_SIZE / 2
    print(f"bumps.py: die {x_high - x_low:.3f} x {y_high - y_low:.3f} um from {args.def_path}")

    # Stagger the rows: VDD and VSS alternate every half pitch and the array is centred in y
    row_pitch = BUMP_PITCH / 2
    row_count = int((y_high - y_low - PAD_SIZE) / row_pitch + 1e-6) + 1
    first_row = y_low + half + (y_high - y_low - PAD_SIZE - (row_count - 1) * row_pitch) / 2
    rows = [first_row + row * row_pitch for row in range(row_count)]

    sections = []
    for index, net in enumerate(NETS):
        # Put each column of bumps on a strap, from the first whose pad lies on the die
        straps = [x for x in full_straps(wires[net], die) if x - half >= x_low]
        if not straps:
            fail(f"no {LAYER} strap of {net} runs the die's height")
        columns = []
        x = straps[0]
        while x + half <= x_high:
            if not any(abs(strap - x) < 1e-3 for strap in straps):
                fail(f"no {net} strap at x {x:.3f} um for a bump column")
            columns.append(x)
            x += BUMP_PITCH
        bumps = [(column, row) for row in rows[index::2] for column in columns]

        lines = []
        for x, y in bumps:
            points = bump_points(wires[net], x, y)
            if not points:
                fail(f"no {net} wire under the pad at ({x:.3f}, {y:.3f})")
            lines.append("  " + ", ".join(f'["{LAYER}", {px:.3f}, {py:.3f}]' for px, py in points) + ",")
        point_count = sum(line.count("[") for line in lines)
        print(f"bumps.py: {net}: {len(bumps)} bumps in {len(columns)} columns and "
              f"{len(rows[index::2])} rows, {point_count} points")
        sections.append(f"sources.{net} = [\n" + "\n".join(lines) + "\n]")

    header = [
        f"# Generated by scripts/bumps.py from {args.def_path}; do not edit",
        "",
        f"# VDD and VSS bumps, each every {BUMP_PITCH:g} um, fed at the {LAYER} straps under their {PAD_SIZE:g} um pads",
        "[power]",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(header) + "\n" + "\n\n".join(sections) + "\n")
    print(f"bumps.py: wrote {args.out}")


if __name__ == "__main__":
    main()
