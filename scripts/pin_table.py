#!/usr/bin/env python3
"""Pin table of the top: one row per signal pin of an abstract LEF.

The table fixes every signal pin of lpm_top where release 1.0's abstract put
it. flow/lpm_top/pins.tcl places the pins from it, and the hand-off read-back
(scripts/handoff_check_lef.tcl) compares each delivered top abstract with it.
It is made once, from 1.0's abstract: make pin-table PIN_ABSTRACT=...
"""

import argparse
import hashlib
import os
import re
import sys
from decimal import Decimal

SOURCE = "the abstract of release 1.0 (layout T13 at commit f54d3bb)"
SUPPLY_USES = ("POWER", "GROUND")
SUPPLY_NAMES = ("VDD", "VSS")
# Statements of a pin that carry no geometry
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "ANTENNA")


def fail(message):
    sys.exit(f"pin_table: FAIL: {message}")


def to_units(text, units, where):
    """Microns of the LEF as whole database units; anything off the grid fails."""
    try:
        value = Decimal(text) * units
    except ArithmeticError:
        fail(f"{where}: {text} is no number")
    if value != value.to_integral_value():
        fail(f"{where}: {text} um is off the grid of {units} units per um")
    return int(value)


def micron(value, units):
    digits = len(str(units)) - 1
    return f"{Decimal(value) / units:.{digits}f}"


def read_abstract(path):
    """Units, macro name, size and {pin: (use, [(layer, x1, y1, x2, y2)])} of a one-macro LEF."""
    units = None
    macro = None
    size = None
    pins = {}
    pin = None
    in_port = False
    layer = None
    depth = None  # None outside MACRO; "macro", "pin", "obs" inside
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        stripped = line.split("#", 1)[0].strip()
        if not stripped:
            continue
        words = stripped.rstrip(";").split()
        if depth is None:
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                units = int(words[2])
            elif words[0] == "MACRO":
                if macro is not None:
                    fail(f"{where}: a second macro {words[1]}; one abstract, one macro")
                macro = words[1]
                depth = "macro"
            continue
        if depth == "macro":
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    fail(f"{where}: unparsed SIZE: {stripped}")
                size = words[1], words[3]
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    fail(f"{where}: pin {pin} appears twice")
                pins[pin] = [None, []]
                depth = "pin"
                in_port = False
                layer = None
            elif words[0] == "OBS":
                depth = "obs"
            elif words == ["END", macro]:
                depth = "done"
            continue
        if depth == "obs":
            if words == ["END"]:
                depth = "macro"
            continue
        if depth == "pin":
            if in_port:
                if words == ["END"]:
                    in_port = False
                elif words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5:
                    if layer is None:
                        fail(f"{where}: pin {pin} has a RECT before any LAYER")
                    box = [to_units(value, units, where) for value in words[1:]]
                    pins[pin][1].append((layer, *box))
                else:
                    fail(f"{where}: pin {pin} has a shape that the table cannot hold: {stripped}")
            elif words == ["END", pin]:
                depth = "macro"
                pin = None
            elif words == ["PORT"]:
                if pins[pin][1]:
                    fail(f"{where}: pin {pin} has a second PORT")
                in_port = True
            elif words[0] == "USE" and len(words) == 2:
                pins[pin][0] = words[1]
            elif words[0].startswith(PIN_STATEMENTS):
                pass
            else:
                fail(f"{where}: unparsed statement in pin {pin}: {stripped}")
            continue
    if units is None:
        fail(f"{path} gives no DATABASE MICRONS")
    if macro is None:
        fail(f"{path} has no MACRO")
    if depth != "done":
        fail(f"{path} ends inside macro {macro}")
    if size is None:
        fail(f"macro {macro} of {path} has no SIZE")
    size = tuple(to_units(value, units, f"{path} SIZE") for value in size)
    return units, macro, size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("abstract", help="abstract LEF of the top, with its supply pins")
    parser.add_argument("--out", required=True, help="pin table to write")
    args = parser.parse_args()

    units, macro, (width, height), pins = read_abstract(args.abstract)
    rows = []
    for name in sorted(pins):
        use, shapes = pins[name]
        if use in SUPPLY_USES or name in SUPPLY_NAMES:
            continue
        if use not in (None, "SIGNAL", "CLOCK"):
            fail(f"pin {name} is of use {use}, neither signal nor supply")
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes; the table holds one shape a pin")
        layer, x1, y1, x2, y2 = shapes[0]
        if x1 >= x2 or y1 >= y2:
            fail(f"pin {name} has an empty rectangle on {layer}")
        # pins.tcl places a pin by its centre and size, so both must fall on the grid
        if (x2 - x1) % 2 or (y2 - y1) % 2:
            fail(f"pin {name} on {layer} has no centre on the grid of {units} units per um")
        if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
            fail(f"pin {name} reaches outside the {macro} outline on {layer}")
        rows.append((name, layer, x1, y1, x2, y2))
    if not rows:
        fail(f"{args.abstract} has no signal pin")

    with open(args.abstract, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    lines = [
        f"# Signal pins of {macro}, generated by scripts/pin_table.py from {SOURCE}.",
        "# Do not edit by hand: the table is made once from that abstract (make pin-table).",
        f"# abstract: {os.path.basename(args.abstract)} of the 1.0 hand-off set, sha256 {digest}",
        f"# macro: {macro} {micron(width, units)} {micron(height, units)}",
        f"# pins: {len(rows)}; rectangles in um: x_low y_low x_high y_high",
        "name,layer,x_low,y_low,x_high,y_high",
    ]
    for name, layer, *box in rows:
        lines.append(",".join([name, layer] + [micron(value, units) for value in box]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    layers = {}
    for row in rows:
        layers[row[1]] = layers.get(row[1], 0) + 1
    counts = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
    print(f"pin_table: wrote {args.out}, {len(rows)} signal pins of {macro} ({counts})")


if __name__ == "__main__":
    main()
