#!/usr/bin/env python3
"""Compare the fan-in cones of some registers in two gate-level netlists, cell by cell.

Each cone is traced from the register's data pins back to registers, latches, macros and ports.
Two cones are the same when they hold the same instances, each of the same cell, with every pin
on a net of the same name. Exit 0 if every cone is the same, 1 if one differs.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
OUTPUT_PINS = ("Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO")
DATA_PINS = ("D", "SCD", "SCE", "RESET_B", "SET_B")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "endmodule")


def unescape(name):
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


def read(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(body)}
        cells[unescape(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = unescape(name)
    if not cells:
        sys.exit(f"cone_compare: no cells in {path}")
    return cells, driver


def is_stop(master):
    return "df" in master or "dl" in master or not master.startswith("sg13g2_")


def cone(cells, driver, register):
    master, pins = cells[register]
    seen = {}
    work = [net for pin, net in pins.items() if pin in DATA_PINS]
    while work:
        net = work.pop()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        master, pins = cells[name]
        if is_stop(master):
            continue
        seen[name] = (master, tuple(sorted(pins.items())))
        work.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("netlist")
    parser.add_argument("--registers", required=True, help="file with one register name per line, or after 'registers'")
    arguments = parser.parse_args()

    names = []
    for line in open(arguments.registers):
        words = line.split()
        if words:
            names.append(words[-1])
    if not names:
        sys.exit(f"cone_compare: no register in {arguments.registers}")

    reference = read(arguments.reference)
    netlist = read(arguments.netlist)
    differ = 0
    cells = 0
    for name in names:
        found = []
        for side in (reference, netlist):
            matches = [cell for cell in side[0] if cell.split("$")[0] == name and "df" in side[0][cell][0]]
            if len(matches) != 1:
                print(f"FAIL {name}: {len(matches)} registers of that name")
                sys.exit(1)
            found.append(cone(side[0], side[1], matches[0]))
        if found[0] != found[1]:
            only_reference = sorted(set(found[0]) - set(found[1]))
            only_netlist = sorted(set(found[1]) - set(found[0]))
            changed = sorted(cell for cell in set(found[0]) & set(found[1]) if found[0][cell] != found[1][cell])
            print(f"differs {name}: {len(only_reference)} cells only in the reference, {len(only_netlist)} only in the "
                  f"netlist, {len(changed)} changed, such as {(only_reference + only_netlist + changed)[:3]}")
            differ += 1
        cells += len(found[1])
    print(f"{len(names) - differ} of {len(names)} cones the same ({cells} cells traced in the netlist)")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
