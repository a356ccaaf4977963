#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import sys

COLUMNS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
FIELDS = ("runs", "cell", "instance", "check", "reason", "proof")
OPTIONAL = ("window",)


def read_exceptions(path):
    exceptions = []
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            word, _, rest = line.strip().partition(" ")
            rest = rest.strip()
            if word == "exception" and current is None and rest:
                current = {"name": rest, "line": number}
            elif word == "end" and current is not None:
                missing = [field for field in FIELDS if not current.get(field)]
                if missing:
                    raise ValueError(f"{path}:{current['line']}: exception {current['name']} has no {', '.join(missing)}")
                exceptions.append(current)
                current = None
            elif current is not None and word in FIELDS + OPTIONAL and rest:
                if word in ("reason", "proof"):
                    current[word] = (current.get(word, "") + " " + rest).strip()
                elif word in current:
                    raise ValueError(f"{path}:{number}: {word} given twice")
                elif word == "window":
                    try:
                        start, end = (float(value) for value in rest.split())
                    except ValueError:
                        raise ValueError(f"{path}:{number}: a window is two times in ns")
                    current[word] = (start, end)
                else:
                    current[word] = rest.split() if word == "runs" else rest
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if current is not None:
        raise ValueError(f"{path}: exception {current['name']} has no end")
    return exceptions


def read_report(path):
    rows = []
    with open(path) as text:
        header = text.readline().rstrip("\n")
        if header.split("\t") != COLUMNS:
            raise ValueError(f"{path}:1: header '{header}', expected the columns {' '.join(COLUMNS)}")
        for number, line in enumerate(text, 2):
            line = line.rstrip("\n")
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in ("t", "t_ref", "t_event", "limit", "short_by"):
                    row[key] = int(row[key])
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            if not row["instance"] or not row["cell"] or not row["check"]:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            rows.append(row)
    return rows


def matches(exception, run, row, unit_ps):
    if "window" in exception:
        start, end = exception["window"]
        if not start <= row["t"] * unit_ps / 1000 <= end:
            return False
    return (any(fnmatch.fnmatchcase(run, pattern) for pattern in exception["runs"])
            and fnmatch.fnmatchcase(row["cell"], exception["cell"])
            and fnmatch.fnmatchcase(row["instance"], exception["instance"])
            and fnmatch.fnmatchcase(row["check"], exception["check"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--rows", required=True, help="violations that the simulator counted")
    parser.add_argument("--unit-ps", type=float, required=True)
    parser.add_argument("--exceptions", required=True)
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()

    try:
        exceptions = read_exceptions(arguments.exceptions)
        rows = read_report(arguments.report)
        counted = int(arguments.rows)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("TIMING CHECKS FAIL")
        return 1

    for exception in exceptions:
        window = " from {:g} to {:g} ns".format(*exception["window"]) if "window" in exception else ""
        print(f"exception {exception['name']}: {exception['cell']} {exception['instance']} {exception['check']} "
              f"in {' '.join(exception['runs'])}{window}")
        print(f"  reason: {exception['reason']}")
    problems = []
    if counted != len(rows):
        problems.append(f"the report holds {len(rows)} violations, the simulator counted {counted}")

    applied = collections.Counter()
    open_rows = []
    for row in rows:
        for exception in exceptions:
            if matches(exception, arguments.run, row, arguments.unit_ps):
                applied[exception["name"]] += 1
                break
        else:
            open_rows.append(row)

    # every violation by check and cell, excepted or not
    table = collections.Counter((row["check"], row["cell"]) for row in rows)
    for (check, cell), count in sorted(table.items()):
        print(f"check {check} {cell} {count}")

    groups = collections.defaultdict(list)
    for row in open_rows:
        groups[(row["check"], row["cell"])].append(row)
    for (check, cell), members in sorted(groups.items()):
        worst = max(members, key=lambda row: row["short_by"])
        problems.append(f"{len(members)} {check} on {cell}, the worst short by "
                        f"{worst['short_by'] * arguments.unit_ps / 1000:.3f} ns at {worst['instance']} "
                        f"(time {worst['t'] * arguments.unit_ps / 1000:.3f} ns)")
    for row in open_rows[:20]:
        print("violation " + " ".join(str(row[key]) for key in COLUMNS))

    print(f"violations {len(rows)} excepted {sum(applied.values())} open {len(open_rows)}")
    for exception in exceptions:
        if applied[exception["name"]]:
            print(f"applied {exception['name']} {applied[exception['name']]}")
    for problem in problems:
        print(f"FAIL {problem}")
    print("TIMING CHECKS " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
