#!/usr/bin/env python3
"""Compare the slack of the hand-off views with sign-off's, mode by mode and corner by corner."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--checks", required=True, help="folder of MODE_CORNER.txt from check_timing.tcl")
parser.add_argument("--report", required=True, help="sign-off's report.json")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True, help="SHORT:SIGNOFF_NAME, such as slow:slow_1p08V_125C")
parser.add_argument("--tolerance-ps", type=float, default=5.0)
parser.add_argument("--title", default="")
parser.add_argument("--record-only", action="store_true", help="print the table and the misses, and pass")
arguments = parser.parse_args()

with open(arguments.report) as source:
    figures = json.load(source)["figures"]

rows = []
faults = []
misses = []
for mode in arguments.modes:
    for corner in arguments.corners:
        short, name = corner.split(":")
        path = os.path.join(arguments.checks, f"{mode}_{short}.txt")
        found = {}
        if os.path.exists(path):
            with open(path) as source:
                for line in source:
                    words = line.split()
                    if len(words) >= 2 and words[0] in ("setup", "hold"):
                        found[words[0]] = (float(words[1]), words[2] if len(words) > 2 else "")
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{name}_ns"
            if key not in figures:
                faults.append(f"{key} is not in {arguments.report}")
                continue
            if check not in found:
                faults.append(f"no {check} slack in {path}")
                continue
            signoff = figures[key]
            handoff, endpoint = found[check]
            difference = (handoff - signoff) * 1000.0
            if abs(difference) > arguments.tolerance_ps:
                misses.append(f"{mode} {short} {check}: {difference:+.1f} ps")
            rows.append((mode, short, check, f"{signoff:.3f}", f"{handoff:.3f}", f"{difference:+.1f}", endpoint))

header = ("Mode", "Corner", "Check", "Sign-off (ns)", "Hand-off (ns)", "Difference (ps)", "Worst endpoint (hand-off)")
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
if arguments.title:
    print(arguments.title)
    print()
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)

for miss in misses:
    print(f"outside {arguments.tolerance_ps:g} ps: {miss}", file=sys.stderr)
for fault in faults:
    print(f"missing: {fault}", file=sys.stderr)
if faults or (misses and not arguments.record_only):
    sys.exit(1)
