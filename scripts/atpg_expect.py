#!/usr/bin/env python3
"""Compares an ATPG run with the answers worked by hand for its case."""

import sys


def read_faults(path):
    faults = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] in ("faults", "set"):
                continue
            if len(fields) != 6:
                raise SystemExit(f"{path}: cannot read line: {line.rstrip()}")
            code, kind, pin, pattern, cause, _ = fields
            faults[(kind, pin)] = (code, pattern, cause)
    return faults


def read_summary(path):
    summary = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            key, value = line.split(None, 1)
            summary[key] = value.strip()
    return summary


def read_patterns(path):
    patterns = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "pattern":
                current = {"kind": fields[2], "load": {}}
                patterns[fields[1]] = current
            elif fields[0] == "load" and current is not None:
                current["load"][fields[1]] = fields[2]
    return patterns


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: atpg_expect.py EXPECT OUTPUT_PREFIX")
    expect, prefix = sys.argv[1], sys.argv[2]
    faults = read_faults(prefix + ".faults")
    summary = read_summary(prefix + ".summary")
    patterns = read_patterns(prefix + ".patterns")
    wrong = []
    checked = 0
    with open(expect) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{expect}:{number}"
            word = fields[0]
            if word == "summary" and len(fields) == 3:
                got = summary.get(fields[1])
                if got != fields[2]:
                    wrong.append(f"{where}: summary {fields[1]} is {got}, expected {fields[2]}")
            elif word in ("fault", "cause", "kind") and len(fields) == 4:
                value, kind, pin = fields[1:] if word != "kind" else (fields[3], fields[1], fields[2])
                entry = faults.get((kind, pin))
                if entry is None:
                    wrong.append(f"{where}: no fault {kind} {pin}")
                    continue
                code, pattern, cause = entry
                if word == "fault":
                    got = code
                elif word == "cause":
                    got = cause
                else:
                    got = patterns.get(pattern, {}).get("kind")
                if got != value:
                    wrong.append(f"{where}: {word} of {kind} {pin} is {got}, expected {value}")
            elif word == "load" and len(fields) == 6:
                kind, pin, chain, place, value = fields[1:]
                entry = faults.get((kind, pin))
                if entry is None or entry[1] == "-":
                    wrong.append(f"{where}: {kind} {pin} has no detecting pattern")
                    continue
                load = patterns.get(entry[1], {}).get("load", {}).get(chain, "")
                got = load[int(place)] if int(place) < len(load) else None
                if got != value:
                    wrong.append(f"{where}: pattern {entry[1]} loads {got} at chain {chain} place {place}, expected {value}")
            else:
                raise SystemExit(f"{where}: cannot read line: {line.rstrip()}")
            checked += 1
    for text in wrong:
        print(text)
    if checked == 0:
        raise SystemExit(f"{expect}: no answers to check")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
