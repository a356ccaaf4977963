import argparse
import collections
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="congestion report of the global route")
parser.add_argument("segments", help="global route segments of the same run")
parser.add_argument("def_file", metavar="def", help="DEF of the globally routed database")
parser.add_argument("--log", required=True, help="log of the global route")
parser.add_argument("--reference", help="log of the run that is reproduced")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and partition LEFs")
parser.add_argument("--adjust", nargs="+", default=[], metavar="LAYER=VALUE", help="the router's layer adjustments")
parser.add_argument("--gcell", type=float, default=7.2, help="gcell size, um")
parser.add_argument("--table", help="tables written here")
parser.add_argument("--png", help="map drawn here")
parser.add_argument("--width", type=int, default=1400)
args = parser.parse_args()


def fail(message):
    sys.exit(f"congestion: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# overflow table of the log
def log_table(path):
    layers = {}
    total = None
    text = read(path)
    start = text.rfind("Final congestion report:")
    if start < 0:
        fail(f"{path}: no final congestion report")
    for line in text[start:].splitlines()[3:]:
        words = line.split()
        if not words or words[0].startswith("---"):
            continue
        match = re.fullmatch(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) / +(\d+) / +(\d+)", line.strip())
        if not match:
            break
        name, resource, demand, usage, _, _, overflow = match.groups()
        row = (int(resource), int(demand), float(usage), int(overflow))
        if name == "Total":
            total = row
            break
        layers[name] = row
    if total is None or not layers:
        fail(f"{path}: final congestion report has no Total line")
    return layers, total


layers_log, total_log = log_table(args.log)
if args.reference:
    layers_reference, total_reference = log_table(args.reference)
    if (layers_reference, total_reference) != (layers_log, total_log):
        fail(f"{args.log}: overflow {total_log[3]} at {total_log[2]}% does not reproduce "
             f"{args.reference}: {total_reference[3]} at {total_reference[2]}%")

# technology: pitches, directions, widths and spacings of the routing layers
tech = read(args.lef[0])
routing = {}
for name, body in re.findall(r"\nLAYER (\S+)\s*\n(.*?)\nEND \1", tech, re.S):
    if not re.search(r"TYPE\s+ROUTING", body):
        continue
    direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
    pitch = float(re.search(r"PITCH\s+([\d.]+)", body).group(1))
    width = float(re.search(r"\n\s*WIDTH\s+([\d.]+)", body).group(1))
    spacing = re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S) or re.search(r"SPACING\s+([\d.]+)", body)
    routing[name] = {"direction": direction[0], "pitch": pitch, "width": width, "spacing": float(spacing.group(1))}
adjust = {}
for word in args.adjust:
    name, value = word.split("=")
    if name not in routing:
        fail(f"no routing layer {name}")
    adjust[name] = float(value)
layers = [name for name in layers_log if name in routing and layers_log[name][0] > 0]
if not layers:
    fail(f"{args.log}: no routing layer with resources")

# cell and partition sizes
sizes = {}
for path in args.lef[1:]:
    for name, body in re.findall(r"\nMACRO (\S+)\s*\n(.*?)\nEND \1", read(path), re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sizes[name] = (float(size.group(1)), float(size.group(2)), "CLASS BLOCK" in body)

# design: die, cells, partitions, nets under a wide rule, supply shapes
design = read(args.def_file)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", design).groups()]
gcell = args.gcell
step = round(gcell * units)
columns = int(die[2] / gcell)
rows = int(die[3] / gcell)


def section(name):
    start = design.find(f"\n{name} ")
    end = design.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"{args.def_file}: no {name} section")
    return design[start:end]


components = section("COMPONENTS")
partitions = {}
places = {}
cell_area = collections.Counter()
cell_count = 0
for name, master, x, y, orient in re.findall(
        r"\n\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
    if master not in sizes:
        fail(f"{args.def_file}: no LEF size for {master}")
    width, height, block = sizes[master]
    x, y = int(x) / units, int(y) / units
    places[name] = (x, y)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if block:
        partitions[name] = (x, y, x + width, y + height)
        continue
    if master.startswith("sg13g2_fill"):
        continue
    cell_area[(min(int((x + width / 2) / gcell), columns - 1), min(int((y + height / 2) / gcell), rows - 1))] += width * height
    cell_count += 1
if len(partitions) != 4:
    fail(f"{args.def_file}: {len(partitions)} partitions placed, 4 expected")

wide = {}
connections = {}
for body in re.findall(r"\n\s*- (\S+ .*?);", section("NETS"), re.S):
    connections[body.split()[0]] = body
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
    if rule:
        wide[body.split()[0]] = rule.group(1)
rules = {}
for name, body in re.findall(r"\n\s*- (\S+)\s*\n(.*?)\n\s*;", design, re.S):
    found = re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body)
    if found:
        rules[name] = {layer: (int(w) / units, int(s) / units) for layer, w, s in found}

# a wire under a wide rule takes the tracks that its width and both spacings cover
def tracks_taken(net, layer):
    rule = rules.get(wide.get(net))
    if not rule or layer not in rule:
        return 1
    width, spacing = rule[layer]
    return math.ceil((width + 2 * spacing) / routing[layer]["pitch"] - 1e-6)


# metal of each supply via, by layer
vias = {}
for name, body in re.findall(r"\n\s*- (\S+) (\+ VIARULE .*?);", design, re.S):
    cut = [int(v) / units for v in re.search(r"CUTSIZE (\d+) (\d+)", body).groups()]
    space = [int(v) / units for v in re.search(r"CUTSPACING (\d+) (\d+)", body).groups()]
    enclosure = [int(v) / units for v in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
    bottom, _, top = re.search(r"LAYERS (\S+) (\S+) (\S+)", body).groups()
    count = [int(v) for v in re.search(r"ROWCOL (\d+) (\d+)", body).groups()]
    array_x = count[1] * cut[0] + (count[1] - 1) * space[0]
    array_y = count[0] * cut[1] + (count[0] - 1) * space[1]
    vias[name] = {bottom: (array_x / 2 + enclosure[0], array_y / 2 + enclosure[1]),
                  top: (array_x / 2 + enclosure[2], array_y / 2 + enclosure[3])}

special = section("SPECIALNETS")
shapes = collections.defaultdict(list)
for layer, width, points, via in re.findall(
        r"(?:NEW|ROUTED) (\S+) (\d+)(?: \+ SHAPE \w+)? ((?:\( [-\d*]+ [-\d*]+ (?:[-\d]+ )?\) ?)+)(\S+)?", special):
    coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
    if via and via in vias:
        x, y = int(coordinates[-1][0]), int(coordinates[-1][1])
        for name, (half_x, half_y) in vias[via].items():
            if name in routing:
                half_x, half_y = round(half_x * units), round(half_y * units)
                shapes[name].append((x - half_x, y - half_y, x + half_x, y + half_y))
    if layer in routing and int(width) > 0 and len(coordinates) >= 2:
        half = int(width) // 2
        previous = None
        for x, y in coordinates:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous:
                shapes[layer].append((min(x, previous[0]) - half, min(y, previous[1]) - half,
                                      max(x, previous[0]) + half, max(y, previous[1]) + half))
            previous = (x, y)


# capacity of each gcell edge, by layer: tracks left by the supply shapes and partitions,
# cut by the layer adjustment
def track_positions(layer):
    axis = "X" if routing[layer]["direction"] == "V" else "Y"
    match = re.search(rf"TRACKS {axis} (\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", design)
    if not match:
        fail(f"{args.def_file}: no {axis} tracks on {layer}")
    start, count, step = (int(v) for v in match.groups())
    return [start + index * step for index in range(count)]


capacity = {}
blocked_by = {}
for layer in layers:
    vertical = routing[layer]["direction"] == "V"
    halo = round((routing[layer]["width"] / 2 + routing[layer]["spacing"]) * units)
    lanes = columns if vertical else rows
    length = rows if vertical else columns
    free = [[0] * length for _ in range(lanes)]
    tracks = collections.defaultdict(list)
    for position in track_positions(layer):
        lane = min(position // step, lanes - 1)
        tracks[lane].append(position)
    blocked = collections.defaultdict(set)
    boxes = shapes[layer] + [tuple(round(v * units) for v in part) for part in partitions.values()]
    for x0, y0, x1, y1 in boxes:
        across = (x0, x1) if vertical else (y0, y1)
        along = (y0, y1) if vertical else (x0, x1)
        for lane in range(max((across[0] - halo) // step, 0), min((across[1] + halo) // step, lanes - 1) + 1):
            hit = [position for position in tracks[lane] if across[0] - halo < position < across[1] + halo]
            if not hit:
                continue
            # an edge joins two gcells, and a shape in either takes its tracks
            for edge in range(max(along[0] // step - 1, 0), min(along[1] // step, length - 1) + 1):
                blocked[(lane, edge)].update(hit)
    for lane in range(lanes):
        for edge in range(length - 1):
            left = len(tracks[lane]) - len(blocked.get((lane, edge), ()))
            free[lane][edge] = math.floor(left * (1 - adjust.get(layer, 0.0)) + 1e-9)
    capacity[layer] = free
    blocked_by[layer] = blocked

# usage of each gcell edge, by layer, from the segments
usage = {layer: collections.Counter() for layer in layers}
vertical_runs = []
net = None
segment_count = 0
for number, line in enumerate(open(args.segments), 1):
    words = line.split()
    if not words or words[0] in "()":
        continue
    if len(words) == 1:
        net = words[0]
        continue
    if len(words) != 6 or net is None:
        fail(f"{args.segments}:{number}: unparsed line")
    x0, y0, first, x1, y1, second = words
    if first != second:
        continue
    if first not in usage:
        fail(f"{args.segments}:{number}: segment on {first}, outside the routing layers")
    x0, y0, x1, y1 = (int(v) for v in (x0, y0, x1, y1))
    weight = tracks_taken(net, first)
    if x0 == x1:
        lane = min(x0 // step, columns - 1)
        for edge in range(min(y0, y1) // step, max(y0, y1) // step):
            usage[first][(lane, edge)] += weight
        vertical_runs.append((lane, min(y0, y1) // step, max(y0, y1) // step, net))
    else:
        lane = min(y0 // step, rows - 1)
        for edge in range(min(x0, x1) // step, max(x0, x1) // step):
            usage[first][(lane, edge)] += weight
    segment_count += 1
if not segment_count:
    fail(f"{args.segments}: no segments")

# the router's own overflow, by gcell and direction
text = read(args.report)
pattern = (r"violation type: (Horizontal|Vertical) congestion\n\tsrcs:[^\n]*\n"
           r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
           r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer -\n")
entries = []
position = 0
for match in re.finditer(pattern, text):
    if match.start() != position:
        line = text.count("\n", 0, position) + 1
        fail(f"{args.report}:{line}: unparsed line")
    position = match.end()
    direction, cap, use, over, x0, y0, x1, y1 = match.groups()
    entries.append((direction[0], int(cap), int(use), int(over), float(x0), float(y0)))
if position != len(text):
    fail(f"{args.report}:{text.count(chr(10), 0, position) + 1}: unparsed line")
reported = sum(entry[3] for entry in entries)
if reported != total_log[3]:
    fail(f"{args.report}: overflow sums to {reported}, the log gives {total_log[3]}")


# regions named as in the floorplan; a gcell that a partition edge cuts goes to the open side
south = min(box[1] for box in partitions.values())
north = max(box[3] for box in partitions.values())
west = min(box[0] for box in partitions.values())
east = max(box[2] for box in partitions.values())
spine_left = max(box[2] for box in partitions.values() if box[0] < die[2] / 2)
spine_right = min(box[0] for box in partitions.values() if box[0] > die[2] / 2)
channel_low = max(box[3] for box in partitions.values() if box[1] < die[3] / 2)
channel_high = min(box[1] for box in partitions.values() if box[1] > die[3] / 2)
spine_first = int(spine_left // gcell)
spine_last = int(spine_right // gcell)


def region(x, y):
    if y < south or y > north:
        return "north supply channel" if y > north else "south supply channel"
    if x < west or x > east:
        return "east edge channel" if x > east else "west edge channel"
    if spine_left <= x <= spine_right:
        return "spine"
    if channel_low <= y <= channel_high:
        return "channel, " + ("west" if x < spine_left else "east") + " of the spine"
    for name, (x0, y0, x1, y1) in sorted(partitions.items()):
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    fail(f"point ({x:.1f}, {y:.1f}) lies in no region")


# the spine's edges are its first and last five gcell columns
def gcell_region(column, row):
    name = region((column + 0.5) * gcell, (row + 0.5) * gcell)
    if name in partitions:
        for dx in (0.01, gcell - 0.01):
            for dy in (0.01, gcell - 0.01):
                other = region(column * gcell + dx, row * gcell + dy)
                if other not in partitions:
                    name = other
    if name == "spine":
        if column < spine_first + 5:
            return "spine, west edge"
        if column > spine_last - 5:
            return "spine, east edge"
        return "spine, middle"
    return name


order = sorted(partitions) + ["spine, west edge", "spine, middle", "spine, east edge",
                              "channel, west of the spine", "channel, east of the spine",
                              "north supply channel", "south supply channel", "west edge channel", "east edge channel"]
vertical_layers = [layer for layer in layers if routing[layer]["direction"] == "V"]
horizontal_layers = [layer for layer in layers if routing[layer]["direction"] == "H"]

# the report's overflow by region and direction; the vertical part split by layer with the
# capacity model, which is checked against the report on every reported vertical edge
overflow = collections.Counter()
split_overflow = collections.Counter()
gcell_overflow = collections.Counter()
checked = matched = 0
for direction, cap, use, over, x, y in entries:
    column, row = int(round(x / gcell)), int(round(y / gcell))
    name = gcell_region(column, row)
    overflow[(name, direction)] += over
    gcell_overflow[(column, row)] += over
    if direction != "V":
        continue
    split = {layer: max(usage[layer][(column, row)] - capacity[layer][column][row], 0) for layer in vertical_layers}
    checked += 1
    if (sum(capacity[layer][column][row] for layer in vertical_layers) == cap
            and sum(usage[layer][(column, row)] for layer in vertical_layers) == use and sum(split.values()) == over):
        matched += 1
    share = sum(split.values())
    for layer in vertical_layers:
        split_overflow[(name, layer)] += over * split[layer] / share if share else over / len(vertical_layers)
if sum(overflow.values()) != reported:
    fail("overflow lost between regions")
model_total = {layer: sum(max(usage[layer][(lane, edge)] - capacity[layer][lane][edge], 0)
                          for lane in range(len(capacity[layer])) for edge in range(len(capacity[layer][lane])))
               for layer in vertical_layers}

# capacity, usage and cell density by region, and by height in the spine
region_capacity = collections.Counter()
region_usage = collections.Counter()
band_rows = 30
band_capacity = collections.Counter()
band_usage = collections.Counter()
band_overflow = collections.Counter()
band_cells = collections.Counter()
band_gcells = collections.Counter()
for layer in layers:
    direction = routing[layer]["direction"]
    for lane in range(len(capacity[layer])):
        for edge in range(len(capacity[layer][lane])):
            column, row = (lane, edge) if direction == "V" else (edge, lane)
            name = gcell_region(column, row)
            region_capacity[(name, direction)] += capacity[layer][lane][edge]
            region_usage[(name, direction)] += usage[layer][(lane, edge)]
            if name.startswith("spine") and direction == "V":
                band_capacity[row // band_rows] += capacity[layer][lane][edge]
                band_usage[row // band_rows] += usage[layer][(lane, edge)]
region_cells = collections.Counter()
region_gcells = collections.Counter()
for column in range(columns):
    for row in range(rows):
        name = gcell_region(column, row)
        region_cells[name] += cell_area[(column, row)]
        region_gcells[name] += 1
        if name.startswith("spine"):
            band_cells[row // band_rows] += cell_area[(column, row)]
            band_gcells[row // band_rows] += 1
            band_overflow[row // band_rows] += gcell_overflow[(column, row)]

# the spine's vertical tracks across one gcell row: drawn, left by the supply shapes, after adjustment
spine_columns = [column for column in range(columns) if gcell_region(column, rows // 4).startswith("spine")]
drawn = left = adjusted = 0
for layer in vertical_layers:
    positions = [position for position in track_positions(layer) if position // step in spine_columns]
    taken = set()
    for column in spine_columns:
        taken |= blocked_by[layer].get((column, rows // 4), set())
    drawn += len(positions)
    left += len(positions) - len(taken)
    adjusted += sum(capacity[layer][column][rows // 4] for column in spine_columns)


# the nets that cross the spine's busiest row of vertical edges, by kind
cut_usage = collections.Counter()
cut_nets = collections.defaultdict(set)
spine_lanes = set(spine_columns)
for lane, first, last, net in vertical_runs:
    if lane in spine_lanes:
        for edge in range(first, last):
            cut_usage[edge] += 1
            cut_nets[edge].add(net)
busiest = max(cut_usage, key=cut_usage.get)
spare_usage = sum(last - first for lane, first, last, net in vertical_runs if lane in spine_lanes and net.startswith("spare_"))


def net_kind(net):
    body = connections.get(net, "")
    if any(f"( {name} " in body for name in partitions):
        return "partition pin"
    if net in wide or "USE CLOCK" in body:
        return "clock"
    if re.search(r" (SCD|SI) \)", body) and body.count("(") == 2:
        return "scan link"
    if "scan_enable" in net or "reset" in net:
        return "reset or scan-enable tree"
    return "other logic"


cut_kinds = collections.Counter(net_kind(net) for net in cut_nets[busiest])

# partition pins on those nets by bus, and where the nets' cells sit
cut_buses = collections.Counter()
cut_cells = collections.defaultdict(list)
for net in cut_nets[busiest]:
    body = connections.get(net, "")
    for name, pin in re.findall(r"\( (\S+) (\S+) \)", body):
        if name in partitions:
            bus = re.sub(r"\\?\[\d+\\?\]$", "", pin)
            cut_buses[(name, bus)] += 1
    if net_kind(net) == "partition pin":
        for name, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            if name not in partitions and name in places and not name.startswith("antenna_part_"):
                for part in partitions:
                    if f"( {part} " in body:
                        cut_cells[part].append(places[name][1])


def percent(part, whole):
    return f"{100.0 * part / whole:.0f}%" if whole else "-"


lines = [f"report {args.report}: {len(entries)} gcell edges, overflow {reported} "
         f"(log {args.log}: {total_log[3]} at {total_log[2]}% usage)"]
if args.reference:
    lines.append(f"reproduces {args.reference}: the same resources, demand and overflow by layer")
lines.append(f"capacity model: {matched} of {checked} reported vertical edges with the report's capacity, usage and overflow")
lines.append(f"spine, vertical tracks across a gcell row ({len(spine_columns)} gcells): {drawn} drawn, "
             f"{left} left by the supply shapes, {adjusted} after the layer adjustments")
lines.append("")
lines.append("layer | resources | demand | usage | overflow (log) | overflow (model)")
for layer in layers:
    resource, demand, use, over = layers_log[layer]
    lines.append(f"{layer} | {resource} | {demand} | {use:.2f}% | {over} | {model_total.get(layer, '-')}")
lines.append("")
lines.append("region | vertical overflow | " + " | ".join(f"{layer} (model)" for layer in vertical_layers)
             + " | horizontal overflow | vertical usage | horizontal usage | cell density")
for name in order:
    fields = [str(overflow[(name, "V")])]
    fields += [f"{split_overflow[(name, layer)]:.0f}" for layer in vertical_layers]
    fields.append(str(overflow[(name, "H")]))
    for direction in "VH":
        fields.append(percent(region_usage[(name, direction)], region_capacity[(name, direction)]))
    fields.append(percent(region_cells[name], region_gcells[name] * gcell * gcell))
    lines.append(f"{name} | " + " | ".join(fields))
lines.append("")
lines.append("spine band (um) | overflow | vertical usage | cell density")
for index in sorted(band_gcells):
    low, high = index * band_rows * gcell, min((index + 1) * band_rows * gcell, die[3])
    lines.append(f"{low:.0f} to {high:.0f} | {band_overflow[index]} | {percent(band_usage[index], band_capacity[index])} | "
                 f"{percent(band_cells[index], band_gcells[index] * gcell * gcell)}")
lines.append("")
lines.append(f"spine, vertical gcell edges used: {sum(cut_usage.values())}, by spare-cell nets {spare_usage}")
busiest_capacity = sum(capacity[layer][column][busiest] for layer in vertical_layers for column in spine_columns)
lines.append(f"busiest row of the spine's vertical edges, y = {(busiest + 1) * gcell:.1f} um: "
             f"{len(cut_nets[busiest])} nets on {' and '.join(vertical_layers)}, {busiest_capacity} tracks")
for kind, count in cut_kinds.most_common():
    lines.append(f"  {kind} {count}")
for part in sorted(partitions):
    buses = sorted(((count, bus) for (name, bus), count in cut_buses.items() if name == part), reverse=True)
    if buses:
        heights = sorted(cut_cells[part])
        middle = f", their other cells at y = {heights[len(heights) // 2]:.0f} um (median)" if heights else ""
        lines.append(f"  {part} pins: " + ", ".join(f"{bus} {count}" for count, bus in buses) + middle)
output = "\n".join(lines) + "\n"
if args.table:
    open(args.table, "w").write(output)
print(output, end="")

if not args.png:
    sys.exit(0)

# the map: the whole die with each gcell's overflow, and the spine again beside it with the
# overflow of each vertical layer over the tracks that the supply shapes take, and the cells
import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")


def box(layer, x0, y0, x1, y1, shift=0.0):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0 + shift, y0, x1 + shift, y1))


def label(text, x, y):
    top.shapes(layout.layer(90, 0)).insert(db.DText(text, db.DTrans(db.DVector(x, y))))


buckets = [1, 3, 6, 10]


def bucket(value):
    return sum(value >= low for low in buckets)


gap = 60.0
spine_width = spine_right - spine_left
panels = []
shift = die[2] + gap
for title in vertical_layers + ["cells"]:
    panels.append((title, shift))
    shift += spine_width + gap
right = shift - gap

box(1, die[0], die[1], die[2], die[3])
for name, (x0, y0, x1, y1) in partitions.items():
    box(2, x0, y0, x1, y1)
    label(name, x0 + 60, (y0 + y1) / 2)
box(3, spine_left, die[1], spine_right, die[3])
box(3, west, channel_low, east, channel_high)
label("spine", spine_left + 20, die[3] + 40)
label("channel", west + 60, channel_high + 40)
label("overflow, all layers", die[0], die[3] + 40)
for (column, row), over in gcell_overflow.items():
    level = bucket(over)
    if level:
        box(10 + level, column * gcell, row * gcell, (column + 1) * gcell, (row + 1) * gcell)

density_step = 3
for title, shift in panels:
    offset = shift - spine_left
    box(1, spine_left, die[1], spine_right, die[3], offset)
    box(3, spine_left, channel_low, spine_right, channel_high, offset)
    label(title, shift, die[3] + 40)
    if title == "cells":
        density = collections.Counter()
        for (column, row), area in cell_area.items():
            if column in spine_columns:
                density[(column // density_step, row // density_step)] += area
        for (column, row), area in density.items():
            level = min(int(area / (density_step * gcell) ** 2 * 5), 4)
            x, y = column * density_step * gcell, row * density_step * gcell
            box(20 + level, max(x, spine_left), y, min(x + density_step * gcell, spine_right), y + density_step * gcell, offset)
        continue
    full = len(track_positions(title)) / columns
    for (lane, edge), hit in blocked_by[title].items():
        if lane in spine_columns and len(hit) * 2 > full:
            box(4, lane * gcell, edge * gcell, (lane + 1) * gcell, (edge + 1) * gcell, offset)
    for lane in spine_columns:
        for edge in range(rows - 1):
            level = bucket(usage[title][(lane, edge)] - capacity[title][lane][edge])
            if level:
                box(10 + level, lane * gcell, edge * gcell, (lane + 1) * gcell, (edge + 1) * gcell, offset)

# legend below the die
legend = [(11, "overflow 1 to 2"), (12, "3 to 5"), (13, "6 to 9"), (14, "10 or more"),
          (4, "half the tracks under supply vias"), (20, "cells 0 to 20%"), (22, "40 to 60%"), (24, "over 80%")]
x = die[0]
for layer, text in legend:
    box(layer, x, die[1] - 110, x + 50, die[1] - 60)
    label(text, x + 70, die[1] - 100)
    x += 190 + 22 * len(text)

view = lay.LayoutView()
view.set_config("background-color", "#101418")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-color", "#e0e0e0")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, dither):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


show(1, 0x000000, 0x808080, 1)
show(2, 0x283848, 0x5a7890, 0)
show(4, 0x4a3050, 0x4a3050, 0)
for level, color in enumerate([0x24404c, 0x3c6a6a, 0x6a9a58, 0xa8b848, 0xf0e8a0]):
    show(20 + level, color, color, 0)
for level, color in enumerate([0xe8c020, 0xf08020, 0xe83020, 0xff40ff], 1):
    show(10 + level, color, color, 0)
show(3, 0x000000, 0xe0e0e0, 1)
show(90, 0xe0e0e0, 0xe0e0e0, 0)

window = db.DBox(die[0] - 20, die[1] - 140, right + 20, die[3] + 120)
height = int(round(args.width * window.height() / window.width()))
view.save_image_with_options(args.png, args.width, height, 0, 1, 0, window, False)
print(f"{args.png}: {args.width} x {height} px, {cell_count} cells")
