#!/usr/bin/env python3
"""Plan of ECO 3 on a routed top, as Tcl lists for flow/eco3/edit.tcl:

    cell NAME MASTER X Y      a new cell at X, Y (um); its output drives a new net NAME_net
    pin INSTANCE PIN NET      the pin leaves its net and joins NET
    remove INSTANCE           a buffer left without loads, with its output net
    rename INSTANCE NAME      a register renamed after the patched RTL's, with its output net

The three changes: the TAP's instruction register and its outputs move to the falling edge of tck,
the BIST result registers leave the core reset, and the target side of both ring handshakes holds
its synchronized request and acknowledge inverted.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = ("Y", "X", "Q", "Q_N", "GCLK", "L_LO", "L_HI")
SCAN_PINS = ("SCD", "SCE")

TAP_REGISTERS = re.compile(r"^u_tap\.(instruction\\\[\d\\\]|test_mode|bist_run)\$")
RESULT_REGISTERS = re.compile(r"^u_bist_ctrl\.result_(fail|first)\\\[\d+\\\]\$")
HANDSHAKES = ("config", "status")
RESULT_COUNT = 256
TAP_COUNT = 6


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS "): text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", section):
        components[name] = (master, int(x) / units, int(y) / units)
    nets = {}
    section = text[text.index("\nNETS "): text.index("END NETS")]
    for entry in section.split("\n    - ")[1:]:
        head = entry.split("+", 1)[0]
        nets[head.split()[0]] = re.findall(r"\( (\S+) (\S+) \)", head)
    if not components or not nets:
        fail(f"{path} has no components or nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    components, nets = read_def(arguments.def_file)
    net_of = {}
    driver = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if pin in OUTPUT_PINS:
                driver[net] = instance

    def find(pattern):
        names = [name for name in components if re.match(pattern, name)]
        if len(names) != 1:
            fail(f"{len(names)} instances match {pattern}")
        return names[0]

    def centre(instances):
        xs = [components[name][1] for name in instances]
        ys = [components[name][2] for name in instances]
        return sum(xs) / len(xs), sum(ys) / len(ys)

    lines = []
    report = []

    # tap: each clock leaf's registers take its inverted clock from a new inverter beside them
    tap = sorted(name for name in components if TAP_REGISTERS.match(name))
    if len(tap) != TAP_COUNT:
        fail(f"{len(tap)} TAP registers, expected {TAP_COUNT}")
    by_leaf = defaultdict(list)
    for name in tap:
        by_leaf[net_of[(name, "CLK")]].append(name)
    for number, (leaf, registers) in enumerate(sorted(by_leaf.items())):
        cell = f"eco3_tck_inv_{number}"
        x, y = centre(registers)
        lines.append(f"cell {cell} sg13g2_inv_2 {x:.2f} {y:.2f}")
        lines.append(f"pin {cell} A {{{leaf}}}")
        for name in registers:
            lines.append(f"pin {{{name}}} CLK {cell}_net")
        report.append(f"tap {leaf}: {len(registers)} registers to the falling edge through {cell}")

    # handshakes: an inverter into each synchronizer's first stage, and the synchronized request
    # and the acknowledge trade their loads in the strobe logic
    for kind in HANDSHAKES:
        prefix = f"u_ring.u_{kind}_handshake."
        request_stage = find(re.escape(prefix) + r"u_request_sync\.stage\$")
        request_out = find(re.escape(prefix) + r"u_request_sync\.sync_out\$")
        acknowledge = find(re.escape(prefix) + r"acknowledge\$")
        acknowledge_stage = find(re.escape(prefix) + r"u_acknowledge_sync\.stage\$")

        request_net = net_of[(request_stage, "D")]
        acknowledge_net = net_of[(acknowledge, "Q")]
        synchronized_net = net_of[(request_out, "Q")]
        if net_of[(acknowledge_stage, "D")] != acknowledge_net or net_of[(acknowledge, "D")] != synchronized_net:
            fail(f"{kind} handshake is not wired as the RTL describes")

        for stage, net, role in ((request_stage, request_net, "request"), (acknowledge_stage, acknowledge_net, "acknowledge")):
            cell = f"eco3_{kind}_{role}_inv"
            x, y = centre([stage])
            lines.append(f"cell {cell} sg13g2_inv_1 {x:.2f} {y:.2f}")
            lines.append(f"pin {cell} A {{{net}}}")
            lines.append(f"pin {{{stage}}} D {cell}_net")

        # loads that form the strobe: neither the acknowledge's own input, the synchronizers nor scan;
        # a buffer is looked through, since it may also carry the scan chain on to the next register
        def strobe_loads(net, skip):
            loads = []
            for instance, pin in nets[net]:
                if pin in OUTPUT_PINS or pin in SCAN_PINS or (instance, pin) in skip:
                    continue
                if components[instance][0].startswith("sg13g2_buf_"):
                    loads += strobe_loads(net_of[(instance, "X")], skip)
                else:
                    loads.append((instance, pin))
            return loads

        request_loads = strobe_loads(synchronized_net, {(acknowledge, "D")})
        acknowledge_loads = strobe_loads(acknowledge_net, {(acknowledge_stage, "D")})
        if not request_loads or not acknowledge_loads:
            fail(f"{kind} handshake has no strobe logic")
        for instance, pin in request_loads:
            lines.append(f"pin {{{instance}}} {pin} {{{acknowledge_net}}}")
        for instance, pin in acknowledge_loads:
            lines.append(f"pin {{{instance}}} {pin} {{{synchronized_net}}}")
        lines.append(f"rename {{{acknowledge}}} {{{acknowledge.replace('.acknowledge$', '.acknowledge_n$')}}}")
        report.append(f"{kind} handshake: 2 inverters, {len(request_loads)} + {len(acknowledge_loads)} strobe loads swapped")

    # results: each reset leaf's result registers take a tie cell at their centre
    results = sorted(name for name in components if RESULT_REGISTERS.match(name))
    if len(results) != RESULT_COUNT:
        fail(f"{len(results)} result registers, expected {RESULT_COUNT}")
    by_reset = defaultdict(list)
    for name in results:
        by_reset[net_of[(name, "RESET_B")]].append(name)
    removed = 0
    for number, (reset, registers) in enumerate(sorted(by_reset.items())):
        cell = f"eco3_tie_{number}"
        x, y = centre(registers)
        lines.append(f"cell {cell} sg13g2_tiehi {x:.2f} {y:.2f}")
        for name in registers:
            lines.append(f"pin {{{name}}} RESET_B {cell}_net")
        others = [connection for connection in nets[reset] if connection[1] not in OUTPUT_PINS and connection[0] not in registers]
        if not others:
            buffer = driver[reset]
            if not components[buffer][0].startswith("sg13g2_buf_"):
                fail(f"{reset} is driven by {components[buffer][0]}, not a buffer")
            lines.append(f"remove {{{buffer}}}")
            removed += 1
    # a buffer of the tree above whose every load goes is left without loads too
    gone = {line.split()[1].strip("{}") for line in lines if line.startswith("remove ")}
    branches = 0
    while True:
        idle = sorted(instance for net, connections in nets.items() if (instance := driver.get(net)) not in gone
                      and instance is not None and components[instance][0].startswith("sg13g2_buf_")
                      and [pin for load, pin in connections if pin not in OUTPUT_PINS]
                      and all(load in gone for load, pin in connections if pin not in OUTPUT_PINS))
        if not idle:
            break
        for instance in idle:
            lines.append(f"remove {{{instance}}}")
            gone.add(instance)
            branches += 1
    report.append(f"results: {len(results)} registers on {len(by_reset)} reset leaves, "
                  f"{len(by_reset)} tie cells, {removed} leaf buffers and {branches} buffers above them left without loads")

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in report:
        print(line)


if __name__ == "__main__":
    main()
