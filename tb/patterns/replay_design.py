#!/usr/bin/env python3
"""Write the pattern benches' include for one design: its ports, the scan flip-flops of every
chain in place order with the forces of a direct load, the non-scan state that a load must leave
alone and, for fault injection, the forces of every sampled fault on copies of the netlists."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
from scan_chains import ChainError, expand, read_chains, read_netlist  # noqa: E402

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*;")
CELL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(")
CELL_PORTS = re.compile(r"^\s*(input|output)\s+([^;]+);")
HELD_CELLS = re.compile(r"^sg13g2_(dfrbp|dfrbpq|sdfbbp|sdfrbp|sdfrbpq|dllr|dllrq|dlhq|dlhr|dlhrq|dllq)_\d+$")
CLOCK_PINS = ("clk", "ring_clk", "tck")
FAULT_TYPES = {"sa0": "1'b0", "sa1": "1'b1", "str": "1'b0", "stf": "1'b1"}


class DesignError(Exception):
    pass


def read_ports(path, module):
    # bit-blasted ports in declaration order, vectors least significant bit first
    ports = []
    inside = False
    try:
        with open(path) as text:
            for line in text:
                if line.startswith("module "):
                    inside = line.split()[1].split("(")[0] == module
                    continue
                if inside and line.startswith("endmodule"):
                    break
                match = DECLARATION.match(line) if inside else None
                if not match:
                    continue
                direction, high, low, name = match.groups()
                if direction == "inout":
                    raise DesignError(f"{path}: {module} has an inout port {name}, which the benches cannot drive")
                if high is None:
                    ports.append((name, direction, None))
                    continue
                high, low = int(high), int(low)
                step = 1 if high >= low else -1
                ports.extend((f"{name}[{index}]", direction, (name, index))
                             for index in range(low, high + step, step))
    except OSError as error:
        raise DesignError(f"{path}: {error.strerror}")
    if not ports:
        raise DesignError(f"{path}: no port of module {module}")
    return ports


def read_cell_pins(path):
    # direction of every pin of every kit cell
    cells = {}
    cell = None
    try:
        with open(path) as text:
            for line in text:
                match = CELL_MODULE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    continue
                match = CELL_PORTS.match(line)
                if match and cell is not None:
                    for pin in match.group(2).split(","):
                        cell[pin.strip()] = match.group(1)
                if line.startswith("endmodule"):
                    cell = None
    except OSError as error:
        raise DesignError(f"{path}: {error.strerror}")
    if not cells:
        raise DesignError(f"{path}: no cell model")
    return cells


class Design:
    def __init__(self, arguments):
        self.name = arguments.design
        part_chains = read_chains(arguments.part_chains, segments_allowed=False)
        self.part_instances = read_netlist(arguments.part_netlist)
        if self.name == "cmap_top":
            top_chains = read_chains(arguments.top_chains, segments_allowed=True)
            self.top_instances = read_netlist(arguments.top_netlist)
            self.partitions = sorted(name for name, (cell, _) in self.top_instances.items() if cell == "cmap_part")
            if not self.partitions:
                raise DesignError(f"{arguments.top_netlist}: no cmap_part instance")
            paths = expand(top_chains, part_chains, self.partitions)
            self.chains = [(top_chains[index].scan_in, top_chains[index].scan_out, paths[index])
                           for index in range(len(paths))]
            lockups = [[element[1]] for chain in top_chains.values() for element in chain.elements
                       if element[0] == "lockup"]
            self.ports = read_ports(arguments.top_netlist, "cmap_top")
        elif self.name == "cmap_part":
            self.top_instances = {}
            self.partitions = []
            self.chains = [(chain.scan_in, chain.scan_out,
                            [[element[1]] for element in chain.elements if element[0] == "flop"])
                           for _, chain in sorted(part_chains.items())]
            lockups = []
            self.ports = read_ports(arguments.part_netlist, "cmap_part")
        else:
            raise DesignError(f"unknown design {self.name}, expected cmap_top or cmap_part")

        for chain in part_chains.values():
            for element in chain.elements:
                if element[0] == "lockup":
                    lockups.extend([partition, element[1]] for partition in self.partitions or [None])
        self.lockups = {tuple(item for item in path if item) for path in lockups}
        on_chain = {tuple(path) for _, _, chain in self.chains for path in chain}

        for path in on_chain:
            cell = self.cell(path)
            if not cell.startswith("sg13g2_sdf"):
                raise DesignError(f"{'/'.join(path)} is a {cell}, which has no scan input")

        # every scan flip-flop's bit in its own module's load vector
        self.scan_index = {"cmap_part": {}, "cmap_top": {}}
        for _, chain in sorted(part_chains.items()):
            for element in chain.elements:
                if element[0] == "flop":
                    self.scan_index["cmap_part"][element[1]] = len(self.scan_index["cmap_part"])
        if self.name == "cmap_top":
            for _, chain in sorted(top_chains.items()):
                for element in chain.elements:
                    if element[0] == "flop":
                        self.scan_index["cmap_top"][element[1]] = len(self.scan_index["cmap_top"])
        self.scopes = [("dut", self.name)] + [(f"dut.{partition}", "cmap_part") for partition in self.partitions]

        # non-scan sequential cells, which a direct load must leave as they were
        self.held = []
        for partition in self.partitions or [None]:
            for name, (cell, _) in sorted(self.part_instances.items()):
                path = (partition, name) if partition else (name,)
                if HELD_CELLS.match(cell) and path not in on_chain and path not in self.lockups:
                    self.held.append(path)
        for name, (cell, _) in sorted(self.top_instances.items()):
            if HELD_CELLS.match(cell) and (name,) not in on_chain and (name,) not in self.lockups:
                self.held.append((name,))

    def cell(self, path):
        table = self.part_instances if self.name == "cmap_part" or len(path) == 2 else self.top_instances
        if path[-1] not in table:
            raise DesignError(f"{'/'.join(path)} is not in the {self.name} netlists")
        return table[path[-1]][0]

    def reference(self, path):
        # hierarchical name below the bench, escaped names keep their closing space
        if len(path) == 2:
            return f"dut.{path[0]}.{self.part_instances[path[1]][1]}"
        table = self.part_instances if self.name == "cmap_part" else self.top_instances
        return f"dut.{table[path[0]][1]}"


def port_declarations(ports):
    lines = []
    seen = set()
    for name, direction, vector in ports:
        base = vector[0] if vector else name
        if base in seen:
            continue
        seen.add(base)
        if vector:
            indices = [port[2][1] for port in ports if port[2] and port[2][0] == base]
            lines.append(f"  logic [{max(indices)}:{min(indices)}] {base};")
        else:
            lines.append(f"  logic {base};")
    return lines, sorted(seen, key=[port[2][0] if port[2] else port[0] for port in ports].index)


def write_include(design, path, sources):
    chains = design.chains
    longest = max(len(chain[2]) for chain in chains)
    pins = design.ports
    declarations, bases = port_declarations(pins)
    lines = [f"// generated by tb/patterns/replay_design.py from {' and '.join(sources)}, do not edit",
             f"localparam string DESIGN = \"{design.name}\";",
             f"localparam int CHAIN_COUNT = {len(chains)};",
             f"localparam int CHAIN_LONGEST = {longest};",
             "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(len(chain[2])) for chain in chains) + "};",
             "localparam string CHAIN_SCAN_IN [CHAIN_COUNT] = '{" + ", ".join(f'"{chain[0]}"' for chain in chains) + "};",
             "localparam string CHAIN_SCAN_OUT [CHAIN_COUNT] = '{" + ", ".join(f'"{chain[1]}"' for chain in chains) + "};",
             f"localparam int PIN_COUNT = {len(pins)};",
             "localparam string PIN_NAME [PIN_COUNT] = '{" + ", ".join(f'"{pin[0]}"' for pin in pins) + "};",
             "localparam bit PIN_INPUT [PIN_COUNT] = '{" + ", ".join("1" if pin[1] == "input" else "0" for pin in pins) + "};",
             f"localparam int HELD_COUNT = {len(design.held)};",
             ""]
    lines += declarations
    lines.append("")
    lines.append(f"  {design.name} dut (")
    lines.append(",\n".join(f"    .{base}({base})" for base in bases))
    lines.append("  );")
    lines.append("")

    lines.append("  task automatic drive_pin(input int index, input logic value);")
    lines.append("    case (index)")
    for index, (name, direction, _) in enumerate(pins):
        if direction == "input":
            lines.append(f"      {index}: {name} = value;")
    lines.append("      default: $fatal(1, \"pin %0d is no input\", index);")
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")
    lines.append("  function automatic logic pin_value(input int index);")
    lines.append("    case (index)")
    for index, (name, _, _) in enumerate(pins):
        lines.append(f"      {index}: return {name};")
    lines.append("      default: return 1'bx;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")

    lines.append("  logic [CHAIN_LONGEST-1:0] load_bits [CHAIN_COUNT];")
    # sampled on demand, because nets built from every flop would be rebuilt at each shift edge
    lines.append("  logic [CHAIN_LONGEST-1:0] chain_state [CHAIN_COUNT];")
    lines.append("  task automatic sample_chains();")
    for index, (_, _, chain) in enumerate(chains):
        for place, cell in enumerate(chain):
            lines.append(f"    chain_state[{index}][{place}] = {design.reference(cell)}.Q;")
    lines.append("  endtask")
    lines.append("")

    # each scope's load vector, which its flops' scan inputs take while load_enable is high
    lines.append("  logic load_enable = 1'b0;")
    for number, (scope, module) in enumerate(design.scopes):
        lines.append(f"  logic [{len(design.scan_index[module]) - 1}:0] scope_load_{number};")
    lines.append("")
    lines.append("  task automatic connect_load();")
    for number, (scope, module) in enumerate(design.scopes):
        lines.append(f"    force {scope}.replay_enable = load_enable;")
        lines.append(f"    force {scope}.replay_value = scope_load_{number};")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic set_load();")
    scope_number = {scope: number for number, (scope, _) in enumerate(design.scopes)}
    for index, (_, _, chain) in enumerate(chains):
        for place, cell in enumerate(chain):
            scope = f"dut.{cell[0]}" if len(cell) == 2 else "dut"
            module = "cmap_part" if len(cell) == 2 or design.name == "cmap_part" else "cmap_top"
            lines.append(f"    scope_load_{scope_number[scope]}[{design.scan_index[module][cell[-1]]}] = "
                         f"load_bits[{index}][{place}];")
    lines.append("  endtask")
    lines.append("")

    # the partition takes test_mode at a port, the top from its tap
    lines.append("  function automatic logic scan_mode_state();")
    state = "dut.\\u_tap.test_mode " if design.name == "cmap_top" else "test_mode"
    lines.append(f"    return {state};")
    lines.append("  endfunction")
    lines.append("")

    lines.append(f"  logic [{max(len(design.held), 1) - 1}:0] held_state;")
    lines.append("  task automatic sample_held();")
    lines.append("    held_state = '0;")
    for index, cell in enumerate(design.held):
        lines.append(f"    held_state[{index}] = {design.reference(cell)}.Q;")
    lines.append("  endtask")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def write_places(design, path, sources):
    with open(path, "w") as output:
        output.write(f"# generated by tb/patterns/replay_design.py from {' and '.join(sources)}, do not edit\n")
        for index, (_, _, chain) in enumerate(design.chains):
            for place, cell in enumerate(chain):
                output.write(f"{index} {place} {'/'.join(cell)}\n")
        for place, cell in enumerate(design.held):
            output.write(f"held {place} {'/'.join(cell)}\n")


def read_sample(path):
    # lines of the sample: NUMBER TYPE PIN PATTERN
    faults = []
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise DesignError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or words[1] not in FAULT_TYPES or not (words[3].isdigit() or words[3] == "-"):
            raise DesignError(f"{path}:{number}: expected 'INDEX TYPE PIN PATTERN': {line}")
        faults.append((words[1], words[2], words[3]))
    return faults


class Rewirer:
    """Copies of the netlists in which every faulted input pin is fed through a wire of its own,
    because a force on a cell's input port would hold the whole net and every other load on it."""

    def __init__(self, path, module):
        self.path = path
        self.module = module
        try:
            with open(path) as text:
                self.lines = text.read().split("\n")
        except OSError as error:
            raise DesignError(f"{path}: {error.strerror}")
        self.starts = {}
        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
        for number, line in enumerate(self.lines):
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                self.starts[match.group(2).replace("\\", "")] = number
        self.wires = {}
        self.declared = []
        self.added = []

    def connection(self, name, pin):
        # the line and span of '.PIN(expression)' in the instance's statement
        if name not in self.starts:
            raise DesignError(f"{self.path}: no instance {name}")
        pattern = re.compile(r"\.(" + re.escape(pin) + r")\(")
        number = self.starts[name]
        while number < len(self.lines):
            line = self.lines[number]
            match = pattern.search(line)
            if match:
                depth = 0
                for end in range(match.end() - 1, len(line)):
                    depth += {"(": 1, ")": -1}.get(line[end], 0)
                    if depth == 0:
                        return number, match.end(), end
                raise DesignError(f"{self.path}:{number + 1}: connection of {name}/{pin} spans lines")
            if line.rstrip().endswith(");"):
                break
            number += 1
        raise DesignError(f"{self.path}: {name} has no connection on pin {pin}")

    def isolate(self, name, pin):
        key = (name, pin)
        if key not in self.wires:
            number, start, end = self.connection(name, pin)
            line = self.lines[number]
            expression = line[start:end]
            if not expression.strip():
                raise DesignError(f"{self.path}: {name}/{pin} is unconnected")
            wire = f"fault_pin_{len(self.wires)}"
            self.lines[number] = line[:start] + wire + line[end:]
            self.declared.append(f" wire {wire};")
            self.added.append(f" assign {wire} = {expression};")
            self.wires[key] = wire
        return self.wires[key]

    def feed_scan(self, scan_index):
        # the scan input of every flop goes through a mux that the bench can switch to its load vector
        self.declared.append(" wire replay_enable;")
        self.declared.append(f" wire [{len(scan_index) - 1}:0] replay_value;")
        for name, index in scan_index.items():
            number, start, end = self.connection(name, "SCD")
            line = self.lines[number]
            expression = line[start:end]
            wire = f"replay_scan_{index}"
            self.lines[number] = line[:start] + wire + line[end:]
            self.declared.append(f" wire {wire};")
            self.added.append(f" assign {wire} = replay_enable ? replay_value[{index}] : {expression};")

    def write(self, path):
        for number in range(len(self.lines) - 1, -1, -1):
            if self.lines[number].startswith("endmodule"):
                break
        else:
            raise DesignError(f"{self.path}: no endmodule")
        header = next((index for index, line in enumerate(self.lines) if line.startswith(f"module {self.module} ")), None)
        if header is None:
            raise DesignError(f"{self.path}: no module {self.module}")
        while header < number and not self.lines[header].rstrip().endswith(");"):
            header += 1
        header += 1
        lines = (self.lines[:header] + self.declared + self.lines[header:number] + self.added
                 + self.lines[number:])
        with open(path, "w") as output:
            output.write("\n".join(lines))


def write_faults(design, faults, cell_pins, netlists, out, include, sources):
    rewired = {module: Rewirer(path, module) for module, path in netlists.items()}
    for module, rewirer in rewired.items():
        rewirer.feed_scan(design.scan_index[module])
    forces = []
    for fault_type, name, pattern in faults:
        parts = name.split("/")
        if len(parts) < 2:
            raise DesignError(f"fault pin {name} names no pin")
        pin = parts[-1]
        if design.name == "cmap_top" and parts[0] in design.partitions:
            path, module = (parts[0], "/".join(parts[1:-1])), "cmap_part"
        else:
            path, module = ("/".join(parts[:-1]),), design.name
        cell = design.cell(path)
        direction = cell_pins.get(cell, {}).get(pin)
        if direction is None:
            raise DesignError(f"fault pin {name}: {cell} has no pin {pin}")
        if direction == "input":
            wire = rewired[module].isolate(path[-1], pin)
            target = f"dut.{path[0]}.{wire}" if len(path) == 2 else f"dut.{wire}"
        else:
            target = f"{design.reference(path)}.{pin}"
        forces.append((target, FAULT_TYPES[fault_type]))

    count = max(len(faults), 1)
    lines = [f"// generated by tb/patterns/replay_design.py from {' and '.join(sources)}, do not edit",
             f"localparam int FAULT_COUNT = {len(faults)};",
             f"localparam string FAULT_NAME [{count}] = '{{"
             + ", ".join(f'"{name} {fault_type}"' for fault_type, name, _ in faults or [("sa0", "none", "-")]) + "};",
             f"localparam bit FAULT_TRANSITION [{count}] = '{{"
             + ", ".join("1" if fault_type in ("str", "stf") else "0" for fault_type, _, _ in faults or [("sa0", "", "")]) + "};",
             f"localparam logic FAULT_VALUE [{count}] = '{{"
             + ", ".join(FAULT_TYPES[fault_type] for fault_type, _, _ in faults or [("sa0", "", "")]) + "};",
             f"localparam int FAULT_PATTERN [{count}] = '{{"
             + ", ".join(pattern if pattern != "-" else "-1" for _, _, pattern in faults or [("", "", "-")]) + "};",
             ""]
    lines.append("  task automatic fault_force(input int index);")
    lines.append("    case (index)")
    for index, (target, value) in enumerate(forces):
        lines.append(f"      {index}: force {target} = {value};")
    lines.append("      default: $fatal(1, \"no fault %0d\", index);")
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic fault_release(input int index);")
    lines.append("    case (index)")
    for index, (target, _) in enumerate(forces):
        lines.append(f"      {index}: release {target};")
    lines.append("      default: $fatal(1, \"no fault %0d\", index);")
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")
    lines.append("  function automatic logic fault_site(input int index);")
    lines.append("    case (index)")
    for index, (target, _) in enumerate(forces):
        lines.append(f"      {index}: return {target};")
    lines.append("      default: return 1'bx;")
    lines.append("    endcase")
    lines.append("  endfunction")
    with open(include, "w") as output:
        output.write("\n".join(lines) + "\n")
    for module, rewirer in rewired.items():
        rewirer.write(os.path.join(out, f"{module}.v"))
    return sum(len(rewirer.wires) for rewirer in rewired.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="cmap_top", help="cmap_top, or cmap_part alone")
    parser.add_argument("--top-chains")
    parser.add_argument("--part-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--cells", help="the kit's cell models, for the pins' directions")
    parser.add_argument("--faults", help="a fault sample from fault_sample.py")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.design == "cmap_top" and not (arguments.top_chains and arguments.top_netlist):
        parser.error("cmap_top needs --top-chains and --top-netlist")
    sources = [arguments.part_chains, arguments.part_netlist]
    if arguments.design == "cmap_top":
        sources = [arguments.top_chains, arguments.part_chains, arguments.top_netlist, arguments.part_netlist]
    try:
        design = Design(arguments)
        os.makedirs(arguments.out, exist_ok=True)
        write_include(design, os.path.join(arguments.out, "replay_design.svh"), sources)
        write_places(design, os.path.join(arguments.out, "places.txt"), sources)
        netlists = {"cmap_part": arguments.part_netlist}
        if arguments.design == "cmap_top":
            netlists["cmap_top"] = arguments.top_netlist
        faults = []
        if arguments.faults:
            if not arguments.cells:
                raise DesignError("--faults needs --cells")
            faults = read_sample(arguments.faults)
            sources.append(arguments.faults)
        cell_pins = read_cell_pins(arguments.cells) if arguments.cells else {}
        wires = write_faults(design, faults, cell_pins, netlists, arguments.out,
                             os.path.join(arguments.out, "replay_faults.svh"), sources)
    except (ChainError, DesignError) as error:
        print(f"replay_design: error: {error}")
        return 1

    places = sum(len(chain[2]) for chain in design.chains)
    print(f"{design.name}: {len(design.chains)} chains, {places} scan flip-flops, "
          f"{len(design.held)} other state cells, {len(design.ports)} port bits")
    if arguments.faults:
        print(f"{len(faults)} faults, {wires} input pins on wires of their own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
