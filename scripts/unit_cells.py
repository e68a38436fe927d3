#!/usr/bin/env python3
"""Cells per unit of a hierarchical Yosys netlist, submodules included.

usage: unit_cells.py NETLIST [TOP]
"""
import re
import sys
from collections import Counter, defaultdict

netlist = open(sys.argv[1]).read()
top = sys.argv[2] if len(sys.argv) > 2 else "bergelmir_dms"

modules = {}
for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", netlist, re.S | re.M):
    name = match.group(1).lstrip("\\")
    body = match.group(0)
    instances = re.findall(r"^\s+(\\?\S+)\s+(\\?\S+)\s*\(", body, re.M)
    modules[name] = [(cell.lstrip("\\"), inst.lstrip("\\")) for cell, inst in instances
                     if cell not in ("module", "input", "output", "wire", "reg", "assign")]

if top not in modules:
    sys.exit(f"no module {top} in {sys.argv[1]}")

kit = re.compile(r"_ASAP7_75t_[LRS]L?$")


def count(module):
    cells = Counter()
    for cell, _ in modules[module]:
        if cell in modules:
            cells.update(count(cell))
        elif kit.search(cell):
            kind = "flop" if cell.startswith(("DFF", "SDF")) else \
                   "buffer" if cell.startswith(("BUF", "TIE")) else \
                   "gate" if cell.startswith("ICG") else "logic"
            cells[kind if kind != "gate" else "clock_gate"] += 1
            cells["cells"] += 1
        elif cell.startswith("fakeram"):
            cells["macro"] += 1
    return cells


rows = defaultdict(Counter)
for cell, instance in modules[top]:
    unit = instance.split(".")[0]
    if cell in modules:
        rows[unit].update(count(cell))
    elif kit.search(cell):
        rows["(top)"]["cells"] += 1
total = Counter()
print(f"{'unit':16} {'cells':>8} {'flops':>7} {'buffers':>8} {'gates':>6} {'macros':>6}")
for unit in sorted(rows, key=lambda u: -rows[u]["cells"]):
    r = rows[unit]
    total.update(r)
    print(f"{unit:16} {r['cells']:8d} {r['flop']:7d} {r['buffer']:8d} {r['clock_gate']:6d} {r['macro']:6d}")
print(f"{'total':16} {total['cells']:8d} {total['flop']:7d} {total['buffer']:8d} {total['clock_gate']:6d} {total['macro']:6d}")
