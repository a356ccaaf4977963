#!/usr/bin/env python3
"""Check tester cycles against the pattern file on ideal shift registers."""

import argparse
import re
import sys
from collections import deque

LABEL = re.compile(r"label (?:pattern (\d+) (load|capture)( \(unload masked\))?|final unload|setup)$")
STROBE = {"0": "L", "1": "H", "X": "X"}


class CheckError(Exception):
    pass


def read_patterns(path, wanted):
    """Header and the patterns numbered in wanted, from a pattern file."""
    header = {"inputs": [], "outputs": [], "chains": []}
    patterns = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key in ("input", "output"):
                header[key + "s"].append(words[1])
            elif key == "chain":
                header["chains"].append((words[1], words[2], words[3], int(words[4])))
            elif key == "pattern":
                current = {"kind": words[2], "load": {}, "unload": {}} if int(words[1]) in wanted else None
                if current is not None:
                    patterns[int(words[1])] = current
            elif current is not None and key in ("pi", "po"):
                current[key] = words[1]
            elif current is not None and key in ("load", "unload"):
                current[key][int(words[1])] = words[2]
            elif key not in ("patterns", "design", "set", "seed", "inputs", "outputs", "chains", "end",
                             "pi", "po", "load", "unload"):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    missing = sorted(set(wanted) - set(patterns))
    if missing:
        raise CheckError(f"{path}: patterns {missing[:5]} named in the cycles are not in the pattern file")
    return header, patterns


def check(cycles_path, patterns_path):
    signals = []
    wanted = set()
    with open(cycles_path) as stream:
        for line in stream:
            if line.startswith("signal "):
                signals.append(line.split()[1])
            elif line.startswith("label pattern "):
                wanted.add(int(line.split()[2]))
    header, patterns = read_patterns(patterns_path, wanted)
    position = {name: index for index, name in enumerate(signals)}
    for name in ["clk", "ring_clk", "scan_en"] + header["inputs"] + header["outputs"]:
        if name not in position:
            raise CheckError(f"{cycles_path}: no signal {name}")
    chains = [(position[scan_in], position[scan_out], length) for _, scan_in, scan_out, length in header["chains"]]
    inputs = [position[name] for name in header["inputs"]]
    outputs = [position[name] for name in header["outputs"]]

    registers = [deque("X" * length) for _, _, length in chains]
    shifts = 0
    loading = None
    capture = None
    checked = 0
    captures = 0
    compared = 0

    def loaded(number, where):
        for index, (_, _, length) in enumerate(chains):
            held = "".join(registers[index])
            if held != patterns[number]["load"][index]:
                place = next(place for place in range(length) if held[place] != patterns[number]["load"][index][place])
                raise CheckError(f"{where}: chain {index} place {place} holds {held[place]} at the end of the load "
                                 f"of pattern {number}, the pattern loads {patterns[number]['load'][index][place]}")

    def captured(number):
        for index in range(len(chains)):
            registers[index] = deque(patterns[number]["unload"][index])

    stream = open(cycles_path)
    for number, line in enumerate(stream, 1):
        line = line.rstrip("\n")
        where = f"{cycles_path}:{number}"
        if line.startswith("label "):
            match = LABEL.match(line)
            if not match:
                raise CheckError(f"{where}: cannot read '{line}'")
            if match.group(2) == "capture":
                if loading != int(match.group(1)):
                    raise CheckError(f"{where}: capture of pattern {match.group(1)} without its load")
                loaded(loading, where)
                captures += 1
                capture = (loading, 0)
                loading = None
                continue
            if match.group(2) == "load" or line == "label final unload":
                if loading is not None:
                    loaded(loading, where)
                    captured(loading)
                    checked += 1
                if match.group(3):
                    registers = [deque("X" * length) for _, _, length in chains]
                loading = int(match.group(1)) if match.group(1) else None
                shifts = 0
            continue
        if line.startswith(("#", "cycles ", "signals ", "signal ", "wft ")):
            continue
        words = line.split()
        if len(words) != 2 or len(words[1]) != len(signals) or words[0] not in (
                "shift", "capture", "ring_capture", "reset", "tap"):
            raise CheckError(f"{where}: cannot read '{line[:60]}'")
        table, values = words
        if capture is not None and table != "shift":
            pattern, step = capture
            if step == 0:
                applied = "".join(values[index] for index in inputs)
                strobed = "".join(values[index] for index in outputs)
                if applied != patterns[pattern]["pi"]:
                    raise CheckError(f"{where}: inputs {applied}, pattern {pattern} applies {patterns[pattern]['pi']}")
                if strobed != "".join(STROBE[value] for value in patterns[pattern]["po"]):
                    raise CheckError(f"{where}: outputs {strobed} do not strobe the po of pattern {pattern}")
            capture = (pattern, step + 1)
            continue
        if table != "shift":
            continue
        if capture is not None:
            captured(capture[0])
            checked += 1
            capture = None
        if values[position["scan_en"]] != "1" or values[position["clk"]] != "1" or values[position["ring_clk"]] != "1":
            raise CheckError(f"{where}: a shift cycle without scan_en high and both clocks pulsed")
        for index, (scan_in, scan_out, length) in enumerate(chains):
            expected = STROBE[registers[index][-1]] if shifts < length else "X"
            if values[scan_out] != expected:
                raise CheckError(f"{where}: {signals[scan_out]} strobes {values[scan_out]} at unload cycle {shifts}, "
                                 f"the chain holds {expected}")
            compared += expected != "X"
            registers[index].pop()
            registers[index].appendleft(values[scan_in])
        shifts += 1
    stream.close()
    if capture is not None:
        raise CheckError(f"{cycles_path}: ends before the last capture is unloaded")
    if loading is not None:
        loaded(loading, f"{cycles_path}: end")
        checked += 1
    return checked, captures, compared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cycles")
    parser.add_argument("patterns")
    arguments = parser.parse_args()
    try:
        checked, captures, compared = check(arguments.cycles, arguments.patterns)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)
    if checked == 0:
        print(f"FAIL {arguments.cycles}: no pattern checked", file=sys.stderr)
        sys.exit(1)
    print(f"PASS {arguments.cycles}: {checked} loads and {captures} captures as the pattern file gives, "
          f"{compared} scan strobes compared")


if __name__ == "__main__":
    main()
