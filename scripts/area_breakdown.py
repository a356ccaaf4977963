#!/usr/bin/env python3
import argparse
import re
import sys
from collections import namedtuple

from layout_files import FormatError, read_def, read_liberty, single_input
from netlist_files import DECLARATIONS, statements

Unit = namedtuple("Unit", "name patterns within", defaults=(None,))

# instance paths below the top, '/' between modules and '*' within one name
UNITS = {
    "cmap_part": [
        Unit("arbiter", ["u_arb"]),
        Unit("in-flight cell buffer", ["u_buffer"]),
        Unit("update", ["u_update"]),
        Unit("reciprocal ROM", ["u_update/u_reciprocal_rom"], "update"),
        Unit("mean average", ["u_update/u_mean_average"], "update"),
        Unit("deviation average", ["u_update/u_deviation_average"], "update"),
        Unit("threshold", ["g_lane[*].u_threshold"]),
        Unit("input FIFO", ["u_fifo"]),
        Unit("write queue", ["u_write_queue"]),
        Unit("BIST collars", ["g_read[*].u_collar"]),
        Unit("SRAM wrappers", ["u_mem_*"]),
        Unit("clock gates", ["g_read[*].u_read_gate", "g_lane[*].u_*_gate"]),
    ],
    "cmap_top": [
        Unit("ray generator", ["u_ray_gen"]),
        Unit("sine ROM", ["u_ray_gen/u_sine_rom"], "ray generator"),
        Unit("router", ["u_router"]),
        Unit("beat FIFO", ["u_router/u_beat_fifo"], "router"),
        Unit("interpolator", ["u_interp"]),
        Unit("response FIFO 0", ["u_interp/g_response[0].u_response_fifo"], "interpolator"),
        Unit("response FIFO 1", ["u_interp/g_response[1].u_response_fifo"], "interpolator"),
        Unit("response FIFO 2", ["u_interp/g_response[2].u_response_fifo"], "interpolator"),
        Unit("response FIFO 3", ["u_interp/g_response[3].u_response_fifo"], "interpolator"),
        Unit("output buffer", ["u_interp/u_output_buffer"], "interpolator"),
        Unit("scroll", ["u_scroll"]),
        Unit("ring", ["u_ring"]),
        Unit("core control", ["u_core_ctrl"]),
        Unit("core BIST", ["u_core_bist"]),
        Unit("BIST controller", ["u_bist_ctrl"]),
        Unit("TAP", ["u_tap"]),
        Unit("reset synchronizers", ["u_reset_sync_*"]),
        Unit("clock gates", ["u_gate_*"]),
    ],
}

FILL = re.compile(r"sg13g2_(fill|decap)_")

# layout kinds by the name that the flow gives an inserted cell, tried in this order
INSERTED = [
    ("clock tree", re.compile(r"clkbuf_|sram_clock_")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("fanout, slew and capacitance repair", re.compile(r"(fanout|load_slew|max_cap|wire|split)\d+$")),
    ("timing repair", re.compile(r"(rebuffer|clone|remap)\d+$")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("scan-out buffers", re.compile(r"scan_out_buffer_")),
    ("reset and scan-enable trees", re.compile(r"(reset|core_reset|ring_reset|scan_enable)_(root|trunk|branch\d*|leaf|gate)_?\d*$")),
]
SYNTHESIZED = ["synthesized, unchanged", "synthesized, resized", "scan flip-flop swap"]
ADDITIONS = ["lockup latches", "tie cells", "antenna diodes"] + [name for name, _ in INSERTED]


class Tally:
    __slots__ = ("cells", "flops", "buffers", "area", "macros", "macro_area")

    def __init__(self):
        self.cells = self.flops = self.buffers = self.macros = 0
        self.area = self.macro_area = 0.0

    def add(self, other, sign=1):
        for field in self.__slots__:
            setattr(self, field, getattr(self, field) + sign * getattr(other, field))


def fail(message):
    raise FormatError(message)


def need(paths):
    for path in paths:
        try:
            open(path).close()
        except OSError as error:
            fail(f"{path}: {error.strerror}")


def read_text(path):
    need([path])
    with open(path) as source:
        return source.read()


def read_cells(paths, macro_paths):
    need(paths + macro_paths)
    cells = {}
    for name, cell in read_liberty(paths).items():
        inputs = [pin for pin in cell["pins"].values() if pin["direction"] == "input"]
        outputs = [pin["function"] for pin in cell["pins"].values() if pin["direction"] == "output"]
        cells[name] = {
            "standard": True,
            "area": cell["area"],
            "flop": bool(cell["ff"] or cell["latch"]),
            "latch": bool(cell["latch"]),
            "scan": cell["scan"],
            "buffer": len(inputs) == 1 and len(outputs) == 1 and single_input(outputs[0]) is not None,
            "tie": not inputs and outputs in (["0"], ["1"]),
        }
    if macro_paths:
        for name, cell in read_liberty(macro_paths).items():
            cells[name] = {"standard": False, "area": cell["area"]}
    return cells


def read_modules(path):
    modules = {}
    current = None
    for statement in statements(read_text(path)):
        kind, word = statement[0]
        quoted = " ".join(value for _, value in statement[:8])
        if (kind, word) == ("keyword", "module"):
            if current is not None or len(statement) < 2 or statement[1][1] in modules:
                fail(f"{path}: misplaced or repeated module: {quoted}")
            current = modules[statement[1][1]] = []
            continue
        if current is None:
            fail(f"{path}: statement outside a module: {quoted}")
        if (kind, word) == ("keyword", "endmodule"):
            current = None
        elif kind == "keyword" and word in DECLARATIONS + ("assign",):
            continue
        elif (kind == "name" and len(statement) >= 5 and statement[1][0] == "name"
              and statement[2] == ("symbol", "(") and statement[-2:] == [("symbol", ")"), ("symbol", ";")]):
            current.append((statement[0][1], statement[1][1]))
        else:
            fail(f"{path}: cannot classify the statement: {quoted}")
    if current is not None:
        fail(f"{path}: the last module has no endmodule")
    return modules


# rolled-up tally of every module instance below top, keyed by path
def hierarchy(modules, top, cells, path_name):
    if top not in modules:
        fail(f"{path_name}: no module {top}")
    nodes = {}

    def visit(module, path, trail):
        if module in trail:
            fail(f"{path_name}: module {module} instantiates itself")
        tally = Tally()
        for cell, instance in modules[module]:
            below = f"{path}/{instance}" if path else instance
            if cell in modules:
                tally.add(visit(cell, below, trail + (module,)))
                continue
            kind = cells.get(cell)
            if kind is None:
                fail(f"{path_name}: cell {cell} ({below}) is in no Liberty file")
            if kind["standard"]:
                tally.cells += 1
                tally.flops += kind["flop"]
                tally.buffers += kind["buffer"]
                tally.area += kind["area"]
            else:
                tally.macros += 1
                tally.macro_area += kind["area"]
        nodes[path] = (module, tally)
        return tally

    visit(top, "", ())
    if nodes[""][1].cells == 0:
        fail(f"{path_name}: {top} holds no standard cell")
    return nodes


def matcher(pattern):
    return re.compile("[^/]*".join(re.escape(part) for part in pattern.split("*")) + r"\Z")


def inside(path, outer):
    return path == outer or path.startswith(outer + "/")


def unit_paths(unit, nodes):
    found = []
    for pattern in unit.patterns:
        expression = matcher(pattern)
        hits = [path for path in nodes if path and expression.match(path)]
        if not hits:
            fail(f"unit '{unit.name}': {pattern} matches no instance")
        found += hits
    return [path for path in found if not any(other != path and inside(path, other) for other in found)]


def number(value):
    return f"{value:,}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())
    print()


def unit_row(label, tally, total, instances=""):
    return [label, number(tally.cells), number(tally.flops), number(tally.buffers), f"{tally.area:,.0f}",
            share(tally.cells, total.cells), share(tally.area, total.area), instances]


def unit_rows(units, nodes):
    total = nodes[""][1]
    found = {unit.name: unit_paths(unit, nodes) for unit in units}
    outer = [unit for unit in units if unit.within is None]
    for unit in units:
        for path in found[unit.name]:
            holders = [other.name for other in outer if any(inside(path, place) for place in found[other.name])]
            if unit.within is None and holders != [unit.name]:
                fail(f"units {' and '.join(holders)} both hold {path}")
            if unit.within is not None and holders != [unit.within]:
                fail(f"unit '{unit.name}' lies outside '{unit.within}'")

    rows = []
    rest = Tally()
    rest.add(total)
    for unit in units:
        tally = Tally()
        for path in found[unit.name]:
            tally.add(nodes[path][1])
        if unit.within is None:
            rest.add(tally, -1)
        label = unit.name if unit.within is None else f"  {unit.name}"
        rows.append(unit_row(label, tally, total, " ".join(unit.patterns)))
    rows.append(unit_row("rest (own logic)", rest, total))
    rows.append(unit_row("total", total, total))
    return rows


def units_command(arguments):
    cells = read_cells(arguments.liberty, arguments.macro_liberty)
    nodes = hierarchy(read_modules(arguments.netlist), arguments.top, cells, arguments.netlist)
    total = nodes[""][1]
    rows = unit_rows(UNITS[arguments.top], nodes) if arguments.top in UNITS else []

    print(f"{arguments.top} in {arguments.netlist}: {number(total.cells)} standard cells, "
          f"{number(total.flops)} flip-flops, {total.area:,.1f} um2; "
          f"{total.macros} macros or blocks, {total.macro_area:,.1f} um2 apart\n")
    if rows:
        print_table(["unit", "cells", "flip-flops", "buffers", "area um2", "cells %", "area %", "instances"], rows)

    rows = []

    def branch(path, depth):
        module, tally = nodes[path]
        rows.append(["  " * depth + (path.rpartition("/")[2] or arguments.top), module, number(tally.cells),
                     number(tally.flops), number(tally.buffers), f"{tally.area:,.0f}", number(tally.macros)])
        if depth == arguments.depth:
            return
        children = [child for child in nodes if child and child.rpartition("/")[0] == path]
        for child in sorted(children, key=lambda child: (-nodes[child][1].cells, child)):
            branch(child, depth + 1)

    branch("", 0)
    print_table(["instance", "module", "cells", "flip-flops", "buffers", "area um2", "macros"], rows)


def flat_cells(modules, top, path_name):
    if top not in modules:
        fail(f"{path_name}: no module {top}")
    found = {}

    def visit(module, path):
        for cell, instance in modules[module]:
            below = f"{path}/{instance}" if path else instance
            if cell in modules:
                visit(cell, below)
            else:
                found[below] = cell

    visit(top, "")
    return found


def layout_kind(name, cell, synthesized, cells):
    original = synthesized.get(name)
    if original is not None:
        if original == cell:
            return "synthesized, unchanged"
        if cells[original]["flop"] and cells[cell]["scan"]:
            return "scan flip-flop swap"
        return "synthesized, resized"
    if cell == "sg13g2_antennanp" or name.lower().startswith("antenna"):
        return "antenna diodes"
    if cells[cell]["tie"]:
        return "tie cells"
    if "lockup" in name or cells[cell]["latch"]:
        return "lockup latches"
    for kind, expression in INSERTED:
        if expression.match(name):
            return kind

    # the clock tree builder copies an inverter on a clock under the original name and a suffix
    copy = re.fullmatch(r"(.+)_\d+", name)
    if copy and copy.group(1) in synthesized and cells[cell]["buffer"]:
        return "clock tree"

    prefix = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    return f"other: {prefix.group(0) if prefix else name}"


REMOVED_BUFFERS = "  of them buffers and inverters"


def addition(kind):
    return kind in ADDITIONS or kind.startswith("other: ")


def layout_command(arguments):
    cells = read_cells(arguments.liberty, arguments.macro_liberty)
    synthesized = flat_cells(read_modules(arguments.netlist), arguments.top, arguments.netlist)
    for name, cell in synthesized.items():
        if cell not in cells:
            fail(f"{arguments.netlist}: cell {cell} ({name}) is in no Liberty file")
    standard = {name for name, cell in synthesized.items() if cells[cell]["standard"]}
    if not standard:
        fail(f"{arguments.netlist}: {arguments.top} holds no standard cell")
    need([path for _, path in arguments.stages])

    counts = {}
    areas = {}
    stages = [stage for stage, _ in arguments.stages]
    for stage, path in arguments.stages:
        components = read_def(path)["components"]
        count = counts[stage] = {}
        area = areas[stage] = {}
        for name, component in components.items():
            cell = component["cell"]
            if FILL.match(cell):
                kind = "fill and decap (apart)"
            elif cell not in cells:
                fail(f"{path}: cell {cell} ({name}) is in no Liberty file")
            elif not cells[cell]["standard"]:
                kind = "macros and blocks (apart)"
            else:
                kind = layout_kind(name, cell, synthesized, cells)
                count["standard cells"] = count.get("standard cells", 0) + 1
                area["standard cells"] = area.get("standard cells", 0.0) + cells[cell]["area"]
            count[kind] = count.get(kind, 0) + 1
            area[kind] = area.get(kind, 0.0) + (cells[cell]["area"] if cell in cells else 0.0)
        if not count.get("standard cells"):
            fail(f"{path}: no standard cell")
        count["added by the layout"] = sum(value for kind, value in count.items() if addition(kind))
        area["added by the layout"] = sum(value for kind, value in area.items() if addition(kind))
        removed = [name for name in standard if name not in components]
        count["synthesized cells removed"] = len(removed)
        area["synthesized cells removed"] = sum(cells[synthesized[name]]["area"] for name in removed)
        removed = [name for name in removed if cells[synthesized[name]]["buffer"]]
        count[REMOVED_BUFFERS] = len(removed)
        area[REMOVED_BUFFERS] = sum(cells[synthesized[name]]["area"] for name in removed)
        count["net over synthesis"] = count["standard cells"] - len(standard)

    others = sorted({kind for count in counts.values() for kind in count if kind.startswith("other: ")})
    synthesized_area = sum(cells[synthesized[name]]["area"] for name in standard)
    for stage in stages:
        areas[stage]["net over synthesis"] = areas[stage]["standard cells"] - synthesized_area
    order = SYNTHESIZED + ADDITIONS + others + ["standard cells", "added by the layout", "synthesized cells removed",
                                               REMOVED_BUFFERS, "net over synthesis", "fill and decap (apart)",
                                               "macros and blocks (apart)"]
    print(f"{arguments.top}: {number(len(standard))} standard cells, {synthesized_area:,.1f} um2 "
          f"in {arguments.netlist}\n")
    print("cells")
    print_table(["kind"] + stages, [[kind] + [number(counts[stage].get(kind, 0)) for stage in stages]
                                    for kind in order])
    print("area um2")
    print_table(["kind"] + stages, [[kind] + [f"{areas[stage].get(kind, 0.0):,.0f}" for stage in stages]
                                    for kind in order])


def placed_command(arguments):
    cells = read_cells(arguments.liberty, arguments.macro_liberty)
    need([path for path, _ in arguments.defs])
    rows = []
    total = 0
    for path, copies in arguments.defs:
        if not copies.isdigit() or int(copies) < 1:
            fail(f"{path}: copies must be a positive whole number, not '{copies}'")
        design = read_def(path)
        count = 0
        for name, component in design["components"].items():
            cell = component["cell"]
            if FILL.match(cell):
                continue
            if cell not in cells:
                fail(f"{path}: cell {cell} ({name}) is in no Liberty file")
            count += cells[cell]["standard"]
        if not count:
            fail(f"{path}: no standard cell")
        total += count * int(copies)
        rows.append([f"{design['name']} ({path})", number(count), copies, number(count * int(copies))])
    rows.append(["total", "", "", number(total)])
    print("placed standard cells, fill and decap left out")
    print_table(["layout", "cells", "copies", "placed"], rows)


def main():
    parser = argparse.ArgumentParser(description="cells and cell area by unit and by what the layout adds")
    commands = parser.add_subparsers(dest="command", required=True)

    units = commands.add_parser("units", help="a hierarchical netlist by unit and by instance")
    units.add_argument("--netlist", required=True)
    units.add_argument("--top", required=True)
    units.add_argument("--depth", type=int, default=2)

    layout = commands.add_parser("layout", help="cells that each layout stage adds to a flat netlist")
    layout.add_argument("--netlist", required=True)
    layout.add_argument("--top", required=True)
    layout.add_argument("--def", dest="stages", nargs=2, action="append", required=True, metavar=("STAGE", "DEF"))

    placed = commands.add_parser("placed", help="placed standard cells over several layouts")
    placed.add_argument("--def", dest="defs", nargs=2, action="append", required=True, metavar=("DEF", "COPIES"))

    for command in (units, layout, placed):
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--macro-liberty", nargs="*", default=[])

    arguments = parser.parse_args()
    handlers = {"units": units_command, "layout": layout_command, "placed": placed_command}
    try:
        handlers[arguments.command](arguments)
    except (FormatError, OSError) as error:
        print(f"area_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
