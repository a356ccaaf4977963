#!/usr/bin/env python3
"""Prints one chunk of the patterns that a cycles file of scripts/stil_cycles.py holds, from its
'# patterns' line: the patterns in order, dealt into CHUNKS runs of nearly equal count, as a
comma-separated list for a serial replay of that chunk alone."""

import argparse
import sys


def expand(text):
    numbers = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        if not first.isdigit() or (last and not last.isdigit()):
            raise ValueError(f"cannot read '{part}'")
        numbers.extend(range(int(first), int(last or first) + 1))
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cycles")
    parser.add_argument("--chunk", type=int, required=True, help="1 to CHUNKS")
    parser.add_argument("--chunks", type=int, required=True)
    arguments = parser.parse_args()
    if not 1 <= arguments.chunk <= arguments.chunks:
        sys.exit(f"FAIL chunk {arguments.chunk} of {arguments.chunks}")
    text = None
    try:
        with open(arguments.cycles) as handle:
            for line in handle:
                if line.startswith("# patterns "):
                    text = line[len("# patterns "):].strip()
                    break
                if not line.startswith("#"):
                    break
        if text is None:
            raise ValueError("no '# patterns' line in its header")
        numbers = expand(text)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {arguments.cycles}: {error}")
    per = -(-len(numbers) // arguments.chunks)
    chunk = numbers[(arguments.chunk - 1) * per:arguments.chunk * per]
    if not chunk:
        sys.exit(f"FAIL {arguments.cycles}: chunk {arguments.chunk} of {arguments.chunks} holds no pattern "
                 f"({len(numbers)} in all)")
    print(",".join(str(number) for number in chunk))


if __name__ == "__main__":
    main()
