"""Count the top's own cells in a netlist, by kind, with their area."""

import re
import sys
from collections import Counter


def cell_areas(liberty_paths):
    areas = {}
    for path in liberty_paths:
        text = open(path).read()
        for name, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?area\s*:\s*([\d.]+)", text):
            areas[name] = float(area)
    return areas


def kind(cell):
    if re.match(r"sg13g2_s?df", cell):
        return "flip-flops"
    if re.match(r"sg13g2_dl[hl]", cell):
        return "latches"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "buffers and inverters"
    if re.match(r"sg13g2_(tie|fill|decap|antenna)", cell):
        return "ties and fill"
    if cell.startswith("sg13g2_"):
        return "logic"
    return "blocks"


def main():
    netlist = open(sys.argv[1]).read()
    areas = cell_areas(sys.argv[2:])
    counts = Counter()
    area = Counter()
    for cell in re.findall(r"^\s*(\w+)\s+\\?[\w.$\[\]]+\s*\(", netlist, re.M):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        counts[kind(cell)] += 1
        area[kind(cell)] += areas.get(cell, 0.0)
    own = sum(count for name, count in counts.items() if name != "blocks")
    own_area = sum(value for name, value in area.items() if name != "blocks")
    for name in sorted(counts):
        print(f"{name:24s} {counts[name]:8d} {area[name]:12.1f} um2")
    print(f"{'own cells':24s} {own:8d} {own_area:12.1f} um2")


if __name__ == "__main__":
    main()
