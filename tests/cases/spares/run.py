#!/usr/bin/env python3
"""Edited copies of a final DEF with spares, and of the spare plan, which the spare check must refuse."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from layout_files import read_lef

SPARE = re.compile(r"^\s*-\s+(spare_g(\d{2,})_([a-z0-9]+)_\d+)\s+(\S+)", re.M)


def sections(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def recount(text, name, change):
    return re.sub(r"^%s (\d+) ;" % name, lambda match: f"{name} {int(match.group(1)) + change} ;", text, count=1, flags=re.M)


# every component of the lowest group, and its pins on the nets
def without_group(text, spares):
    group = min(number for _, number, _, _ in spares)
    start, end = sections(text, "COMPONENTS")
    components, removed = re.subn(r"^\s*-\s+spare_g%s_\S+\s[^;]*;\n" % group, "", text[start:end], flags=re.M)
    text = text[:start] + components + text[end:]
    start, end = sections(text, "NETS")
    nets = re.sub(r"\(\s*spare_g%s_\S+\s+\S+\s*\)" % group, "", text[start:end])
    text = recount(text[:start] + nets + text[end:], "COMPONENTS", -removed)
    return text, f"group {group} is missing"


# the first spare output that is not a tie moves onto a net with loads
def loaded_output(text, spares, macros):
    for name, _, _, cell in spares:
        outputs = [pin for pin, direction in macros[cell]["pins"].items() if direction == "output"]
        if outputs and any(direction == "input" for direction in macros[cell]["pins"].values()):
            pin = outputs[0]
            break
    start, end = sections(text, "NETS")
    nets = re.sub(r"\(\s*%s\s+%s\s*\)" % (name, pin), "", text[start:end])
    match = re.search(r"^(\s*-\s+(?!spare_)\S+(?:\s+\(\s*(?!spare_)\S+\s+\S+\s*\)){2,})", nets, re.M)
    nets = nets[:match.end()] + f" ( {name} {pin} )" + nets[match.end():]
    return text[:start] + nets + text[end:], f"{name} {pin} drives"


def unfixed(text, spares):
    name = spares[-1][0]
    text = re.sub(r"(^\s*-\s+%s\s[^;]*?\+\s+)FIXED\b" % name, r"\1PLACED", text, count=1, flags=re.M)
    return text, f"{name} is PLACED, not FIXED"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    if not os.path.isfile(options.def_path):
        print(f"FAIL no {options.def_path}")
        sys.exit(1)
    text = open(options.def_path).read()
    spares = SPARE.findall(text[slice(*sections(text, "COMPONENTS"))])
    if not spares:
        print(f"FAIL no spare cells in {options.def_path}")
        sys.exit(1)
    macros = read_lef(options.lef)

    def check(name, def_path, plan_path):
        log = os.path.join(options.work, f"{name}.log")
        with open(log, "w") as output:
            status = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_spares.py"), "--plan", plan_path,
                                     "--level", options.level, "--def", def_path, "--lef", *options.lef,
                                     "--chains", *options.chains], stdout=output, stderr=subprocess.STDOUT).returncode
        return status, open(log).read()

    _, unchanged = check("unchanged", options.def_path, options.plan)
    failed = 0

    # the bad plan ends in a line that the check cannot read
    plan = os.path.join(options.work, "plan_unread.txt")
    with open(plan, "w") as output:
        output.write(open(options.plan).read() + "level extra groups\n")
    cases = [("group_removed", lambda: without_group(text, spares)),
             ("output_loaded", lambda: loaded_output(text, spares, macros)),
             ("spare_unfixed", lambda: unfixed(text, spares)),
             ("def_truncated", lambda: (text[:len(text) // 2], "cannot check")),
             ("plan_unread", lambda: (None, "unread line 'level extra groups'"))]
    for name, edit in cases:
        edited, expect = edit()
        def_path = options.def_path
        if edited is not None:
            def_path = os.path.join(options.work, f"{name}.def")
            with open(def_path, "w") as output:
                output.write(edited)
            del edited
        status, log = check(name, def_path, plan if name == "plan_unread" else options.plan)
        lines = [line for line in log.splitlines() if expect in line]
        if def_path != options.def_path:
            os.remove(def_path)
        if status != 1 or not lines or expect in unchanged:
            failed += 1
            print(f"FAIL {name}: exit {status}, '{expect}' {'also in the unchanged run' if expect in unchanged else 'expected'}, "
                  f"see {options.work}/{name}.log")
        else:
            print(f"PASS {name}: {lines[0]}")
    print(f"{len(cases) - failed} of {len(cases)} cases refused")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
