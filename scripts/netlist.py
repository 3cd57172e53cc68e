import re


class NetlistError(Exception):
    pass


# LIBERTY

LIBERTY_ITEM = re.compile(
    r"(?P<group>\w+)\s*\((?P<group_args>[^()]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<simple>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;\n\"]*?)[ \t]*(;|\n|(?=\}))"
    r"|(?P<complex>\w+)\s*\((?P<complex_args>[^;]*?)\)\s*;"
    r"|(?P<other>\S)",
    re.S,
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}             # pin or bus name -> direction
        self.kind = "logic"        # logic, flop, latch or clock_gate
        self.clock_pin = None      # flop clock, latch enable or gate clock input
        self.gate_output = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path, errors="replace").read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("group"):
                kind = match.group("group")
                args = match.group("group_args").strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells[args] = Cell(args)
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    pin = args
                    cell.pins.setdefault(pin, None)
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    cell.kind = "flop" if kind == "ff" else "latch"
            elif match.group("close"):
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
            elif match.group("simple") and cell is not None:
                name = match.group("simple")
                value = match.group("value").strip().strip('"')
                depth = len(stack)
                if name == "direction" and pin is not None and depth == 3:
                    cell.pins[pin] = value
                elif name == "clock_gating_integrated_cell" and depth == 2:
                    cell.kind = "clock_gate"
                elif name == "clock_gate_clock_pin" and value == "true" and pin is not None:
                    cell.clock_pin = pin
                elif name == "clock_gate_out_pin" and value == "true" and pin is not None:
                    cell.gate_output = pin
                elif name in ("clocked_on", "enable") and stack[-1] in ("ff", "latch"):
                    cell.clock_pin = value.lstrip("!").rstrip("'").strip("()")
            elif match.group("other"):
                raise NetlistError(f"{path}: cannot parse near offset {match.start()}")
        if stack:
            raise NetlistError(f"{path}: {len(stack)} groups left open")
    for cell in cells.values():
        if cell.kind in ("flop", "latch", "clock_gate") and cell.clock_pin not in cell.pins:
            raise NetlistError(f"{cell.name}: no clock pin found in its Liberty")
        if cell.kind == "clock_gate" and cell.gate_output not in cell.pins:
            raise NetlistError(f"{cell.name}: no gated clock output found in its Liberty")
    return cells


# DESIGN

class Instance:
    def __init__(self, name, cell, start=None, end=None):
        self.name = name
        self.cell = cell
        self.pins = {}             # pin -> list of nets, one for each bit
        self.start = start         # span of the instance in the Verilog text
        self.end = end


class Design:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}            # port bit -> input, output or inout
        self.instances = {}
        self.text = None

    def connections(self):
        loads = {}
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                for net in nets:
                    if net is not None:
                        loads.setdefault(net, []).append((instance, pin))
        return loads


# VERILOG

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=#])"
    r"|(?P<other>.)",
    re.S,
)


def tokenize(text, path):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start(), match.end()))
    return tokens


class Reader:
    def __init__(self, tokens, path, text):
        self.tokens = tokens
        self.index = 0
        self.path = path
        self.text = text

    def where(self):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, len(self.text), len(self.text))
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.where()}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            raise NetlistError(f"{self.where()}: expected a name, found {token[1]!r}")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            raise NetlistError(f"{self.where()}: expected an integer, found {token[1]!r}")
        return int(token[1])


def constant_bits(literal):
    width, _, value = literal.partition("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        binary = format(int(digits), "b")
    else:
        binary = "".join(digit * bits_per_digit if digit in "xz?" else format(int(digit, 16), f"0{bits_per_digit}b")
                         for digit in digits)
    size = int(width) if width else len(binary)
    binary = binary[-size:].rjust(size, "0")
    return ["1'b" + bit for bit in binary]


def read_verilog(path, top=None):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    reader = Reader(tokenize(text, path), path, text)
    designs = []
    while reader.peek()[0] is not None:
        keyword = reader.name()
        if keyword != "module":
            raise NetlistError(f"{reader.where()}: expected a module, found {keyword!r}")
        designs.append(read_module(reader, path))
    if not designs:
        raise NetlistError(f"{path}: no module")
    if top is None:
        if len(designs) != 1:
            raise NetlistError(f"{path}: {len(designs)} modules and no top named")
        return designs[0]
    for design in designs:
        if design.top == top:
            return design
    raise NetlistError(f"{path}: no module {top}")


def read_module(reader, path):
    design = Design(path)
    design.text = reader.text
    design.top = reader.name()
    if reader.peek()[1] == "(":
        reader.take("(")
        while reader.peek()[1] != ")":
            reader.name()
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
    reader.take(";")
    widths = {}
    aliases = {}
    while True:
        token = reader.peek()
        if token[1] == "endmodule":
            reader.take()
            break
        keyword = reader.name()
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            bits = None
            if reader.peek()[1] == "[":
                reader.take("[")
                high = reader.integer()
                reader.take(":")
                low = reader.integer()
                reader.take("]")
                bits = list(range(high, low - 1, -1) if high >= low else range(high, low + 1))
            while True:
                name = reader.name()
                widths[name] = bits
                if keyword in ("input", "output", "inout"):
                    for bit in ([name] if bits is None else [f"{name}[{index}]" for index in bits]):
                        design.ports[bit] = keyword
                if reader.peek()[1] != ",":
                    break
                reader.take(",")
            reader.take(";")
        elif keyword == "assign":
            left = read_expression(reader, widths)
            reader.take("=")
            right = read_expression(reader, widths)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{reader.where()}: assignment of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                aliases[target] = source
        else:
            start = token[2]
            if reader.peek()[1] == "#":
                raise NetlistError(f"{reader.where()}: parameters on an instance of {keyword}")
            instance = Instance(reader.name(), keyword, start)
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.name()
                reader.take("(")
                nets = [] if reader.peek()[1] == ")" else read_expression(reader, widths)
                reader.take(")")
                instance.pins[pin] = nets
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            instance.end = reader.take(";")[3]
            if instance.name in design.instances:
                raise NetlistError(f"{reader.where()}: instance {instance.name} appears twice")
            design.instances[instance.name] = instance
    if aliases:
        resolve_aliases(design, aliases)
    return design


def read_expression(reader, widths):
    token = reader.peek()
    if token[1] == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(read_expression(reader, widths))
            if reader.peek()[1] != ",":
                break
            reader.take(",")
        reader.take("}")
        return bits
    if token[0] == "number":
        reader.take()
        if "'" not in token[1]:
            raise NetlistError(f"{reader.where()}: bare number {token[1]} in a connection")
        return constant_bits(token[1])
    name = reader.name()
    if reader.peek()[1] == "[":
        reader.take("[")
        high = reader.integer()
        low = high
        if reader.peek()[1] == ":":
            reader.take(":")
            low = reader.integer()
        reader.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    bits = widths.get(name)
    if bits is None:
        return [name]
    return [f"{name}[{index}]" for index in bits]


def resolve_aliases(design, aliases):
    def final(net):
        seen = set()
        while net in aliases:
            if net in seen:
                raise NetlistError(f"{design.path}: assignments loop through {net}")
            seen.add(net)
            net = aliases[net]
        return net

    # A port driven by an assignment keeps its own name, so its source net takes that name.
    renamed = {}
    for target in aliases:
        if target in design.ports:
            renamed[final(target)] = target
    for instance in design.instances.values():
        for pin, nets in instance.pins.items():
            instance.pins[pin] = [renamed.get(final(net), final(net)) for net in nets]


# DEF

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    design = Design(path)
    found = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if found is None:
        raise NetlistError(f"{path}: no DESIGN line")
    design.top = unescape(found.group(1))
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.M | re.S)
        if found is None:
            if name == "SPECIALNETS":
                sections[name] = []
                continue
            raise NetlistError(f"{path}: no {name} section")
        statements = [statement.strip() for statement in found.group(2).split(";") if statement.strip()]
        if name != "SPECIALNETS" and len(statements) != int(found.group(1)):
            raise NetlistError(f"{path}: {name} declares {found.group(1)} items and holds {len(statements)}")
        sections[name] = statements
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise NetlistError(f"{path}: cannot parse component {statement[:80]!r}")
        name = unescape(words[1])
        design.instances[name] = Instance(name, words[2])

    # Signal ports may be special pins on special nets, which the router leaves alone.
    for statement in sections["PINS"]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "+ DIRECTION" not in statement:
            raise NetlistError(f"{path}: cannot parse pin {statement[:80]!r}")
        if re.search(r"\+ USE (POWER|GROUND)\b", statement):
            continue
        direction = statement.split("+ DIRECTION")[1].split()[0].lower()
        design.ports[unescape(words[1])] = direction
    special = [statement for statement in sections["SPECIALNETS"] if re.search(r"\+ USE SIGNAL\b", statement)]
    for statement in special + sections["NETS"]:
        found = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if found is None:
            raise NetlistError(f"{path}: cannot parse net {statement[:80]!r}")
        net = unescape(found.group(1))
        body = re.split(r"\s\+\s", found.group(2) + " ", maxsplit=1)[0]
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            if owner == "PIN":
                continue
            instance = design.instances.get(unescape(owner))
            if instance is None:
                raise NetlistError(f"{path}: net {net} names no component {owner}")
            instance.pins.setdefault(unescape(pin), []).append(net)
        leftover = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", body).strip()
        if leftover:
            raise NetlistError(f"{path}: cannot parse net {net} near {leftover[:40]!r}")
    return design


def read_design(path, top=None):
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path, top)


# DRIVERS

def pin_direction(cells, instance, pin):
    cell = cells.get(instance.cell)
    if cell is None:
        raise NetlistError(f"no Liberty view of {instance.cell} (instance {instance.name})")
    base = pin.split("[")[0]
    direction = cell.pins.get(pin, cell.pins.get(base))
    if direction is None:
        raise NetlistError(f"{instance.cell} has no pin {pin} (instance {instance.name})")
    return direction


def drivers(design, cells):
    driver = {}
    for name, direction in design.ports.items():
        if direction == "input":
            driver[name] = ("port", name)
    for instance in design.instances.values():
        # A cell with no Liberty view that touches only port nets is a bond pad.
        if instance.cell not in cells and all(net in design.ports for nets in instance.pins.values() for net in nets):
            continue
        for pin, nets in instance.pins.items():
            for net in nets:
                if net is None or net.startswith("1'b"):
                    continue
                if pin_direction(cells, instance, pin) == "output":
                    if net in driver:
                        raise NetlistError(f"net {net} has two drivers ({driver[net]} and {instance.name} {pin})")
                    driver[net] = (instance, pin)
    return driver
