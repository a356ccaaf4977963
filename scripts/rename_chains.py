#!/usr/bin/env python3
"""Write chain definitions with the registers that an ECO plan renames under their new names."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("plan")
parser.add_argument("chains")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

renames = re.findall(r"^rename \{(\S+)\} \{(\S+)\}$", open(arguments.plan).read(), re.M)
if not renames:
    sys.exit(f"FAIL no rename in {arguments.plan}")

text = open(arguments.chains).read()
for old, new in renames:
    old = old.replace("\\", "")
    new = new.replace("\\", "")
    if text.count(f"flop {old} ") != 1:
        sys.exit(f"FAIL {old} is not named once in {arguments.chains}")
    text = text.replace(f"flop {old} ", f"flop {new} ")
    print(f"renamed {old} to {new}")

with open(arguments.output, "w") as file:
    file.write(text)
