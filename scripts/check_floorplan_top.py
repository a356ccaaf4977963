#!/usr/bin/env python3
"""Hold the placed top DEF and its flow settings to the top's floorplan targets.

Usage: check_floorplan_top.py PLACED.def flow/cmap_top/config.mk PARTITION.lef
"""

import re
import sys

ASPECT = 1.15
ASPECT_TOLERANCE = 0.05
CHANNEL_LIMIT = 20.0
TAPS_PER_EDGE = 3
ORIENTATION = {"u_part_sw": "N", "u_part_nw": "N", "u_part_se": "FN", "u_part_ne": "FN"}
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal2"
SETTINGS = {"MIN_ROUTING_LAYER": "Metal2", "MAX_ROUTING_LAYER": "Metal5"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_size(path, macro="cmap_part"):
    text = open(path).read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), text, re.S)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components.append({
            "name": match.group(1).replace("\\", ""),
            "cell": match.group(2),
            "placed": place is not None,
            "x": float(place.group(2)) / units if place else 0.0,
            "y": float(place.group(3)) / units if place else 0.0,
            "orient": place.group(4) if place else "",
        })
    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"-\s+(\S+)\s+\+ NET\s+(\S+)(.*?);", section, re.S):
        body = match.group(3)
        for port in re.finditer(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body, re.S):
            x = float(port.group(6)) / units
            y = float(port.group(7)) / units
            pins.append({"name": match.group(1), "net": match.group(2), "layer": port.group(1), "x": x, "y": y})
        if not re.search(r"\+ LAYER", body):
            pins.append({"name": match.group(1), "net": match.group(2), "layer": None, "x": None, "y": None})
    return die, components, pins


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, config_path, lef_path = sys.argv[1:]
    settings = read_settings(config_path)
    width, height = read_size(lef_path)
    die, components, pins = read_def(def_path)
    faults = []
    figures = {}

    # die shape
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    figures["die_um"] = f"{die_width:.2f} x {die_height:.2f}"
    figures["aspect"] = f"{die_width / die_height:.3f}"
    if abs(die_width / die_height - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"die aspect {die_width / die_height:.3f}, target {ASPECT} +- {ASPECT_TOLERANCE}")

    # partitions: orientation, 2 x 2 array, channels
    boxes = {}
    for component in components:
        if component["name"] in ORIENTATION:
            if component["cell"] != "cmap_part":
                faults.append(f"{component['name']} is a {component['cell']}")
            if component["orient"] != ORIENTATION[component["name"]]:
                faults.append(f"{component['name']} is {component['orient']}, not {ORIENTATION[component['name']]}")
            boxes[component["name"]] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    if sorted(boxes) != sorted(ORIENTATION):
        faults.append(f"partitions found: {sorted(boxes)}")
        report(faults, figures)
    sw, nw, se, ne = (boxes[name] for name in ("u_part_sw", "u_part_nw", "u_part_se", "u_part_ne"))
    channels = {
        "west edge": (sw[0] - die[0], nw[0] - die[0]),
        "east edge": (die[2] - se[2], die[2] - ne[2]),
        "south edge": (sw[1] - die[1], se[1] - die[1]),
        "north edge": (die[3] - nw[3], die[3] - ne[3]),
        "between west partitions": (nw[1] - sw[3],),
        "between east partitions": (ne[1] - se[3],),
    }
    for name, gaps in channels.items():
        for gap in gaps:
            if gap < 0 or gap > CHANNEL_LIMIT + 1e-6:
                faults.append(f"channel {name} is {gap:.2f} um, limit {CHANNEL_LIMIT}")
    if abs(sw[0] - nw[0]) > 1e-3 or abs(se[0] - ne[0]) > 1e-3 or abs(sw[1] - se[1]) > 1e-3 or abs(nw[1] - ne[1]) > 1e-3:
        faults.append("partitions are not in a 2 x 2 array")
    spine = (sw[2], se[0])
    figures["spine_um"] = f"{spine[1] - spine[0]:.2f}"
    if spine[1] <= spine[0]:
        faults.append("no spine between the partition columns")

    # placement and scan
    unplaced = [c["name"] for c in components if not c["placed"]]
    if unplaced:
        faults.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
    plain = [c["name"] for c in components if re.match(r"sg13g2_dfrbp", c["cell"]) and not c["name"].startswith(("u_tap.", "u_reset_sync_tap."))]
    figures["flip_flops"] = sum(1 for c in components if re.match(r"sg13g2_s?dfrbp", c["cell"]))
    figures["scan_flip_flops"] = sum(1 for c in components if re.match(r"sg13g2_sdfrbp", c["cell"]))
    if plain:
        faults.append(f"{len(plain)} flip-flops outside the TAP without scan, such as {plain[0]}")
    inside = [c["name"] for c in components
              if c["placed"] and c["cell"] != "cmap_part"
              and any(b[0] + 1e-3 < c["x"] < b[2] - 1e-3 and b[1] + 1e-3 < c["y"] < b[3] - 1e-3 for b in boxes.values())]
    if inside:
        faults.append(f"{len(inside)} cells inside a partition, such as {inside[0]}")

    # signal pins by edge, supply taps on the north and south edges
    def edge(pin):
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)

    taps = {}
    for pin in pins:
        if pin["layer"] is None:
            faults.append(f"pin {pin['name']} is not placed")
            continue
        side = edge(pin)
        if pin["net"] in ("VDD", "VSS"):
            if pin["layer"] != SUPPLY_LAYER:
                faults.append(f"supply tap of {pin['net']} on {pin['layer']}, not {SUPPLY_LAYER}")
            taps[(pin["net"], side)] = taps.get((pin["net"], side), 0) + 1
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"pin {pin['name']} on {pin['layer']}")
        if pin["name"].startswith("vin_"):
            if side != "west" or not sw[3] <= pin["y"] <= nw[1]:
                faults.append(f"pin {pin['name']} is not on the west edge between u_part_sw and u_part_nw")
        elif pin["name"].startswith("vout_"):
            if side != "east" or not se[3] <= pin["y"] <= ne[1]:
                faults.append(f"pin {pin['name']} is not on the east edge between u_part_se and u_part_ne")
        elif side != "north" or not spine[0] <= pin["x"] <= spine[1]:
            faults.append(f"pin {pin['name']} is not on the north edge over the spine")
    for net in ("VDD", "VSS"):
        for side in ("north", "south"):
            if taps.get((net, side), 0) != TAPS_PER_EDGE:
                faults.append(f"{net} has {taps.get((net, side), 0)} taps on the {side} edge, not {TAPS_PER_EDGE}")

    # flow settings
    for name, value in SETTINGS.items():
        if settings.get(name) != value:
            faults.append(f"{name} is {settings.get(name)}, not {value}")
    if float(settings.get("PARTITION_CHANNEL", "0")) > CHANNEL_LIMIT or float(settings.get("EDGE_CHANNEL_Y", "0")) > CHANNEL_LIMIT:
        faults.append("channel settings exceed the limit")

    report(faults, figures)


def report(faults, figures):
    for name, value in figures.items():
        print(f"{name}: {value}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{'FAIL' if faults else 'PASS'}: top floorplan, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
