#!/usr/bin/env python3
"""Hold the chain definitions, and the final layouts where they are given, to the scan rules.

Usage: check_chains.py --part-chains FILE [--top-chains FILE] [--rtl design.json]
           [--part-def FINAL.def] [--top-def FINAL.def] [--part-netlist 6_final.v] [--top-netlist 6_final.v]
           [--exact-cells] [--liberty CELLS.lib] [--lef MACRO.lef ...]
"""

import argparse
import json
import re
import sys

from layout_files import FormatError, read_def, read_lef, read_liberty, single_input
from netlist_files import module_block, read_verilog

SEGMENTS = 6
CHAINS = 24
BALANCE_PCT = 1.0
LOCKUP = "sg13g2_dllrq_1"
SCAN_CLOCKS = ("clk", "ring_clk")
TAP = "u_tap."
# spare flip-flops of the layout, which stay out of every chain (make spares-check)
SPARE = re.compile(r"spare_g\d+_dff_\d+$")

# partition p holds the cells {y[0], x[0]} = p, and chain i passes through segment i mod 6 of partition i / 6
PARTITIONS = ("u_part_sw", "u_part_se", "u_part_nw", "u_part_ne")

# a synchronizer's first stage is its register 'stage', which synthesis names PATH.stage$_DFF_..
SYNC_MODULE = "cmap_sync"
FIRST_STAGE = "stage"

PENDING_ENDS = "scan-chain-ends"
EDGES = {"flop": ("rise", "fall"), "lockup": ("low", "high")}


class TraceError(Exception):
    pass


def pending_keys(path):
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return set()
    return {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}


def read_chains(path, faults):
    chains = []
    chain = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 5 and words[1].isdigit() and words[4].isdigit():
            if chain is not None:
                faults.append(f"{where}: chain {words[1]} starts inside chain {chain['index']}")
            chain = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3], "length": int(words[4]),
                     "elements": [], "where": where}
            chains.append(chain)
            continue
        if words[0] == "end" and len(words) == 1:
            if chain is None:
                faults.append(f"{where}: 'end' outside a chain")
            chain = None
            continue
        if words[0] in ("flop", "lockup") and len(words) == 4:
            element = {"kind": words[0], "name": words[1], "cell": words[2], "clock": words[3]}
        elif words[0] in ("flop", "lockup") and len(words) == 5 and words[4] in EDGES[words[0]]:
            element = {"kind": words[0], "name": words[1], "cell": words[2], "clock": words[3], "edge": words[4]}
        elif words[0] == "segment" and len(words) == 4 and words[2].isdigit() and words[3].isdigit():
            element = {"kind": "segment", "name": words[1], "segment": int(words[2]), "length": int(words[3])}
        else:
            faults.append(f"{where}: unread line '{line.strip()}'")
            continue
        if chain is None:
            faults.append(f"{where}: {words[0]} outside a chain")
            continue
        element["where"] = where
        chain["elements"].append(element)
    if chain is not None:
        faults.append(f"{path}: chain {chain['index']} has no 'end'")
    if not chains:
        faults.append(f"{path}: no chains")
    return chains


def sync_paths(design_json, top):
    children = {}
    sources = json.load(open(design_json))["files"]
    texts = [open(source).read() for source in sources]
    modules = {}
    for text in texts:
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.M)
    for name, body in modules.items():
        children[name] = [(match.group(1), match.group(2)) for match in instance.finditer(body) if match.group(1) in modules]
    if top not in modules:
        raise FormatError(f"no module {top} in the RTL of {design_json}")
    paths = []

    def walk(module, path):
        for child, name in children[module]:
            inner = f"{path}.{name}" if path else name
            if child == SYNC_MODULE:
                paths.append(inner)
            else:
                walk(child, inner)

    walk(top, "")
    return paths


def first_stage(name, paths):
    return any(re.fullmatch(re.escape(path) + r"\." + FIRST_STAGE + r"(\[\d+\])?(\$.*)?", name) for path in paths)


def check_order(label, chain, segment_clocks, faults):
    previous = None
    covered = False
    for element in chain["elements"]:
        if element["kind"] == "lockup":
            if element["cell"] != LOCKUP:
                faults.append(f"{label}: lockup {element['name']} is a {element['cell']}, not {LOCKUP}")
            if previous is None:
                faults.append(f"{label}: lockup {element['name']} comes before any flip-flop")
            elif element["clock"] != previous[1]:
                faults.append(f"{label}: lockup {element['name']} is on {element['clock']}, "
                              f"but the element before it launches on {previous[1]}")
            covered = True
            continue
        if element["kind"] == "segment":
            clocks = segment_clocks.get(element["segment"], ("clk", "clk"))
            if not covered:
                faults.append(f"{label}: no lockup latch before segment {element['segment']} of {element['name']}")
        else:
            clocks = (element["clock"], element["clock"])
        if previous is not None and previous[1] != clocks[0] and not covered:
            faults.append(f"{label}: no lockup latch between {previous[0]} ({previous[1]}) and {element['name']} ({clocks[0]})")
        previous = (element["name"], clocks[1])

        # a partition segment ends in a lockup latch of its own
        covered = element["kind"] == "segment"


def check_partition_file(chains, sync, faults, figures):
    if sorted(chain["index"] for chain in chains) != list(range(SEGMENTS)):
        faults.append(f"partition: chains {sorted(chain['index'] for chain in chains)}, not 0 to {SEGMENTS - 1}")
    for chain in chains:
        label = f"partition segment {chain['index']}"
        check_ports(label, chain, faults)
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        if any(element["kind"] == "segment" for element in chain["elements"]):
            faults.append(f"{label}: a partition segment holds no segment line")
        if chain["length"] != len(flops):
            faults.append(f"{label}: declared {chain['length']} flip-flops, lists {len(flops)}")
        if not flops:
            faults.append(f"{label}: no flip-flops")
            continue
        if chain["elements"][-1]["kind"] != "lockup":
            faults.append(f"{label}: the last element {chain['elements'][-1]['name']} is not a lockup latch")
        if first_stage(flops[-1]["name"], sync):
            faults.append(f"{label}: ends on {flops[-1]['name']}, a synchronizer's first stage")
        check_order(label, chain, {}, faults)
    lengths = [chain["length"] for chain in chains]
    if lengths:
        figures["partition_segments"] = " ".join(str(length) for length in lengths)
        if max(lengths) - min(lengths) > 1:
            faults.append(f"partition segments are {min(lengths)} to {max(lengths)} long, more than one apart")


def check_top_file(chains, part_chains, sync, faults, figures):
    if sorted(chain["index"] for chain in chains) != list(range(CHAINS)):
        faults.append(f"top: chains {sorted(chain['index'] for chain in chains)}, not 0 to {CHAINS - 1}")
    segments = {chain["index"]: chain for chain in part_chains}
    segment_clocks = {}
    for index, chain in segments.items():
        clocked = [element for element in chain["elements"] if element["kind"] in ("flop", "lockup")]
        if clocked:
            segment_clocks[index] = (clocked[0]["clock"], clocked[-1]["clock"])
    lengths = []
    for chain in chains:
        label = f"chain {chain['index']}"
        check_ports(label, chain, faults)
        elements = chain["elements"]
        flops = [element for element in elements if element["kind"] == "flop"]
        passes = [element for element in elements if element["kind"] == "segment"]
        if len(passes) != 1:
            faults.append(f"{label}: passes through {len(passes)} partition segments, not one")
        count = len(flops)
        for segment in passes:
            if chain["index"] < CHAINS:
                partition, expected = PARTITIONS[chain["index"] // SEGMENTS], chain["index"] % SEGMENTS
                if (segment["name"], segment["segment"]) != (partition, expected):
                    faults.append(f"{label}: passes through segment {segment['segment']} of {segment['name']}, "
                                  f"not segment {expected} of {partition}")
            if segment["segment"] not in segments:
                faults.append(f"{label}: the partition has no segment {segment['segment']}")
            elif segment["length"] != segments[segment["segment"]]["length"]:
                faults.append(f"{label}: segment {segment['segment']} declared {segment['length']} long, "
                              f"the partition's is {segments[segment['segment']]['length']}")
            count += segment["length"]
        if chain["length"] != count:
            faults.append(f"{label}: declared {chain['length']} flip-flops, holds {count}")
        lengths.append(count)
        for end, element in (("first", elements[0] if elements else None), ("last", elements[-1] if elements else None)):
            if element is None or element["kind"] != "flop":
                faults.append(f"{label}: the {end} element is not a flip-flop")
            elif element["clock"] not in SCAN_CLOCKS:
                faults.append(f"{label}: the {end} flip-flop {element['name']} is on {element['clock']}, not a top clock")
        if flops and first_stage(flops[-1]["name"], sync):
            faults.append(f"{label}: ends on {flops[-1]['name']}, a synchronizer's first stage")
        check_order(label, chain, segment_clocks, faults)
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
        figures["chain_lengths"] = f"{min(lengths)} to {max(lengths)} flip-flops, {spread:.2f}% apart"
        if spread > BALANCE_PCT:
            faults.append(f"chains are {min(lengths)} to {max(lengths)} long, {spread:.2f}% apart, limit {BALANCE_PCT:.0f}%")


def check_ports(label, chain, faults):
    index = chain["index"]
    if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
        faults.append(f"{label}: runs from {chain['scan_in']} to {chain['scan_out']}")


def check_names(level, chains, faults):
    owner = {}
    for chain in chains:
        for element in chain["elements"]:
            if element["kind"] == "segment":
                continue
            if element["name"].startswith(TAP):
                faults.append(f"{level} chain {chain['index']}: {element['name']} is a register of the TAP")
            if element["clock"] == "tck":
                faults.append(f"{level} chain {chain['index']}: {element['name']} is on tck")
            if element["name"] in owner:
                faults.append(f"{level}: {element['name']} is in chain {owner[element['name']]} and chain {chain['index']}")
            owner[element["name"]] = chain["index"]
    return owner


class Netlist:
    def __init__(self, design, cells, blocks):
        self.design = design
        self.cells = cells
        self.blocks = blocks
        self.net_of = {}
        for net, connections in design["nets"].items():
            for connection in connections:
                self.net_of[connection] = net
        for name, pin in design["pins"].items():
            self.net_of[("PIN", name)] = pin["net"]

    def cell(self, name):
        component = self.design["components"].get(name)
        if component is None:
            raise TraceError(f"no instance {name} in the layout")
        return component["cell"]

    def driver(self, net):
        drivers = []
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers.append((inst, pin))
                continue
            cell = self.cell(inst)
            if cell in self.cells:
                direction = self.cells[cell]["pins"].get(pin, {}).get("direction")
            elif cell in self.blocks:
                direction = self.blocks[cell]["pins"].get(pin)
            else:
                raise TraceError(f"no Liberty or LEF for {cell} ({inst})")
            if direction == "output":
                drivers.append((inst, pin))
        if len(drivers) != 1:
            raise TraceError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    # the driver behind buffers and inverters, and behind clock gates for a clock
    def trace(self, inst, pin, clock=False):
        inverted = False
        for _ in range(1000):
            net = self.net_of.get((inst, pin))
            if net is None:
                raise TraceError(f"{inst}/{pin} is not connected")
            source = self.driver(net)
            if source[0] == "PIN":
                return source, inverted
            cell = self.cells.get(self.cell(source[0]))
            if cell is None:
                return source, inverted
            step = single_input(cell["pins"][source[1]]["function"])
            if step and cell["pins"].get(step[0], {}).get("direction") == "input":
                inst, pin = source[0], step[0]
                inverted ^= step[1]
            elif clock and cell["clock_gate"]:
                inst, pin = source[0], next(name for name, data in cell["pins"].items() if data["clock_gate_clock"])
            else:
                return source, inverted
        raise TraceError(f"no driver found before {inst}/{pin}")

    # (port, rising) of a flip-flop, or (port, open while low) of a latch
    def clock(self, name):
        cell = self.cells[self.cell(name)]
        control = single_input(cell["ff"] or cell["latch"])
        if control is None:
            raise TraceError(f"{name} has no single clock pin")
        source, inverted = self.trace(name, control[0], clock=True)
        if source[0] != "PIN":
            raise TraceError(f"the clock of {name} comes from {source[0]}/{source[1]}, not a port")
        if cell["ff"]:
            return source[1], control[1] == inverted
        return source[1], control[1] != inverted

    def output(self, name):
        cell = self.cells[self.cell(name)]
        pins = [pin for pin, data in cell["pins"].items() if data["direction"] == "output" and data["function"] == cell.get("state")]
        if len(pins) != 1:
            raise TraceError(f"{name} has no single output")
        return name, pins[0]


def describe(source):
    return source[1] if source[0] == "PIN" else f"{source[0]}/{source[1]}"


def check_layout(level, chains, netlist, faults, figures, exact=False):
    components = netlist.design["components"]
    cells = netlist.cells
    resized = 0
    for chain in chains:
        label = f"{level} chain {chain['index']}"
        expected = ("PIN", chain["scan_in"])
        for element in chain["elements"]:
            try:
                if element["kind"] == "segment":
                    if components.get(element["name"], {}).get("cell") not in netlist.blocks:
                        raise TraceError(f"{element['name']} is not a partition of the layout")
                    sink = (element["name"], f"scan_in[{element['segment']}]")
                    output = (element["name"], f"scan_out[{element['segment']}]")
                else:
                    # repair may resize a flip-flop after stitching, so only the cell's kind must match
                    cell = netlist.cell(element["name"])
                    if re.sub(r"_\d+$", "", cell) != re.sub(r"_\d+$", "", element["cell"]):
                        raise TraceError(f"{element['name']} is a {cell} in the layout, not {element['cell']}")
                    if exact and cell != element["cell"]:
                        faults.append(f"{label}: {element['name']} is a {cell} in the layout, the definition names {element['cell']}")
                    resized += cell != element["cell"]
                    library = cells[cell]
                    port, edge = netlist.clock(element["name"])
                    if port != element["clock"]:
                        faults.append(f"{label}: {element['name']} is clocked by {port}, not {element['clock']}")
                    traced = EDGES[element["kind"]][0 if edge else 1]
                    if element.get("edge", traced) != traced:
                        faults.append(f"{label}: {element['name']} is {traced} on {port}, the definition says {element['edge']}")
                    if element["kind"] == "flop":
                        if not library["scan"]:
                            faults.append(f"{label}: {element['name']} is not a scan flip-flop")
                        sink = (element["name"], library.get("scan_in", "SCD"))
                        element["rising"] = edge
                    else:
                        if library["latch"] is None:
                            faults.append(f"{label}: {element['name']} is not a latch")
                        elif not edge:
                            faults.append(f"{label}: lockup {element['name']} is open while {port} is high")
                        sink = (element["name"], library["data_in"])
                    output = netlist.output(element["name"])
                source, inverted = netlist.trace(*sink)
                if expected is None:
                    pass
                elif source != expected:
                    faults.append(f"{label}: {element['name']} takes its scan input from {describe(source)}, "
                                  f"not {describe(expected)}")
                elif inverted:
                    faults.append(f"{label}: the link into {element['name']} inverts")
                expected = output
            except (TraceError, KeyError) as error:
                faults.append(f"{label}: {element['where']}: {error}")
                expected = None
        try:
            source, inverted = netlist.trace("PIN", chain["scan_out"])
            if expected is not None and source != expected:
                faults.append(f"{label}: {chain['scan_out']} is driven from {describe(source)}, not {describe(expected)}")
            elif inverted:
                faults.append(f"{label}: the link into {chain['scan_out']} inverts")
        except TraceError as error:
            faults.append(f"{label}: {error}")
    figures[f"{level}_resized"] = f"{resized} chain elements named with another drive strength than in the layout"


def check_coverage(level, owner, netlist, faults, figures):
    counted = 0
    spares = 0
    others = {}
    for name, component in netlist.design["components"].items():
        cell = netlist.cells.get(component["cell"])
        if cell is None or cell["ff"] is None:
            continue
        try:
            port, _ = netlist.clock(name)
        except TraceError as error:
            faults.append(f"{level}: {error}")
            continue
        if port not in SCAN_CLOCKS:
            others[port] = others.get(port, 0) + 1
            continue
        if SPARE.match(name):
            spares += 1
            if name in owner:
                faults.append(f"{level}: spare flip-flop {name} is in a chain")
            continue
        if not cell["scan"]:
            faults.append(f"{level}: flip-flop {name} on {port} is not a scan flip-flop")
            continue
        counted += 1
        if name not in owner:
            faults.append(f"{level}: scan flip-flop {name} on {port} is in no chain")
    left_out = "".join(f", {count} on {port} left out" for port, count in sorted(others.items()))
    figures[f"{level}_scan_flops"] = (f"{counted} on {' and '.join(SCAN_CLOCKS)}, {len(owner)} chain elements{left_out}, "
                                      f"{spares} spare flip-flops left out")


def check_ends(chains, placed, part_lef, sync, faults, far, figures):
    components = placed["components"]
    die = placed["die"]
    boxes = {}
    for name in PARTITIONS:
        component = components.get(name)
        if component is None or component["cell"] not in part_lef:
            faults.append(f"top: partition {name} is missing")
            return
        size = part_lef[component["cell"]]
        boxes[name] = (component["x"], component["x"] + size["width"])

    # the north pins sit over the middle of the spine; an end within half the spine's width of the north edge counts as beside them
    spine = min(boxes["u_part_se"][0], boxes["u_part_ne"][0]) - max(boxes["u_part_sw"][1], boxes["u_part_nw"][1])
    reach = spine / 2.0
    farthest = 0.0
    for chain in chains:
        for element in (chain["elements"][:1] + chain["elements"][-1:]):
            if element["kind"] != "flop" or element["name"] not in components:
                continue
            if not element.get("rising", False):
                faults.append(f"top chain {chain['index']}: {element['name']} is not clocked on a rising edge")
            distance = die[3] - components[element["name"]]["y"]
            farthest = max(farthest, distance)
            if distance > reach:
                far.append(f"top chain {chain['index']}: {element['name']} lies {distance:.1f} um from the north edge, "
                           f"more than {reach:.1f} um")
    figures["chain_ends"] = f"at most {farthest:.1f} um from the north edge, limit {reach:.1f} um (half the {spine:.2f} um spine)"
    names = set(components)
    for path in sync:
        if not any(first_stage(name, [path]) for name in names):
            faults.append(f"top: no first stage of synchronizer {path} in the layout")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-chains", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--rtl", default="design.json")
    parser.add_argument("--part-def")
    parser.add_argument("--top-def")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF of the SRAM and of the partition's abstract")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--part-netlist", help="final netlist, which takes the place of the DEF's nets")
    parser.add_argument("--top-netlist", help="final netlist, which takes the place of the DEF's nets")
    parser.add_argument("--exact-cells", action="store_true", help="every cell as the layout names it")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    faults = []
    far = []
    figures = {}
    try:
        run(args, faults, far, figures)
    except (OSError, FormatError, ValueError, KeyError, IndexError) as error:
        faults.append(f"cannot run: {error}")
    except Exception as error:
        faults.append(f"crashed: {type(error).__name__}: {error}")
    # chain ends away from the north edge may stand in the pending list under PENDING_ENDS
    if far and PENDING_ENDS in pending_keys(args.pending):
        figures["pending"] = f"{len(far)} chain ends beyond the limit, listed as {PENDING_ENDS}"
        for line in far:
            print(f"pending: {line}")
    else:
        faults += far
    for name, value in figures.items():
        print(f"{name}: {value}")
    for fault in faults[:200]:
        print(f"FAIL {fault}")
    if len(faults) > 200:
        print(f"FAIL and {len(faults) - 200} more")
    print(f"{'FAIL' if faults else 'PASS'} chains, {len(faults)} faults")
    sys.exit(1 if faults else 0)


def run(args, faults, far, figures):
    connected = args.part_def or args.top_def or args.part_netlist or args.top_netlist
    if connected and not args.liberty:
        raise FormatError("--liberty is needed with a DEF or a netlist")
    if (args.top_def or args.top_netlist) and not (args.lef and args.top_chains):
        raise FormatError("the top's layout needs --top-chains and the partition's --lef")
    if args.top_netlist and not args.part_netlist:
        raise FormatError("--top-netlist needs --part-netlist, which gives the partition's ports")
    part_chains = read_chains(args.part_chains, faults)
    check_partition_file(part_chains, sync_paths(args.rtl, "cmap_part"), faults, figures)
    part_owner = check_names("partition", part_chains, faults)
    top_chains = []
    top_owner = {}
    sync = sync_paths(args.rtl, "cmap_top")
    if args.top_chains:
        top_chains = read_chains(args.top_chains, faults)
        check_top_file(top_chains, part_chains, sync, faults, figures)
        top_owner = check_names("top", top_chains, faults)
    cells = read_liberty(args.liberty) if args.liberty else {}
    lef_blocks = read_lef(args.lef) if args.lef else {}
    blocks = dict(lef_blocks)

    # connections from the netlist where one is given, else from the DEF
    if args.part_netlist:
        part = read_verilog(args.part_netlist, "cmap_part", blocks)
        blocks = dict(blocks, cmap_part=module_block(part))
    elif args.part_def:
        part = read_def(args.part_def, nets=True)
    else:
        part = None
    if part is not None:
        if part["name"] != "cmap_part":
            raise FormatError(f"{args.part_netlist or args.part_def} holds {part['name']}, not cmap_part")
        netlist = Netlist(part, cells, blocks)
        check_layout("partition", part_chains, netlist, faults, figures, args.exact_cells)
        check_coverage("partition", part_owner, netlist, faults, figures)
    if args.top_netlist or args.top_def:
        top = read_verilog(args.top_netlist, "cmap_top", blocks) if args.top_netlist else read_def(args.top_def, nets=True)
        if top["name"] != "cmap_top":
            raise FormatError(f"{args.top_netlist or args.top_def} holds {top['name']}, not cmap_top")
        netlist = Netlist(top, cells, blocks)
        check_layout("top", top_chains, netlist, faults, figures, args.exact_cells)
        check_coverage("top", top_owner, netlist, faults, figures)
        if args.top_def:
            placed = top if not args.top_netlist else read_def(args.top_def)
            check_ends(top_chains, placed, lef_blocks, sync, faults, far, figures)
        else:
            faults.append("top: chain ends not checked, since no --top-def gives the placement")


if __name__ == "__main__":
    main()
