#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# an SDC line that matched nothing, or a file that was not read
BAD_WARNINGS = re.compile(r"not found|does nothing|empty|cannot|unable|no such", re.IGNORECASE)


def read_session(path):
    session = {"fails": [], "warnings": [], "latency": {}, "skew": {}, "worst": {}, "unconstrained_pins": []}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is incomplete")
    for line in lines:
        words = line.split()
        if words[0] == "fail":
            session["fails"].append({"check": words[1], "slack": float(words[2]), "endpoint": words[3],
                                     "startpoint": words[4]})
        elif words[0] in ("setup", "hold") and words[1] == "wns":
            session[words[0]] = {"wns": float(words[2]), "tns": float(words[4]), "failing": int(words[6]),
                                 "endpoints": int(words[8])}
        elif words[0] in ("setup", "hold") and words[1] == "worst":
            session["worst"][(words[0], words[2])] = float(words[3])
        elif words[0] == "unannotated":
            session["unannotated"] = int(words[1]) + int(words[3])
        elif words[0] == "unconstrained":
            session["unconstrained"] = int(words[1])
        elif words[0] == "unconstrained_pin":
            session["unconstrained_pins"].append(" ".join(words[1:]))
        elif words[0] == "warning":
            session["warnings"].append(" ".join(words[1:]))
        elif words[0] == "latency":
            if words[2] == "count" and words[3] != "0":
                session["latency"][words[1]] = {"count": int(words[3]), "min": float(words[5]),
                                                "max": float(words[7]), "mean": float(words[9])}
        elif words[0] == "skew":
            session["skew"][words[1]] = (float(words[3]), float(words[5]))
        elif words[0] == "unloaded_driver":
            session.setdefault("unloaded", []).append(words[1])
        elif words[0] in ("session", "check_setup", "end"):
            continue
        else:
            raise ValueError(f"{path}: unread line: {line}")
    for key in ("setup", "hold", "unannotated", "unconstrained"):
        if key not in session:
            raise ValueError(f"{path} has no {key} line")
    return session


def read_pending(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) >= 2 and words[0] == "flat_timing":
            rows.append({"line": number, "pattern": words[1], "text": " ".join(words[2:]), "used": False})
    return rows


def signoff_figure(report, check, mode, corner):
    return report["figures"].get(f"{check}_slack_{mode}_{CORNERS[corner]}_ns")


def number(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--top-report", type=Path, required=True)
    parser.add_argument("--part-report", type=Path, required=True)
    parser.add_argument("--pending", type=Path, required=True)
    arguments = parser.parse_args()

    problems = []
    top_report = json.loads(arguments.top_report.read_text())
    part_report = json.loads(arguments.part_report.read_text())
    pending = read_pending(arguments.pending)

    sessions = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"{mode}_{corner}"
            sessions[(mode, corner)] = session = read_session(arguments.sessions / f"{name}.txt")
            log = (arguments.sessions / f"{name}.log").read_text()
            for line in log.splitlines():
                if "[ERROR" in line or line.startswith("Error"):
                    problems.append(f"{name}: {line.strip()}")
                elif "[WARNING STA" in line and BAD_WARNINGS.search(line):
                    problems.append(f"{name}: {line.strip()}")
            if session["unannotated"]:
                problems.append(f"{name}: {session['unannotated']} drivers without parasitics")
            if session.get("unloaded"):
                print(f"note: {name}: drivers with no load, and so no wire: {', '.join(session['unloaded'])}")
            if session["unconstrained"]:
                shown = ", ".join(session["unconstrained_pins"][:5])
                problems.append(f"{name}: {session['unconstrained']} unconstrained endpoints ({shown})")

    print("Flat timing of cmap_top with its four cmap_part copies (slack in ns)")
    print()
    header = ["mode", "corner", "setup WNS", "TNS", "fails", "hold WNS", "TNS", "fails",
              "top s/o setup", "hold", "part s/o setup", "hold"]
    rows = []
    for (mode, corner), session in sessions.items():
        setup, hold = session["setup"], session["hold"]
        rows.append([mode, corner, number(setup["wns"]), f"{setup['tns']:.3f}", str(setup["failing"]),
                     number(hold["wns"]), f"{hold['tns']:.3f}", str(hold["failing"]),
                     number(signoff_figure(top_report, "setup", mode, corner)),
                     number(signoff_figure(top_report, "hold", mode, corner)),
                     number(signoff_figure(part_report, "setup", mode, corner)),
                     number(signoff_figure(part_report, "hold", mode, corner))])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))

    print()
    print("Worst slack by where the path starts and ends (ns)")
    for (mode, corner), session in sessions.items():
        parts = []
        for check in ("setup", "hold"):
            for kind in ("top", "partition", "crossing"):
                parts.append(f"{check} {kind} {number(session['worst'].get((check, kind)))}")
        print(f"  {mode:8s} {corner:5s} " + ", ".join(parts))

    print()
    print("clk arrival at the registers (ns, mean of early and late), func mode")
    for corner in arguments.corners:
        session = sessions.get(("func", corner)) or next(iter(sessions.values()))
        latency = session["latency"]
        if "top" not in latency:
            problems.append(f"func_{corner}: no clock arrival at the top's registers")
            continue
        print(f"  {corner}: top registers mean {latency['top']['mean']:.3f} "
              f"({latency['top']['min']:.3f} to {latency['top']['max']:.3f}, {latency['top']['count']} sinks)")
        for part, (registers, ports) in session["skew"].items():
            inner = latency[part]
            sram = latency.get(f"{part}/sram")
            sram_text = f", SRAM clock mean {sram['mean']:.3f}" if sram else ""
            print(f"  {corner}: {part} registers mean {inner['mean']:.3f} ({inner['min']:.3f} to {inner['max']:.3f}), "
                  f"skew to the top {registers * 1000:+.0f} ps, port registers {ports * 1000:+.0f} ps "
                  f"against the top's{sram_text}")

    failing = []
    for (mode, corner), session in sessions.items():
        for fail in session["fails"]:
            covered = [row for row in pending if fnmatch.fnmatchcase(fail["endpoint"], row["pattern"])]
            for row in covered:
                row["used"] = True
            failing.append((mode, corner, fail, covered))
    if failing:
        print()
        print("Failing endpoints")
        for mode, corner, fail, covered in failing:
            state = f"listed in signoff/pending line {covered[0]['line']}" if covered else "NOT LISTED"
            print(f"  {fail['check']} {mode} {corner} {fail['slack']:+.3f} {fail['endpoint']} "
                  f"from {fail['startpoint']}: {state}")
            if not covered:
                problems.append(f"{fail['check']} {mode} {corner}: {fail['endpoint']} misses by {fail['slack']:.4f} ns")
    for row in pending:
        if not row["used"]:
            problems.append(f"signoff/pending line {row['line']} ({row['pattern']}) matches no failing endpoint")

    print()
    if problems:
        for problem in problems:
            print(f"fail: {problem}")
        print(f"FLAT TIMING FAIL ({len(problems)} problems)")
        return 1
    listed = sum(1 for item in failing if item[3])
    print("FLAT TIMING PASS" + (f" with {listed} endpoints listed in signoff/pending" if listed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
