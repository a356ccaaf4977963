#!/usr/bin/env python3
"""Plan of ECO 2 on a routed top: the capture logic of the two changed IDCODE bits, the
capture-select net, the spare group to use and the nets whose pins change."""

import argparse
import itertools
import re
import sys

CAPTURE_DR = 3
INSTRUCTION_IDCODE = 1
FANOUT = 8

REGISTERS = {28: "u_tap.data_shift\\[28\\]$", 29: "u_tap.data_shift\\[29\\]$"}
LEAVES = {
    "state": re.compile(r"^u_tap\.state\\\[(\d)\\\]\$"),
    "instruction": re.compile(r"^u_tap\.instruction\\\[(\d)\\\]\$"),
}
OUTPUT_PINS = ("Y", "X", "Q", "Q_N", "GCLK", "L_LO", "L_HI")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_liberty(path):
    """Output functions of every cell, as Python expressions over the input pin names."""
    text = open(path).read()
    functions = {}
    for match in re.finditer(r"\n\s*cell \(\"?(\w+)\"?\) \{", text):
        cell = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        for pin, function in re.findall(r"pin \((\w+)\) \{[^{}]*?direction : \"?output\"?;[^{}]*?function : \"([^\"]+)\"", body):
            expression = function.replace("!", " not ").replace("&", " and ").replace("|", " or ").replace("*", " and ").replace("+", " or ")
            functions.setdefault(cell, {})[pin] = expression
    if not functions:
        fail(f"no cell function in {path}")
    return functions


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS "): text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", section):
        components[name] = (master, int(x) / units, int(y) / units)
    nets = {}
    pins = {}
    instance_pins = {}
    section = text[text.index("\nNETS "): text.index("END NETS")]
    for entry in section.split("\n    - ")[1:]:
        head = entry.split("+", 1)[0]
        name = head.split()[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[name] = connections
        for instance, pin in connections:
            pins[(instance, pin)] = name
            instance_pins.setdefault(instance, {})[pin] = name
    if not components or not nets:
        fail(f"{path} has no components or nets")
    return components, nets, pins, instance_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True, help="flow/spares/plan.txt, for the spare names")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    functions = read_liberty(arguments.liberty)
    components, nets, pins, instance_pins = read_def(arguments.def_file)

    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN" and pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)

    def is_register(instance):
        master = components[instance][0]
        return re.search(r"_s?df|_dl", master) is not None

    # the D nets of the two changed registers
    registers = {}
    for bit, prefix in REGISTERS.items():
        found = [name for name in components if name.startswith(prefix) and is_register(name)]
        if len(found) != 1:
            fail(f"register {pattern} found {len(found)} times")
        net = pins.get((found[0], "D"))
        if net is None:
            fail(f"{found[0]} has no D net")
        registers[bit] = (found[0], net)

    # leaves: the TAP state and instruction registers' outputs
    leaves = {}
    for instance in components:
        for kind, pattern in LEAVES.items():
            match = pattern.match(instance)
            if match and is_register(instance):
                net = pins.get((instance, "Q"))
                if net:
                    # a register that resets to 1 (PN1) built from a reset-to-0 cell holds its complement
                    inverted = "_PN1" in instance and re.search(r"_s?dfrbp", components[instance][0]) is not None
                    leaves[net] = (kind, int(match.group(1)), inverted)
    if len([leaf for leaf in leaves.values() if leaf[0] == "state"]) != 4 or \
            len([leaf for leaf in leaves.values() if leaf[0] == "instruction"]) != 4:
        fail(f"TAP state and instruction registers not all found: {sorted(leaves.values())}")

    def evaluate(net, values, seen=()):
        if net in leaves:
            kind, bit, inverted = leaves[net]
            return ((values[kind] >> bit) & 1 == 1) != inverted
        if net not in drivers or net in seen:
            raise LookupError(net)
        instance, pin = drivers[net]
        if is_register(instance):
            raise LookupError(net)
        master = components[instance][0]
        expression = functions.get(master, {}).get(pin)
        if expression is None:
            raise LookupError(net)
        inputs = {}
        for input_pin in re.findall(r"[A-Za-z_]\w*", expression):
            if input_pin in ("not", "and", "or"):
                continue
            input_net = pins.get((instance, input_pin))
            if input_net is None:
                raise LookupError(net)
            inputs[input_pin] = evaluate(input_net, values, seen + (net,))
        return bool(eval(expression, {}, inputs))

    # the capture-select net: in the cone of bit 28's D net, the nearest one whose function over
    # the TAP's state and instruction is CAPTURE_DR with IDCODE selected
    wanted = {(state, instruction): state == CAPTURE_DR and instruction == INSTRUCTION_IDCODE
              for state, instruction in itertools.product(range(16), repeat=2)}
    frontier = [registers[28][1]]
    seen = set(frontier)
    select = None
    for depth in range(8):
        matches = []
        for net in frontier:
            try:
                function = {key: evaluate(net, {"state": key[0], "instruction": key[1]}) for key in wanted}
            except LookupError:
                continue
            if function == wanted:
                matches.append(net)
        if matches:
            select = sorted(matches)[0]
            break
        following = []
        for net in frontier:
            if net not in drivers or is_register(drivers[net][0]):
                continue
            instance = drivers[net][0]
            for input_pin, input_net in instance_pins[instance].items():
                if input_pin not in OUTPUT_PINS and input_net not in seen:
                    seen.add(input_net)
                    following.append(input_net)
        frontier = following
    if select is None:
        fail("no net in bit 28's capture cone is CAPTURE_DR with IDCODE selected")

    # the spare group nearest the two registers and the select net's driver
    kinds = {}
    for line in open(arguments.plan):
        words = line.split()
        if words and words[0] == "group":
            kinds[words[1]] = words[2]
    anchors = [components[registers[28][0]][1:], components[registers[29][0]][1:], components[drivers[select][0]][1:]]
    groups = {}
    for instance, (master, x, y) in components.items():
        match = re.match(r"spare_(g\d+)_(inv|nor2|buf4)_(\d+)$", instance)
        if match:
            groups.setdefault(match.group(1), {})[f"{match.group(2)}_{match.group(3)}"] = (instance, x, y)
    # the select net takes two more loads; past the library's fanout of 8 a spare buffer takes
    # them and the nearest existing loads over, so that the select net stays at 8
    select_loads = [(instance, pin) for instance, pin in nets[select]
                    if instance != "PIN" and pin not in OUTPUT_PINS and (instance, pin) != drivers[select]]
    buffered = len(select_loads) + 2 > FANOUT
    moved_count = max(0, len(select_loads) + 1 - FANOUT) if buffered else 0
    roles = ["inv_0", "inv_1", "nor2_0", "nor2_1"] + (["buf4_0"] if buffered else [])
    complete = {group: {role: cells[role] for role in roles} for group, cells in groups.items()
                if set(roles) <= set(cells)}
    if not complete:
        fail(f"no spare group with {' '.join(roles)}")

    def distance(cells):
        return max(abs(cx - ax) + abs(cy - ay) for _, cx, cy in cells.values() for ax, ay in anchors)

    group = min(complete, key=lambda name: (distance(complete[name]), name))
    cells = complete[group]
    moved = []
    if buffered:
        _, bx, by = cells["buf4_0"]
        moved = sorted(select_loads, key=lambda load: (abs(components[load[0]][1] - bx) + abs(components[load[0]][2] - by), load))[:moved_count]
    spare_nets = {}
    for role in roles:
        instance = cells[role][0]
        spare_nets[role] = sorted({net for pin, net in instance_pins.get(instance, {}).items() if pin not in OUTPUT_PINS})

    with open(arguments.output, "w") as report:
        for bit, (instance, net) in sorted(registers.items()):
            driver = drivers.get(net, ("PIN", "?"))
            print(f"register {bit} {instance} d_net {net} driver {driver[0]}/{driver[1]} {components.get(driver[0], ('port',))[0]}", file=report)
        driver = drivers[select]
        print(f"select {select} driver {driver[0]}/{driver[1]} {components[driver[0]][0]} loads {len(select_loads)}", file=report)
        for instance, pin in moved:
            print(f"moved {instance} {pin} {components[instance][0]}", file=report)
        print(f"group spare_{group} distance {distance(cells):.1f}", file=report)
        for role, (instance, x, y) in sorted(cells.items()):
            near = min(abs(x - ax) + abs(y - ay) for ax, ay in anchors)
            print(f"spare {role} {instance} {x:.2f} {y:.2f} nearest {near:.1f} ties {' '.join(spare_nets[role])}", file=report)
        ties = sorted({net for role in spare_nets for net in spare_nets[role]})
        changed = [registers[28][1], registers[29][1], select] + ties + ["eco2_bit28_inverted", "eco2_bit28", "eco2_bit29_inverted", "eco2_bit29"]
        if buffered:
            changed.append("eco2_select")
        print(f"changed {len(changed)} {' '.join(changed)}", file=report)
    print(open(arguments.output).read(), end="")


if __name__ == "__main__":
    main()
