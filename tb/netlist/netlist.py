import json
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


# ELABORATED RTL
# The design as the open synthesis tool writes it in JSON after elaboration and process
# conversion, one module each, so that register and net names are those of the RTL.
SEQUENTIAL_CELLS = ("$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$sdffce", "$aldff", "$dlatch")


class Design:
    def __init__(self, path):
        with open(path) as handle:
            self.modules = json.load(handle)["modules"]
        self.drivers = {}

    def register_variable(self, module_name, bit):
        """Name, bit index and width of the RTL variable that a register output bit drives."""
        module = self.modules[module_name]
        ports = set(module["ports"])
        candidates = []
        for name, net in module["netnames"].items():
            if net["hide_name"] or bit not in net["bits"]:
                continue
            candidates.append((name not in ports, len(net["bits"]), name))
        if not candidates:
            return None
        # A port that only aliases the register loses to the register itself, a narrow slice to the whole
        _, _, name = max(candidates)
        net = module["netnames"][name]
        position = net["bits"].index(bit)
        width = len(net["bits"])
        offset = net.get("offset", 0)
        index = offset + (width - 1 - position if net.get("upto") else position)
        return name, index, width

    def register_name(self, module_name, path, bit):
        variable = self.register_variable(module_name, bit)
        if variable is None:
            return None
        name, index, width = variable
        return f"{path}{name}[{index}]" if width > 1 else f"{path}{name}"

    def cell_outputs(self, cell):
        directions = cell.get("port_directions")
        if directions:
            return {port for port, direction in directions.items() if direction == "output"}
        return {port for port in cell["connections"] if port in KIT_OUTPUTS}

    def driver(self, module_name, bit):
        if module_name not in self.drivers:
            module = self.modules[module_name]
            table = {}
            for port, description in module["ports"].items():
                if description["direction"] == "input":
                    for offset, port_bit in enumerate(description["bits"]):
                        table[port_bit] = ("input", port, offset)
            for cell_name, cell in module["cells"].items():
                for port in self.cell_outputs(cell):
                    for offset, cell_bit in enumerate(cell["connections"][port]):
                        table[cell_bit] = ("cell", cell_name, (port, offset))
            self.drivers[module_name] = table
        return self.drivers[module_name].get(bit)

    def find_net(self, top, name):
        """Module, context and bits of a hierarchical net name with dots, or None."""
        context = [(top, "", None)]
        rest = name
        while True:
            module_name = context[-1][0]
            module = self.modules[module_name]
            net = module["netnames"].get(rest)
            if net is not None:
                return context, net["bits"]
            for cell_name, cell in module["cells"].items():
                if rest.startswith(cell_name + ".") and cell["type"] in self.modules:
                    context.append((cell["type"], context[-1][1] + cell_name + ".", cell_name))
                    rest = rest[len(cell_name) + 1:]
                    break
            else:
                return None

    def sources(self, context, bit, macros=(), limit=256):
        """Registers, top ports and macro outputs that a net bit depends on through logic."""
        found = set()
        pending = [(tuple(context), bit)]
        visited = set()
        while pending:
            context, bit = pending.pop()
            if (context, bit) in visited:
                continue
            visited.add((context, bit))
            if len(visited) > limit:
                found.add(f"cone larger than {limit} nets")
                break
            module_name, path, _ = context[-1]
            if isinstance(bit, str):
                found.add("constant")
                continue
            driver = self.driver(module_name, bit)
            if driver is None:
                found.add(f"undriven net in {path or module_name}")
                continue
            kind, name, detail = driver
            if kind == "input":
                if len(context) == 1:
                    found.add(f"port {name}")
                    continue
                parent = context[:-1]
                parent_cell = self.modules[parent[-1][0]]["cells"][context[-1][2]]
                pending.append((parent, parent_cell["connections"][name][detail]))
                continue
            cell = self.modules[module_name]["cells"][name]
            port, offset = detail
            if cell["type"] in SEQUENTIAL_CELLS:
                found.add("register " + self.register_name(module_name, path, bit))
            elif cell["type"] in macros:
                found.add(f"macro output {path}{name}/{port}")
            elif cell["type"] in self.modules:
                child = context + ((cell["type"], f"{path}{name}.", name),)
                child_port = self.modules[cell["type"]]["ports"][port]
                pending.append((child, child_port["bits"][offset]))
            else:
                outputs = self.cell_outputs(cell)
                for input_port, input_bits in cell["connections"].items():
                    if input_port not in outputs:
                        pending.extend((context, input_bit) for input_bit in input_bits)
        return frozenset(found)
