#!/usr/bin/env python3
"""Write a STIL file (IEEE 1450-1999) for one scan pattern set."""

import argparse
import hashlib
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCKS = ["clk", "ring_clk", "tck"]
RESETS = ["rst_n", "ring_rst_n"]
SETUP_COLUMNS = ["trst_n", "rst_n", "ring_rst_n", "scan_en", "tms", "tdi"]
KINDS = {"stuck-at": ["chain", "clk", "ring_clk", "reset"], "transition": ["chain", "clk", "ring_clk"]}

# values held on every input that is not a scan input during shift
SHIFT_LEVELS = {"scan_en": "1", "rst_n": "1", "ring_rst_n": "1", "trst_n": "1", "tms": "0"}


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def display_path(path):
    full = os.path.abspath(path)
    if full.startswith(ROOT + os.sep):
        return os.path.relpath(full, ROOT)
    return os.path.basename(full)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def quoted(name):
    return '"' + name + '"'


# chain definitions

def read_chains(path):
    chains = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5 and current is None:
                index = int(words[1])
                if index in chains:
                    raise InputError(f"{where}: chain {index} defined twice")
                current = {"index": index, "scan_in": words[2], "scan_out": words[3],
                           "length": int(words[4]), "elements": []}
                chains[index] = current
            elif words[0] == "flop" and len(words) == 5 and current is not None:
                current["elements"].append(("flop", words[1]))
            elif words[0] == "lockup" and len(words) == 5 and current is not None:
                continue
            elif words[0] == "segment" and len(words) == 4 and current is not None:
                current["elements"].append(("segment", words[1], int(words[2]), int(words[3])))
            elif words[0] == "end" and len(words) == 1 and current is not None:
                current = None
            else:
                raise InputError(f"{where}: cannot read '{line.strip()}'")
    if current is not None:
        raise InputError(f"{path}: chain {current['index']} has no end line")
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise InputError(f"{path}: chain indices are not 0 to {len(chains) - 1}")
    return [chains[index] for index in range(len(chains))]


def chain_places(top_chains, part_chains):
    """Flip-flop names of every chain from scan_in to scan_out."""
    part_cells = {}
    for chain in part_chains or []:
        part_cells[chain["index"]] = chain
    places = []
    for chain in top_chains:
        cells = []
        for element in chain["elements"]:
            if element[0] == "flop":
                cells.append(element[1])
                continue
            _, partition, index, length = element
            segment = part_cells.get(index)
            if segment is None:
                raise InputError(f"chain {chain['index']}: segment {partition} {index} is not in the partition chains")
            if segment["length"] != length or len(segment["elements"]) != length:
                raise InputError(f"chain {chain['index']}: segment {partition} {index} has {len(segment['elements'])} "
                                 f"flip-flops, the top says {length}")
            cells.extend(f"{partition}/{item[1]}" for item in segment["elements"])
        if len(cells) != chain["length"]:
            raise InputError(f"chain {chain['index']}: {len(cells)} flip-flops, its chain line says {chain['length']}")
        places.append(cells)
    return places


# set-up through the TAP

def read_setup(path):
    """Cycles of the set-up, each group headed by the comment line just above it."""
    cycles = []
    comment = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                comment = text[1:].strip()
                continue
            words = text.split()
            if len(words) < 7 or any(word not in "01" for word in words[:6]) or words[6] not in ("L", "H", "X"):
                raise InputError(f"{path}:{number}: cannot read '{text}'")
            if comment is not None:
                cycles.append(("comment", comment))
                comment = None
            cycles.append(("cycle", dict(zip(SETUP_COLUMNS, words[:6])), words[6]))
    if not any(item[0] == "cycle" for item in cycles):
        raise InputError(f"{path}: no cycles")
    return cycles


# pattern file

class PatternReader:
    def __init__(self, path):
        self.path = path
        self.stream = open(path)
        self.number = 0
        self.pending = None

    def line(self):
        if self.pending is not None:
            result, self.pending = self.pending, None
            return result
        for line in self.stream:
            self.number += 1
            words = line.split()
            if words and not words[0].startswith("#"):
                return words
        return None

    def push(self, words):
        self.pending = words

    def error(self, message):
        return InputError(f"{self.path}:{self.number}: {message}")

    def expect(self, key, count):
        words = self.line()
        if words is None or words[0] != key or len(words) != count + 1:
            raise self.error(f"expected '{key}' with {count} fields, found '{' '.join(words or ['end of file'])}'")
        return words[1:]

    def number_field(self, text):
        if not text.isdigit():
            raise self.error(f"'{text}' is not a count")
        return int(text)

    def header(self):
        if self.expect("patterns", 1) != ["1"]:
            raise self.error("unknown format version")
        header = {"design": self.expect("design", 1)[0], "set": self.expect("set", 1)[0],
                  "seed": self.expect("seed", 1)[0]}
        if header["set"] not in KINDS:
            raise self.error(f"unknown set {header['set']}")
        header["inputs"] = [self.expect("input", 1)[0] for _ in range(self.number_field(self.expect("inputs", 1)[0]))]
        header["outputs"] = [self.expect("output", 1)[0]
                             for _ in range(self.number_field(self.expect("outputs", 1)[0]))]
        chains = []
        for position in range(self.number_field(self.expect("chains", 1)[0])):
            index, scan_in, scan_out, length = self.expect("chain", 4)
            if self.number_field(index) != position:
                raise self.error(f"chain {index} out of order")
            chains.append({"scan_in": scan_in, "scan_out": scan_out, "length": self.number_field(length)})
        header["chains"] = chains
        return header

    def patterns(self, header):
        inputs = len(header["inputs"])
        outputs = len(header["outputs"])
        expected_number = 0
        while True:
            words = self.line()
            if words is None:
                return
            if words[0] != "pattern" or len(words) != 3:
                raise self.error(f"expected a pattern line, found '{' '.join(words)}'")
            if words[1] != str(expected_number):
                raise self.error(f"pattern {words[1]} out of order, expected {expected_number}")
            kind = words[2]
            if kind not in KINDS[header["set"]]:
                raise self.error(f"kind {kind} is not allowed in the {header['set']} set")
            pi = self.expect("pi", 1)[0]
            po = self.expect("po", 1)[0]
            if len(pi) != inputs or set(pi) - set("01"):
                raise self.error(f"pattern {expected_number}: pi must be {inputs} characters of 0 and 1")
            if len(po) != outputs or set(po) - set("01X"):
                raise self.error(f"pattern {expected_number}: po must be {outputs} characters of 0, 1 and X")
            load, unload = self.chain_strings(header["chains"])
            self.expect("end", 0)
            yield {"number": expected_number, "kind": kind, "pi": pi, "po": po, "load": load, "unload": unload}
            expected_number += 1

    def chain_strings(self, chains):
        """Load and unload lines, one of each per chain, in any order."""
        strings = {"load": [None] * len(chains), "unload": [None] * len(chains)}
        allowed = {"load": "01", "unload": "01X"}
        for _ in range(2 * len(chains)):
            words = self.line()
            if words is None or words[0] not in strings or len(words) != 3 or not words[1].isdigit():
                raise self.error(f"expected a load or unload line, found '{' '.join(words or ['end of file'])}'")
            key, index, text = words[0], int(words[1]), words[2]
            if index >= len(chains) or strings[key][index] is not None:
                raise self.error(f"{key} {index} is not a chain or is given twice")
            length = chains[index]["length"]
            if len(text) != length or set(text) - set(allowed[key]):
                raise self.error(f"{key} {index}: {len(text)} characters, chain length is {length}, "
                                 f"allowed characters {allowed[key]}")
            strings[key][index] = text
        return strings["load"], strings["unload"]


def check_header(header, top_chains):
    inputs = header["inputs"]
    outputs = header["outputs"]
    names = inputs + outputs
    if len(set(names)) != len(names):
        raise InputError("a port is named twice among the inputs and outputs")
    for clock in CLOCKS:
        if clock in names:
            raise InputError(f"{clock} is listed as a primary input, the clocks must not be")
    for name in SETUP_COLUMNS:
        if name not in inputs:
            raise InputError(f"input {name} is missing")
    if "tdo" not in outputs:
        raise InputError("output tdo is missing")
    if len(header["chains"]) != len(top_chains):
        raise InputError(f"{len(header['chains'])} chains in the pattern file, {len(top_chains)} in the chain file")
    for index, (listed, defined) in enumerate(zip(header["chains"], top_chains)):
        for key in ("scan_in", "scan_out", "length"):
            if listed[key] != defined[key]:
                raise InputError(f"chain {index}: {key} is {listed[key]} in the pattern file and "
                                 f"{defined[key]} in the chain file")
        if listed["scan_in"] not in inputs or listed["scan_out"] not in outputs:
            raise InputError(f"chain {index}: its scan ports are not among the inputs and outputs")


def check_pattern(pattern, header):
    number = pattern["number"]
    pi = dict(zip(header["inputs"], pattern["pi"]))
    if pattern["kind"] == "chain":
        for index, (load, unload) in enumerate(zip(pattern["load"], pattern["unload"])):
            if any(expected not in ("X", loaded) for loaded, expected in zip(load, unload)):
                raise InputError(f"pattern {number}: chain test unload {index} differs from its load")
        if set(pattern["po"]) != {"X"}:
            raise InputError(f"pattern {number}: a chain test strobes no output")
        return
    if pi["scan_en"] != "0":
        raise InputError(f"pattern {number}: scan_en must be 0 through the capture")
    if pi["trst_n"] != "1" or pi["tms"] != "0":
        raise InputError(f"pattern {number}: trst_n must stay 1 and tms 0, or the TAP leaves Run-Test/Idle")
    if any(pi[name] != "1" for name in RESETS):
        raise InputError(f"pattern {number}: rst_n and ring_rst_n must be 1 in pi")
    if header["set"] == "transition" and set(pattern["po"]) != {"X"}:
        raise InputError(f"pattern {number}: the transition set strobes no output")


# STIL text

def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def waveform_table(name, period, entries):
    lines = [f'  WaveformTable "{name}" {{', f"    Period '{period}ns';", "    Waveforms {"]
    for signal, definition in entries:
        lines.append(f"      {quoted(signal)} {{ {definition} }}")
    lines += ["    }", "  }"]
    return lines


def output_waveform(strobe):
    return f"LHX {{ '0ns' X; '{strobe}ns' L/H/X; }}"


def timing():
    level = "01 { '0ns' D/U; }"
    low = "0 { '0ns' D; }"
    lines = ["Timing {"]
    lines += waveform_table("shift", 40, [
        ("clk", "01 { '0ns' D; '20ns' D/U; '30ns' D; }"),
        ("ring_clk", "01 { '0ns' D; '20ns' D/U; '30ns' D; }"),
        ("tck", low), ("inputs", level), ("outputs", output_waveform(15))])
    lines += waveform_table("capture", 8, [
        ("clk", "01 { '0ns' D; '4ns' D/U; '6ns' D; }"),
        ("ring_clk", low), ("tck", low), ("inputs", level), ("outputs", output_waveform(3))])
    lines += waveform_table("ring_capture", 40, [
        ("clk", low), ("ring_clk", "01 { '0ns' D; '20ns' D/U; '30ns' D; }"),
        ("tck", low), ("inputs", level), ("outputs", output_waveform(15))])
    lines += waveform_table("reset", 40, [
        ("clk", low), ("ring_clk", low), ("tck", low), ("plain_inputs", level),
        ("resets", "01 { '0ns' U; '10ns' D/U; '30ns' U; }"), ("outputs", output_waveform(5))])
    # tck falls at the end of the period, which is 0 ns of the next cycle
    lines += waveform_table("tap", 50, [
        ("clk", low), ("ring_clk", low), ("tck", "01 { '0ns' D; '25ns' D/U; }"),
        ("inputs", level), ("outputs", output_waveform(20))])
    lines.append("}")
    return lines


def scan_structures(top_chains, places, with_cells):
    lines = ["ScanStructures {"]
    for chain, cells in zip(top_chains, places):
        lines.append(f'  ScanChain "chain_{chain["index"]}" {{')
        lines.append(f"    ScanLength {chain['length']};")
        lines.append(f"    ScanIn {quoted(chain['scan_in'])};")
        lines.append(f"    ScanOut {quoted(chain['scan_out'])};")
        lines.append('    ScanMasterClock "clk" "ring_clk";')
        if with_cells:
            lines.append("    ScanCells")
            lines += [f"      {quoted(cell)}" for cell in cells]
            lines.append("    ;")
        lines.append("  }")
    lines.append("}")
    return lines


def assignment(name, value):
    return f"{quoted(name)} = {value};"


class Writer:
    def __init__(self, header, top_chains, output):
        self.header = header
        self.output = output
        self.inputs = header["inputs"]
        self.outputs = header["outputs"]
        self.scan_inputs = [chain["scan_in"] for chain in top_chains]
        self.scan_outputs = [chain["scan_out"] for chain in top_chains]
        self.other_inputs = [name for name in self.inputs if name not in self.scan_inputs]
        self.other_outputs = [name for name in self.outputs if name not in self.scan_outputs]
        self.shift_length = max(chain["length"] for chain in top_chains)
        self.lengths = [chain["length"] for chain in top_chains]

    def write(self, lines):
        self.output.write("\n".join(lines) + "\n")

    def signals(self):
        lines = ["Signals {"]
        lines += [f"  {quoted(name)} In;" for name in CLOCKS]
        lines += [f"  {quoted(name)} In;" for name in self.inputs]
        lines += [f"  {quoted(name)} Out;" for name in self.outputs]
        lines.append("}")
        lines.append("")
        plain = [name for name in self.inputs if name not in RESETS]
        lines.append("SignalGroups {")
        lines.append(f"  \"inputs\" = {group(self.inputs)};")
        lines.append(f"  \"outputs\" = {group(self.outputs)};")
        lines.append(f"  \"scan_inputs\" = {group(self.scan_inputs)} {{ ScanIn; }}")
        lines.append(f"  \"scan_outputs\" = {group(self.scan_outputs)} {{ ScanOut; }}")
        lines.append(f"  \"other_inputs\" = {group(self.other_inputs)};")
        lines.append(f"  \"other_outputs\" = {group(self.other_outputs)};")
        lines.append(f"  \"plain_inputs\" = {group(plain)};")
        lines.append(f"  \"resets\" = {group(RESETS)};")
        lines.append("}")
        return lines

    def shift_inputs(self):
        return "".join(SHIFT_LEVELS.get(name, "0") for name in self.other_inputs)

    def procedures(self):
        kinds = [kind for kind in KINDS[self.header["set"]] if kind != "chain"]
        two_pulses = self.header["set"] == "transition"
        hold = "X" * len(self.outputs)
        lines = ["Procedures {", '  "load_unload" {', '    W "shift";', "    Shift {",
                 "      V {", f"        {assignment('clk', '1')}", f"        {assignment('ring_clk', '1')}",
                 f"        {assignment('tck', '0')}", f"        {assignment('other_inputs', self.shift_inputs())}",
                 f"        {assignment('scan_inputs', '#' * len(self.scan_inputs))}",
                 f"        {assignment('scan_outputs', '#' * len(self.scan_outputs))}",
                 f"        {assignment('other_outputs', 'X' * len(self.other_outputs))}",
                 "      }", "    }", "  }"]
        pulsed = {"clk": ("capture", "clk"), "ring_clk": ("ring_capture", "ring_clk"), "reset": ("reset", None)}
        for kind in kinds:
            table, clock = pulsed[kind]
            lines += [f'  "capture_{kind}" {{', f'    W "{table}";', "    V {",
                      f"      {assignment('clk', '0')}", f"      {assignment('ring_clk', '0')}",
                      f"      {assignment('tck', '0')}", f"      {assignment('inputs', '#' * len(self.inputs))}",
                      f"      {assignment('outputs', '#' * len(self.outputs))}", "    }"]
            if clock is not None:
                if two_pulses:
                    apart = 8 if kind == "clk" else 40
                    lines.append(f"    // launch and capture {apart} ns apart")
                for _ in range(2 if two_pulses else 1):
                    lines.append(f"    V {{ {assignment(clock, '1')} {assignment('outputs', hold)} }}")
            else:
                # one quiet period after the release, since the reset is timed to each register as a
                # path of one period of its clock and the next edge is a shift edge
                lines.append(f"    V {{ {assignment('resets', '00')} {assignment('outputs', hold)} }}")
                lines.append(f"    V {{ {assignment('resets', '11')} }}")
            lines.append("  }")
        lines.append("}")
        return lines

    def setup(self, cycles):
        lines = ["MacroDefs {", '  "test_setup" {', '    W "tap";']
        first = True
        held = {name: "0" for name in self.inputs}
        for item in cycles:
            if item[0] == "comment":
                lines.append(f"    // {item[1]}")
                continue
            _, values, tdo = item
            if first:
                held.update(values)
                lines.append(f"    C {{ {assignment('clk', '0')} {assignment('ring_clk', '0')} "
                             f"{assignment('inputs', ''.join(held[name] for name in self.inputs))} "
                             f"{assignment('outputs', 'X' * len(self.outputs))} }}")
                first = False
            fields = [assignment("tck", "1")]
            fields += [assignment(name, values[name]) for name in SETUP_COLUMNS]
            fields.append(assignment("tdo", tdo))
            lines.append("    V { " + " ".join(fields) + " }")
        lines += ["  }", "}"]
        return lines

    def load_unload(self, label, load, unload):
        """One load_unload call, loading one pattern and unloading the one before."""
        lines = [f'  "{label}": Call "load_unload" {{']
        for index, name in enumerate(self.scan_inputs):
            pad = "0" * (self.shift_length - self.lengths[index])
            text = pad + load[index][::-1] if load is not None else "0" * self.shift_length
            lines.append(f"    {assignment(name, text)}")
        for index, name in enumerate(self.scan_outputs):
            pad = "X" * (self.shift_length - self.lengths[index])
            if unload is None:
                text = "X" * self.shift_length
            else:
                text = unload[index][::-1].replace("0", "L").replace("1", "H") + pad
            lines.append(f"    {assignment(name, text)}")
        lines.append("  }")
        return lines

    def capture(self, pattern):
        po = pattern["po"].replace("0", "L").replace("1", "H")
        return [f'  "pattern {pattern["number"]} capture": Call "capture_{pattern["kind"]}" {{',
                f"    {assignment('inputs', pattern['pi'])}", f"    {assignment('outputs', po)}", "  }"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patterns", help="pattern file of the ATPG program")
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--part-chains", help="partition chains, where the top chains have segments")
    parser.add_argument("--setup", required=True, help="TAP set-up, one line a tck cycle")
    parser.add_argument("--no-cells", action="store_true", help="leave out the ScanCells lists")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    inputs = [arguments.patterns, arguments.top_chains] + ([arguments.part_chains] if arguments.part_chains else [])
    inputs.append(arguments.setup)
    temporary = arguments.output + ".partial"
    try:
        top_chains = read_chains(arguments.top_chains)
        part_chains = read_chains(arguments.part_chains) if arguments.part_chains else None
        places = chain_places(top_chains, part_chains)
        setup = read_setup(arguments.setup)
        reader = PatternReader(arguments.patterns)
        header = reader.header()
        check_header(header, top_chains)

        counts = {}
        with open(temporary, "w") as output:
            writer = Writer(header, top_chains, output)
            name = "stuck" if header["set"] == "stuck-at" else "transition"
            writer.write([f"// generated by scripts/stil_write.py from {', '.join(display_path(path) for path in inputs)}"
                          ", do not edit"])
            writer.write([f"// sha256 {file_hash(path)} {display_path(path)}" for path in inputs])
            writer.write(["STIL 1.0;", "", "Header {", f'  Title "{header["design"]} {header["set"]} scan patterns";',
                          f'  Source "{display_path(arguments.patterns)}";',
                          f"  Ann {{* set {header['set']}, seed {header['seed']} *}}", "}", ""])
            writer.write(writer.signals() + [""] + timing() + [""])
            writer.write(scan_structures(top_chains, places, not arguments.no_cells) + [""])
            writer.write(writer.procedures() + [""] + writer.setup(setup) + [""])
            writer.write([f'PatternBurst "{name}_burst" {{', f'  PatList {{ "{name}"; }}', "}", "",
                          "PatternExec {", f'  PatternBurst "{name}_burst";', "}", "",
                          f'Pattern "{name}" {{', '  "setup": Macro "test_setup";'])

            previous = None
            for pattern in reader.patterns(header):
                check_pattern(pattern, header)
                counts[pattern["kind"]] = counts.get(pattern["kind"], 0) + 1
                unload = previous["unload"] if previous else None
                writer.write(writer.load_unload(f"pattern {pattern['number']} load", pattern["load"], unload))
                if pattern["kind"] != "chain":
                    writer.write(writer.capture(pattern))
                previous = pattern
            if previous is None:
                raise InputError(f"{arguments.patterns}: no patterns")
            writer.write(writer.load_unload("final unload", None, previous["unload"]))
            writer.write(["}"])
    except (InputError, ValueError, OSError) as error:
        if os.path.exists(temporary):
            os.remove(temporary)
        fail(str(error))
    os.replace(temporary, arguments.output)
    total = sum(counts.values())
    kinds = ", ".join(f"{kind} {count}" for kind, count in counts.items())
    print(f"PASS {arguments.output}: {total} patterns ({kinds})")


if __name__ == "__main__":
    main()
