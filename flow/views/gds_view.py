#!/usr/bin/env python3
"""Check a level's final GDS as a hand-off view and copy it, or fail."""
import argparse
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", help="the level's final GDS")
parser.add_argument("view", help="hand-off GDS to write")
parser.add_argument("--top", required=True, help="name of the level's top cell")
parser.add_argument("--macro", action="append", default=[], help="cell that must hold shapes (repeatable)")
parser.add_argument("--block", help="hardened block that must be merged in")
parser.add_argument("--block-gds", help="the block's own final GDS")
parser.add_argument("--block-count", type=int, help="instances of the block in the top cell")
arguments = parser.parse_args()


def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = sorted((layout.cell(instance.cell_index).name, instance.size()) for instance in cell.each_inst())
    return shapes, children


layout = db.Layout()
layout.read(arguments.gds)
faults = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    faults.append(f"top cells {tops}, expected only {arguments.top}")
top = layout.cell(arguments.top)

for name in arguments.macro + ([arguments.block] if arguments.block else []):
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        faults.append(f"{name} is missing or holds no shapes")

# The block's cells are compared one by one with its own GDS: same shapes per layer
# and same children. Its vias and fill were renamed with the block's name in front
# when it was merged, since the top has cells of the same names.
if arguments.block and top is not None and layout.cell(arguments.block) is not None:
    placed = sum(instance.size() for instance in top.each_inst()
                 if layout.cell(instance.cell_index).name == arguments.block)
    if arguments.block_count is not None and placed != arguments.block_count:
        faults.append(f"{placed} instances of {arguments.block} in {arguments.top}, expected {arguments.block_count}")
    block = db.Layout()
    block.read(arguments.block_gds)
    renamed = {}
    for cell in layout.each_cell():
        if cell.name.startswith(arguments.block + "_"):
            renamed[cell.name[len(arguments.block) + 1:]] = cell.name
    compared = 0
    for cell in block.each_cell():
        name = renamed.get(cell.name, cell.name)
        merged = layout.cell(name)
        if merged is None:
            faults.append(f"{cell.name} of {arguments.block} is missing")
            continue
        own_shapes, own_children = contents(block, cell)
        shapes, children = contents(layout, merged)
        if own_shapes != shapes:
            faults.append(f"{cell.name} of {arguments.block} differs in its shapes")
        own_children = sorted((renamed.get(child, child), size) for child, size in own_children)
        if own_children != children:
            faults.append(f"{cell.name} of {arguments.block} differs in its instances")
        compared += 1
    print(f"{arguments.block}: {compared} cells compared with {arguments.block_gds}")

if faults:
    for fault in faults[:20]:
        print(f"{arguments.gds}: {fault}", file=sys.stderr)
    sys.exit(1)

shutil.copyfile(arguments.gds, arguments.view)
print(f"{arguments.view}: {layout.cells()} cells, top {arguments.top}")
