#!/usr/bin/env python3
"""Compares the shift-mode hold checks of one level with and without its exceptions."""
import argparse
import collections
import sys


def read_session(path):
    pins = {}
    hold = {}
    ring_hold = {}
    counts = {}
    ended = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            tag = words[0]
            if tag == "session":
                continue
            if tag == "end":
                ended = True
            elif tag == "pin" and len(words) == 6:
                pins[words[1]] = {"master": words[2], "port": words[3], "kind": words[4], "select": words[5]}
            elif tag in ("hold", "ring_hold") and len(words) == 3 and words[1] == "count":
                counts[tag] = int(words[2])
            elif tag in ("hold", "ring_hold") and len(words) == 3:
                (hold if tag == "hold" else ring_hold)[words[1]] = float(words[2])
            else:
                sys.exit(f"{path}:{number}: unread line: {line.rstrip()}")
    if not ended:
        sys.exit(f"{path}: no end line, the session did not finish")
    for tag, table in (("hold", hold), ("ring_hold", ring_hold)):
        if counts.get(tag, len(table) if tag == "ring_hold" and not table else None) != len(table):
            sys.exit(f"{path}: {tag} count {counts.get(tag)} against {len(table)} listed")
    if not pins or not hold:
        sys.exit(f"{path}: no sequential data pins or no hold endpoints")
    return pins, hold, ring_hold


def kind_of(pin):
    return f"{pin['master']}/{pin['port']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--session", required=True, help="report with the mode's constraints")
    parser.add_argument("--unexcepted", help="report with the ring_clk hold exception taken out")
    parser.add_argument("--covered", help="file to list the endpoints that the exception covers")
    args = parser.parse_args()

    pins, hold, ring_hold = read_session(args.session)
    errors = []
    print(f"{args.name}: {len(pins)} sequential data pins, {len(hold)} hold endpoints")

    # lockup latches and scan inputs keep their hold checks
    for kind in ("lockup", "scan_input"):
        members = [name for name, pin in pins.items() if pin["kind"] == kind]
        checked = [name for name in members if name in hold]
        missing = sorted(set(members) - set(checked))
        worst = min((hold[name] for name in checked), default=None)
        worst_text = "-" if worst is None else f"{worst:.4f}"
        print(f"{args.name}: {kind} {len(members)} pins, {len(checked)} with a hold check, worst {worst_text} ns")
        for name in missing[:20]:
            errors.append(f"{kind} {name} has no hold check")
        if len(missing) > 20:
            errors.append(f"{kind}: {len(missing) - 20} more without a hold check")

    if args.unexcepted:
        reference_pins, _, reference_ring = read_session(args.unexcepted)
        if set(reference_pins) != set(pins):
            errors.append("the two sessions list different pins")
        covered = sorted(name for name in reference_ring if name not in ring_hold)
        by_kind = collections.Counter(kind_of(pins[name]) if name in pins else "other" for name in covered)
        print(f"{args.name}: {len(reference_ring)} endpoints with a hold path from ring_clk registers, "
              f"{len(covered)} covered by the exception")
        for kind, count in sorted(by_kind.items()):
            print(f"{args.name}:   {count:5d} {kind}")
        for name in covered:
            pin = pins.get(name)
            if pin is None or pin["kind"] != "data" or pin["port"] != "D":
                errors.append(f"exception covers {name}, which is not a functional data pin")
            elif pin["select"] != "1":
                errors.append(f"exception covers {name}, whose scan enable is not held at 1")
        if args.covered:
            with open(args.covered, "w") as listing:
                for name in covered:
                    pin = pins.get(name, {"master": "-", "port": "-"})
                    listing.write(f"{name} {pin['master']} {reference_ring[name]:.4f}\n")

    for error in errors:
        print(f"{args.name}: FAIL {error}")
    if errors:
        sys.exit(1)
    print(f"{args.name}: PASS")


if __name__ == "__main__":
    main()
