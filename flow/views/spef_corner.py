#!/usr/bin/env python3
"""Write a corner's SPEF from the nominal extraction by scaling its capacitance unit."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("nominal", help="SPEF extracted with the kit's nominal rules")
parser.add_argument("corner", help="SPEF to write")
parser.add_argument("--capacitance", type=float, required=True, help="factor on every capacitance")
parser.add_argument("--title", required=True, help="program line of the written file")
arguments = parser.parse_args()

unit_seen = False
with open(arguments.nominal) as source, open(arguments.corner, "w") as target:
    for line in source:
        if not unit_seen and line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            line = f"*C_UNIT {float(value) * arguments.capacitance:g} {unit}\n"
            unit_seen = True
        elif not unit_seen and re.match(r"\*(PROGRAM|VERSION|VENDOR)\s", line):
            key = line.split()[0]
            line = f'{key} "{arguments.title if key == "*PROGRAM" else ""}"\n'
        target.write(line)
if not unit_seen:
    sys.exit(f"{arguments.nominal}: no *C_UNIT line")
