#!/usr/bin/env python3
"""Write the fan-in cone of some registers' data pins in a synthesized netlist as a list of cells.

The ECO stage reads the list and builds the same cells in the routed database. Each line is a Tcl
list:

    cell NAME MASTER {PIN SOURCE} ...    a new cell; its output drives the net named after it
    sink REGISTER PIN SOURCE             a changed register pin and the source that it takes

A SOURCE is {cell NAME} for a new cell's output, {register NAME PIN} for a register or macro
output that the routed database also holds, or {port NAME} for a top-level input.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
PORT = re.compile(r"^\s*input\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\\S+|\w+)\s*;", re.M)


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w$]+)"?\s*\)', block).group(1)
            pins = {}
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", block))
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", block[match.end():])
                pins[match.group(1)] = direction.group(1) if direction else "input"
            cells[name] = (pins, sequential)
    return cells


def unescape(name):
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="regular expression on register instance names")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    text = Path(args.netlist).read_text()
    ports = {unescape(match.group(3)) for match in PORT.finditer(text)}

    # every instance, with its pins split by direction
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        directions, sequential = library.get(master, ({}, True))
        instances[name] = (master, pins, sequential or master not in library)
        for pin, net in pins.items():
            if directions.get(pin) == "output" and net:
                driver[net] = (name, pin)

    # top-level assigns would hide drivers; the flow's netlists have none
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"{args.netlist}: assign statements are not handled")

    pattern = re.compile(args.registers)
    sinks = sorted(name for name, (_, _, sequential) in instances.items() if sequential and pattern.fullmatch(name))
    if not sinks:
        sys.exit(f"no register matches {args.registers}")

    names = {}
    order = []

    def source(net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            sys.exit(f"constant {net} in the cone: tie it with a cell first")
        if net not in driver:
            port = unescape(net)
            if port in ports or re.sub(r"\[\d+\]$", "", port) in ports:
                return ["port", port]
            sys.exit(f"net {net} has no driver and is not an input port")
        name, pin = driver[net]
        master, pins, sequential = instances[name]
        if sequential:
            return ["register", name, pin]
        if name not in names:
            names[name] = None
            inputs = []
            for input_pin, input_net in sorted(pins.items()):
                if library[master][0].get(input_pin) != "output":
                    inputs.append([input_pin, source(input_net)])
            names[name] = f"{args.prefix}_{len(order)}"
            order.append((names[name], master, inputs))
        return ["cell", names[name]]

    lines = []
    for sink in sinks:
        master, pins, _ = instances[sink]
        if args.pin not in pins:
            sys.exit(f"{sink} has no pin {args.pin}")
        lines.append(["sink", sink, args.pin, source(pins[args.pin])])

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return "{" + value + "}" if re.search(r"[\s\[\]${}\\\"]", value) else value

    with open(args.output, "w") as out:
        for name, master, inputs in order:
            out.write(" ".join(["cell", name, master] + [tcl(pair) for pair in inputs]) + "\n")
        for line in lines:
            out.write(" ".join(tcl(item) for item in line) + "\n")
    print(f"{args.output}: {len(order)} cells, {len(lines)} register pins")


if __name__ == "__main__":
    main()
