#!/usr/bin/env python3
import argparse
import re
import sys


def unescape_verilog(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
        instances = {}
        for cell in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(", match.group(2), re.M):
            kind, name = cell.groups()
            if kind in ("input", "output", "inout", "wire", "assign"):
                continue
            instances[unescape_verilog(name)] = kind
        modules[match.group(1)] = instances
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


def timed_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
        if not starts:
            raise ValueError(f"{path}: no cell")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = re.search(r"\btiming\s*\(", text[start:end]) is not None
    return cells


# The simulator takes a name's special characters only escaped, so a bare one is an error.
def split_sdf_path(path):
    parts = []
    current = ""
    index = 0
    while index < len(path):
        char = path[index]
        if char == "\\" and index + 1 < len(path):
            current += path[index + 1]
            index += 2
            continue
        if char == "/":
            parts.append(current)
            current = ""
        elif char.isalnum() or char == "_":
            current += char
        else:
            raise ValueError(f"bare '{char}' in {path}")
        index += 1
    parts.append(current)
    return parts


def read_sdf(path):
    header = {}
    cells = []
    with open(path) as sdf:
        text = sdf.read()
    for key in ("DESIGN", "DIVIDER", "TIMESCALE"):
        match = re.search(r"\(\s*" + key + r"\s+([^)]*)\)", text[:2000])
        header[key] = match.group(1).strip().strip('"') if match else None
    for match in re.finditer(r'\(CELL\s*\(CELLTYPE\s+"([^"]+)"\)\s*\(INSTANCE\s*([^)]*)\)(.*?)(?=\n\s*\(CELL\b|\Z)', text, re.S):
        kind, instance, body = match.groups()
        cells.append((kind, instance.strip(), body.count("(IOPATH"), body.count("(INTERCONNECT")))
    return header, cells, text.count("(CELLTYPE")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--partition-module", default="cmap_part")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--annotation", required=True)
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    problems = []
    try:
        top = read_netlist(arguments.top_netlist)
        part = read_netlist(arguments.part_netlist)
        timed = timed_cells(arguments.liberty)
        header, cells, cell_count = read_sdf(arguments.sdf)
        annotation = open(arguments.annotation).read()
        log = open(arguments.log).read()
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    # header, as the simulator takes it
    if header["DIVIDER"] != "/":
        problems.append(f"divider {header['DIVIDER']}, expected /")
    if header["TIMESCALE"] not in ("1ns", "1 ns"):
        problems.append(f"timescale {header['TIMESCALE']}, expected 1ns")
    if header["DESIGN"] != "cmap_top":
        problems.append(f"design {header['DESIGN']}, expected cmap_top")
    if len(cells) != cell_count:
        problems.append(f"{cell_count - len(cells)} CELL entries not read")

    # every leaf of the flat hierarchy
    if "cmap_top" not in top or arguments.partition_module not in part:
        print("FAIL the netlists hold no cmap_top or no partition module")
        return 1
    leaves = {}
    partitions = 0
    for name, kind in top["cmap_top"].items():
        if kind == arguments.partition_module:
            partitions += 1
            for inner, inner_kind in part[arguments.partition_module].items():
                leaves[(name, inner)] = inner_kind
        else:
            leaves[(name,)] = kind
    unknown_kinds = sorted({kind for kind in leaves.values() if kind not in timed})
    if unknown_kinds:
        problems.append(f"cells without Liberty: {' '.join(unknown_kinds)}")

    annotated = {}
    for kind, instance, iopaths, interconnects in cells:
        if instance == "" and kind == "cmap_top":
            continue
        try:
            key = tuple(split_sdf_path(instance))
        except ValueError as error:
            problems.append(f"SDF instance {error}")
            continue
        if key not in leaves:
            problems.append(f"SDF instance {instance} is not in the netlists")
        elif leaves[key] != kind:
            problems.append(f"SDF instance {instance} is {kind}, the netlist has {leaves[key]}")
        elif key in annotated:
            problems.append(f"SDF instance {instance} twice")
        else:
            annotated[key] = iopaths
    need = [key for key, kind in leaves.items() if timed.get(kind)]
    missing = [key for key in need if key not in annotated]
    without_paths = [key for key in need if key in annotated and annotated[key] == 0]
    for key in missing[:10]:
        problems.append(f"no SDF cell for {'/'.join(key)} ({leaves[key]})")
    for key in without_paths[:10]:
        problems.append(f"no IOPATH for {'/'.join(key)} ({leaves[key]})")
    if len(missing) > 10 or len(without_paths) > 10:
        problems.append(f"{len(missing)} cells missing, {len(without_paths)} without paths in all")
    escaped = sum(1 for kind, instance, _, _ in cells if "\\" in instance)

    # parasitics: every loaded driver annotated, and every name of the SPEF found
    match = re.search(r"^unannotated (\d+) partial (\d+)$", annotation, re.M)
    if not match:
        problems.append("no annotation counts")
    elif match.group(1) != "0" or match.group(2) != "0":
        problems.append(f"{match.group(1)} drivers unannotated, {match.group(2)} partially")
    spef_warnings = re.findall(r"^\[WARNING STA-(?:1647|1654)\].*$", log, re.M)
    if spef_warnings:
        problems.append(f"{len(spef_warnings)} parasitics not placed, the first: {spef_warnings[0]}")
    errors = re.findall(r"^\[ERROR.*$", log, re.M)
    if errors:
        problems.append(f"the session reported {len(errors)} errors, the first: {errors[0]}")

    print(f"partitions {partitions}")
    print(f"leaves {len(leaves)} timed {len(need)}")
    print(f"sdf_cells {len(annotated)} escaped {escaped}")
    print(f"missing {len(missing)} without_paths {len(without_paths)}")
    for problem in problems:
        print(f"FAIL {problem}")
    print("SDF CHECK " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
