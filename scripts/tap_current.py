#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import tomllib

from pin_table import PinError, read_pins


def tap_currents(rows, layer, box):
    inside = set()
    edges = []
    for row in rows:
        ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
        hits = [end[0] == layer and box[0] <= end[1] <= box[2] and box[1] <= end[2] <= box[3] for end in ends]
        if hits[0] != hits[1]:
            edges.append(abs(float(row[6])))
        inside.update(end for end, hit in zip(ends, hits) if hit)
    return inside, edges


# The drop analysis feeds each tap over the box of the wire that it lies on, which can be
# larger than the pin: TopMetal2 trunk ends are 10 um square where the pins are 10 x 6 um.
def source_boxes(ir_dir, net):
    path = os.path.join(ir_dir, f"{net}.tcl")
    with open(path) as file:
        text = file.read()
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not line:
        raise ValueError(f"{path}: no source boxes")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))
    if not boxes:
        raise ValueError(f"{path}: source boxes not read")
    return [(layer, [int(value) for value in values]) for layer, *values in boxes]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration with power.sources")
    parser.add_argument("def_file", help="final DEF with the supply pins")
    parser.add_argument("ir_dir", help="sign-off ir folder with NET.current.csv and NET.tcl")
    parser.add_argument("--boxes", choices=["sources", "pins"], default="sources",
                        help="measure across the drop analysis's source boxes or across the DEF's pins")
    parser.add_argument("--balance-pct", type=float, default=1.0, help="largest difference of the rails' totals")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as file:
            sources = tomllib.load(file)["power"]["sources"]
        units, _, pins = read_pins(args.def_file)
    except (OSError, KeyError, PinError, tomllib.TOMLDecodeError) as error:
        print(f"TAP CURRENT FAIL: {error}", file=sys.stderr)
        return 1

    problems = []
    totals = {}
    print("net  layer      x (um)     y (um)   current (mA)")
    for net, taps in sorted(sources.items()):
        path = os.path.join(args.ir_dir, f"{net}.current.csv")
        try:
            with open(path) as file:
                rows = list(csv.reader(file))[1:]
        except OSError as error:
            problems.append(str(error))
            continue
        if args.boxes == "pins":
            boxes = [(layer, [value / units for value in box]) for pin in pins if pin["name"] == net
                     for layer, box in pin["shapes"]]
        else:
            try:
                boxes = [(layer, [value / units for value in box]) for layer, box in source_boxes(args.ir_dir, net)]
            except (OSError, ValueError) as error:
                problems.append(str(error))
                continue
        total = 0.0
        for layer, x, y in taps:
            found = [box for pin_layer, box in boxes if pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if len(found) != 1:
                problems.append(f"{net} tap at ({x}, {y}) matches {len(found)} {args.boxes}")
                continue
            inside, edges = tap_currents(rows, layer, found[0])
            if not inside or not edges:
                problems.append(f"{net} tap at ({x}, {y}) has no grid node or no current in {path}")
                continue
            current = sum(edges) * 1000.0
            total += current
            print(f"{net:4} {layer:9} {x:10.2f} {y:10.2f} {current:14.2f}")
        print(f"{net:4} total {total:.2f} mA")
        totals[net] = total

    # what a block draws from its supply must return through its ground
    if len(totals) == 2 and not problems:
        high = max(totals.values())
        low = min(totals.values())
        if high <= 0 or (high - low) / high * 100.0 > args.balance_pct:
            problems.append(f"rail totals differ: {', '.join(f'{net} {value:.2f} mA' for net, value in sorted(totals.items()))}")
    if problems:
        for problem in problems:
            print(f"TAP CURRENT FAIL: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
