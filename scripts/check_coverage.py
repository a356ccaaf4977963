#!/usr/bin/env python3
"""Judge the ATPG summaries against the specification's bars and the list of known misses."""

import argparse
import sys

BARS = {"stuck-at": 95.0, "transition": 80.0}
REQUIRED = ("set", "design", "seed", "threads", "run_seconds", "faults_full", "faults_collapsed", "test_coverage",
            "fault_coverage", "patterns", "patterns_breaking_constraints")


def read_summary(path):
    values = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            values[words[0]] = words[1]
    missing = [key for key in REQUIRED if key not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    if values["set"] not in BARS:
        raise ValueError(f"{path}: unknown set '{values['set']}'")
    return values


def read_misses(path):
    misses = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split(None, 4)
            if len(words) < 5 or words[0] != "miss" or words[2] != "best":
                raise ValueError(f"{path}:{number}: expected 'miss DESIGN/SET best FIGURE REASON'")
            float(words[3])
            misses[words[1]] = (words[3], words[4].strip())
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summaries", nargs="+")
    parser.add_argument("--misses", required=True)
    arguments = parser.parse_args()

    try:
        misses = read_misses(arguments.misses)
        summaries = [read_summary(path) for path in arguments.summaries]
    except (OSError, ValueError) as error:
        print(f"check_coverage: error: {error}")
        return 1

    for key, (figure, reason) in sorted(misses.items()):
        print(f"known miss {key}: best {figure}%, {reason}")
    failed = 0
    for values in summaries:
        key = f"{values['design']}/{values['set']}"
        coverage = float(values["test_coverage"])
        bar = BARS[values["set"]]
        broken = int(values["patterns_breaking_constraints"])
        line = (f"{key}: test coverage {coverage:.3f}% (bar {bar:.0f}%), fault coverage {values['fault_coverage']}%, "
                f"{values['patterns']} patterns, {values['run_seconds']} s at {values['threads']} threads")
        if broken:
            print(f"FAIL {line}, {broken} patterns break a constraint")
            failed += 1
        elif coverage >= bar:
            print(f"PASS {line}")
        elif key in misses:
            print(f"MISS {line}, listed as a known miss")
        else:
            print(f"FAIL {line}, under the bar")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
