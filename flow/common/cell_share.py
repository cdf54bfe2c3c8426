#!/usr/bin/env python3
"""Cell count and threshold-voltage share of a flat ASAP7 netlist."""
import re
import sys
from collections import Counter

if len(sys.argv) != 2:
    sys.exit("usage: cell_share.py NETLIST")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"cell_share.py: {error}")

print(f"cell_share.py: reading {sys.argv[1]}")
cells = re.findall(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+\S+\s*\(", text, re.M)
macros = re.findall(r"^\s*(fakeram\w+)\s+\S+\s*\(", text, re.M)
if not cells:
    sys.exit("cell_share.py: no ASAP7 cells found")
flavours = Counter(name.rsplit("_", 1)[1] for name in cells)
flops = sum(1 for name in cells if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", name))
total = len(cells)
print(f"standard cells {total}, flops {flops}, macros {len(macros)}")
for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"{label} {flavours[flavour]} ({100.0 * flavours[flavour] / total:.1f}%)")
