#!/usr/bin/env python3
"""Antenna markers of a KLayout report, by rule, each with its place and the cells under it."""

import argparse
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the deck's .lyrdb")
parser.add_argument("--def", dest="def_file", help="routed DEF, to name the cells under each marker")
parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the cells' sizes")
parser.add_argument("--limit", type=float, default=220.0, help="ratio that may stand")
args = parser.parse_args()

database = rdb.ReportDatabase("")
try:
    database.load(args.report)
except RuntimeError as error:
    sys.exit(f"ANTENNA REPORT FAIL: {args.report}: {error}")

# cell outlines from the DEF, for naming the gates under a marker
sizes = {}
for path in args.lef:
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))
cells = []
if args.def_file:
    units = 1000.0
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = placed.match(line)
        if match and match.group(2) in sizes and not match.group(2).startswith("sg13g2_fill"):
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            cells.append((name, x0, y0, x0 + width, y0 + height))


def under(box):
    return [name for name, x0, y0, x1, y1 in cells
            if x0 < box.right and x1 > box.left and y0 < box.top and y1 > box.bottom]


# The deck puts every ratio of the gate's net on the marker, cumulative ones included, so the
# largest is the one that the rule broke.
def ratio(item):
    values = [float(match.group(1)) for value in item.each_value()
              for match in [re.search(r"float:\s*(-?\d+(?:\.\d+)?)", value.to_s())] if match]
    return max(values) if values else None


def marker_box(item):
    box = db.DBox()
    for value in item.each_value():
        text = value.to_s()
        if not text.startswith(("polygon", "box")):
            continue
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text)]
        for x, y in zip(numbers[0::2], numbers[1::2]):
            box += db.DPoint(x, y)
    return box


total = 0
over = 0
for category in database.each_category():
    items = list(database.each_item_per_category(category.rdb_id()))
    if not items:
        continue
    print(f"{category.name()}: {len(items)} markers ({category.description})")
    for item in items:
        total += 1
        box = marker_box(item)
        value = ratio(item)
        if value is None or value > args.limit:
            over += 1
        names = ", ".join(under(box)[:4]) if cells else ""
        shown = "no ratio" if value is None else f"ratio {value:.1f}"
        print(f"  {shown} at ({box.center().x:.2f}, {box.center().y:.2f}) {names}")
print(f"{total} markers, {over} over a ratio of {args.limit:g} or without a ratio")
sys.exit(1 if over else 0)
