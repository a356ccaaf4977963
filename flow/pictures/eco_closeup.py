import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("changes", help="the ECO stage's list of added and removed cells")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--margin", type=float, default=15.0, help="um around the new cells")
parser.add_argument("--solid", default="added", help="kind of line drawn solid")
parser.add_argument("--outline", default="removed", help="kind of line drawn as an outline")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()

# added cells drawn solid, removed ones as outlines where they stood
added = layout.layer(1020, 0)
removed = layout.layer(1021, 0)
counts = {args.solid: 0, args.outline: 0}
with open(args.changes) as changes:
    for line in changes:
        words = line.split()
        if not words or words[0] not in counts:
            continue
        master = layout.cell(words[2])
        if master is None:
            sys.exit(f"{args.gds}: no cell {words[2]}")
        size = master.bbox()
        x = int(round(float(words[3]) / layout.dbu))
        y = int(round(float(words[4]) / layout.dbu))
        box = db.Box(x, y, x + size.width(), y + size.height())
        top.shapes(added if words[0] == args.solid else removed).insert(box)
        counts[words[0]] += 1
if not counts[args.solid]:
    sys.exit(f"{args.changes}: no {args.solid} cell")

view = lay.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(source, fill, frame, dither, transparent=False):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.transparent = transparent
    view.insert_layer(view.end_layers(), node)


# cell outlines, then Metal1 to Metal5, then the ECO's cells on top
show("189/4", 0x000000, 0x505050, 1)
for source, color in [("8/0", 0x4a4a6a), ("10/0", 0x3a6ea5), ("30/0", 0x3f9a5a), ("50/0", 0xb08a2e), ("67/0", 0x9a4fb0)]:
    show(source, color, color, 2)
show("1021/0", 0x000000, 0xf0e040, 1)
show("1020/0", 0xe03030, 0xff6060, 0)

window = top.bbox_per_layer(added).to_dtype(layout.dbu).enlarged(args.margin)
height = int(round(args.width * window.height() / window.width()))
view.save_image_with_options(args.png, args.width, height, 0, 1, 0, window, False)
print(f"{args.png}: {args.width} x {height} px, {counts[args.solid]} {args.solid} and {counts[args.outline]} {args.outline} cells, "
      f"window {window.width():.0f} x {window.height():.0f} um")
