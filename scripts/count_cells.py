#!/usr/bin/env python3
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.32

cell_pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(")
flop_prefixes = ("DFF", "SDF")
latch_prefixes = ("DHL", "DLL")

cells = Counter()
flavors = Counter()
flops = 0
latches = 0
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = cell_pattern.match(line)
        if not match:
            continue
        name, flavor = match.groups()
        cells[name] += 1
        flavors[flavor] += 1
        if name.startswith(flop_prefixes):
            flops += 1
        elif name.startswith(latch_prefixes):
            latches += 1

total = sum(cells.values())
slvt = flavors["SL"] / total if total else 0.0
print(f"cells {total}")
print(f"flops {flops}")
print(f"latches {latches}")
for flavor, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"{label} {flavors[flavor]} ({100.0 * flavors[flavor] / max(total, 1):.1f}%)")
print("largest kinds: " + ", ".join(f"{name} {count}" for name, count in cells.most_common(8)))
if slvt > SLVT_LIMIT:
    print(f"SLVT share {100 * slvt:.1f}% is over the limit of {100 * SLVT_LIMIT:.0f}%")
    sys.exit(1)
