import re

COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
MODULE = re.compile(r"\bmodule\s+(\S+?)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", re.S)
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[\[\]{}:,])
""", re.X)
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "reg", "tri", "supply0", "supply1")

# Output pins of the kit's cells; every other pin of a kit cell is an input
KIT_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}          # pin bit -> net bit, or None for a constant


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # port name -> direction
        self.order = []         # port names in declaration order
        self.ranges = {}        # name -> (msb, lsb)
        self.instances = []
        self.assigns = []       # (target bit, source bit)

    def expand(self, name, msb=None, lsb=None):
        if msb is None:
            if name not in self.ranges:
                return [name]
            msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        bits = []
        for name in self.order:
            if direction is None or self.ports[name] == direction:
                bits.extend(self.expand(name))
        return bits


def tokenize(text):
    position = 0
    items = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        items.append((kind, value))
    if position != len(text):
        raise NetlistError(f"cannot read {text[position:position + 40]!r}")
    return items


def constant_width(value):
    head = value.split("'")[0].strip()
    return int(head) if head else 32


def expression(module, text):
    """Bits of a connection, most significant first; None stands for a constant bit."""
    items = tokenize(text)
    bits = []
    index = 0
    while index < len(items):
        kind, value = items[index]
        if kind == "mark" and value in "{},":
            index += 1
            continue
        if kind == "number":
            bits.extend([None] * constant_width(value))
            index += 1
            continue
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in {text.strip()[:60]!r}")
        index += 1
        if index < len(items) and items[index] == ("mark", "["):
            first = int(items[index + 1][1])
            if items[index + 2] == ("mark", ":"):
                second = int(items[index + 3][1])
                bits.extend(module.expand(value, first, second))
                index += 5
            else:
                bits.append(f"{value}[{first}]")
                index += 3
        else:
            bits.extend(module.expand(value))
    return bits


def split_statements(body):
    """Statements of a module body, split at semicolons outside escaped names."""
    statements = []
    start = 0
    index = 0
    length = len(body)
    while index < length:
        char = body[index]
        if char == "\\":
            while index < length and not body[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(body[start:index].strip())
            start = index + 1
        index += 1
    rest = body[start:].strip()
    if rest:
        raise NetlistError(f"statement without an end: {rest[:60]!r}")
    return statements


def connections(text):
    """(pin, expression text) pairs of an instance's port list."""
    pairs = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char.isspace() or char == ",":
            index += 1
            continue
        if char != ".":
            raise NetlistError(f"only named connections are read: {text[index:index + 40]!r}")
        match = re.compile(r"\.\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(").match(text, index)
        if not match:
            raise NetlistError(f"cannot read the connection {text[index:index + 40]!r}")
        pin = match.group(1).lstrip("\\")
        index = match.end()
        depth = 1
        start = index
        while index < length and depth:
            char = text[index]
            if char == "\\":
                while index < length and not text[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        if depth:
            raise NetlistError(f"unclosed connection of pin {pin}")
        pairs.append((pin, text[start:index - 1]))
    return pairs


INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1)\b\s*(?:wire\s+)?"
                         r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)$", re.S)


def read_module(name, body):
    module = Module(name)
    for statement in split_statements(body):
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in DECLARATIONS:
            match = DECLARATION.match(statement)
            if not match:
                raise NetlistError(f"{name}: cannot read {statement[:60]!r}")
            kind, msb, lsb, names = match.groups()
            for item in names.split(","):
                item = item.strip().lstrip("\\")
                if not item:
                    continue
                if msb is not None:
                    module.ranges[item] = (int(msb), int(lsb))
                if kind in DIRECTIONS:
                    if item not in module.ports:
                        module.order.append(item)
                    module.ports[item] = kind
            continue
        if word == "assign":
            target, _, source = statement[len("assign"):].partition("=")
            targets = expression(module, target)
            sources = expression(module, source)
            if len(targets) != len(sources):
                raise NetlistError(f"{name}: widths differ in {statement[:60]!r}")
            module.assigns.extend(zip(targets, sources))
            continue
        if word in ("parameter", "localparam", "timeunit", "timeprecision"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{name}: cannot read {statement[:60]!r}")
        cell, instance_name, pin_text = match.groups()
        instance = Instance(cell.lstrip("\\"), instance_name.lstrip("\\"))
        for pin, text in connections(pin_text):
            bits = expression(module, text)
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        module.instances.append(instance)
    return module


def read(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        modules[name] = read_module(name, match.group(3))
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def is_kit_cell(cell):
    return bool(KIT_CELL.search(cell))


class Graph:
    """Driver and loads of every net bit of one module, with assigns resolved."""

    def __init__(self, module, macros=None):
        self.module = module
        self.macros = macros or {}
        self.alias = {}
        for target, source in module.assigns:
            self.alias[target] = source
        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                if net is None:
                    continue
                if self.is_output(instance, pin):
                    if net in self.driver:
                        other = self.driver[net]
                        raise NetlistError(f"net {net} has two drivers, {other[0].name}/{other[1]} and "
                                           f"{instance.name}/{pin}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.inputs = set(module.port_bits("input"))

    def resolve(self, net):
        seen = set()
        while net is not None and net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def is_output(self, instance, pin):
        base = pin.split("[")[0]
        if is_kit_cell(instance.cell):
            return base in KIT_OUTPUTS
        macro = self.macros.get(instance.cell)
        if macro is None:
            raise NetlistError(f"no port directions for {instance.cell} ({instance.name})")
        direction = macro.ports.get(base)
        if direction is None:
            raise NetlistError(f"{instance.cell} has no port {base} ({instance.name})")
        return direction == "output"

    def net_of(self, instance, pin):
        net = instance.pins.get(pin)
        return None if net is None else self.resolve(net)

    def port_net(self, port_bit):
        """Net that a module port bit stands on."""
        return self.resolve(port_bit)
