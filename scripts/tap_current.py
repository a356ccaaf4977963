#!/usr/bin/env python3
import argparse
import csv
import os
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration with power.sources")
    parser.add_argument("def_file", help="final DEF with the supply pins")
    parser.add_argument("ir_dir", help="sign-off ir folder with NET.current.csv")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as file:
            sources = tomllib.load(file)["power"]["sources"]
        units, _, pins = read_pins(args.def_file)
    except (OSError, KeyError, PinError, tomllib.TOMLDecodeError) as error:
        print(f"TAP CURRENT FAIL: {error}", file=sys.stderr)
        return 1

    problems = []
    print("net  layer      x (um)     y (um)   current (mA)")
    for net, taps in sorted(sources.items()):
        path = os.path.join(args.ir_dir, f"{net}.current.csv")
        try:
            with open(path) as file:
                rows = list(csv.reader(file))[1:]
        except OSError as error:
            problems.append(str(error))
            continue
        boxes = [(layer, [value / units for value in box]) for pin in pins if pin["name"] == net
                 for layer, box in pin["shapes"]]
        total = 0.0
        for layer, x, y in taps:
            found = [box for pin_layer, box in boxes if pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if len(found) != 1:
                problems.append(f"{net} tap at ({x}, {y}) matches {len(found)} pins of the DEF")
                continue
            inside, edges = tap_currents(rows, layer, found[0])
            if not inside or not edges:
                problems.append(f"{net} tap at ({x}, {y}) has no grid node or no current in {path}")
                continue
            current = sum(edges) * 1000.0
            total += current
            print(f"{net:4} {layer:9} {x:10.2f} {y:10.2f} {current:14.2f}")
        print(f"{net:4} total {total:.2f} mA")
    if problems:
        for problem in problems:
            print(f"TAP CURRENT FAIL: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
