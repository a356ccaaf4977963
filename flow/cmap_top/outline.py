"""Die and core of cmap_top from the partition outline.

The die holds the 2 x 2 partition array around the spine. Every figure is
snapped to the placement grid so that the partitions, the spine and the
channels all start on a site and a row.
"""

import argparse
import math
import re

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def macro_size(lef_path, macro):
    text = open(lef_path).read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), text, re.S)
    if not block:
        raise SystemExit(f"outline.py: no MACRO {macro} in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def up(value, step):
    return math.ceil(round(value / step, 6)) * step


def down(value, step):
    return math.floor(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="cmap_part")
    parser.add_argument("--spine", type=float, required=True)
    parser.add_argument("--edge-x", type=float, required=True)
    parser.add_argument("--edge-y", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--print", choices=["die", "core"], required=True)
    args = parser.parse_args()

    width, height = macro_size(args.lef, args.macro)

    # partitions start on a site and a row, channels stay within their limit
    edge_x = down(args.edge_x, SITE_WIDTH)
    edge_y = down(args.edge_y, ROW_HEIGHT)
    channel = down(args.channel, ROW_HEIGHT)
    spine = down(args.spine, SITE_WIDTH)
    part_width = up(width, SITE_WIDTH)
    part_height = up(height, ROW_HEIGHT)

    die_width = 2 * edge_x + 2 * part_width + spine
    die_height = 2 * edge_y + 2 * part_height + channel

    # rows cover the spine and the channels, not the north and south power channels
    core = (edge_x, edge_y, die_width - edge_x, die_height - edge_y)
    die = (0.0, 0.0, die_width, die_height)
    box = die if args.print == "die" else core
    print(" ".join(f"{value:.3f}" for value in box))


if __name__ == "__main__":
    main()
