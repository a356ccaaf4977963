import argparse
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--tile", type=float, default=30.24, help="density tile, um")
parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
parser.add_argument("--outline", action="append", default=[], help="cell drawn as an outline")
parser.add_argument("--spares", help="final DEF whose spare groups are marked")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
die = top.bbox()
if die.empty():
    sys.exit(f"{args.gds}: empty layout")

# cell areas, macros and outlines from the whole hierarchy
tile = int(round(args.tile / layout.dbu))
columns = die.width() // tile + 1
rows = die.height() // tile + 1
area = numpy.zeros((rows, columns))
macros = layout.layer(1010, 0)
outlines = layout.layer(1011, 0)
counts = {"cells": 0, "macros": 0, "outlines": 0}

# a standard cell's wells reach past its row, so its area is that of its boundary
boundary = layout.find_layer(189, 4)
if boundary is None:
    sys.exit(f"{args.gds}: no boundary layer 189/4")
cell_boxes = {}


def walk(cell, trans):
    for inst in cell.each_inst():
        child = inst.cell
        name = child.name
        if name.startswith("sg13g2_"):
            if name.startswith("sg13g2_fill"):
                continue
            if child.cell_index() not in cell_boxes:
                cell_boxes[child.cell_index()] = child.bbox_per_layer(boundary)
            box = cell_boxes[child.cell_index()].transformed(trans * inst.cplx_trans).moved(-die.left, -die.bottom)
            for row in range(box.bottom // tile, (box.top - 1) // tile + 1):
                for column in range(box.left // tile, (box.right - 1) // tile + 1):
                    cut = box & db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile)
                    area[row, column] += cut.area()
            counts["cells"] += 1
        elif name.startswith("RM_IHPSG13_"):
            top.shapes(macros).insert(child.bbox().transformed(trans * inst.cplx_trans))
            counts["macros"] += 1
        else:
            if name in args.outline:
                top.shapes(outlines).insert(child.bbox().transformed(trans * inst.cplx_trans))
                counts["outlines"] += 1
            walk(child, trans * inst.cplx_trans)


walk(top, db.ICplxTrans())
if counts["cells"] == 0:
    sys.exit(f"{args.gds}: no standard cells found")
missing = [name for name in args.outline if layout.cell(name) is None]
if missing:
    sys.exit(f"{args.gds}: no cell {' '.join(missing)}")

# spare groups from the DEF's placement, each marked by a box round its cells
spares = layout.layer(1012, 0)
groups = {}
if args.spares:
    import re
    text = open(args.spares).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for group, x, y in re.findall(r"\n\s*- spare_(g\d+)_\S+ \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        point = db.Point(int(x) * 1000 // units, int(y) * 1000 // units)
        groups[group] = groups.get(group, db.Box(point, point)) + db.Box(point, point)
    if not groups:
        sys.exit(f"{args.spares}: no spare groups")
    margin = int(round(12.0 / layout.dbu))
    for box in groups.values():
        top.shapes(spares).insert(box.enlarged(margin, margin))
counts["spare groups"] = len(groups)

# density classes, one layer each
bounds = [0.0, 0.2, 0.4, 0.6, 0.8]
density = area / float(tile * tile)
for level, low in enumerate(bounds):
    layer = layout.layer(1000 + level, 0)
    high = bounds[level + 1] if level + 1 < len(bounds) else float("inf")
    for row, column in zip(*numpy.nonzero((density > low) & (density <= high))):
        x = die.left + int(column) * tile
        y = die.bottom + int(row) * tile
        top.shapes(layer).insert(db.Box(x, y, x + tile, y + tile))

view = lay.LayoutView()
view.set_config("background-color", "#101418")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(source, fill, frame, dither, levels=None, transparent=False):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.transparent = transparent
    if levels is not None:
        node.set_lower_hier_level(levels[0], False)
        node.set_upper_hier_level(levels[1], False)
    view.insert_layer(view.end_layers(), node)


# later layers are drawn over earlier ones
for level, color in enumerate([0x1f3324, 0x2c5234, 0x3f7444, 0x5c9a52, 0x8cc468]):
    show(f"{1000 + level}/0", color, color, 0)
show("1010/0", 0x2f5584, 0x8fb2dc, 0)
show("1011/0", 0x000000, 0xf0f0f0, 1)
show("189/4", 0x000000, 0xf0f0f0, 1, (0, 0))
show("126/0", 0x20c4f0, 0x20c4f0, 0)
show("134/0", 0xd0306e, 0xd0306e, 0)
show("1012/0", 0xffa020, 0xffa020, 0)

if args.area:
    window = db.DBox(*args.area)
else:
    window = die.to_dtype(layout.dbu).enlarged(die.width() * layout.dbu * 0.01)
height = int(round(args.width * window.height() / window.width()))
view.save_image_with_options(args.png, args.width, height, 0, 1, 0, window, False)
print(f"{args.png}: {args.width} x {height} px, {counts['cells']} cells, {counts['macros']} macros, "
      f"{counts['outlines']} outlines, {counts['spare groups']} spare groups, tile {args.tile} um")
