#!/usr/bin/env python3
"""Floorplan and scan check of a level's DEF."""

import argparse
import fnmatch
import glob
import os
import re
import sys

FAULTS = ("orientation", "pin-side", "keep-out", "scan", "layer", "utilization", "macro-gap")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


def say(text):
    print(f"check_floorplan: {text}", flush=True)


def read_config(path):
    """Exported variables of a flow config.mk, without make's own expansion."""
    if not os.path.isfile(path):
        raise CheckError(f"missing flow settings {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def need(settings, name):
    if not settings.get(name):
        raise CheckError(f"the flow settings lack {name}")
    return settings[name]


def read_lef_sizes(paths):
    """Master sizes and signal pin edges (before orientation) from LEF files."""
    sizes, pin_edges = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            if not re.search(r"CLASS\s+BLOCK", body):
                continue
            edges = set()
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2)):
                    x1, y1, x2, y2 = map(float, rect.groups())
                    if x1 <= 0.001:
                        edges.add("west")
                    elif x2 >= width - 0.001:
                        edges.add("east")
                    elif y1 <= 0.001:
                        edges.add("south")
                    elif y2 >= height - 0.001:
                        edges.add("north")
            pin_edges[name] = edges
    return sizes, pin_edges


def statements(section):
    return [part.strip() for part in re.split(r";\s*\n", section) if part.strip()]


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "components": {},
        "pins": {},
        "nets": {},
        "special_layers": set(),
        "blockages": 0,
    }

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path} has no {name} section")
        return match.group(1)

    for item in statements(section("COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"unparsed component line: {item[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"][name.replace("\\", "")] = (master, location)

    for item in statements(section("PINS")):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"unparsed pin line: {item[:80]}")
        name, net, rest = match.groups()
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"][name.replace("\\", "")] = {
            "net": net.replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }

    for item in statements(section("NETS")):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"unparsed net line: {item[:80]}")
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+", 1)[0])
        design["nets"][name.replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in connections]

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", special.group(1)))
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    if rows:
        heights = sorted({y for _, y, _ in rows})
        pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0.0)
        design["rows"] = (min(x for x, _, _ in rows), heights[0],
                          max(x + width for x, _, width in rows), heights[-1] + pitch)
    blockages = re.search(r"^BLOCKAGES\s+(\d+)", text, re.M)
    design["blockages"] = int(blockages.group(1)) if blockages else 0
    return design


def oriented_edge(edge, orient):
    flips = {
        "N": {}, "FN": {"west": "east", "east": "west"},
        "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
        "FS": {"north": "south", "south": "north"},
    }
    if orient not in flips:
        raise CheckError(f"unexpected macro orientation {orient}")
    return flips[orient].get(edge, edge)


def box(location, size, orient):
    x, y = location[0], location[1]
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(design, sizes, pin_edges, settings, failures):
    die = design["die"]
    macros = {name: value for name, value in design["components"].items() if value[0] in pin_edges}
    if not macros:
        raise CheckError("no macros in the DEF")
    allowed = need(settings, "CHECK_MACRO_ORIENTATIONS").split()
    boxes = {}
    for name, (master, location) in sorted(macros.items()):
        if location is None:
            failures.append(f"macro {name} is not placed")
            continue
        orient = location[2]
        if orient not in allowed:
            failures.append(f"macro {name} is {orient}, allowed {' '.join(allowed)}")
        shape = box(location, sizes[master], orient)
        boxes[name] = (shape, {oriented_edge(edge, orient) for edge in pin_edges[master]})
        if shape[0] < die[0] or shape[1] < die[1] or shape[2] > die[2] or shape[3] > die[3]:
            failures.append(f"macro {name} lies outside the die")
    say(f"{len(macros)} macros, orientations {sorted({v[1][2] for v in macros.values() if v[1]})}")
    check_macro_gaps(macros, boxes, settings, failures)

    # Every pin edge must face another macro's pin edge across a channel
    if not settings.get("CHECK_CHANNEL"):
        say("no CHECK_CHANNEL, so macro pin edges are not paired")
        return boxes
    channel_least, channel_most = (float(value) for value in settings["CHECK_CHANNEL"].split())
    for name, (shape, edges) in sorted(boxes.items()):
        for edge in edges:
            partner = None
            for other, (other_shape, other_edges) in boxes.items():
                if other == name or other_shape[1] != shape[1]:
                    continue
                if edge == "west" and "east" in other_edges:
                    gap = shape[0] - other_shape[2]
                elif edge == "east" and "west" in other_edges:
                    gap = other_shape[0] - shape[2]
                else:
                    continue
                if channel_least - 0.001 <= gap <= channel_most + 0.001:
                    partner = other
            if partner is None:
                failures.append(f"the {edge} pin edge of {name} faces no macro across a channel")
    return boxes


def check_macro_gaps(macros, boxes, settings, failures):
    """Channels between neighbouring blocks of one master in a row: at most the
    width that CHECK_MACRO_GAP gives, as placed"""
    if not settings.get("CHECK_MACRO_GAP"):
        say("no CHECK_MACRO_GAP, so the channels between blocks in a row are not measured")
        return
    master, most = settings["CHECK_MACRO_GAP"].split()
    most = float(most)
    rows = {}
    for name, (shape, _edges) in boxes.items():
        if macros[name][0] == master:
            rows.setdefault((shape[1], shape[3]), []).append((shape[0], shape[2], name))
    if not rows:
        failures.append(f"CHECK_MACRO_GAP names {master}, which is not placed")
        return
    widest = 0.0
    for row in rows.values():
        row.sort()
        for (_low, high, name), (low, _high, other) in zip(row, row[1:]):
            gap = low - high
            widest = max(widest, gap)
            if gap > most + 1e-6:
                failures.append(f"the channel between {name} and {other} is {gap:.3f} um, "
                                f"more than {most:g}")
    say(f"{sum(len(row) for row in rows.values())} {master} blocks in {len(rows)} rows, "
        f"widest channel between neighbours {widest:.3f} um (at most {most:g})")


def check_keep_outs(design, sizes, boxes, settings, failures):
    halo_x, halo_y = (float(value) for value in need(settings, "MACRO_PLACE_HALO").split())
    zones = [(s[0] - halo_x, s[1] - halo_y, s[2] + halo_x, s[3] + halo_y) for s, _ in boxes.values()]
    inside = 0
    placed = 0
    for name, (master, location) in design["components"].items():
        if master in [design["components"][m][0] for m in boxes] or location is None:
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        placed += 1
        shape = box(location, sizes[master], location[2])
        if any(overlaps(shape, zone) for zone in zones):
            inside += 1
            if inside <= 5:
                failures.append(f"cell {name} lies in a macro keep-out")
    if inside > 5:
        failures.append(f"{inside} cells lie in macro keep-outs")
    if design["blockages"] == 0:
        failures.append("no placement blockages for the macro channels")
    say(f"{placed} placed cells against {len(zones)} keep-outs, {design['blockages']} blockages")


def check_utilization(design, sizes, boxes, settings, failures, stage):
    if settings.get("CORE_AREA"):
        core = [float(value) for value in settings["CORE_AREA"].split()]
    elif design.get("rows"):
        core = list(design["rows"])
        say("no CORE_AREA in the settings, so the rows of the DEF give the core")
    else:
        raise CheckError("neither the settings nor the DEF give the core area")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, (master, _) in design["components"].items():
        if master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    utilization = 100.0 * area / core_area
    target, tolerance = (float(value) for value in need(settings, "CHECK_UTILIZATION").split())
    say(f"utilization {utilization:.1f}% of a {core_area:.0f} um2 core at the {stage} (target {target:g} +- {tolerance:g})")
    if stage == "floorplan" and abs(utilization - target) > tolerance:
        failures.append(f"utilization {utilization:.1f}% is not within {tolerance:g} of {target:g}%")


def check_pins(design, settings, failures, stage):
    die = design["die"]
    signal_pins = [p for n, p in design["pins"].items() if p["net"] not in ("VDD", "VSS")]
    if stage == "floorplan" and signal_pins and all(p["at"] is None for p in signal_pins):
        say("no signal pin is placed yet, so pins are judged after placement")
        return
    rules = [rule.split(":") for rule in need(settings, "CHECK_PINS").split()]
    max_layer = int(need(settings, "MAX_ROUTING_LAYER").lstrip("M"))
    sides = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        if pin["at"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        along = (x - die[0]) / (die[2] - die[0]) if side in ("north", "south") else (y - die[1]) / (die[3] - die[1])
        sides[side] = sides.get(side, 0) + 1
        if pin["layer"] and int(pin["layer"].lstrip("M")) > max_layer:
            failures.append(f"pin {name} is on {pin['layer']}, above {need(settings, 'MAX_ROUTING_LAYER')}")
        for rule in rules:
            if not fnmatch.fnmatchcase(name, rule[0]):
                continue
            if side != rule[1]:
                failures.append(f"pin {name} is on the {side} edge, expected {rule[1]}")
            elif len(rule) > 2:
                low, high = (float(value) for value in rule[2].split("-"))
                if not low <= along <= high:
                    failures.append(f"pin {name} is at {along:.2f} of the {side} edge, expected {low:g} to {high:g}")
            break
        else:
            failures.append(f"pin {name} matches no pin rule")
    say(f"pins by edge: {sides}")


def check_layers(design, settings, failures):
    supply = need(settings, "CHECK_SUPPLY_LAYER")
    if not design["special_layers"]:
        failures.append("no power grid in the DEF")
        return
    top = max(design["special_layers"], key=lambda layer: int(layer.lstrip("M")))
    say(f"power grid on {' '.join(sorted(design['special_layers']))}")
    if top != supply:
        failures.append(f"the power grid ends on {top}, expected {supply}")
    # A chip top takes its supplies from bumps and may have no supply pins
    supply_pins = [p for n, p in design["pins"].items() if p["net"] in ("VDD", "VSS")]
    if settings.get("CHECK_SUPPLY_PINS", "yes") == "none":
        if supply_pins:
            failures.append("supply pins where none are expected")
    elif not supply_pins or any(p["layer"] != supply for p in supply_pins if p["layer"]):
        failures.append(f"supply pins are not all on {supply}")


def check_scan(design, settings, failures, stitched):
    components = design["components"]
    nets = design["nets"]
    exclude = settings.get("SCAN_EXCLUDE", "").split()
    flops = {name for name, (master, _) in components.items() if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master)}
    plain = [name for name in flops if not components[name][0].startswith("SDF")
             and not any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude)]
    scan = {name for name in flops if components[name][0].startswith("SDF")}
    say(f"{len(scan)} scan flops, {len(plain)} plain flops outside the exclusions")
    if not scan:
        failures.append("no scan flops")
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {sorted(plain)[0]}")

    pin_of = {}
    loads = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_of[pin] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    enable_net = pin_of.get(need(settings, "SCAN_ENABLE"))
    if enable_net is None:
        failures.append("the scan enable port drives no net")

    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                net_of[(instance, pin)] = net

    def fan_out(net):
        """Loads behind buffer and inverter trees, each with its count of inversions."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in nets.get(net, []):
                master = components.get(instance, ("",))[0]
                if instance != "PIN" and re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                    frontier.append((net_of.get((instance, "Y")), inversions + ("INV" in master)))
                elif (instance, pin) != ("PIN", None):
                    found.append((instance, pin, inversions))
        return found

    # Scan enables reach every scan flop through buffers from the port
    reached = set()
    for instance, pin, inversions in fan_out(enable_net) if enable_net else []:
        if instance in scan and pin == "SE" and inversions % 2 == 0:
            reached.add(instance)
    if scan - reached:
        failures.append(f"{len(scan - reached)} scan flops are not enabled from {need(settings, 'SCAN_ENABLE')}")

    if not stitched:
        say("chains are not stitched at this stage")
        return

    # Follow each chain from its input port, one scan input at a time, to its output port
    chained = set()
    for word in need(settings, "SCAN_CHAINS").split():
        clock, scan_in, scan_out = word.split(":")
        net = pin_of.get(scan_in)
        length = 0
        ended = False
        while net is not None and not ended:
            reached = fan_out(net)
            ends = [instance for instance, pin, _ in reached if instance in scan and pin == "SI"]
            ended = ("PIN", scan_out) in [(instance, pin) for instance, pin, _ in reached]
            if ended:
                break
            if len(ends) != 1 or ends[0] in chained:
                net = None
                break
            chained.add(ends[0])
            length += 1
            net = net_of.get((ends[0], "QN"))
        if not ended:
            failures.append(f"chain {scan_in} -> {scan_out} is broken after {length} flops")
        else:
            say(f"chain {scan_in} -> {scan_out}: {length} flops")
    if scan - chained:
        failures.append(f"{len(scan - chained)} scan flops are in no chain")


def inject(design, fault, macro_masters, settings):
    """Break the design in memory, to see the check fail."""
    components = design["components"]
    if fault == "orientation":
        name = next(n for n, (m, l) in sorted(components.items()) if m in macro_masters and l and l[2] == "FN")
        master, location = components[name]
        components[name] = (master, (location[0], location[1], "N"))
    elif fault == "pin-side":
        name = next(n for n in sorted(design["pins"]) if n.startswith("lookup") or n.startswith("clk"))
        design["pins"][name]["at"] = (design["die"][2], design["die"][3] / 2)
    elif fault == "keep-out":
        macro = next(n for n, (m, l) in sorted(components.items()) if m in macro_masters)
        cell = next(n for n, (m, l) in sorted(components.items()) if l and m not in macro_masters)
        x, y, _ = components[macro][1]
        components[cell] = (components[cell][0], (x + 1.0, y + 1.0, "N"))
    elif fault == "scan":
        net = next(n for n, c in sorted(design["nets"].items()) if any(p == "SI" for _, p in c))
        design["nets"][net] = [c for c in design["nets"][net] if c[1] != "SI"]
    elif fault == "layer":
        design["special_layers"].add("M7")
    elif fault == "macro-gap":
        # The east-most block of the lowest row moves 0.1 um further east
        master = need(settings, "CHECK_MACRO_GAP").split()[0]
        placed = [(l[1], l[0], n) for n, (m, l) in components.items() if m == master and l]
        _y, x, name = max(placed, key=lambda item: (-item[0], item[1]))
        master, location = components[name]
        components[name] = (master, (location[0] + 0.1, location[1], location[2]))
    elif fault == "utilization":
        for name, (master, location) in list(components.items()):
            if master not in macro_masters:
                del components[name]
    say(f"injected fault: {fault}")


def expand(text, settings):
    """Resolve $(NAME) references of a setting from the other settings and the environment."""
    for _ in range(10):
        match = re.search(r"\$\((\w+)\)", text)
        if not match:
            return text
        name = match.group(1)
        value = settings.get(name, os.environ.get(name))
        if value is None:
            raise CheckError(f"cannot resolve $({name}) in the flow settings")
        text = text.replace(match.group(0), value)
    raise CheckError(f"settings nest too deep: {text}")


def load_lefs(settings, extra):
    platform = os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", need(settings, "PLATFORM")))
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not lefs:
        raise CheckError(f"no LEF files in {platform}/lef")
    lefs += [expand(path, settings) for path in settings.get("CHECK_LEFS", "").split()] + extra
    for path in lefs:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
    sizes, pin_edges = read_lef_sizes(lefs)
    say(f"{len(sizes)} masters from {len(lefs)} LEF files")
    return sizes, pin_edges


def check_stage(settings, sizes, pin_edges, def_file, stage, fault=None):
    """All checks of one DEF; returns the failures."""
    failures = []
    design = read_def(def_file)
    say(f"{def_file}: die {design['die']}, {len(design['components'])} components, "
        f"{len(design['pins'])} pins, {len(design['nets'])} nets")
    # A hardened block's abstract stands in build/NAME/views, where its own flow writes it
    masters = {master for master, _ in design["components"].values()}
    for master in sorted(masters - set(sizes)):
        view = f"build/{master}/views/{master}.lef"
        if not os.path.isfile(view):
            raise CheckError(f"no LEF for {master}, and no {view}")
        more_sizes, more_edges = read_lef_sizes([view])
        sizes.update(more_sizes)
        pin_edges.update(more_edges)
        say(f"{master} from {view}")
    if fault:
        inject(design, fault, set(pin_edges), settings)
    boxes = check_macros(design, sizes, pin_edges, settings, failures)
    check_utilization(design, sizes, boxes, settings, failures, stage)
    check_pins(design, settings, failures, stage)
    check_layers(design, settings, failures)
    if stage == "placed":
        check_keep_outs(design, sizes, boxes, settings, failures)
    check_scan(design, settings, failures, stitched=stage == "placed")
    for failure in failures:
        say(f"FAIL: {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", help="check flow/LEVEL/config.mk against both DEFs in build/LEVEL")
    parser.add_argument("--config", help="the level's flow config.mk")
    parser.add_argument("--def", dest="def_file", help="DEF of the level")
    parser.add_argument("--stage", choices=("floorplan", "placed"))
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as a block's abstract")
    parser.add_argument("--inject", choices=FAULTS, help="break the input on purpose; the check must then fail")
    parser.add_argument("--self-test", action="store_true",
                        help="break the placed DEF in each way in turn and require every check to fail")
    parser.add_argument("--faults", nargs="+", choices=FAULTS,
                        help="the faults that --self-test tries (default: every fault that the level's settings check)")
    args = parser.parse_args()

    if args.level or args.self_test:
        level = args.level or "lpm_slice"
        config = f"flow/{level}/config.mk"
        stages = [(f"build/{level}/{level}_floorplan.def", "floorplan"),
                  (f"build/{level}/{level}_placed.def", "placed")]
    elif args.config and args.def_file and args.stage:
        config = args.config
        stages = [(args.def_file, args.stage)]
    else:
        parser.error("give --level, --self-test, or --config with --def and --stage")

    try:
        settings = read_config(config)
        say(f"settings from {config}")
        sizes, pin_edges = load_lefs(settings, args.lef)
        if args.self_test:
            def_file, stage = stages[-1]
            if check_stage(settings, sizes, pin_edges, def_file, stage):
                say("FAIL: the unbroken input already fails")
                return 1
            faults = args.faults or [fault for fault in FAULTS
                                     if fault != "macro-gap" or settings.get("CHECK_MACRO_GAP")]
            for fault in sorted(set(FAULTS) - set(faults)):
                say(f"fault {fault} not tried at {config}")
            missed = []
            for fault in faults:
                failures = check_stage(settings, sizes, pin_edges, def_file, stage, fault)
                # A moved block also lands in keep-outs: the channel check itself must fail
                if fault == "macro-gap":
                    failures = [failure for failure in failures if failure.startswith("the channel between")]
                if not failures:
                    missed.append(fault)
            if missed:
                say(f"FAIL: no check caught {', '.join(missed)}")
                return 1
            say(f"PASS: each of {len(faults)} faults was caught")
            return 0
        failures = []
        for def_file, stage in stages:
            failures += check_stage(settings, sizes, pin_edges, def_file, stage, args.inject)
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1
    if failures:
        say(f"{len(failures)} failures")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
