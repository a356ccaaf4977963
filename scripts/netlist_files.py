import re

from layout_files import FormatError

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("keyword" if name in DECLARATIONS + ("module", "endmodule", "assign") else "name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def statements(text):
    statement = []
    for token in tokens(text):
        statement.append(token)
        if token == ("symbol", ";") or token == ("keyword", "endmodule"):
            yield statement
            statement = []
    if statement:
        raise FormatError(f"the netlist ends inside a statement: {' '.join(value for _, value in statement[:8])}")


class Reader:
    def __init__(self, statement):
        self.items = statement
        self.place = 0

    def peek(self):
        return self.items[self.place] if self.place < len(self.items) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value):
            raise FormatError(f"expected '{value}' at '{' '.join(item[1] for item in self.items[self.place:self.place + 6])}'")
        self.place += 1
        return token

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise FormatError(f"expected a number, read '{value}'")
        return int(value)


def declared_range(reader):
    if reader.peek() != ("symbol", "["):
        return None
    reader.take("[")
    high = reader.number()
    reader.take(":")
    low = reader.number()
    reader.take("]")
    return high, low


def bits(reader, widths):
    # nets of an expression, most significant first; constants give None
    kind, value = reader.peek()
    if (kind, value) == ("symbol", "{"):
        reader.take("{")
        found = bits(reader, widths)
        while reader.peek() == ("symbol", ","):
            reader.take(",")
            found += bits(reader, widths)
        reader.take("}")
        return found
    if kind == "number":
        reader.take()
        size = re.match(r"(\d+)'", value)
        return [None] * (int(size.group(1)) if size else 32)
    if kind != "name":
        raise FormatError(f"unread connection at '{value}'")
    reader.take()
    if reader.peek() == ("symbol", "["):
        reader.take("[")
        high = reader.number()
        low = high
        if reader.peek() == ("symbol", ":"):
            reader.take(":")
            low = reader.number()
        reader.take("]")
        step = -1 if high >= low else 1
        return [f"{value}[{index}]" for index in range(high, low + step, step)]
    span = widths.get(value)
    if span is None:
        return [value]
    step = -1 if span[0] >= span[1] else 1
    return [f"{value}[{index}]" for index in range(span[0], span[1] + step, step)]


def bus_pins(pins):
    # pin names with an index, grouped by base name, most significant first
    buses = {}
    for name in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    return {base: sorted(indices, reverse=True) for base, indices in buses.items()}


def read_verilog(path, module, blocks=None):
    """The module as read_def gives a design: components, pins with their nets, and the
    connections of every net. Bus pins of the cells in blocks are split into bits."""
    blocks = blocks or {}
    buses = {name: bus_pins(block["pins"]) for name, block in blocks.items()}
    try:
        text = open(path).read()
    except OSError as error:
        raise FormatError(f"{path}: {error.strerror}")
    design = {"name": None, "components": {}, "pins": {}, "nets": {}, "ports": {}}
    widths = {}
    inside = False
    for statement in statements(text):
        reader = Reader(statement)
        kind, word = reader.peek()
        if (kind, word) == ("keyword", "module"):
            reader.take()
            inside = reader.take()[1] == module
            if inside:
                design["name"] = module
            continue
        if not inside:
            continue
        if (kind, word) == ("keyword", "endmodule"):
            inside = False
            continue
        if kind == "keyword" and word in DECLARATIONS:
            reader.take()
            span = declared_range(reader)
            while True:
                name = reader.take()[1]
                if span:
                    widths[name] = span
                if word != "wire":
                    step = -1 if span and span[0] >= span[1] else 1
                    names = [f"{name}[{index}]" for index in range(span[0], span[1] + step, step)] if span else [name]
                    design["ports"][name] = (word, span)
                    for bit in names:
                        design["pins"][bit] = {"net": bit, "direction": word.upper()}
                        design["nets"].setdefault(bit, []).append(("PIN", bit))
                if reader.peek() == ("symbol", ","):
                    reader.take(",")
                    continue
                reader.take(";")
                break
            continue
        if kind == "keyword" and word == "assign":
            raise FormatError(f"{path}: assign statements are not read: {' '.join(item[1] for item in statement[:8])}")
        if kind != "name":
            raise FormatError(f"{path}: unread statement: {' '.join(item[1] for item in statement[:8])}")

        cell = reader.take()[1]
        instance = reader.take()[1]
        if instance in design["components"]:
            raise FormatError(f"{path}: instance {instance} appears twice")
        design["components"][instance] = {"cell": cell}
        reader.take("(")
        while reader.peek() != ("symbol", ")"):
            reader.take(".")
            pin = reader.take()[1]
            reader.take("(")
            nets = bits(reader, widths) if reader.peek() != ("symbol", ")") else []
            reader.take(")")
            indices = buses.get(cell, {}).get(pin)
            if indices is not None:
                if len(nets) != len(indices):
                    raise FormatError(f"{path}: {instance}.{pin} takes {len(nets)} bits, the cell has {len(indices)}")
                pairs = [(f"{pin}[{index}]", net) for index, net in zip(indices, nets)]
            elif len(nets) > 1:
                raise FormatError(f"{path}: {instance}.{pin} takes {len(nets)} bits, the pin is one bit wide")
            else:
                pairs = [(pin, net) for net in nets]
            for pin_bit, net in pairs:
                if net is not None:
                    design["nets"].setdefault(net, []).append((instance, pin_bit))
            if reader.peek() == ("symbol", ","):
                reader.take(",")
        reader.take(")")
        reader.take(";")
    if design["name"] is None:
        raise FormatError(f"{path}: no module {module}")
    if not design["components"]:
        raise FormatError(f"{path}: module {module} holds no instance")
    return design


def module_block(design):
    # a module's ports as read_lef gives a block's pins
    pins = {}
    for name, (direction, span) in design["ports"].items():
        if span is None:
            pins[name] = direction
        else:
            step = -1 if span[0] >= span[1] else 1
            for index in range(span[0], span[1] + step, step):
                pins[f"{name}[{index}]"] = direction
    return {"class": "BLOCK", "pins": pins}
