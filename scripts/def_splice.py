#!/usr/bin/env python3
"""Put the routed changed nets of a scratch DEF into the edited DEF, and count the other nets
whose wires differ from the start DEF's."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def split_nets(text, path):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{path} has no NETS section")
    body = text[start.end():end + 1]
    entries = {}
    order = []
    for entry in re.split(r"(?m)^(?=    - )", body):
        if not entry.strip():
            continue
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return text[:start.end()], order, entries, text[end + 1:]


def connections(entry):
    head = re.split(r"\+ ", entry, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def wiring(entry):
    routed = entry.find("+ ROUTED")
    if routed < 0:
        return ""
    return " ".join(entry[routed:].split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("scratch")
    parser.add_argument("start")
    parser.add_argument("--changed", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    changed = open(arguments.changed).read().split()
    if not changed:
        fail("no changed net")
    head, order, edited, tail = split_nets(open(arguments.edited).read(), arguments.edited)
    _, _, scratch, _ = split_nets(open(arguments.scratch).read(), arguments.scratch)
    _, _, start, _ = split_nets(open(arguments.start).read(), arguments.start)

    for name in changed:
        if name not in edited or name not in scratch:
            fail(f"changed net {name} is missing from the edited or the scratch DEF")
        if connections(edited[name]) != connections(scratch[name]):
            fail(f"changed net {name} has other pins in the scratch DEF")
        if not wiring(scratch[name]):
            fail(f"changed net {name} is not routed in the scratch DEF")
        edited[name] = scratch[name]

    moved = [name for name in order if name not in changed and name in start and wiring(edited[name]) != wiring(start[name])]
    added = [name for name in order if name not in start and name not in changed]
    with open(arguments.output, "w") as output:
        output.write(head)
        output.write("".join(edited[name] for name in order))
        output.write(tail)
    print(f"ECO splice: {len(changed)} changed nets routed, {len(moved)} other nets with other wires, "
          f"{len(added)} other new nets")
    for name in moved[:20]:
        print(f"moved {name}")
    if moved or added:
        fail("nets other than the changed ones differ from the start")


if __name__ == "__main__":
    main()
