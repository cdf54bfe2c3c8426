#!/usr/bin/env python3
"""Supply pins and top obstructions of the top's abstract"""

import argparse
import re
import sys

SUPPLY_NETS = ("VDD", "VSS")
SUPPLY_LAYERS = ("M8", "M9")


def fail(message):
    print(f"handoff_lef: FAIL: {message}")
    sys.exit(1)


def read_straps(path):
    straps = {net: [] for net in SUPPLY_NETS}
    units = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:1] == ["units"] and len(fields) == 2:
                units = int(fields[1])
            elif len(fields) == 6 and fields[0] in straps and fields[1] in SUPPLY_LAYERS:
                straps[fields[0]].append((fields[1], *(int(value) for value in fields[2:])))
            else:
                fail(f"{path} line {number} is no strap: {line.strip()}")
    if units is None:
        fail(f"{path} gives no database units")
    for net, boxes in straps.items():
        for layer in SUPPLY_LAYERS:
            if not any(box[0] == layer for box in boxes):
                fail(f"{path} has no {layer} strap of {net}")
    return units, straps


def micron(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def supply_pin(net, boxes, width, height, units):
    use = "POWER" if net == "VDD" else "GROUND"
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in SUPPLY_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        for _, x1, y1, x2, y2 in sorted(box for box in boxes if box[0] == layer):
            # Straps may run a few nanometres past the die edge; clip them to it
            x1, x2 = max(x1, 0), min(x2, width)
            y1, y2 = max(y1, 0), min(y2, height)
            lines.append(f"        RECT  {micron(x1, units)} {micron(y1, units)} "
                         f"{micron(x2, units)} {micron(y2, units)} ;")
    lines += ["    END", f"  END {net}"]
    return lines


def clip_obstruction(line, width, height, units):
    fields = line.split()
    x1, y1, x2, y2 = (round(float(value) * units) for value in fields[1:5])
    x1, x2 = max(x1, 0), min(x2, width)
    y1, y2 = max(y1, 0), min(y2, height)
    return (f"     RECT  {micron(x1, units)} {micron(y1, units)} "
            f"{micron(x2, units)} {micron(y2, units)} ;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="abstract as the router wrote it")
    parser.add_argument("--straps", required=True, help="VDD and VSS straps on M8 and M9, in database units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, straps = read_straps(args.straps)
    with open(args.raw) as handle:
        raw = handle.read().splitlines()

    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in raw
                 if re.match(r"\s*SIZE\s", line)), None)
    if size is None:
        fail(f"{args.raw} has no SIZE")
    width = round(float(size.group(1)) * units)
    height = round(float(size.group(2)) * units)

    # Swap the supply pins for the straps, and keep obstructions below M8
    out = [f"# Supply pins from the M8 and M9 straps, written by scripts/handoff_lef.py"]
    replaced = set()
    skipping = None
    in_obs = False
    obs_layer = None
    for line in raw:
        stripped = line.strip()
        if skipping:
            if stripped == f"END {skipping}":
                skipping = None
            continue
        pin = re.match(r"PIN (\S+)$", stripped)
        if pin and pin.group(1) in SUPPLY_NETS:
            net = pin.group(1)
            out += supply_pin(net, straps[net], width, height, units)
            replaced.add(net)
            skipping = net
            continue
        if stripped == "OBS":
            in_obs = True
            out.append(line)
            continue
        if in_obs:
            if stripped == "END":
                in_obs = False
                out.append(line)
                continue
            layer = re.match(r"LAYER (\S+) ;$", stripped)
            if layer:
                obs_layer = layer.group(1)
                if obs_layer not in SUPPLY_LAYERS:
                    out.append(line)
                continue
            if stripped.startswith("RECT"):
                if obs_layer not in SUPPLY_LAYERS:
                    out.append(clip_obstruction(stripped, width, height, units))
                continue
            fail(f"unexpected line in the obstructions of {args.raw}: {stripped}")
        out.append(line)

    missing = set(SUPPLY_NETS) - replaced
    if missing:
        fail(f"{args.raw} has no pin {' or '.join(sorted(missing))}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    counts = ", ".join(f"{net} {sum(1 for box in straps[net] if box[0] == layer)} on {layer}"
                       for net in SUPPLY_NETS for layer in SUPPLY_LAYERS)
    print(f"handoff_lef: wrote {args.out}, supply straps {counts}")


if __name__ == "__main__":
    main()
