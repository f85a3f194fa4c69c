#!/usr/bin/env python3
"""Cell count, area and Vt shares of a flat gate-level netlist: count_cells.py NETLIST LIB_FOLDER"""

import collections
import glob
import gzip
import os
import re
import sys


def read_areas(folder):
    areas = {}
    for path in glob.glob(os.path.join(folder, "*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = None
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_instances(path):
    counts = collections.Counter()
    spares = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w$\[\].]+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                if match.group(2).startswith("spare_"):
                    spares[match.group(1)] += 1
                else:
                    counts[match.group(1)] += 1
    return counts, spares


def main():
    counts, spares = read_instances(sys.argv[1])
    areas = read_areas(sys.argv[2])
    total = sum(counts.values())
    missing = sorted(cell for cell in counts + spares if cell not in areas)
    if missing:
        sys.exit(f"count_cells: no area for {' '.join(missing)}")
    macros = {cell: number for cell, number in counts.items() if cell.startswith("fakeram")}
    cells = total - sum(macros.values())
    flops = sum(number for cell, number in counts.items() if cell.startswith(("DFF", "SDF")))
    gates = sum(number for cell, number in counts.items() if cell.startswith("ICG"))
    slvt = sum(number for cell, number in counts.items() if cell.endswith("_SL"))
    lvt = sum(number for cell, number in counts.items() if cell.endswith("_L"))
    cell_area = sum(areas[cell] * number for cell, number in counts.items() if cell not in macros)
    macro_area = sum(areas[cell] * number for cell, number in macros.items())
    print(f"cells {cells}")
    print(f"macros {sum(macros.values())}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    print(f"slvt_share {slvt / max(cells, 1):.3f}")
    print(f"lvt_share {lvt / max(cells, 1):.3f}")
    print(f"cell_area_um2 {cell_area:.1f}")
    print(f"macro_area_um2 {macro_area:.1f}")
    print(f"spare_cells {sum(spares.values())}")
    print(f"spare_area_um2 {sum(areas[cell] * number for cell, number in spares.items()):.1f}")
    for cell, number in counts.most_common(15):
        print(f"  {cell} {number}")


if __name__ == "__main__":
    main()
