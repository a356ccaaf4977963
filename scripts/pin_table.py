#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

EDGES = ("north", "east", "south", "west")

# DEF orientation as a map of the pin's own (x, y) to the die's
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


def statements(path):
    text = []
    with open(path) as lines:
        for line in lines:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if line.startswith("END ") and not text:
                yield line
                continue
            text.append(line)
            if line.endswith(";"):
                yield " ".join(text)
                text = []
    if text:
        raise PinError(f"{path}: statement without ';' at the end: {' '.join(text)[:80]}")


def read_pins(path):
    units = None
    die = None
    declared = None
    pins = []
    inside = False
    for statement in statements(path):
        words = statement.split()
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
            if len(numbers) != 4:
                raise PinError(f"{path}: die area is not a rectangle: {statement}")
            die = numbers
        elif words[0] == "PINS":
            declared = int(words[1])
            inside = True
        elif inside and words[0] == "END" and words[1] == "PINS":
            break
        elif inside:
            pins.append(read_pin(statement))
    if units is None or die is None:
        raise PinError(f"{path}: no UNITS or DIEAREA")
    if declared is None:
        raise PinError(f"{path}: no PINS section")
    if declared != len(pins):
        raise PinError(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    if not pins:
        raise PinError(f"{path}: no pins")
    return units, die, pins


def read_pin(statement):
    match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
    if not match:
        raise PinError(f"unread pin: {statement[:80]}")
    name = match.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    pin = {
        "name": name,
        "direction": direction.group(1).lower() if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "shapes": [],
    }

    # one shape per port, with the placement that follows its LAYER
    ports = re.split(r"\+\s+PORT\b", statement)
    if len(ports) == 1:
        ports = ["", statement]
    for port in ports[1:]:
        layer = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not layer:
            raise PinError(f"pin {name} has a port without a layer")
        if not place:
            raise PinError(f"pin {name} is not placed")
        if place.group(3) not in ORIENT:
            raise PinError(f"pin {name} has orientation {place.group(3)}")
        turn = ORIENT[place.group(3)]
        corners = [turn(int(layer.group(2)), int(layer.group(3))), turn(int(layer.group(4)), int(layer.group(5)))]
        x0 = int(place.group(1))
        y0 = int(place.group(2))
        box = (min(c[0] for c in corners) + x0, min(c[1] for c in corners) + y0,
               max(c[0] for c in corners) + x0, max(c[1] for c in corners) + y0)
        pin["shapes"].append((layer.group(1), box))
    return pin


def edge_of(box, die):
    touched = [edge for edge, hit in zip(EDGES, (box[3] == die[3], box[2] == die[2], box[1] == die[1], box[0] == die[0]))
               if hit]
    return touched


def along(edge, box, units):
    if edge in ("north", "south"):
        return (box[0] + box[2]) / 2 / units
    return (box[1] + box[3]) / 2 / units


def bus_key(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def signal_rows(units, die, pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise PinError(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, box = pin["shapes"][0]
        edges = edge_of(box, die)
        if len(edges) != 1:
            where = "no edge" if not edges else " and ".join(edges)
            raise PinError(f"pin {pin['name']} lies on {where}")
        bus, bit = bus_key(pin["name"])
        groups[(edges[0], bus, layer, pin["direction"])].append((bit, along(edges[0], box, units)))
    if not groups:
        raise PinError("no signal pins")

    rows = defaultdict(list)
    for (edge, bus, layer, direction), bits in groups.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        positions = [position for _, position in bits]
        if bits[0][0] is None:
            name = bus
            span = f"{positions[0]:.2f}"
        else:
            name = f"{bus}[{bits[-1][0]}:{bits[0][0]}]" if len(bits) > 1 else f"{bus}[{bits[0][0]}]"
            span = f"{positions[0]:.2f} to {positions[-1]:.2f}" if len(bits) > 1 else f"{positions[0]:.2f}"
        rows[edge].append((min(positions), name, direction, len(bits), layer, span))
    return rows


def supply_rows(units, die, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            gaps = {"north": die[3] - box[3], "east": die[2] - box[2], "south": box[1] - die[1], "west": box[0] - die[0]}
            edge = min(gaps, key=gaps.get)
            rows.append((pin["name"], layer, (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units,
                         (box[2] - box[0]) / units, (box[3] - box[1]) / units, edge, gaps[edge] / units))
    return sorted(rows, key=lambda row: (row[0], row[6], row[2]))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write(path, source, units, die, pins):
    rows = signal_rows(units, die, pins)
    supplies = supply_rows(units, die, pins)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = [
        f".. generated by scripts/pin_table.py from {source}; do not edit",
        "",
        f"The die is {width:.2f} x {height:.2f} um with its origin at the south-west corner. "
        "Positions are pin centres in um, along x on the north and south edges and along y on the "
        "east and west edges. A bus row gives the positions of its lowest and highest bits.",
        "",
    ]
    for edge in EDGES:
        if not rows[edge]:
            continue
        lines += [edge.capitalize() + " edge", "~" * (len(edge) + 5), ""]
        body = [(f"``{name}``", direction, str(bits), layer, span)
                for _, name, direction, bits, layer, span in sorted(rows[edge])]
        lines += table(("Pin", "Direction", "Bits", "Layer", "Position (um)"), body)
    if supplies:
        lines += ["Supply pins", "~~~~~~~~~~~", ""]
        body = [(f"``{name}``", layer, f"{x:.2f}", f"{y:.2f}", f"{w:.2f} x {h:.2f}", edge, f"{gap:.2f}")
                for name, layer, x, y, w, h, edge, gap in supplies]
        lines += table(("Net", "Layer", "x (um)", "y (um)", "Size (um)", "Nearest edge", "Inset (um)"), body)
    with open(path, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")
    count = sum(len(edge_rows) for edge_rows in rows.values())
    print(f"{path}: {len(pins)} pins, {count} signal rows, {len(supplies)} supply pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--source", help="DEF path as written in the table's first line")
    args = parser.parse_args()
    try:
        units, die, pins = read_pins(args.def_file)
        write(args.output, args.source or args.def_file, units, die, pins)
    except (PinError, OSError, ValueError) as error:
        print(f"PIN TABLE FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
