#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

PARTITIONS = ["u_part_nw", "u_part_ne", "u_part_sw", "u_part_se"]
COLUMNS = ["internal", "switching", "leakage", "total"]


def busy_window(run, log):
    lines = log.read_text().splitlines()
    sweeps = [float(line.split()[2]) for line in lines if line.startswith("WINDOW sweep ")]
    edges = [(line.split()[2], float(line.split()[3])) for line in lines if line.startswith("WINDOW bist_enable ")]
    if run == "workload":
        if len(sweeps) < 2:
            raise ValueError(f"{log}: fewer than two sweeps")
        return sweeps[0], sweeps[-1]
    if run == "bist":
        for index, (level, time) in enumerate(edges):
            if level == "1" and index + 1 < len(edges) and edges[index + 1][0] == "0":
                return time, edges[index + 1][1]
        raise ValueError(f"{log}: no BIST enable pulse")
    raise ValueError(f"no busy window is defined for the run {run}")


def read_session(path):
    session = {"groups": {}, "missing": None}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is incomplete")
    for line in lines:
        words = line.split()
        if words[0] == "power":
            session["groups"][words[1]] = dict(zip(COLUMNS, map(float, words[2:6])))
        elif words[0] == "saif":
            session["nets"], session["missing"], session["duration_ns"] = int(words[2]), int(words[4]), float(words[6])
        elif words[0] == "annotation":
            counts = dict(re.findall(r"(\w+)\s+(\d+)", line[len("annotation"):]))
            session["pins"] = sum(int(value) for value in counts.values())
            session["unannotated"] = int(counts.get("unannotated", 0))
        elif words[0] in ("session", "missing_net", "end"):
            continue
        else:
            raise ValueError(f"{path}: unread line: {line}")
    if "total" not in session["groups"] or session["missing"] is None or "pins" not in session:
        raise ValueError(f"{path} lacks figures")
    return session


def configured_run(config, design):
    workload = config.get("power", {}).get("workload")
    if workload:
        return workload
    plusargs = design["bench"]["plusargs"]
    named = [entry for entry in plusargs if "workload" in entry]
    return (named or plusargs)[0]


def run_of(plusargs):
    match = re.search(r"test=(\w+)", plusargs)
    return match.group(1) if match else plusargs


def table(arguments):
    problems = []
    levels = {}
    for run in arguments.runs:
        for span in ("run", "busy"):
            name = run if span == "run" else f"{run}_busy"
            for scope in ["top"] + PARTITIONS:
                path = arguments.sessions / f"{name}_{scope}.txt"
                session = read_session(path)
                if session["missing"]:
                    problems.append(f"{path.name}: {session['missing']} nets of the SAIF are not in the netlist")
                if session["unannotated"] > 0.05 * session["pins"]:
                    problems.append(f"{path.name}: {session['unannotated']} of {session['pins']} pins have no activity")
                if span == "busy":
                    start, end = busy_window(run, arguments.sims / f"{run}.log")
                    if abs(session["duration_ns"] - (end - start)) > 0.01 * (end - start):
                        problems.append(f"{path.name}: {session['duration_ns']:.0f} ns of activity, "
                                        f"not the window of {end - start:.0f} ns")
                levels[(run, span, scope)] = session

    def figure(run, span, scope, group="total", column="total"):
        return levels[(run, span, scope)]["groups"][group][column]

    print("Power at the typical corner (mW), activity of the gate-level runs")
    print()
    header = ["run", "span", "ns", "level", "internal", "switching", "leakage", "clock", "macro", "total"]
    rows = []
    for run in arguments.runs:
        for span in ("run", "busy"):
            duration = levels[(run, span, "top")]["duration_ns"]
            for scope in ["top"] + PARTITIONS:
                rows.append([run, span, f"{duration:.0f}", scope]
                            + [f"{figure(run, span, scope, 'total', column):.2f}" for column in COLUMNS[:3]]
                            + [f"{figure(run, span, scope, 'clock'):.2f}", f"{figure(run, span, scope, 'macro'):.2f}",
                               f"{figure(run, span, scope):.2f}"])
            total = sum(figure(run, span, scope) for scope in ["top"] + PARTITIONS)
            rows.append([run, span, f"{duration:.0f}", "all", "", "", "", "", "", f"{total:.2f}"])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))

    print()
    larger = {}
    for span in ("run", "busy"):
        for level, scopes in (("top", ["top"]), ("partition", PARTITIONS), ("all", ["top"] + PARTITIONS)):
            if level == "partition":
                values = {run: max(figure(run, span, scope) for scope in scopes) for run in arguments.runs}
                what = "the highest copy"
            else:
                values = {run: sum(figure(run, span, scope) for scope in scopes) for run in arguments.runs}
                what = "own logic" if level == "top" else "top and four copies"
            ranked = sorted(values, key=values.get, reverse=True)
            first, second = ranked[0], ranked[1]
            ratio = values[first] / values[second] if values[second] else float("inf")
            print(f"{span:4s} {level:9s} ({what}): {first} {values[first]:.2f} mW, "
                  f"{second} {values[second]:.2f} mW, {ratio:.2f} times")
            larger[(span, level)] = first

    part_figures = json.loads(arguments.part_report.read_text())["figures"]
    print()
    if "power_mw" in part_figures:
        print(f"partition sign-off power run: {part_figures['power_mw']:.2f} mW "
              f"(internal {part_figures['internal_power_mw']:.2f}, switching {part_figures['switching_power_mw']:.2f}, "
              f"clock {part_figures['clock_power_mw']:.2f}, macro {part_figures['macro_power_mw']:.2f})")
    else:
        problems.append(f"{arguments.part_report} holds no power figure")

    design = json.loads(arguments.design.read_text())
    part_design = json.loads(arguments.part_design.read_text())
    # The top's drop takes its own logic's run and each copy's figure together, so the whole block
    # decides there. The partition's own bench names its runs after the top's with a part_ prefix.
    for level, config_path, level_design in (("all", arguments.top_config, design),
                                              ("partition", arguments.part_config, part_design)):
        config = tomllib.loads(config_path.read_text())
        named = run_of(configured_run(config, level_design))
        wanted = larger[("run", level)]
        judged = named in (wanted, f"part_{wanted}")
        state = "judges the larger run" if judged else f"does not judge the larger run, {wanted}"
        print(f"{config_path.name} [power] takes the run {named}: {state}")
        if not judged:
            problems.append(f"{config_path.name}: power and IR drop come from the {named} run; the peak is the {wanted} run")
        if level == "all":
            given = config.get("power", {}).get("macro_mw", {}).get("cmap_part")
            measured = part_figures.get("power_mw")
            if measured is None:
                continue
            print(f"{config_path.name} gives each copy {given} mW; the partition's sign-off run measured {measured:.2f} mW")
            if given is not None and given < round(measured, 1):
                problems.append(f"{config_path.name}: macro_mw.cmap_part {given} is below the partition's {measured:.2f} mW")

    pending = [line for line in arguments.pending.read_text().splitlines() if line.split()[:1] == ["peak_power"]]
    print()
    if problems and pending:
        for problem in problems:
            print(f"fail: {problem}")
        print("PEAK POWER OPEN: listed in signoff/pending")
        return 0
    if problems:
        for problem in problems:
            print(f"fail: {problem}")
        print(f"PEAK POWER FAIL ({len(problems)} problems)")
        return 1
    if pending:
        print("fail: signoff/pending lists peak_power, which no longer fails")
        print("PEAK POWER FAIL (1 problem)")
        return 1
    print("PEAK POWER PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window")
    window.add_argument("run")
    window.add_argument("log", type=Path)
    summary = commands.add_parser("table")
    summary.add_argument("--sessions", type=Path, required=True)
    summary.add_argument("--sims", type=Path, required=True)
    summary.add_argument("--runs", nargs="+", required=True)
    summary.add_argument("--part-report", type=Path, required=True)
    summary.add_argument("--design", type=Path, required=True)
    summary.add_argument("--part-design", type=Path, required=True)
    summary.add_argument("--top-config", type=Path, required=True)
    summary.add_argument("--part-config", type=Path, required=True)
    summary.add_argument("--pending", type=Path, required=True)
    arguments = parser.parse_args()

    if arguments.command == "window":
        start, end = busy_window(arguments.run, arguments.log)
        print(round(start * 1000), round(end * 1000))
        return 0
    return table(arguments)


if __name__ == "__main__":
    sys.exit(main())
