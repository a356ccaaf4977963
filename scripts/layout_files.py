import re


class FormatError(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = {"class": "", "width": None, "height": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is not None and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = None
            elif pin is not None and len(words) >= 2 and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1].lower()
            elif macro is not None and words[:1] == ["CLASS"]:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif macro is not None and len(words) >= 4 and words[0] == "SIZE":
                macro["width"], macro["height"] = float(words[1]), float(words[3])
    for name, macro in macros.items():
        if macro["width"] is None:
            raise FormatError(f"no SIZE for {name} in {' '.join(paths)}")
    return macros


def plain_name(name):
    return name.replace("\\", "")


# each '- ...' statement of a DEF section up to its ';', as one string
def statements(lines):
    text = ""
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text.strip():
                raise FormatError(f"unfinished statement before {stripped}")
            return
        text += " " + stripped
        if stripped.endswith(";"):
            yield text.strip()
            text = ""
    raise FormatError("the file ends inside a section")


def read_def(path, nets=False):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(word) for word in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise FormatError(f"{path}: DIEAREA is not a rectangle")
                design["die"] = [value / design["units"] for value in values]
            elif words[0] == "ROW":
                units = design["units"]
                x, y, count_x, count_y, step_x = float(words[3]), float(words[4]), int(words[7]), int(words[9]), float(words[11])
                design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, count_y))
            elif words[0] == "COMPONENTS":
                for text in statements(lines):
                    read_component(design, text)
            elif words[0] == "PINS":
                for text in statements(lines):
                    read_pin(design, text)
            elif words[0] == "NETS" and nets:
                for text in statements(lines):
                    read_net(design, text)
            elif words[:2] == ["END", "DESIGN"]:
                design["end"] = True
    for key, line in (("name", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA"), ("end", "END DESIGN")):
        if key not in design:
            raise FormatError(f"{path}: no {line} line")
    if not design["components"]:
        raise FormatError(f"{path}: no COMPONENTS")
    if nets and not design["nets"]:
        raise FormatError(f"{path}: no NETS")
    return design


def read_component(design, text):
    match = re.match(r"-\s+(\S+)\s+(\S+)", text)
    if not match:
        raise FormatError(f"unread component: {text[:80]}")
    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
    units = design["units"]
    design["components"][plain_name(match.group(1))] = {
        "cell": match.group(2),
        "placed": place is not None,
        "x": float(place.group(2)) / units if place else None,
        "y": float(place.group(3)) / units if place else None,
        "orient": place.group(4) if place else None,
    }


def read_pin(design, text):
    match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
    if not match:
        raise FormatError(f"unread pin: {text[:80]}")
    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    units = design["units"]
    design["pins"][plain_name(match.group(1))] = {
        "net": plain_name(match.group(2)),
        "direction": direction.group(1) if direction else None,
        "x": float(place.group(1)) / units if place else None,
        "y": float(place.group(2)) / units if place else None,
    }


def read_net(design, text):
    match = re.match(r"-\s+(\S+)", text)
    if not match:
        raise FormatError(f"unread net: {text[:80]}")
    head = text[match.end():].split("+", 1)[0]
    connections = [(plain_name(inst), plain_name(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    design["nets"][plain_name(match.group(1))] = connections


# kind, argument and body limits of each Liberty group directly inside text[start:end]
def groups(text, start, end):
    found = []
    pattern = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\}")
    depth = 0
    for match in pattern.finditer(text, start, end):
        if match.group(0) == "}":
            depth -= 1
            if depth == 0:
                found[-1][3] = match.start()
            continue
        if depth == 0:
            found.append([match.group(1), match.group(2).strip().strip('"'), match.end(), None])
        depth += 1
    for kind, argument, body_start, body_end in found:
        if body_end is None:
            raise FormatError(f"unclosed group {kind} ({argument})")
        yield kind, argument, body_start, body_end


# an attribute of the group text[start:end] itself, not of its inner groups
def attribute(text, start, end, name):
    depth = 0
    own = []
    last = start
    for match in re.finditer(r"[{}]", text[start:end]):
        if depth == 0:
            own.append(text[last:start + match.start()])
        depth += 1 if match.group(0) == "{" else -1
        last = start + match.end()
    own.append(text[last:end])
    found = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, "".join(own))
    return found.group(1).strip() if found else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        libraries = list(groups(text, 0, len(text)))
        if not libraries or libraries[0][0] != "library":
            raise FormatError(f"{path}: no library group")
        _, _, start, end = libraries[0]
        for kind, name, cell_start, cell_end in groups(text, start, end):
            if kind != "cell":
                continue
            cell = {"pins": {}, "ff": None, "latch": None, "scan": False, "clock_gate": False,
                    "area": float(attribute(text, cell_start, cell_end, "area") or 0.0)}
            cell["clock_gate"] = attribute(text, cell_start, cell_end, "clock_gating_integrated_cell") is not None
            for inner, argument, inner_start, inner_end in groups(text, cell_start, cell_end):
                if inner == "pin":
                    cell["pins"][argument] = {
                        "direction": attribute(text, inner_start, inner_end, "direction"),
                        "function": attribute(text, inner_start, inner_end, "function"),
                        "clock_gate_clock": attribute(text, inner_start, inner_end, "clock_gate_clock_pin") == "true",
                    }
                elif inner == "ff":
                    cell["ff"] = attribute(text, inner_start, inner_end, "clocked_on")
                    cell["state"] = argument.split(",")[0].strip()
                elif inner == "latch":
                    cell["latch"] = attribute(text, inner_start, inner_end, "enable")
                    cell["state"] = argument.split(",")[0].strip()
                    cell["data_in"] = attribute(text, inner_start, inner_end, "data_in")
                elif inner == "test_cell":
                    cell["scan"] = True
                    for test, pin, test_start, test_end in groups(text, inner_start, inner_end):
                        kind_of_signal = attribute(text, test_start, test_end, "signal_type")
                        if test == "pin" and kind_of_signal == "test_scan_in":
                            cell["scan_in"] = pin
            cells[name] = cell
    if not cells:
        raise FormatError(f"no cells in {' '.join(paths)}")
    return cells


# (input, inverted) where a function copies or inverts one input, else None
def single_input(function):
    if function is None:
        return None
    text = function.replace(" ", "")
    inverted = False
    while True:
        if text.startswith("(") and text.endswith(")"):
            text = text[1:-1]
        elif text.startswith("!"):
            inverted = not inverted
            text = text[1:]
        elif text.endswith("'"):
            inverted = not inverted
            text = text[:-1]
        else:
            break
    return (text, inverted) if re.fullmatch(r"\w+", text) else None
