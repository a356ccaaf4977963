#!/usr/bin/env python3
"""Hold a final DEF to the utilization, channel and hold-buffer targets.

Usage: check_final.py FINAL.def CELLS.lef MACRO.lef...
"""

import re
import sys

from layout_files import FormatError, read_def, read_lef

UTILIZATION = 66.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT = 20.0
HOLD_LIMIT = 2.0
PARTITIONS = ("u_part_sw", "u_part_se", "u_part_nw", "u_part_ne")

# fill and decap cells are CORE SPACER in the kit; taps and end caps would be WELLTAP and ENDCAP
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def outline(component, macro):
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def cell_areas(design, macros, faults):
    areas = {"cells": 0.0, "macros": 0.0, "left_out": 0.0, "hold": 0.0}
    counts = {"cells": 0, "macros": 0, "left_out": 0, "hold": 0, "delay": 0}
    for name, component in design["components"].items():
        macro = macros.get(component["cell"])
        if macro is None:
            faults.append(f"no LEF size for {component['cell']} ({name})")
            continue
        if not component["placed"]:
            faults.append(f"{name} is not placed")
            continue
        area = macro["width"] * macro["height"]
        if macro["class"].startswith("BLOCK"):
            kind = "macros"
        elif macro["class"].startswith(LEFT_OUT):
            kind = "left_out"
        else:
            kind = "cells"
        areas[kind] += area
        counts[kind] += 1

        # repair_timing names its hold buffers holdN; a delay cell under another name counts too
        delay = component["cell"].startswith("sg13g2_dlygate")
        if kind == "cells" and (re.fullmatch(r"hold\d+", name) or delay):
            areas["hold"] += area
            counts["hold"] += 1
            counts["delay"] += delay and not name.startswith("hold")
    return areas, counts


def core_box(design):
    levels = sorted({row[1] for row in design["rows"]})
    if len(levels) < 2:
        raise FormatError("the DEF has fewer than two rows")
    height = min(upper - lower for lower, upper in zip(levels, levels[1:]))
    return (min(row[0] for row in design["rows"]), levels[0], max(row[2] for row in design["rows"]), levels[-1] + height)


def check_utilization(design, areas, faults, figures):
    x0, y0, x1, y1 = core_box(design)
    core = (x1 - x0) * (y1 - y0)
    utilization = 100.0 * (areas["cells"] + areas["macros"]) / core
    figures["core_um"] = f"{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} ({core:.0f} um2, from the rows)"
    figures["utilization_pct"] = f"{utilization:.2f} ({areas['cells']:.0f} um2 of cells and {areas['macros']:.0f} um2 of macros)"
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.2f}% is not {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")


def check_channels(design, macros, faults, figures):
    boxes = {}
    for name in PARTITIONS:
        component = design["components"].get(name)
        if component is None or component["cell"] not in macros:
            faults.append(f"partition {name} is missing")
            continue
        boxes[name] = outline(component, macros[component["cell"]])
    if len(boxes) != len(PARTITIONS):
        return
    die = design["die"]

    # for each side of each partition, the gap to the nearest partition that faces it, or to the die edge
    gaps = []
    for name, box in boxes.items():
        for side in ("west", "east", "south", "north"):
            vertical = side in ("south", "north")
            nearest, across = None, "die edge"
            for other, facing in boxes.items():
                if other == name:
                    continue
                overlap = min(box[2], facing[2]) - max(box[0], facing[0]) if vertical else min(box[3], facing[3]) - max(box[1], facing[1])
                if overlap <= 0:
                    continue
                gap = {"west": box[0] - facing[2], "east": facing[0] - box[2],
                       "south": box[1] - facing[3], "north": facing[1] - box[3]}[side]
                if gap >= 0 and (nearest is None or gap < nearest):
                    nearest, across = gap, other
            if nearest is None:
                nearest = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}[side]
            gaps.append((name, side, across, nearest))

    # the spine lies between the partition columns and holds the top's own cells
    spine = [gap for gap in gaps if gap[2] != "die edge" and gap[1] in ("west", "east")]
    channels = [gap for gap in gaps if gap not in spine]
    for name, side, across, gap in channels:
        if gap < -1e-6 or gap > CHANNEL_LIMIT + 1e-6:
            faults.append(f"channel {side} of {name} to the {across} is {gap:.2f} um, limit {CHANNEL_LIMIT:.0f} um")
    figures["channels_um"] = ", ".join(sorted({f"{gap:.2f}" for _, _, _, gap in channels}))
    figures["spine_um"] = ", ".join(sorted({f"{gap:.2f}" for _, _, _, gap in spine})) or "none"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    def_path, lef_paths = sys.argv[1], sys.argv[2:]
    faults = []
    figures = {}
    try:
        macros = read_lef(lef_paths)
        design = read_def(def_path)
        figures["design"] = design["name"]
        areas, counts = cell_areas(design, macros, faults)
        figures["cells"] = f"{counts['cells']} cells, {areas['cells']:.0f} um2 ({counts['left_out']} fill and decap cells left out)"
        if design["name"] == "cmap_part":
            check_utilization(design, areas, faults, figures)
        elif design["name"] == "cmap_top":
            check_channels(design, macros, faults, figures)
        else:
            faults.append(f"no targets for design {design['name']}")
        if counts["cells"] == 0:
            faults.append("no standard cells counted")
        else:
            share = 100.0 * areas["hold"] / areas["cells"]
            figures["hold_buffers"] = (f"{counts['hold']} ({counts['delay']} delay cells not named hold), "
                                       f"{areas['hold']:.0f} um2, {share:.2f}% of the cell area")
            if share >= HOLD_LIMIT:
                faults.append(f"hold buffers are {share:.2f}% of the cell area, limit {HOLD_LIMIT:.0f}%")
    except (OSError, FormatError, ValueError, IndexError, KeyError) as error:
        faults.append(f"cannot read the layout: {error}")
    report(faults, figures, def_path)


def report(faults, figures, def_path):
    for name, value in figures.items():
        print(f"{name}: {value}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{'FAIL' if faults else 'PASS'} final layout {def_path}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
