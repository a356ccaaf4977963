#!/usr/bin/env python3
"""Turn a write_sdc file into a hand-off SDC that stands alone, or fail."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("written", help="SDC as write_sdc left it")
parser.add_argument("handoff", help="hand-off SDC to write")
parser.add_argument("--title", required=True, help="level and mode, for the first line")
arguments = parser.parse_args()

with open(arguments.written) as source:
    lines = source.read().splitlines()

# the writer's own stamp and library list name this machine's tools and files
kept = [line for line in lines if not re.match(r"#\s*(generated-by|libraries):", line)]

# Each corner's library must supply the driving cell, so the library that the
# writing session named (the slow one) is taken out.
kept = [re.sub(r"\s-library\s+\S+", "", line) for line in kept]

faults = []
for number, line in enumerate(kept, 1):
    code = re.sub(r"\{[^}]*\}", "{}", line).split("#", 1)[0]
    if re.search(r"(^|[\s{\[\"])/(opt|work|var|tmp|home|root|usr)/", line):
        faults.append(f"line {number}: names a path of this machine")
    if re.match(r"\s*(source|read_sdc|include)\b", code):
        faults.append(f"line {number}: reads another file")
    if re.search(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b", code):
        faults.append(f"line {number}: calls a helper of the sign-off installation")
    if re.search(r"\$\w|\[expr\b", code):
        faults.append(f"line {number}: holds a variable or an expression")
    budget = re.match(r"set_(input|output)_delay\s+(\S+)", code)
    if budget and not re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", budget.group(2)):
        faults.append(f"line {number}: port budget is not a number")
if not any(line.startswith("create_clock") for line in kept):
    faults.append("no create_clock")
if not any(line.startswith("set_propagated_clock") for line in kept):
    faults.append("no set_propagated_clock")
if faults:
    for fault in faults[:20]:
        print(f"{arguments.written}: {fault}", file=sys.stderr)
    sys.exit(1)

with open(arguments.handoff, "w") as target:
    target.write(f"# {arguments.title}, written by flow/views/write_sdc.tcl and flow/views/handoff_sdc.py\n")
    target.write("\n".join(kept) + "\n")
