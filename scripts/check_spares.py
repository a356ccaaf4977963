#!/usr/bin/env python3
"""Hold the spare cells of one level's final DEF to the spare plan.

Usage: check_spares.py --plan flow/spares/plan.txt --level NAME --def FINAL.def --lef LEF... --chains FILE...
"""

import argparse
import math
import re
import sys

from layout_files import FormatError, plain_name, read_lef

SPARE = re.compile(r"spare_g(\d{2,})_([a-z0-9]+)_(\d+)")
SPARE_IN_CHAIN = re.compile(r"(^|[./])spare_g\d")
REGIONS = ("core", "spine")
FIXED = ("FIXED", "LOCKED")
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER", "LOCKED")
PORT = "PIN"

# The clock tree is followed from the port through buffers, inverters and clock gates, each
# entered on its data or clock input, and a spare flip-flop must be clocked from a net that one
# of these cells drives. Scan nets are followed from the scan ports through buffers and inverters.
TREE_CELLS = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp)_\d+")
TREE_INPUTS = ("A", "CLK")
SCAN_CELLS = re.compile(r"sg13g2_(buf|inv)_\d+")
SCAN_INPUTS = ("A",)
SCAN_PORTS = re.compile(r"scan_(in|out|en)(\[\d+\])?")
SCAN_PINS = ("SCD", "SCE")
FLOP_CLOCK = "CLK"

# Fill and decap cells (CORE SPACER), antenna diodes (CORE ANTENNACELL), taps and end caps hold
# no logic that an ECO could change, and fill covers every free site, so they are not judged.
LEFT_OUT = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")
ANTENNA = "CORE ANTENNACELL"

SHOWN_FAULTS = 40
TILE = 20.0


def read_plan(path, level):
    kinds = {}
    levels = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "group" and len(words) == 4 and re.fullmatch(r"[a-z0-9]+", words[1]) \
                and words[3].isdigit() and int(words[3]) > 0:
            if words[1] in kinds:
                raise FormatError(f"{where}: kind {words[1]} is given twice")
            kinds[words[1]] = {"cell": words[2], "count": int(words[3])}
        elif words[0] == "level" and len(words) == 12 and words[2::2] == ["pitch", "reach", "groups", "clock", "region"] \
                and words[7].isdigit() and words[11] in REGIONS:
            try:
                levels[words[1]] = {"pitch": float(words[3]), "reach": float(words[5]), "groups": int(words[7]),
                                    "clock": words[9], "region": words[11]}
            except ValueError:
                raise FormatError(f"{where}: unread line '{line.strip()}'")
            if levels[words[1]]["pitch"] <= 0 or levels[words[1]]["reach"] <= 0:
                raise FormatError(f"{where}: pitch and reach must be positive")
        else:
            raise FormatError(f"{where}: unread line '{line.strip()}'")
    if not kinds:
        raise FormatError(f"{path}: no group lines")
    if level not in levels:
        raise FormatError(f"{path}: no level line for {level}")
    return kinds, levels[level]


def section(text, name, path):
    start = text.find(f"\n{name} ")
    match = re.match(r"\n%s\s+(\d+)\s*;" % name, text[start:start + 100]) if start >= 0 else None
    if match is None:
        raise FormatError(f"{path}: no {name} section")
    end = text.find(f"\nEND {name}", start)
    if end < 0:
        raise FormatError(f"{path}: no END {name}")
    return int(match.group(1)), text[start + match.end():end]


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}}
    header = text[:max(text.find("\nCOMPONENTS "), 0)]
    for key, pattern in (("name", r"^DESIGN\s+(\S+)\s*;"), ("units", r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;"),
                         ("die", r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")):
        match = re.search(pattern, header, re.M)
        if match is None:
            raise FormatError(f"{path}: no {key} line before COMPONENTS")
        design[key] = match.groups()
    if not text.rstrip().endswith("END DESIGN"):
        raise FormatError(f"{path}: does not end with END DESIGN")
    design["name"] = design["name"][0]
    units = design["units"] = float(design["units"][0])
    design["die"] = [float(value) / units for value in design["die"]]

    declared, body = section(text, "COMPONENTS", path)
    components = design["components"]
    for entry in body.split(";")[:-1]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise FormatError(f"{path}: unread component '{entry.strip()[:80]}'")
        name = plain_name(words[1]) if "\\" in words[1] else words[1]
        if name in components:
            raise FormatError(f"{path}: component {name} is given twice")
        component = components[name] = {"cell": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
        for status in PLACEMENTS:
            if status in words:
                at = words.index(status)
                if words[at + 1:at + 5:3] != ["(", ")"] or len(words) < at + 6:
                    raise FormatError(f"{path}: unread placement of {name}")
                component.update(status=status, x=float(words[at + 2]) / units, y=float(words[at + 3]) / units,
                                 orient=words[at + 5])
                break
    if len(components) != declared:
        raise FormatError(f"{path}: COMPONENTS declares {declared} but {len(components)} were read")

    declared, body = section(text, "PINS", path)
    for entry in body.split(";")[:-1]:
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if match is None:
            raise FormatError(f"{path}: unread pin '{entry.strip()[:80]}'")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        design["pins"][plain_name(match.group(1))] = {
            "net": plain_name(match.group(2)),
            "direction": direction.group(1).lower() if direction else None,
        }
    if len(design["pins"]) != declared:
        raise FormatError(f"{path}: PINS declares {declared} but {len(design['pins'])} were read")

    # only the connections are kept, which come before the first '+' of each net
    declared, body = section(text, "NETS", path)
    nets = design["nets"]
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for entry in body.split(";")[:-1]:
        cut = entry.find("+")
        head = entry if cut < 0 else entry[:cut]
        words = head.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise FormatError(f"{path}: unread net '{entry.strip()[:80]}'")
        name = plain_name(words[1])
        if name in nets:
            raise FormatError(f"{path}: net {name} is given twice")
        text = plain_name(words[2]) if len(words) > 2 else ""
        nets[name] = connection.findall(text)
    if len(nets) != declared:
        raise FormatError(f"{path}: NETS declares {declared} but {len(nets)} were read")

    # the net on each pin of each instance
    design["pin_nets"] = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != PORT:
                design["pin_nets"].setdefault(instance, {})[pin] = net
    return design


def centre(component, macro):
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def trace(design, macros, start, cells, inputs):
    reached = {start}
    driven = set()
    queue = [start]
    while queue:
        net = queue.pop()
        for instance, pin in design["nets"][net]:
            component = design["components"].get(instance)
            if pin not in inputs or component is None or not cells.fullmatch(component["cell"]):
                continue
            for output, direction in macros[component["cell"]]["pins"].items():
                following = design["pin_nets"].get(instance, {}).get(output)
                if direction == "output" and following:
                    driven.add(following)
                    if following not in reached:
                        reached.add(following)
                        queue.append(following)
    return reached, driven


def spine_box(design, macros):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    west = []
    east = []
    for component in design["components"].values():
        macro = macros.get(component["cell"])
        if macro is None or not macro["class"].startswith("BLOCK") or component["x"] is None:
            continue
        width = macro["height"] if component["orient"] in ("W", "E", "FW", "FE") else macro["width"]
        if component["x"] + width / 2 < middle:
            west.append(component["x"] + width)
        else:
            east.append(component["x"])
    if not west or not east:
        raise FormatError("no partitions on both sides of the spine")
    return (max(west), die[1], min(east), die[3])


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# nearest point in a straight line, from buckets one pitch wide
class Nearest:
    def __init__(self, points, size):
        self.size = size
        self.buckets = {}
        for point in points:
            key = (int(point[0] // size), int(point[1] // size))
            self.buckets.setdefault(key, []).append(point)
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.extent = (min(columns), min(rows), max(columns), max(rows))
        self.near = {}

    def around(self, key, ring):
        column, row = key
        if ring == 0:
            return list(self.buckets.get(key, ()))
        found = []
        for i in range(column - ring, column + ring + 1):
            found.extend(self.buckets.get((i, row - ring), ()))
            found.extend(self.buckets.get((i, row + ring), ()))
        for j in range(row - ring + 1, row + ring):
            found.extend(self.buckets.get((column - ring, j), ()))
            found.extend(self.buckets.get((column + ring, j), ()))
        return found

    def distance(self, x, y):
        key = (int(x // self.size), int(y // self.size))
        near = self.near.get(key)
        if near is None:
            near = self.near[key] = self.around(key, 0) + self.around(key, 1)
        best = min((math.hypot(x - px, y - py) for px, py, _ in near), default=None)

        # a point beyond ring r is more than r pitches away on one axis
        last = max(key[0] - self.extent[0], self.extent[2] - key[0], key[1] - self.extent[1], self.extent[3] - key[1])
        ring = 1
        while (best is None or best > ring * self.size) and ring < last:
            ring += 1
            farther = self.around(key, ring)
            if farther:
                nearest = min(math.hypot(x - px, y - py) for px, py, _ in farther)
                best = nearest if best is None else min(best, nearest)
        return best


def tiled(cells, tile=TILE):
    tiles = {}
    for (x, y), name in cells:
        tiles.setdefault((int(x // tile), int(y // tile)), []).append((x, y, name))
    return tiles


# A cell is within one tile width of its tile's centre, so tiles are taken from the farthest
# centre down, and measured cell by cell only while one could still hold a farther cell.
def farthest(nearest, tiles, tile=TILE):
    bounds = sorted(((nearest.distance((column + 0.5) * tile, (row + 0.5) * tile), members)
                     for (column, row), members in tiles.items()), key=lambda bound: -bound[0])
    worst = (None, None)
    for bound, members in bounds:
        if worst[0] is not None and bound + tile < worst[0]:
            break
        for x, y, name in members:
            distance = nearest.distance(x, y)
            if worst[0] is None or distance > worst[0]:
                worst = (distance, f"{name} ({x:.0f}, {y:.0f})")
    return worst


def find_spares(design, kinds, faults):
    spares = {}
    for name, component in design["components"].items():
        match = SPARE.fullmatch(name)
        if match is None:
            if name.startswith("spare"):
                faults.append(f"{name} is not named spare_gNN_KIND_K")
            continue
        group, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
        if match.group(1) != f"{group:02d}" or match.group(3) != str(index):
            faults.append(f"{name} has a number with extra leading zeros")
        if kind not in kinds:
            faults.append(f"{name} is of kind {kind}, which the plan does not list")
            continue
        if component["cell"] != kinds[kind]["cell"]:
            faults.append(f"{name} is a {component['cell']}, not a {kinds[kind]['cell']}")
        spares[name] = (group, kind, index)
    return spares


def check_counts(spares, kinds, plan, faults, figures):
    found = {}
    for name, (group, kind, index) in spares.items():
        found.setdefault(group, {}).setdefault(kind, set()).add(index)
    groups = plan["groups"]
    figures["groups"] = f"{len(found)} found, {groups} in the plan"
    if len(found) != groups:
        faults.append(f"{len(found)} groups, plan {groups}")
    for group in range(groups):
        if group not in found:
            faults.append(f"group {group:02d} is missing")
    for group in sorted(found):
        if group >= groups:
            faults.append(f"group {group:02d} is beyond the plan's {groups} groups")
        for kind, entry in kinds.items():
            indices = sorted(found[group].get(kind, ()))
            if indices != list(range(entry["count"])):
                faults.append(f"group {group:02d}: {kind} has indices {indices or 'none'}, "
                              f"not 0 to {entry['count'] - 1}")
    counts = {kind: 0 for kind in kinds}
    for group, kind, index in spares.values():
        counts[kind] += 1
    for kind, entry in kinds.items():
        if counts[kind] != groups * entry["count"]:
            faults.append(f"{kind}: {counts[kind]} spares, plan {groups} x {entry['count']} = {groups * entry['count']}")
    return counts


def check_reach(design, macros, spares, kinds, plan, box, faults, figures):
    cells = []
    outside = []
    left_out = {}
    unplaced = 0
    for name, component in design["components"].items():
        macro = macros[component["cell"]]
        if macro["class"].startswith(LEFT_OUT):
            left_out[macro["class"]] = left_out.get(macro["class"], 0) + 1
            continue
        if name in spares or macro["class"].startswith("BLOCK"):
            continue
        if component["x"] is None:
            unplaced += 1
            continue
        point = centre(component, macro)
        (cells if box is None or inside(point, box) else outside).append((point, name))
    figures["cells"] = f"{len(cells)} judged" + (f", {len(outside)} outside the spine (unjudged)" if box else "")
    figures["left_out"] = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "none"
    if unplaced:
        faults.append(f"{unplaced} cells are not placed")
    if not cells:
        faults.append("no cells to judge the reach by")

    reach = {}
    inner = tiled(cells)
    outer = tiled(outside)
    for kind in kinds:
        points = [centre(design["components"][name], macros[design["components"][name]["cell"]]) + (name,)
                  for name, entry in spares.items() if entry[1] == kind]
        if not points:
            reach[kind] = (None, None, None)
            continue
        nearest = Nearest(points, plan["pitch"])
        worst = farthest(nearest, inner)
        reach[kind] = worst + (farthest(nearest, outer)[0],)
        if worst[0] is not None and worst[0] > plan["reach"]:
            faults.append(f"{kind}: {worst[1]} is {worst[0]:.1f} um from the nearest spare, reach {plan['reach']:.0f} um")
    return reach


def is_driver(design, macros, instance, pin):
    if instance == PORT:
        return design["pins"].get(pin, {}).get("direction") == "input"
    component = design["components"].get(instance)
    return component is not None and macros[component["cell"]]["pins"].get(pin) == "output"


def is_antenna(design, macros, instance):
    component = design["components"].get(instance)
    return component is not None and macros[component["cell"]]["class"] == ANTENNA


def check_pins(design, macros, spares, kinds, plan, faults, figures):
    clock = design["pins"].get(plan["clock"])
    if clock is None or clock["net"] not in design["nets"]:
        raise FormatError(f"no clock port {plan['clock']} on a net")
    tree, tree_driven = trace(design, macros, clock["net"], TREE_CELLS, TREE_INPUTS)
    figures["clock_tree"] = f"{len(tree_driven)} nets driven from port {plan['clock']} through buffers, inverters and clock gates"

    scan = set()
    for name, port in design["pins"].items():
        if SCAN_PORTS.fullmatch(name) and port["net"] in design["nets"]:
            scan |= trace(design, macros, port["net"], SCAN_CELLS, SCAN_INPUTS)[0]
    scan |= {net for net, connections in design["nets"].items() if any(pin in SCAN_PINS for _, pin in connections)}
    figures["scan_nets"] = f"{len(scan)} (from the scan ports and every {'/'.join(SCAN_PINS)} pin)"

    ties = {kind for kind, entry in kinds.items() if not any(direction == "input"
            for direction in macros[entry["cell"]]["pins"].values())}
    flops = {kind for kind, entry in kinds.items() if FLOP_CLOCK in macros[entry["cell"]]["pins"]}
    if len(ties) != 1:
        raise FormatError(f"the plan has {len(ties)} tie kinds, not one")
    tie = ties.pop()
    tie_nets = {}
    for name, (group, kind, index) in sorted(spares.items()):
        pins = design["pin_nets"].get(name, {})
        for pin, direction in macros[kinds[kind]["cell"]]["pins"].items():
            net = pins.get(pin)
            if net in scan:
                faults.append(f"{name} {pin} is on scan net {net}")
            if direction == "input" and net is None:
                faults.append(f"{name} {pin} is not connected")
            elif direction == "input" and kind in flops and pin == FLOP_CLOCK:
                if net not in tree_driven:
                    faults.append(f"{name} {pin} is on {net}, not on a net of the {plan['clock']} tree")
            elif direction == "input":
                drivers = [(instance, port) for instance, port in design["nets"][net]
                           if is_driver(design, macros, instance, port)]
                tied = [instance for instance, port in drivers if spares.get(instance, (None, None))[:2] == (group, tie)]
                if len(drivers) != 1 or len(tied) != 1:
                    shown = " ".join(f"{instance}/{port}" for instance, port in drivers) or "nothing"
                    faults.append(f"{name} {pin} is on {net}, driven by {shown}, not by one tie cell of group {group:02d}")
                else:
                    tie_nets[net] = group
            elif direction == "output" and kind != tie and net is not None:
                loads = [f"{instance}/{port}" for instance, port in design["nets"][net]
                         if (instance, port) != (name, pin) and not is_antenna(design, macros, instance)]
                if loads:
                    faults.append(f"{name} {pin} drives {' '.join(loads[:3])}" + (" and more" if len(loads) > 3 else ""))

    # a tie net of the spares feeds nothing else
    for net, group in sorted(tie_nets.items()):
        for instance, port in design["nets"][net]:
            if spares.get(instance, (None,))[0] != group and not is_antenna(design, macros, instance):
                faults.append(f"tie net {net} of group {group:02d} also reaches {instance}/{port}")
    figures["tie_nets"] = str(len(tie_nets))


def check_chains(paths, faults, figures):
    elements = 0
    for path in paths:
        chains = 0
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5:
                chains += 1
            elif words[0] in ("flop", "lockup") and len(words) in (4, 5):
                elements += 1
                if SPARE_IN_CHAIN.search(words[1]):
                    faults.append(f"{path}:{number}: spare {words[1]} is in a chain")
            elif not (words[0] == "segment" and len(words) == 4) and words != ["end"]:
                raise FormatError(f"{path}:{number}: unread line '{line.strip()}'")
        if not chains:
            raise FormatError(f"{path}: no chains")
    figures["chains"] = f"{elements} flip-flops and latches in {len(paths)} files"


def report(level, kinds, plan, counts, reach, box, figures, faults):
    print(f"spares of {level}: {plan['groups']} groups on a {plan['pitch']:.0f} um pitch, reach {plan['reach']:.0f} um")
    header = ["kind", "cell", "found", "plan", "farthest_um", "from"] + (["outside_um"] if box else [])
    rows = [header]
    for kind, entry in kinds.items():
        distance, name, far = reach.get(kind, (None, None, None))
        row = [kind, entry["cell"], str(counts.get(kind, 0)), str(plan["groups"] * entry["count"]),
               "-" if distance is None else f"{distance:.1f}", name or "-"]
        if box:
            row.append("-" if far is None else f"{far:.1f}")
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    for name, value in figures.items():
        print(f"{name}: {value}")
    for fault in faults[:SHOWN_FAULTS]:
        print(f"FAIL {fault}")
    if len(faults) > SHOWN_FAULTS:
        print(f"FAIL and {len(faults) - SHOWN_FAULTS} more faults")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", nargs="+", required=True)
    options = parser.parse_args()

    faults = []
    figures = {}
    kinds, plan, counts, reach, box = {}, {"groups": 0, "pitch": 0, "reach": 0}, {}, {}, None
    try:
        kinds, plan = read_plan(options.plan, options.level)
        macros = read_lef(options.lef)
        for kind, entry in kinds.items():
            if entry["cell"] not in macros:
                raise FormatError(f"no LEF macro for {entry['cell']} ({kind})")
        design = read_def(options.def_path)
        if design["name"] != options.level:
            raise FormatError(f"{options.def_path} holds {design['name']}, not {options.level}")
        missing = sorted({component["cell"] for component in design["components"].values()} - set(macros))
        if missing:
            raise FormatError(f"no LEF macro for {' '.join(missing[:5])}")
        figures["def"] = options.def_path

        spares = find_spares(design, kinds, faults)
        if not spares:
            raise FormatError(f"no spare cells in {options.def_path}")
        counts = check_counts(spares, kinds, plan, faults, figures)
        for name in sorted(spares):
            if design["components"][name]["status"] not in FIXED:
                faults.append(f"{name} is {design['components'][name]['status']}, not FIXED")

        if plan["region"] == "spine":
            box = spine_box(design, macros)
            figures["spine_um"] = " ".join(f"{value:.2f}" for value in box)
            for name in sorted(spares):
                component = design["components"][name]
                if component["x"] is not None and not inside(centre(component, macros[component["cell"]]), box):
                    faults.append(f"{name} lies outside the spine")
        reach = check_reach(design, macros, spares, kinds, plan, box, faults, figures)
        check_pins(design, macros, spares, kinds, plan, faults, figures)
        check_chains(options.chains, faults, figures)
    except (OSError, FormatError, ValueError, IndexError, KeyError) as error:
        faults.append(f"cannot check: {error}")
    report(options.level, kinds, plan, counts, reach, box, figures, faults)
    print("SPARES FAIL" if faults else "SPARES PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
