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
parser.add_argument("--def", dest="def_file", help="final DEF with the wiring of the changed nets")
parser.add_argument("--nets", help="the ECO stage's list of changed nets")
parser.add_argument("--tech", help="technology LEF, for the default wire widths")
args = parser.parse_args()
if bool(args.nets) != bool(args.def_file) or (args.nets and not args.tech):
    sys.exit("--nets, --def and --tech go together")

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

# wires and vias of the changed nets, from the DEF's regular wiring
wires = layout.layer(1030, 0)
cuts = layout.layer(1031, 0)
routed = {}
if args.nets:
    import re

    widths = {}
    for layer, body in re.findall(r"\nLAYER (\S+)\s*\n(.*?)\nEND \1", open(args.tech).read(), re.S):
        width = re.search(r"\n\s*WIDTH\s+([\d.]+)\s*;", body)
        if width:
            widths[layer] = float(width.group(1))
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / (units * layout.dbu)
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    names = [line.strip() for line in open(args.nets) if line.strip()]
    for name in names:
        found = re.search(r"\n\s*- " + re.escape(name) + r" .*?;", nets, re.S)
        if not found or "+ ROUTED" not in found.group(0):
            sys.exit(f"{args.def_file}: no wiring for net {name}")
        tokens = re.findall(r"\(|\)|[^\s()]+", found.group(0).split("+ ROUTED", 1)[1])
        length = 0
        index = 0
        while index < len(tokens):
            layer = tokens[index]
            if layer not in widths:
                sys.exit(f"{args.tech}: no width for layer {layer} of net {name}")
            width = int(round(widths[layer] / layout.dbu))
            index += 1
            point = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
                word = tokens[index]
                if word == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = point.x if values[0] == "*" else int(round(int(values[0]) * scale))
                    y = point.y if values[1] == "*" else int(round(int(values[1]) * scale))
                    if point is not None and (x, y) != (point.x, point.y):
                        top.shapes(wires).insert(db.Path([point, db.Point(x, y)], width, width // 2, width // 2))
                        length += point.distance(db.Point(x, y))
                    point = db.Point(x, y)
                    index = close + 1
                elif word == "RECT":
                    close = tokens.index(")", index)
                    dx0, dy0, dx1, dy1 = (int(round(int(v) * scale)) for v in tokens[index + 2:close])
                    top.shapes(wires).insert(db.Box(point.x + dx0, point.y + dy0, point.x + dx1, point.y + dy1))
                    index = close + 1
                elif word == "VIRTUAL":
                    close = tokens.index(")", index)
                    point = db.Point(int(round(int(tokens[index + 2]) * scale)), int(round(int(tokens[index + 3]) * scale)))
                    index = close + 1
                elif word == "MASK":
                    index += 2
                else:
                    half = int(round(0.25 / layout.dbu))
                    top.shapes(cuts).insert(db.Box(point.x - half, point.y - half, point.x + half, point.y + half))
                    index += 1
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
            else:
                break
        routed[name] = length * layout.dbu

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


# the metal behind drawn dim once the changed nets go over it
def dim(color):
    if not routed:
        return color
    return sum(int(((color >> shift) & 0xff) * 0.45) << shift for shift in (0, 8, 16))


# cell outlines, then Metal1 to Metal5, then the ECO's cells and nets on top
show("189/4", 0x000000, 0x505050, 1)
for source, color in [("8/0", 0x4a4a6a), ("10/0", 0x3a6ea5), ("30/0", 0x3f9a5a), ("50/0", 0xb08a2e), ("67/0", 0x9a4fb0)]:
    show(source, dim(color), dim(color), 2)
show("1021/0", 0x000000, 0xf0e040, 1)
show("1020/0", 0xe03030, 0xff6060, 0)
show("1030/0", 0x40f0ff, 0x40f0ff, 0)
show("1031/0", 0xffffff, 0xffffff, 0)

# with the changed nets drawn, the window takes them in and the outlined cells too
area = top.bbox_per_layer(added)
if routed:
    area += top.bbox_per_layer(removed) + top.bbox_per_layer(wires)
window = area.to_dtype(layout.dbu).enlarged(args.margin)
height = int(round(args.width * window.height() / window.width()))
view.save_image_with_options(args.png, args.width, height, 0, 1, 0, window, False)
print(f"{args.png}: {args.width} x {height} px, {counts[args.solid]} {args.solid} and {counts[args.outline]} {args.outline} cells, "
      f"{len(routed)} nets of {sum(routed.values()):.0f} um, window {window.width():.0f} x {window.height():.0f} um")
