#!/usr/bin/env python3
"""Expand a scan STIL file into tester cycles, as a tester would apply them."""

import argparse
import hashlib
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# waveform tables of the cycle format: period, clock pulse windows and strobe, in ps
TABLES = {
    "shift": {"period": 40000, "pulses": {"clk": (20000, 30000), "ring_clk": (20000, 30000)}, "strobe": 15000},
    "capture": {"period": 8000, "pulses": {"clk": (4000, 6000)}, "strobe": 3000},
    "ring_capture": {"period": 40000, "pulses": {"ring_clk": (20000, 30000)}, "strobe": 15000},
    "reset": {"period": 40000, "pulses": {}, "strobe": 5000, "low_pulse": (10000, 30000)},
    "tap": {"period": 50000, "pulses": {"tck": (25000, 50000)}, "strobe": 20000},
}
CLOCKS = ("clk", "ring_clk", "tck")
RESETS = ("rst_n", "ring_rst_n")
TOKEN = re.compile(r"""(?P<skip>\s+|//[^\n]*|Ann\s*\{\*.*?\*\})|"[^"]*"|'[^']*'|[{};=:]|[^\s{};="':]+""", re.S)
UNSET = "?"
LOAD_LABEL = re.compile(r"pattern (\d+) load$")
CAPTURE_LABEL = re.compile(r"pattern (\d+) capture$")


class StilError(Exception):
    pass


# tokens

def tokenize(text):
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise StilError(f"line {line}: cannot read '{text[position:match.start()][:40]}'")
        position = match.end()
        value = match.group()
        if match.lastgroup == "skip":
            line += value.count("\n")
            continue
        tokens.append((value, line))
    if position != len(text):
        raise StilError(f"line {line}: cannot read '{text[position:position + 40]}'")
    return tokens


class Tokens:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][0]
        return None

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return "end"

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise StilError(f"unexpected end of file, expected {expected or 'more'}")
        value = self.tokens[self.index][0]
        if expected is not None and value != expected:
            raise StilError(f"line {self.line()}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def name(self):
        value = self.take()
        if value in "{};=:" or value.startswith("'"):
            raise StilError(f"line {self.tokens[self.index - 1][1]}: expected a name, found '{value}'")
        return value[1:-1] if value.startswith('"') else value

    def words_until_semicolon(self):
        words = []
        while self.peek() != ";":
            value = self.take()
            if value in "{}=:":
                raise StilError(f"line {self.line()}: unexpected '{value}'")
            words.append(value)
        self.take(";")
        return words


def time_ps(text, line):
    match = re.fullmatch(r"'\s*([0-9]+(?:\.[0-9]+)?)\s*(ps|ns|us)\s*'", text)
    if not match:
        raise StilError(f"line {line}: cannot read the time {text}")
    scale = {"ps": 1, "ns": 1000, "us": 1000000}[match.group(2)]
    value = float(match.group(1)) * scale
    if value != int(value):
        raise StilError(f"line {line}: time {text} is not a whole number of ps")
    return int(value)


# design description

class Design:
    def __init__(self):
        self.signals = []
        self.directions = {}
        self.groups = {}
        self.tables = {}
        self.chains = {}
        self.procedures = {}
        self.macros = {}
        self.bursts = {}
        self.execute = None
        self.patterns = {}

    def members(self, name, line):
        if name in self.directions:
            return [name]
        if name in self.groups:
            return self.groups[name]
        raise StilError(f"line {line}: '{name}' is neither a signal nor a group")


def parse_file(text):
    tokens = Tokens(tokenize(text))
    design = Design()
    tokens.take("STIL")
    version = tokens.take()
    if version != "1.0":
        raise StilError(f"STIL version {version} is not 1.0")
    tokens.take(";")
    readers = {"Header": parse_header, "Signals": parse_signals, "SignalGroups": parse_groups,
               "Timing": parse_timing, "ScanStructures": parse_scan, "Procedures": parse_procedures,
               "MacroDefs": parse_macros, "PatternBurst": parse_burst, "PatternExec": parse_exec,
               "Pattern": parse_pattern}
    while tokens.peek() is not None:
        line = tokens.line()
        keyword = tokens.take()
        if keyword not in readers:
            raise StilError(f"line {line}: unknown statement '{keyword}'")
        readers[keyword](tokens, design)
    return design


def optional_name(tokens):
    if tokens.peek() != "{":
        return tokens.name()
    return None


def parse_header(tokens, design):
    tokens.take("{")
    while tokens.peek() != "}":
        line = tokens.line()
        keyword = tokens.take()
        if keyword not in ("Title", "Date", "Source"):
            raise StilError(f"line {line}: unknown Header statement '{keyword}'")
        tokens.take()
        tokens.take(";")
    tokens.take("}")


def parse_signals(tokens, design):
    tokens.take("{")
    while tokens.peek() != "}":
        line = tokens.line()
        name = tokens.name()
        direction = tokens.take()
        if direction not in ("In", "Out"):
            raise StilError(f"line {line}: signal {name} has type {direction}, only In and Out are handled")
        tokens.take(";")
        if name in design.directions:
            raise StilError(f"line {line}: signal {name} declared twice")
        design.signals.append(name)
        design.directions[name] = direction
    tokens.take("}")


def parse_groups(tokens, design):
    if optional_name(tokens) is not None:
        raise StilError(f"line {tokens.line()}: named SignalGroups blocks are not handled")
    tokens.take("{")
    while tokens.peek() != "}":
        line = tokens.line()
        name = tokens.name()
        tokens.take("=")
        expression = tokens.take()
        if not expression.startswith("'"):
            raise StilError(f"line {line}: group {name} needs a quoted expression")
        members = []
        for item in expression[1:-1].split("+"):
            match = re.fullmatch(r'\s*(?:"([^"]+)"|([A-Za-z_][\w.\[\]]*))\s*', item)
            if not match:
                raise StilError(f"line {line}: cannot read group {name} at '{item.strip()}'")
            members.extend(design.members(match.group(1) or match.group(2), line))
        if len(set(members)) != len(members):
            raise StilError(f"line {line}: group {name} names a signal twice")
        if name in design.groups or name in design.directions:
            raise StilError(f"line {line}: group {name} declared twice")
        design.groups[name] = members
        if tokens.peek() == "{":
            tokens.take("{")
            while tokens.peek() != "}":
                attribute = tokens.take()
                if attribute not in ("ScanIn", "ScanOut"):
                    raise StilError(f"line {line}: unknown group attribute '{attribute}'")
                tokens.take(";")
            tokens.take("}")
        else:
            tokens.take(";")
    tokens.take("}")


def parse_timing(tokens, design):
    if optional_name(tokens) is not None:
        raise StilError(f"line {tokens.line()}: named Timing blocks are not handled")
    tokens.take("{")
    while tokens.peek() != "}":
        line = tokens.line()
        if tokens.take() != "WaveformTable":
            raise StilError(f"line {line}: only WaveformTable is handled in Timing")
        name = tokens.name()
        if name not in TABLES:
            raise StilError(f"line {line}: waveform table {name} is not one of {', '.join(TABLES)}")
        if name in design.tables:
            raise StilError(f"line {line}: waveform table {name} defined twice")
        tokens.take("{")
        period = None
        waveforms = {}
        while tokens.peek() != "}":
            line = tokens.line()
            keyword = tokens.take()
            if keyword == "Period":
                period = time_ps(tokens.take(), line)
                tokens.take(";")
            elif keyword == "Waveforms":
                parse_waveforms(tokens, design, waveforms)
            else:
                raise StilError(f"line {line}: unknown WaveformTable statement '{keyword}'")
        tokens.take("}")
        if period != TABLES[name]["period"]:
            raise StilError(f"waveform table {name}: period {period} ps, the cycle format needs "
                            f"{TABLES[name]['period']} ps")
        design.tables[name] = {signal: {character: meaning(name, signal, design.directions[signal], events, period)
                                        for character, events in table.items()}
                               for signal, table in waveforms.items()}
    tokens.take("}")


def parse_waveforms(tokens, design, waveforms):
    tokens.take("{")
    while tokens.peek() != "}":
        line = tokens.line()
        members = design.members(tokens.name(), line)
        tokens.take("{")
        while tokens.peek() != "}":
            line = tokens.line()
            characters = tokens.take()
            tokens.take("{")
            events = []
            while tokens.peek() != "}":
                line = tokens.line()
                when = time_ps(tokens.take(), line)
                options = tokens.take().split("/")
                tokens.take(";")
                if len(options) not in (1, len(characters)):
                    raise StilError(f"line {line}: {len(options)} events for {len(characters)} characters")
                events.append((when, options))
            tokens.take("}")
            for position, character in enumerate(characters):
                chosen = [(when, options[position] if len(options) > 1 else options[0]) for when, options in events]
                for signal in members:
                    table = waveforms.setdefault(signal, {})
                    if character in table:
                        raise StilError(f"line {line}: character {character} of {signal} defined twice")
                    table[character] = chosen
        tokens.take("}")
    tokens.take("}")


def meaning(table, signal, direction, events, period):
    """The cycle-file character of one waveform, checked against the format's timing."""
    times = [when for when, _ in events]
    where = f"waveform table {table}, signal {signal}"
    if times != sorted(set(times)) or any(when < 0 or when > period for when in times):
        raise StilError(f"{where}: event times {times} are not increasing within the period")
    if direction == "Out":
        compares = [(when, event) for when, event in events if not (when == 0 and event == "X")]
        if not compares:
            return "X"
        if len(compares) != 1 or compares[0][1] not in ("L", "H", "X"):
            raise StilError(f"{where}: output waveform {events} is not one strobe")
        if compares[0][0] != TABLES[table]["strobe"]:
            raise StilError(f"{where}: strobe at {compares[0][0]} ps, the format strobes at {TABLES[table]['strobe']} ps")
        return compares[0][1]
    if any(event not in ("D", "U") for _, event in events) or not events or times[0] != 0:
        raise StilError(f"{where}: input waveform {events} must drive D or U from 0 ps")
    levels = []
    for when, event in events:
        if not levels or levels[-1][1] != event:
            levels.append((when, event))
    if signal in CLOCKS:
        window = TABLES[table]["pulses"].get(signal)
        return pulse(where, levels, "D", window, period)
    if signal in RESETS and table == "reset":
        window = TABLES[table]["low_pulse"]
        return "1" if pulse(where, levels, "U", window, period) == "0" else "0"
    if len(levels) != 1:
        raise StilError(f"{where}: a plain input must hold one level through the cycle")
    return "0" if levels[0][1] == "D" else "1"


def pulse(where, levels, rest, window, period):
    """0 for a signal that stays at its resting level, 1 for one pulse in the window."""
    if levels[0][1] != rest:
        raise StilError(f"{where}: must start the cycle at {rest}")
    if len(levels) == 1:
        return "0"
    end = levels[2][0] if len(levels) == 3 else period
    if len(levels) > 3 or window is None or (levels[1][0], end) != window:
        raise StilError(f"{where}: pulse {levels[1][0]} to {end} ps, the format allows "
                        f"{'none' if window is None else f'{window[0]} to {window[1]} ps'}")
    return "1"


def parse_scan(tokens, design):
    if optional_name(tokens) is not None:
        raise StilError(f"line {tokens.line()}: named ScanStructures blocks are not handled")
    tokens.take("{")
    while tokens.peek() != "}":
        line = tokens.line()
        if tokens.take() != "ScanChain":
            raise StilError(f"line {line}: only ScanChain is handled in ScanStructures")
        name = tokens.name()
        chain = {"cells": None}
        tokens.take("{")
        while tokens.peek() != "}":
            line = tokens.line()
            keyword = tokens.take()
            words = tokens.words_until_semicolon()
            if keyword == "ScanLength" and len(words) == 1 and words[0].isdigit():
                chain["length"] = int(words[0])
            elif keyword in ("ScanIn", "ScanOut") and len(words) == 1:
                chain[keyword] = words[0].strip('"')
            elif keyword == "ScanMasterClock":
                chain["clocks"] = [word.strip('"') for word in words]
            elif keyword == "ScanCells":
                chain["cells"] = [word.strip('"') for word in words]
            else:
                raise StilError(f"line {line}: cannot read ScanChain statement '{keyword}'")
        tokens.take("}")
        for key in ("length", "ScanIn", "ScanOut"):
            if key not in chain:
                raise StilError(f"scan chain {name} has no {key}")
        if chain["cells"] is not None and len(chain["cells"]) != chain["length"]:
            raise StilError(f"scan chain {name}: {len(chain['cells'])} cells, ScanLength {chain['length']}")
        if design.directions.get(chain["ScanIn"]) != "In" or design.directions.get(chain["ScanOut"]) != "Out":
            raise StilError(f"scan chain {name}: its ScanIn or ScanOut is not a declared input or output")
        design.chains[name] = chain
    tokens.take("}")


def parse_blocks(tokens, design, target):
    if optional_name(tokens) is not None:
        raise StilError(f"line {tokens.line()}: named procedure blocks are not handled")
    tokens.take("{")
    while tokens.peek() != "}":
        name = tokens.name()
        if name in target:
            raise StilError(f"line {tokens.line()}: {name} defined twice")
        target[name] = parse_statements(tokens, design)
    tokens.take("}")


def parse_procedures(tokens, design):
    parse_blocks(tokens, design, design.procedures)


def parse_macros(tokens, design):
    parse_blocks(tokens, design, design.macros)


def parse_burst(tokens, design):
    name = tokens.name()
    tokens.take("{")
    tokens.take("PatList")
    tokens.take("{")
    names = []
    while tokens.peek() != "}":
        names.append(tokens.name())
        tokens.take(";")
    tokens.take("}")
    tokens.take("}")
    design.bursts[name] = names


def parse_exec(tokens, design):
    if optional_name(tokens) is not None:
        raise StilError(f"line {tokens.line()}: named PatternExec blocks are not handled")
    tokens.take("{")
    line = tokens.line()
    if tokens.take() != "PatternBurst":
        raise StilError(f"line {line}: only PatternBurst is handled in PatternExec")
    design.execute = tokens.name()
    tokens.take(";")
    tokens.take("}")


def parse_pattern(tokens, design):
    name = tokens.name()
    design.patterns[name] = parse_statements(tokens, design)


def parse_assignments(tokens, design):
    assignments = []
    tokens.take("{")
    while tokens.peek() != "}":
        line = tokens.line()
        members = design.members(tokens.name(), line)
        tokens.take("=")
        data = "".join(tokens.words_until_semicolon())
        if not re.fullmatch(r"[0-9A-Za-z#]*", data):
            raise StilError(f"line {line}: vector data '{data[:20]}' holds characters that are not handled")
        assignments.append((members, data, line))
    tokens.take("}")
    return assignments


def parse_statements(tokens, design):
    statements = []
    tokens.take("{")
    while tokens.peek() != "}":
        label = None
        if tokens.peek(1) == ":":
            label = tokens.name()
            tokens.take(":")
        line = tokens.line()
        keyword = tokens.take()
        if keyword == "W":
            statement = ("W", tokens.name())
            tokens.take(";")
        elif keyword in ("V", "C"):
            statement = (keyword, parse_assignments(tokens, design))
        elif keyword == "Shift":
            statement = ("Shift", parse_statements(tokens, design))
        elif keyword == "Loop":
            count = tokens.take()
            if not count.isdigit():
                raise StilError(f"line {line}: Loop count '{count}' is not a number")
            statement = ("Loop", int(count), parse_statements(tokens, design))
        elif keyword in ("Call", "Macro"):
            name = tokens.name()
            if tokens.peek() == ";":
                tokens.take(";")
                statement = (keyword, name, [])
            else:
                statement = (keyword, name, parse_assignments(tokens, design))
        else:
            raise StilError(f"line {line}: unknown statement '{keyword}'")
        statements.append((label, line) + statement)
    tokens.take("}")
    return statements


# expansion

class Expander:
    def __init__(self, design, output):
        self.design = design
        self.output = output
        self.position = {name: index for index, name in enumerate(design.signals)}
        self.used_tables = []
        self.fixed = {}
        self.cycles = 0
        self.time_ps = 0
        lengths = [chain["length"] for chain in design.chains.values()]
        self.shift_length = max(lengths) if lengths else None
        self.scan_ports = {chain[key] for chain in design.chains.values() for key in ("ScanIn", "ScanOut")}

        # tables in which every character means itself, so that a vector can be checked in one match
        self.plain = {}
        for name, waveforms in design.tables.items():
            classes = []
            for signal in design.signals:
                characters = [character for character, value in waveforms.get(signal, {}).items()
                              if value == character]
                if not characters or len(characters) != len(waveforms[signal]):
                    break
                classes.append("[" + re.escape("".join(sorted(characters))) + "]")
            else:
                self.plain[name] = re.compile("".join(classes))

    def run(self, statements, state, table, queues):
        for statement in statements:
            table = self.step(statement, state, table, queues)
        return table

    def step(self, statement, state, table, queues):
        line, keyword = statement[1], statement[2]
        if keyword == "W":
            if statement[3] not in self.design.tables:
                raise StilError(f"line {line}: waveform table {statement[3]} is not defined")
            return statement[3]
        if keyword in ("V", "C"):
            for members, data, place in statement[3]:
                self.assign(members, data, place, state, queues)
            if keyword == "V":
                self.cycle(line, state, table)
            return table
        if keyword == "Loop":
            for _ in range(statement[3]):
                table = self.run(statement[4], state, table, queues)
            return table
        if keyword == "Shift":
            names = self.shift_signals(statement[3], line)
            if any(name not in queues for name in names):
                raise StilError(f"line {line}: Shift without parameter data for {sorted(names - set(queues))[0]}")
            counts = {len(queues[name][0]) - queues[name][1] for name in names}
            if len(counts) != 1:
                raise StilError(f"line {line}: the scan data left for this Shift differs in length between signals")
            for _ in range(counts.pop()):
                table = self.run(statement[3], state, table, queues)
            return table
        return self.call(statement, state, table)

    def call(self, statement, state, table, mask_outputs=False):
        line, keyword, name, assignments = statement[1], statement[2], statement[3], statement[4]
        blocks = self.design.procedures if keyword == "Call" else self.design.macros
        if name not in blocks:
            raise StilError(f"line {line}: {keyword} of undefined '{name}'")
        shifts = contains_shift(blocks[name])
        queues = {}
        for members, data, place in assignments:
            if not data or len(data) % len(members):
                raise StilError(f"line {place}: {len(data)} characters for {len(members)} signals")
            for offset, signal in enumerate(members):
                text = data[offset::len(members)]
                if mask_outputs and self.design.directions[signal] == "Out":
                    text = re.sub("[LH]", "X", text)
                if shifts and signal in self.scan_ports and len(text) != self.shift_length:
                    raise StilError(f"line {place}: {len(text)} scan characters for {signal}, "
                                    f"the longest chain has {self.shift_length}")
                if signal in queues:
                    raise StilError(f"line {place}: {signal} given twice")
                queues[signal] = [text, 0]
        if keyword == "Call":
            inner = [UNSET] * len(self.design.signals)
            self.run(blocks[name], inner, None, queues)
            state[:] = inner
        else:
            table = self.run(blocks[name], state, table, queues)
        for signal, (text, used) in queues.items():
            if used != len(text):
                raise StilError(f"line {line}: {keyword} {name} leaves data of {signal} unused")
        return table

    def shift_signals(self, statements, line):
        names = set()
        for statement in statements:
            if statement[2] in ("V", "C"):
                for members, data, _ in statement[3]:
                    names.update(signal for signal, character in zip(members, data) if character == "#")
            elif statement[2] in ("Shift", "Loop"):
                raise StilError(f"line {line}: nested Shift or Loop in a Shift is not handled")
        if not names:
            raise StilError(f"line {line}: Shift block without parameter data")
        return names

    def assign(self, members, data, line, state, queues):
        if len(data) != len(members):
            raise StilError(f"line {line}: {len(data)} characters for {len(members)} signals")
        if "#" not in data:
            key = (id(members), data)
            if key not in self.fixed:
                self.fixed[key] = (members, [self.position[signal] for signal in members])
            for position, character in zip(self.fixed[key][1], data):
                state[position] = character
            return
        for signal, character in zip(members, data):
            if character == "#":
                queue = queues.get(signal)
                if queue is None or queue[1] >= len(queue[0]):
                    raise StilError(f"line {line}: no parameter data left for {signal}")
                character = queue[0][queue[1]]
                queue[1] += 1
            state[self.position[signal]] = character

    def cycle(self, line, state, table):
        if table is None:
            raise StilError(f"line {line}: vector before any W statement")
        if table not in self.used_tables:
            self.used_tables.append(table)
        text = "".join(state)
        if table in self.plain and self.plain[table].fullmatch(text):
            self.output.write(f"{table} {text}\n")
            self.cycles += 1
            self.time_ps += TABLES[table]["period"]
            return
        waveforms = self.design.tables[table]
        values = []
        for signal, character in zip(self.design.signals, state):
            if character == UNSET:
                raise StilError(f"line {line}: {signal} has no value in this vector")
            if character not in waveforms.get(signal, {}):
                raise StilError(f"line {line}: waveform table {table} has no character {character} for {signal}")
            values.append(waveforms[signal][character])
        self.output.write(f"{table} {''.join(values)}\n")
        self.cycles += 1
        self.time_ps += TABLES[table]["period"]


def contains_shift(statements):
    for statement in statements:
        if statement[2] == "Shift" or (statement[2] == "Loop" and contains_shift(statement[4])):
            return True
    return False


def pattern_units(statements):
    """Split the top level of the Pattern block into the set-up and each pattern's calls."""
    prelude = []
    loads = []
    captures = {}
    final = None
    for statement in statements:
        label = statement[0]
        load = LOAD_LABEL.match(label or "")
        capture = CAPTURE_LABEL.match(label or "")
        if final is not None:
            raise StilError(f"line {statement[1]}: statement after the final unload")
        if load:
            if int(load.group(1)) != len(loads):
                raise StilError(f"line {statement[1]}: pattern {load.group(1)} out of order")
            loads.append([statement])
        elif capture:
            number = int(capture.group(1))
            if number != len(loads) - 1 or number in captures:
                raise StilError(f"line {statement[1]}: capture of pattern {number} does not follow its load")
            captures[number] = [statement]
        elif label == "final unload":
            final = [statement]
        elif label is not None and loads:
            raise StilError(f"line {statement[1]}: label '{label}' is not a pattern's load, capture or final unload")
        elif final is None and loads:
            (captures[len(loads) - 1] if len(loads) - 1 in captures else loads[-1]).append(statement)
        else:
            prelude.append(statement)
    if not loads or final is None:
        raise StilError("the Pattern block has no pattern loads or no final unload")
    if not any(statement[2] == "Macro" for statement in prelude):
        raise StilError("no set-up macro before the first pattern")
    return prelude, loads, captures, final


def parse_selection(text, count):
    selected = set()
    for part in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", part.strip())
        if not match:
            raise StilError(f"cannot read the pattern range '{part}'")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if last < first or last >= count:
            raise StilError(f"pattern range {part} is outside 0 to {count - 1}")
        selected.update(range(first, last + 1))
    return selected


def display_path(path):
    full = os.path.abspath(path)
    if full.startswith(ROOT + os.sep):
        return os.path.relpath(full, ROOT)
    return os.path.basename(full)


def ranges(numbers):
    """0,1,2,3,7 as 0-3,7"""
    parts = []
    start = previous = None
    for number in numbers + [None]:
        if start is not None and number == previous + 1:
            previous = number
            continue
        if start is not None:
            parts.append(str(start) if start == previous else f"{start}-{previous}")
        start = previous = number
    return ",".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--patterns", help="ranges such as 0-15,40; all patterns when neither this nor --sample")
    parser.add_argument("--sample", type=int, default=0, help="number of further patterns drawn at random")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    body_path = arguments.output + ".body"
    try:
        with open(arguments.stil, "rb") as stream:
            raw = stream.read()
        design = parse_file(raw.decode("ascii"))
        if design.execute not in design.bursts:
            raise StilError("PatternExec names no defined PatternBurst")
        for name in design.bursts[design.execute]:
            if name not in design.patterns:
                raise StilError(f"PatternBurst names undefined Pattern {name}")
        if len(design.bursts[design.execute]) != 1:
            raise StilError("exactly one Pattern block per burst is handled")
        prelude, loads, captures, final = pattern_units(design.patterns[design.bursts[design.execute][0]])
        count = len(loads)
        everything = arguments.patterns is None and not arguments.sample
        selected = set(range(count)) if everything else set()
        if arguments.patterns:
            selected = parse_selection(arguments.patterns, count)
        rest = sorted(set(range(count)) - selected)
        if arguments.sample:
            if arguments.sample > len(rest):
                raise StilError(f"a sample of {arguments.sample} asked, {len(rest)} patterns left")
            selected.update(random.Random(arguments.seed).sample(rest, arguments.sample))

        with open(body_path, "w") as body:
            expander = Expander(design, body)
            state = [UNSET] * len(design.signals)
            table = None

            def emit(statements, mask=False):
                nonlocal table
                for statement in statements:
                    if statement[0] is not None:
                        body.write(f"label {statement[0]}{' (unload masked)' if mask else ''}\n")
                    if mask:
                        table = expander.call(statement, state, table, mask_outputs=True)
                    else:
                        table = expander.step(statement, state, table, {})

            emit(prelude)
            previous = None
            for number in sorted(selected):
                if previous != number - 1:
                    if len(loads[number]) != 1 or loads[number][0][2] != "Call":
                        raise StilError(f"pattern {number}: its load is not a single Call")
                    emit(loads[number], mask=number > 0)
                emit(captures.get(number, []))
                emit(loads[number + 1] if number + 1 < count else final)
                previous = number

        with open(arguments.output, "w") as output:
            output.write(f"# generated by scripts/stil_cycles.py from {display_path(arguments.stil)}, do not edit\n")
            output.write(f"# sha256 {hashlib.sha256(raw).hexdigest()} {display_path(arguments.stil)}\n")
            output.write(f"# patterns {ranges(sorted(selected))}\n")
            output.write("cycles 1\n")
            output.write(f"signals {len(design.signals)}\n")
            for name in design.signals:
                output.write(f"signal {name} {design.directions[name].lower()}\n")
            for name in expander.used_tables:
                output.write(f"wft {name} {TABLES[name]['period']}\n")
            with open(body_path) as body:
                for block in iter(lambda: body.read(1 << 20), ""):
                    output.write(block)
    except (StilError, OSError, UnicodeDecodeError) as error:
        for path in (body_path, arguments.output):
            if os.path.exists(path):
                os.remove(path)
        print(f"FAIL {arguments.stil}: {error}", file=sys.stderr)
        sys.exit(1)
    os.remove(body_path)
    print(f"PASS {arguments.output}: {len(selected)} of {count} patterns, {expander.cycles} cycles, "
          f"{expander.time_ps / 1e6:.3f} us")


if __name__ == "__main__":
    main()
