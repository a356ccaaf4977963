#!/usr/bin/env python3
"""Fails on router DRC or antenna violations, unrouted nets or negative slack of a routed level."""
import argparse
import json
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def unrouted_nets(def_path):
    unrouted = []
    inside = False
    name = None
    pins = 0
    routed = False
    for line in def_path.open():
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            pins = 0
            routed = False
        pins += len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text))
        if "ROUTED" in text:
            routed = True
        if text.endswith(";") and name is not None:
            if pins >= 2 and not routed:
                unrouted.append(name)
            name = None
    return unrouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--metrics", required=True, help="detailed route metrics (json)")
    parser.add_argument("--timing", required=True, help="stage report with setup and hold lines")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    allowed = pending_keys(Path(args.pending))
    faults = []

    metrics = json.loads(Path(args.metrics).read_text())
    for key in ("detailedroute__route__drc_errors", "detailedroute__antenna__violating__nets"):
        if key not in metrics:
            faults.append(f"{key} missing from {args.metrics}")
        elif metrics[key] != 0:
            faults.append(f"{key} = {metrics[key]}")
    if faults and f"route-drc-{args.level}" in allowed:
        print("listed in pending: " + "; ".join(faults))
        faults = []

    slack_lines = 0
    slack_faults = []
    for line in Path(args.timing).read_text().splitlines():
        match = re.match(r"(setup|hold) (\w+) wns (-?[0-9.]+) tns (-?[0-9.]+)$", line)
        if match:
            slack_lines += 1
            if float(match.group(3)) < 0:
                slack_faults.append(line)
    if slack_lines < 4:
        faults.append(f"{args.timing} has {slack_lines} slack lines, not setup and hold at two corners")
    if slack_faults and f"route-slack-{args.level}" in allowed:
        print("listed in pending: " + "; ".join(slack_faults))
        slack_faults = []
    faults += slack_faults

    unrouted = unrouted_nets(Path(args.def_path))
    if unrouted:
        faults.append(f"{len(unrouted)} unrouted nets, first {unrouted[:5]}")

    for fault in faults:
        print(f"FAIL {args.level}: {fault}")
    if faults:
        return 1
    print(f"PASS route {args.level}: no router DRC or antenna violation, no unrouted net, slack not negative")
    return 0


if __name__ == "__main__":
    sys.exit(main())
