#!/usr/bin/env python3
"""Add up the lanes of a fault-injection run: every lane must have run to its verdict."""

import os
import re
import sys

FIGURE = re.compile(r"^FIGURE (faults_sampled|faults_caught|faults_missed|redundant_fault_mismatches) (\d+)$")


def main():
    if len(sys.argv) != 3:
        print("usage: inject_summary.py FOLDER LANES")
        return 2
    folder, count = sys.argv[1], int(sys.argv[2])
    totals = {"faults_sampled": 0, "faults_caught": 0, "faults_missed": 0}
    failed = []
    for lane in range(count):
        path = os.path.join(folder, f"lane{lane}", "stdout")
        try:
            with open(path) as text:
                lines = text.read().splitlines()
        except OSError as error:
            print(f"lane {lane}: {path}: {error.strerror}")
            failed.append(lane)
            continue
        figures = {}
        for line in lines:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            if line.startswith(("ERROR", "MISMATCH")) and "MISSED" in line or line.startswith("fault "):
                print(f"lane {lane}: {line}")
        verdict = lines[-1] if lines else "no output"
        if "redundant_fault_mismatches" in figures:
            if verdict != "BENCH PASS":
                failed.append(lane)
                print(f"lane {lane}: the redundant fault gave {figures['redundant_fault_mismatches']} mismatches")
            continue
        if "faults_sampled" not in figures:
            print(f"lane {lane}: ended without its counts ({verdict})")
            failed.append(lane)
            continue
        for key in totals:
            totals[key] += figures.get(key, 0)
        if verdict != "BENCH PASS" and figures.get("faults_missed", 0) == 0:
            print(f"lane {lane}: {verdict}")
            failed.append(lane)

    if totals["faults_sampled"]:
        print(f"FIGURE faults_sampled {totals['faults_sampled']}")
        print(f"FIGURE faults_caught {totals['faults_caught']}")
        print(f"FIGURE faults_missed {totals['faults_missed']}")
    if failed or totals["faults_missed"]:
        print(f"FAIL: {totals['faults_missed']} faults missed, lanes {failed} failed")
        return 1
    print(f"PASS: {count} lanes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
