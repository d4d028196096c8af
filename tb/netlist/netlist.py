import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[(){}\[\]:;,.=#`])
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}          # pin bit name -> net bit name or None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # port name -> direction
        self.ranges = {}        # name -> (msb, lsb)
        self.instances = []
        self.assigns = []       # (target bit, source bit)

    def port_bits(self, direction=None):
        bits = []
        for name, port_direction in self.ports.items():
            if direction is None or port_direction == direction:
                bits.extend(self.expand(name))
        return bits

    def expand(self, name, msb=None, lsb=None):
        if msb is None:
            if name not in self.ranges:
                return [name]
            msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"netlist: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)
    if position != len(text):
        raise ValueError(f"netlist: cannot read {text[position:position + 40]!r}")


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise ValueError(f"netlist: expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise ValueError(f"netlist: expected a name, found {value!r}")
        return value

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    # A connection as a list of bit names, most significant first; None for a constant
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        if value == ")":
            return []
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take()[1])
                self.take("]")
                return module.expand(name, first, second)
            self.take("]")
            return [f"{name}[{first}]"]
        return module.expand(name)


def read(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek()[0] is not None:
        kind, value = reader.take()
        if value == "`":
            reader.take()
            continue
        if value != "module":
            continue
        module = Module(reader.name())
        modules[module.name] = module
        reader.skip_statement()
        read_body(reader, module)
    return modules


def read_body(reader, module):
    while True:
        kind, value = reader.peek()
        if value == "endmodule":
            reader.take()
            return
        if value in DIRECTIONS or value in ("wire", "reg", "supply0", "supply1", "tri"):
            reader.take()
            bounds = reader.range() if reader.peek()[1] == "[" else None
            while True:
                name = reader.name()
                if bounds:
                    module.ranges[name] = bounds
                if value in DIRECTIONS:
                    module.ports[name] = value
                if reader.take()[1] == ";":
                    break
            continue
        if value == "assign":
            reader.take()
            target = reader.expression(module)
            reader.take("=")
            source = reader.expression(module)
            reader.take(";")
            module.assigns.extend(zip(target, source))
            continue
        read_instance(reader, module)


def read_instance(reader, module):
    cell = reader.name()
    if reader.peek()[1] == "#":
        raise ValueError(f"netlist: parameters on {cell} are not expected in a netlist")
    instance = Instance(cell, reader.name())
    reader.take("(")
    while reader.peek()[1] != ")":
        reader.take(".")
        pin = reader.name()
        reader.take("(")
        bits = reader.expression(module)
        reader.take(")")
        if len(bits) == 1:
            instance.pins[pin] = bits[0]
        else:
            for offset, bit in enumerate(bits):
                instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        if reader.peek()[1] == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances.append(instance)


# Output pins of the kit's cells; everything else on a cell is an input
KIT_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def is_output(instance, pin, macro_outputs=()):
    base = pin.split("[")[0]
    if instance.cell.endswith(("_R", "_L", "_SL")):
        return base in KIT_OUTPUTS
    return base in macro_outputs


class Graph:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, macro_outputs=()):
        self.module = module
        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if is_output(instance, pin, macro_outputs):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.alias = dict(module.assigns)
