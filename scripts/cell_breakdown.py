#!/usr/bin/env python3
# Placed-cell breakdown by level

import argparse
import os
import re
import sys
import textwrap
from collections import Counter

MACROS = {"fakeram_256x128", "lpm_slice"}
SLICES = 8
SLICE_ESTIMATE = 33000
TOP_ESTIMATE = 36000
CHIP_ESTIMATE = 300000

LOGIC_MASTER = r"^(?!TAPCELL|DECAP|FILLER)"
REPEATER_MASTER = r"^(BUF|HB\d|INV|CKINVDC)"

# Classify by instance name after the netlist names, in this order. Each rule
# gives its class and the masters that it admits.
NAME_RULES = [
    ("fill and decap", "fill", r"^FILLER_", r"^(DECAP|FILLER)"),
    ("tap", "taps", r"^TAP_TAPCELL_ROW_", r"^TAPCELL"),
    ("endcap", "taps", r"^PHY_EDGE_ROW_", r"^TAPCELL"),
    ("hold buffer", "hold", r"^hold(_hop)?\d+$", r"^(BUF|HB\d)"),
    ("clock tree buffer", "clock", r"^(clkbuf_|clkload\d+$)", r"^(BUF|INV|CKINV)"),
    ("clock trunk", "clock", r"^clk_(trunk|htree|tap|pad)_", r"^BUF"),
    ("repair buffer", "repeaters", r"^(rebuffer|split|wire|max_length|load_slew)\d+$", REPEATER_MASTER),
    ("port buffer", "repeaters", r"^(input|output)\d+$", REPEATER_MASTER),
    ("scan-out buffer", "repeaters", r"^scan_out_\d+_buffer$", r"^BUF"),
    ("remapped by repair", "logic", r"^remap\d+$", LOGIC_MASTER),
    ("ECO gate", "logic", r"^eco_", LOGIC_MASTER),
]

# Classify the rest by master. Tie cells take the name of the cell that they tie.
MASTER_RULES = [
    ("tie cell", "logic", r"^TIE(HI|LO)"),
]

CLASSES = ["logic", "repeaters", "hold", "clock", "taps"]


class BreakdownError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")


# Read the cell instances of a flat synthesized netlist, by name
def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Take escaped names out first, since they may hold any character
    escaped = []

    def hide(match):
        escaped.append(match.group(0)[1:])
        return f" @{len(escaped) - 1} "

    text = re.sub(r"\\\S+", hide, text)

    def name_of(token):
        return escaped[int(token[1:])] if token.startswith("@") else token

    modules = re.findall(r"\bmodule\b", text)
    ends = re.findall(r"\bendmodule\b", text)
    if len(modules) != 1 or len(ends) != 1:
        raise BreakdownError(f"{path}: expected one flat module, found {len(modules)} modules "
                             f"and {len(ends)} endmodule lines")
    body = text[text.index("module"):text.index("endmodule")]
    statements = body.split(";")
    if not re.match(r"module\s+\S+", statements[0].strip()):
        raise BreakdownError(f"{path}: no module header")

    cells = {}
    for statement in statements[1:]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"^(\S+) (\S+) ?\((.*)\)$", statement)
        if not match:
            raise BreakdownError(f"{path}: cannot parse statement: {statement[:120]}")
        name = name_of(match.group(2))
        if name in cells:
            raise BreakdownError(f"{path}: instance {name} appears twice")
        cells[name] = name_of(match.group(1))
    if not cells:
        raise BreakdownError(f"{path}: no cell instances")
    return cells


# Read the components of a DEF, by name, with master and placement status
def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    database = re.sub(r"\.def$", ".odb", path)
    if database != path and os.path.exists(database) and os.path.getmtime(database) > os.path.getmtime(path):
        handle.close()
        raise BreakdownError(f"{path} is older than {database}, write it again from the database")

    design = None
    declared = None
    components = {}
    section = "header"
    statement = ""
    with handle:
        for line in handle:
            if section == "header":
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                    section = "components"
            elif section == "components":
                if line.startswith("END COMPONENTS"):
                    if statement.strip():
                        raise BreakdownError(f"{path}: unterminated component: {statement.strip()[:120]}")
                    section = "rest"
                    continue
                statement += line
                if ";" not in line:
                    continue
                fields = statement.split()
                statement = ""
                if fields[0] != "-" or len(fields) < 4 or fields[-1] != ";":
                    raise BreakdownError(f"{path}: cannot parse component: {' '.join(fields)[:120]}")
                status = next((word for word in ("PLACED", "FIXED", "COVER", "UNPLACED") if word in fields), None)
                name = re.sub(r"\\(.)", r"\1", fields[1])
                if name in components:
                    raise BreakdownError(f"{path}: component {name} appears twice")
                components[name] = (fields[2], status)
            elif line.startswith("END DESIGN"):
                section = "end"

    if declared is None:
        raise BreakdownError(f"{path}: no COMPONENTS section")
    if section != "end":
        raise BreakdownError(f"{path}: truncated in its {section} section, no END DESIGN")
    if len(components) != declared:
        raise BreakdownError(f"{path}: {len(components)} components read, {declared} declared")
    return design, components


# Count the placed instances by rule and by class
def classify(components, netlists, path):
    rules = Counter()
    classes = Counter()
    macros = Counter()
    unclassified = []
    for name, (master, status) in components.items():
        if master in MACROS:
            macros[master] += 1
            continue
        if status not in ("PLACED", "FIXED"):
            raise BreakdownError(f"{path}: {name} ({master}) is {status or 'without a status'}, not placed")
        found = None
        for label, cells in netlists:
            if name in cells and re.match(LOGIC_MASTER, master):
                found = (label, "logic")
                break
        if found is None:
            for label, kind, name_pattern, master_pattern in NAME_RULES:
                if re.match(name_pattern, name):
                    if not re.match(master_pattern, master):
                        raise BreakdownError(f"{path}: {name} takes the rule '{label}' but its master "
                                             f"{master} does not fit it")
                    found = (label, kind)
                    break
        if found is None:
            for label, kind, master_pattern in MASTER_RULES:
                if re.match(master_pattern, master):
                    found = (label, kind)
                    break
        if found is None:
            unclassified.append(f"{name} ({master})")
            continue
        rules[found[0]] += 1
        classes[found[1]] += 1
    if unclassified:
        shown = ", ".join(unclassified[:10])
        raise BreakdownError(f"{path}: {len(unclassified)} of {len(components)} instances fit no rule: {shown}")
    return rules, classes, macros


# Gather the figures of one level
def level_figures(label, run, netlist_path, def_path, name_netlists):
    print(f"cell_breakdown: {label}: reading {netlist_path}", flush=True)
    synthesized = read_netlist(netlist_path)
    macro_count = sum(1 for cell in synthesized.values() if cell in MACROS)
    netlists = []
    for name_label, path in name_netlists:
        cells = synthesized if path == netlist_path else read_netlist(path)
        netlists.append((name_label, cells))
    print(f"cell_breakdown: {label}: reading {def_path}", flush=True)
    design, components = read_def(def_path)
    rules, classes, macros = classify(components, netlists, def_path)
    placed = sum(classes[kind] for kind in CLASSES)
    print(f"cell_breakdown: {label}: {len(synthesized) - macro_count} synthesized, {placed} placed, "
          f"{classes['fill']} fill and decap", flush=True)
    return {
        "label": label,
        "run": run,
        "design": design,
        "synthesized": len(synthesized) - macro_count,
        "synthesized macros": macro_count,
        "placed": placed,
        "classes": classes,
        "rules": rules,
        "macros": macros,
    }


# Write bad copies of a DEF and check that each is refused
def fault_targets(def_path, netlist_path, directory):
    with open(def_path) as handle:
        lines = handle.readlines()
    first = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    last = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    middle = (first + last) // 2
    victim = next(i for i in range(first, last) if re.match(r"\s*- rebuffer\d+ ", lines[i]))

    truncated = f"{directory}/truncated.def"
    with open(truncated, "w") as handle:
        handle.writelines(lines[:middle])
        handle.write(lines[middle][:len(lines[middle]) // 2])
    renamed = f"{directory}/renamed.def"
    with open(renamed, "w") as handle:
        handle.writelines(lines[:victim])
        handle.write(re.sub(r"- rebuffer(\d+) ", r"- mystery\1 ", lines[victim], count=1))
        handle.writelines(lines[victim + 1:])
    missing = f"{directory}/missing.def"

    cases = [
        ("a DEF cut in the middle of its components", truncated),
        ("a repair buffer renamed mystery*", renamed),
        ("a DEF that does not exist", missing),
    ]
    results = []
    for label, path in cases:
        print(f"cell_breakdown: fault target: {label}", flush=True)
        try:
            level_figures("fault target", "-", netlist_path, path, [("synthesized", netlist_path)])
        except BreakdownError as error:
            results.append((label, path, str(error)))
            continue
        raise BreakdownError(f"fault target passed: {label} ({path})")
    return results


def number(value):
    return f"{value:,}"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=78) + "\n"


def table(header, rows, indent=""):
    lines = [f"{indent}.. list-table::", f"{indent}   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"{indent}   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"{indent}     - {cell}".rstrip())
    return "\n".join(lines) + "\n"


# Write the run record
def report(levels, faults, command):
    slice_level, top_level, eco_level = levels
    kinds = {label: kind for label, kind, *_ in NAME_RULES}
    kinds.update({label: kind for label, kind, _ in MASTER_RULES})

    def without_taps(level):
        return level["placed"] - level["classes"]["taps"]

    def chip(level, figure):
        return SLICES * figure(slice_level) + figure(level)

    def above(value, estimate):
        return f"{100.0 * (value - estimate) / estimate:+.1f}%"

    slice_run, top_run, eco_run = slice_level["run"], top_level["run"], eco_level["run"]
    title = f"Placed cells of layouts {slice_run}, {top_run} and {eco_run}"
    out = [title, "=" * len(title), ""]
    out.append(paragraph(
        f"This record counts the cells of the slice's layout {slice_run}, the top's layout {top_run} "
        f"and the ECO revision's layout {eco_run}, as synthesized and as placed. It was "
        "written by::"))
    out.append(f"    {command}\n")
    out.append(paragraph(
        "The script reads each level's synthesized netlist and the DEF that the flow "
        "writes from the level's final database, and stops if the DEF is older than "
        "the database. The synthesized size leaves out the SRAM macros and the "
        "slices. Every placed instance must fit a rule, by its name in a synthesized "
        "netlist, by the name that the flow or a repair step gives it, or by its "
        "master, or the script stops."))

    out += ["Levels", "------", ""]
    header = ["level", "layout", "synthesized", "placed", "logic", "repeaters", "hold", "clock",
              "taps", "fill and decap"]
    rows = []
    for level in levels:
        classes = level["classes"]
        rows.append([level["label"], level["run"], number(level["synthesized"]), number(level["placed"])]
                    + [number(classes[kind]) for kind in CLASSES] + [number(classes["fill"])])
    out.append(table(header, rows))
    out.append(paragraph(
        "Placed is the sum of logic, repeaters, hold buffers, clock buffers and taps. "
        "Fill and decap cells are not counted in it. Taps are the tap cells and the "
        "endcaps at the ends of the rows, which at the top also line the halo of every "
        "slice. Logic holds the synthesized cells under their own names, the cells "
        f"that timing repair remapped, tie cells and, in {eco_run}, the gates and registers "
        "of the ECO. Clock holds the tree builder's buffers and, at the top, the "
        "trunk, H-tree and tap buffers that the flow places by script."))

    out += ["Rules", "-----", ""]
    netlist_rules = []
    for level in levels:
        for label in level["rules"]:
            if label not in kinds and label not in netlist_rules:
                netlist_rules.append(label)
    rows = []
    for label in netlist_rules + list(kinds):
        rows.append([label, kinds.get(label, "logic")] + [number(level["rules"][label]) for level in levels])
    macro_row = ["macros (not counted)", "macros"]
    for level in levels:
        macro_row.append(", ".join(f"{count} {master}" for master, count in sorted(level["macros"].items())))
    rows.append(macro_row)
    out.append(table(["rule", "class"] + [level["run"] for level in levels], rows))

    eco_gates = eco_level["rules"]["ECO gate"]
    eco_registers = eco_level["rules"]["ECO netlist"]
    out.append(paragraph(
        f"{eco_run} holds {number(eco_gates + eco_registers)} cells that the ECO added, "
        f"{number(eco_gates)} gates named eco_* and {number(eco_registers)} registers "
        "named as in the ECO's synthesized netlist. Of the top's synthesized cells, "
        f"{number(top_level['rules']['synthesized'])} of {number(top_level['synthesized'])} "
        f"are placed under their own names in {top_run}, and of the slice's "
        f"{number(slice_level['rules']['synthesized'])} of {number(slice_level['synthesized'])} "
        f"in {slice_run}. Repair removed or remapped the others."))

    out += ["Chip", "----", ""]
    placed = lambda level: level["placed"]
    synthesized = lambda level: level["synthesized"]
    fill = lambda level: level["classes"]["fill"]
    rows = [
        ["slice, placed", number(SLICE_ESTIMATE), number(slice_level["placed"]), number(slice_level["placed"])],
        ["slice, placed without taps", number(SLICE_ESTIMATE), number(without_taps(slice_level)),
         number(without_taps(slice_level))],
        ["top, placed", number(TOP_ESTIMATE), number(top_level["placed"]), number(eco_level["placed"])],
        ["top, placed without taps", number(TOP_ESTIMATE), number(without_taps(top_level)),
         number(without_taps(eco_level))],
        ["8 slices and the top, placed", number(CHIP_ESTIMATE), number(chip(top_level, placed)),
         number(chip(eco_level, placed))],
        ["8 slices and the top, placed without taps", number(CHIP_ESTIMATE),
         number(chip(top_level, without_taps)), number(chip(eco_level, without_taps))],
        ["8 slices and the top, synthesized", "", number(chip(top_level, synthesized)),
         number(chip(eco_level, synthesized))],
        ["8 slices and the top, fill and decap", "", number(chip(top_level, fill)), number(chip(eco_level, fill))],
    ]
    out.append(table(["figure", "estimate", f"base ({slice_run}, {top_run})", f"ECO ({slice_run}, {eco_run})"], rows))
    slice_repair = sum(slice_level["classes"][kind] for kind in ("repeaters", "hold"))
    out.append(paragraph(
        f"The base chip places {number(chip(top_level, placed))} cells, "
        f"{above(chip(top_level, placed), CHIP_ESTIMATE)} against the estimate of "
        f"{number(CHIP_ESTIMATE)}, and {number(chip(top_level, without_taps))} without "
        f"taps ({above(chip(top_level, without_taps), CHIP_ESTIMATE)}). The estimate of "
        f"{number(SLICE_ESTIMATE)} cells a slice is a synthesized size, and {slice_run}'s "
        f"netlist holds {number(slice_level['synthesized'])} "
        f"({above(slice_level['synthesized'], SLICE_ESTIMATE)}). Placed, the slice "
        f"holds {number(without_taps(slice_level))} cells without taps "
        f"({above(without_taps(slice_level), SLICE_ESTIMATE)}), since repair added "
        f"{number(slice_repair)} repeaters and hold buffers. The top's "
        f"{number(without_taps(top_level))} placed cells without taps are "
        f"{above(without_taps(top_level), TOP_ESTIMATE)} against its estimate of "
        f"{number(TOP_ESTIMATE)}, and its {number(top_level['classes']['taps'])} taps "
        "and endcaps come on top of that."))

    out += ["Fault targets", "-------------", ""]
    out.append(paragraph(
        "The same command writes bad copies of the slice's DEF to its scratch folder, "
        "reads them, and stops if any of them passes. Each failed as it must:"))
    for label, path, message in faults:
        out.append(f"* {label} (``{path}``)::\n")
        out.append(f"    {message}\n")
    out.append(paragraph(
        "Not checked: the final databases themselves, which are read through their "
        "DEFs. The eight slices are one hardened block, so the chip's figures take "
        f"{slice_run}'s counts eight times."))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Count the synthesized and placed cells of each level.")
    parser.add_argument("--slice-netlist", default="build/lpm_slice/synth/lpm_slice.v")
    parser.add_argument("--slice-def", default="build/lpm_slice/lpm_slice_final.def")
    parser.add_argument("--top-netlist", default="build/lpm_top/synth/lpm_top.v")
    parser.add_argument("--top-def", default="build/lpm_top/lpm_top_final.def")
    parser.add_argument("--eco-netlist", default="build/eco/synth/lpm_top.v")
    parser.add_argument("--eco-def", default="build/eco/layout/lpm_top_eco_final.def")
    parser.add_argument("--out", required=True, help="reStructuredText record to write")
    parser.add_argument("--faults", required=True, help="scratch folder for the fault targets' DEFs")
    parser.add_argument("--command", help="command line to name in the record")
    parser.add_argument("--slice-run", default="S10", help="name of the slice's layout run")
    parser.add_argument("--top-run", default="T27", help="name of the top's layout run")
    parser.add_argument("--eco-run", default="E27", help="name of the ECO revision's layout run")
    args = parser.parse_args()

    try:
        levels = [
            level_figures("lpm_slice", args.slice_run, args.slice_netlist, args.slice_def,
                          [("synthesized", args.slice_netlist)]),
            level_figures("lpm_top", args.top_run, args.top_netlist, args.top_def,
                          [("synthesized", args.top_netlist)]),
            level_figures("lpm_top, ECO", args.eco_run, args.eco_netlist, args.eco_def,
                          [("synthesized", args.top_netlist), ("ECO netlist", args.eco_netlist)]),
        ]
        for level, design in zip(levels, ("lpm_slice", "lpm_top", "lpm_top")):
            if level["design"] != design:
                raise BreakdownError(f"{level['run']}: the DEF holds {level['design']}, not {design}")
        os.makedirs(args.faults, exist_ok=True)
        faults = fault_targets(args.slice_def, args.slice_netlist, args.faults)
    except BreakdownError as error:
        print(f"cell_breakdown: FAIL: {error}", file=sys.stderr)
        return 1

    command = args.command or "python3 scripts/cell_breakdown.py " + " ".join(sys.argv[1:])
    text = report(levels, faults, command)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"cell_breakdown: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
