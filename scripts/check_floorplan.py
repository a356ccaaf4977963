#!/usr/bin/env python3
"""Hold a placed partition DEF and its flow settings to the floorplan targets.

Usage: check_floorplan.py PLACED.def flow/cmap_part/config.mk
"""

import os
import re
import sys

UTILIZATION = 66.0
UTILIZATION_TOLERANCE = 2.0
PIN_CHANNEL = 40.0
SLACK = 1.0
ORIENTATION = {"a": "N", "b": "FS", "c": "W", "d": "W"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def read_settings(path):
    settings = {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    settings["PLATFORM_DIR"] = settings["FLOW_HOME"] + "/platforms/ihp-sg13g2"
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), ""), match.group(2).strip())
            settings[match.group(1)] = value
    return settings


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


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
    for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
        body = match.group(2)
        use = re.search(r"\+ USE (\w+)", body)
        layer = re.search(r"\+ LAYER (\w+)", body)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        pins.append({
            "name": match.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        })
    wire_layers = set()
    if "\nNETS" in text:
        section = text[text.index("\nNETS"):text.index("END NETS")]
        wire_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", section))
    return die, components, pins, wire_layers


def box(component, sizes):
    width, height = sizes[component["cell"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, config_path = sys.argv[1], sys.argv[2]
    settings = read_settings(config_path)
    platform = settings["PLATFORM_DIR"]
    lefs = [platform + "/lef/sg13g2_stdcell.lef"]
    lefs += [path.replace("$(PLATFORM_DIR)", platform) for path in settings.get("ADDITIONAL_LEFS", "").split()]
    sizes = read_sizes(lefs)
    die, components, pins, wire_layers = read_def(def_path)
    core = [float(v) for v in settings["CORE_AREA"].split()]
    halo_x = float(settings["CMAP_HALO_X"])
    halo_y = float(settings["CMAP_HALO_Y"])
    faults = []

    # every instance placed, every flop a scan flop
    unplaced = [c["name"] for c in components if not c["placed"]]
    if unplaced:
        faults.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
    plain = [c["name"] for c in components if re.match(r"sg13g2_dfrbp", c["cell"])]
    if plain:
        faults.append(f"{len(plain)} flip-flops without scan, such as {plain[0]}")

    # macros
    macros = {}
    for component in components:
        if component["cell"].startswith("RM_IHPSG13"):
            match = re.search(r"(?:^|[./])u_mem_([abcd])[./]", component["name"])
            if not match:
                faults.append(f"macro {component['name']} is none of u_mem_a to u_mem_d")
                continue
            macros[match.group(1)] = component
    if sorted(macros) != ["a", "b", "c", "d"]:
        faults.append(f"expected macros a, b, c and d, found {sorted(macros)}")
        report(faults)
    for letter, component in macros.items():
        if component["orient"] != ORIENTATION[letter]:
            faults.append(f"u_mem_{letter} is {component['orient']}, not {ORIENTATION[letter]}")
    bounds = {letter: box(component, sizes) for letter, component in macros.items()}
    a, b, c, d = (bounds[letter] for letter in "abcd")
    core_middle = (core[1] + core[3]) / 2.0
    if abs(c[0] - core[0]) > SLACK:
        faults.append(f"u_mem_c is not on the west edge of the core ({c[0]:.2f} against {core[0]:.2f})")
    if abs(d[0] - c[2] - PIN_CHANNEL) > SLACK or abs(d[1] - c[1]) > SLACK:
        faults.append(f"u_mem_d is not beside u_mem_c across a {PIN_CHANNEL:.0f} um channel ({d[0] - c[2]:.2f} um)")
    for letter, bound in (("c", c), ("d", d)):
        if abs((bound[1] + bound[3]) / 2.0 - core_middle) > SLACK:
            faults.append(f"u_mem_{letter} is not centred on the west edge")
    if abs(a[3] - core[3]) > SLACK or core[2] - a[2] > SLACK or a[2] > core[2] + 0.01:
        faults.append("u_mem_a is not in the north-east corner of the core")
    if abs(b[1] - core[1]) > SLACK or core[2] - b[2] > SLACK or b[2] > core[2] + 0.01:
        faults.append("u_mem_b is not in the south-east corner of the core")
    for letter, bound in (("a", a), ("b", b)):
        clear_east = bound[0] >= d[2] + 2 * halo_x - 0.01
        clear_column = bound[1] >= d[3] + 2 * halo_y - 0.01 or bound[3] <= d[1] - 2 * halo_y + 0.01
        if not (clear_east or clear_column):
            faults.append(f"u_mem_{letter} is within two halos of the column")

    # halos: no standard cell within a halo of a macro
    inside = 0
    cell_area = 0.0
    for component in components:
        if component["cell"].startswith("RM_IHPSG13") or component["cell"] not in sizes:
            if component["cell"] not in sizes:
                faults.append(f"no LEF size for {component['cell']}")
            continue
        x0, y0, x1, y1 = box(component, sizes)
        cell_area += (x1 - x0) * (y1 - y0)
        for bound in bounds.values():
            if x1 > bound[0] - halo_x + 0.01 and x0 < bound[2] + halo_x - 0.01 and \
               y1 > bound[1] - halo_y + 0.01 and y0 < bound[3] + halo_y - 0.01:
                inside += 1
                break
    if inside:
        faults.append(f"{inside} standard cells lie within the halo of a macro ({halo_x:.0f} um east and west, "
                      f"{halo_y:.0f} um north and south)")

    # utilization over the core, macros included
    macro_area = sum((bound[2] - bound[0]) * (bound[3] - bound[1]) for bound in bounds.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.1f}% is not {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")

    # ports on the east edge, between A and B
    signal_pins = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if not signal_pins:
        faults.append("the DEF has no signal pins")
    for pin in signal_pins:
        if pin["x"] is None:
            faults.append(f"port {pin['name']} is not placed")
        elif abs(pin["x"] - die[2]) > 0.5:
            faults.append(f"port {pin['name']} is not on the east edge (x {pin['x']:.2f})")
        elif not b[3] + halo_y - 0.01 <= pin["y"] <= a[1] - halo_y + 0.01:
            faults.append(f"port {pin['name']} is not between u_mem_b and u_mem_a (y {pin['y']:.2f})")
        if pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"port {pin['name']} is on {pin['layer']}")

    # routing layers
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS or settings.get("MAX_ROUTING_LAYER") != "Metal5":
        faults.append(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
                      "not within Metal1 to Metal5")
    for layer in sorted(wire_layers - SIGNAL_LAYERS):
        faults.append(f"signal wires on {layer}")

    print(f"utilization {utilization:.1f}% ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros, "
          f"core {core_area:.0f} um2)")
    print("macros " + ", ".join(f"{letter} {macros[letter]['orient']} at {bounds[letter][0]:.2f} {bounds[letter][1]:.2f}"
                                for letter in "abcd"))
    print(f"{len(signal_pins)} ports on the east edge checked")
    report(faults)


def report(faults):
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        sys.exit(1)
    print("PASS floorplan")
    sys.exit(0)


if __name__ == "__main__":
    main()
