#!/usr/bin/env python3
"""Standard cells and area of each unit, from the statistics that synthesis writes before flattening."""

import json
import sys
from collections import defaultdict

stat_file, top, out_file = sys.argv[1:4]
modules = json.load(open(stat_file))["modules"]
if f"\\{top}" not in modules:
    sys.exit(f"{stat_file}: no module {top}")

rows = defaultdict(lambda: [0, 0, 0.0, ""])
for name, module in modules.items():
    name = name.lstrip("\\")
    if name == top:
        unit, kind = "(top level)", top
    elif "$" in name:
        kind, path = name.split("$", 1)
        unit = path.split(".", 1)[1] if path.startswith(top + ".") else path
    else:
        continue
    cells = module["num_cells_by_type"]
    macros = sum(count for cell, count in cells.items() if cell.startswith("sky130_sram_"))
    standard = sum(count for cell, count in cells.items() if cell.startswith("sky130_fd_sc_hd__"))
    if standard + macros != module["num_cells"]:
        sys.exit(f"{stat_file}: {name} holds cells that are neither kit cells nor submodules")
    flops = sum(count for cell, count in cells.items() if "__df" in cell or "__sdf" in cell)
    rows[unit][0] += standard
    rows[unit][1] += flops
    # a module's area includes its submodules'
    children = sum(modules[f"\\{cell}"]["area"] * count for cell, count in cells.items() if f"\\{cell}" in modules)
    rows[unit][2] += module["area"] - children
    rows[unit][3] = kind

with open(out_file, "w") as out:
    out.write(f"{'unit':<24} {'module':<24} {'cells':>8} {'flops':>7} {'area um2':>11}\n")
    for unit, (cells, flops, area, kind) in sorted(rows.items(), key=lambda item: -item[1][0]):
        out.write(f"{unit:<24} {kind:<24} {cells:>8} {flops:>7} {area:>11.0f}\n")
    total = [sum(row[index] for row in rows.values()) for index in range(3)]
    out.write(f"{'total':<24} {'':<24} {total[0]:>8} {total[1]:>7} {total[2]:>11.0f}\n")
print(open(out_file).read(), end="")
