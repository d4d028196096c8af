import gzip
import re


class FormatError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# DEF

class DefPin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.ports = []         # each a list of (layer, x1, y1, x2, y2) in die microns

    def shapes(self):
        return [shape for port in self.ports for shape in port]


class Def:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None         # (x1, y1, x2, y2) in microns
        self.pins = {}


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def place_rect(x1, y1, x2, y2, origin, orientation):
    turn = ORIENTATIONS[orientation]
    ax, ay = turn(x1, y1)
    bx, by = turn(x2, y2)
    ox, oy = origin
    return (min(ax, bx) + ox, min(ay, by) + oy, max(ax, bx) + ox, max(ay, by) + oy)


def read_def(path):
    """Design name, units, die area and pins of a DEF file."""
    result = Def()
    with open_text(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    result.design = match.group(1) if match else None
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise FormatError(f"{path}: no UNITS DISTANCE MICRONS")
    units = result.units = int(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not match:
        raise FormatError(f"{path}: no rectangular DIEAREA")
    result.die = tuple(int(value) / units for value in match.groups())
    match = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not match:
        raise FormatError(f"{path}: no PINS section")
    count = int(match.group(1))
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        pin = read_def_pin(statement, units, path)
        result.pins[pin.name] = pin
    if len(result.pins) != count:
        raise FormatError(f"{path}: PINS says {count}, read {len(result.pins)}")
    return result


def read_def_pin(statement, units, path):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if words[0] != "-":
        raise FormatError(f"{path}: cannot read the pin {statement[:60]!r}")
    pin = DefPin(words[1])
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise FormatError(f"{path}: pin {pin.name}: unexpected {word!r}")
        key = words[index + 1]
        index += 2
        if key == "NET":
            pin.net = words[index]
            index += 1
        elif key == "SPECIAL":
            pin.special = True
        elif key == "DIRECTION":
            pin.direction = words[index]
            index += 1
        elif key == "USE":
            pin.use = words[index]
            index += 1
        elif key == "PORT":
            if shapes:
                raise FormatError(f"{path}: pin {pin.name}: a PORT without a place")
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] != "(":
                index += 2          # MASK or SPACING and their value
            x1, y1 = int(words[index + 1]), int(words[index + 2])
            x2, y2 = int(words[index + 5]), int(words[index + 6])
            shapes.append((layer, x1, y1, x2, y2))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            origin = (int(words[index + 1]), int(words[index + 2]))
            orientation = words[index + 4]
            index += 5
            port = []
            for layer, x1, y1, x2, y2 in shapes:
                box = place_rect(x1, y1, x2, y2, origin, orientation)
                port.append((layer,) + tuple(value / units for value in box))
            pin.ports.append(port)
            shapes = []
        else:
            raise FormatError(f"{path}: pin {pin.name}: unknown field + {key}")
    if shapes:
        raise FormatError(f"{path}: pin {pin.name} has shapes but no place")
    return pin


# LEF

class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []        # (layer, x1, y1, x2, y2) in microns


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []


def read_lef(path):
    """Macros of a LEF file with their size, pins and obstructions."""
    with open_text(path) as handle:
        words = re.sub(r"#[^\n]*", "", handle.read()).replace(";", " ; ").split()
    macros = {}
    macro = pin = layer = None
    in_port = in_obs = False
    index = 0
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word == "MACRO":
            macro = LefMacro(following)
            macros[macro.name] = macro
            index += 2
        elif word == "PIN" and macro is not None and pin is None and not in_obs:
            pin = LefPin(following)
            macro.pins[pin.name] = pin
            index += 2
        elif word == "PORT" and pin is not None:
            in_port = True
            index += 1
        elif word == "OBS" and macro is not None:
            in_obs = True
            index += 1
        elif word == "END":
            if in_port:
                in_port = False
                index += 1
            elif in_obs:
                in_obs = False
                index += 1
            elif pin is not None and following == pin.name:
                pin = None
                index += 2
            elif macro is not None and following == macro.name:
                macro = None
                index += 2
            else:
                index += 2
        else:
            end = words.index(";", index)
            statement = words[index:end]
            index = end + 1
            if macro is None:
                continue
            key = statement[0]
            if key == "SIZE":
                macro.size = (float(statement[1]), float(statement[3]))
            elif key == "ORIGIN":
                macro.origin = (float(statement[1]), float(statement[2]))
            elif key == "DIRECTION" and pin is not None:
                pin.direction = statement[1]
            elif key == "USE" and pin is not None:
                pin.use = statement[1]
            elif key == "LAYER" and (in_port or in_obs):
                layer = statement[1]
            elif key == "RECT" and (in_port or in_obs):
                values = [float(value) for value in statement[1:] if value != "MASK"][-4:]
                box = (layer, min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                (pin.shapes if in_port else macro.obstructions).append(box)
            elif key in ("POLYGON", "PATH", "VIA") and in_port:
                raise FormatError(f"{path}: {key} shapes in pin {pin.name} are not read")
    return macros


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


GROUP_START = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{\s*$")
GROUP_END = re.compile(r"^\s*\}\s*;?\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$", re.S)


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def read_liberty(path):
    """The library group of a Liberty file. Every line must be a group, an attribute or a comment."""
    root = None
    stack = []
    pending = ""
    with open_text(path) as handle:
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), handle.read(), flags=re.S)
    for number, line in enumerate(text.split("\n"), 1):
        if pending:
            line = pending + line
            pending = ""
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.endswith("\\"):
            pending = stripped[:-1]
            continue
        match = GROUP_START.match(line)
        if match:
            group = Group(match.group(1), [unquote(item) for item in match.group(2).split(",")] if match.group(2).strip() else [])
            if stack:
                stack[-1].groups.append(group)
            elif root is None:
                root = group
            else:
                raise FormatError(f"{path}:{number}: a second library")
            stack.append(group)
            continue
        if GROUP_END.match(line):
            if not stack:
                raise FormatError(f"{path}:{number}: unbalanced brace")
            stack.pop()
            continue
        if not stack:
            raise FormatError(f"{path}:{number}: text outside the library: {stripped[:60]!r}")
        match = SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = unquote(match.group(2))
            continue
        match = COMPLEX.match(line)
        if match:
            stack[-1].complex.setdefault(match.group(1), []).append(match.group(2))
            continue
        raise FormatError(f"{path}:{number}: cannot read {stripped[:60]!r}")
    if stack or root is None:
        raise FormatError(f"{path}: the library group does not close")
    return root


def numbers(text):
    return [float(value) for value in unquote(text.strip()).replace('"', "").replace(" ", "").split(",") if value]


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values    # a list of rows; one row for a table of one variable

    def lookup(self, **inputs):
        points = [inputs[variable] for variable in self.variables]
        if len(points) == 1:
            return interpolate(self.indices[0], self.values[0], points[0])
        column = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], column, points[0])


def interpolate(axis, values, point):
    if len(axis) != len(values):
        raise FormatError(f"table of {len(values)} values on an index of {len(axis)}")
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def table(group, templates):
    template = templates.get(group.args[0]) if group.args else None
    if template is None:
        raise FormatError(f"{group.kind} refers to an unknown template {group.args}")
    variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                 if key in template.attributes]
    indices = []
    for position, key in enumerate(("index_1", "index_2", "index_3")[:len(variables)], 1):
        source = group.complex.get(key) or template.complex.get(key)
        if not source:
            raise FormatError(f"{group.kind}: no {key}")
        indices.append(numbers(source[0]))
    rows = [numbers(item) for item in re.findall(r'"[^"]*"', group.complex["values"][0])]
    return Table(variables, indices, rows)


def liberty_cell(library, name):
    for cell in library.children("cell"):
        if cell.args and cell.args[0] == name:
            return cell
    raise FormatError(f"no cell {name} in the library")


def liberty_pins(library, cell):
    """Every pin bit of a cell with its group, and the width of each bus by its type."""
    types = {group.args[0]: group for group in library.children("type")}
    pins = {}
    buses = {}
    for group in cell.children("pin"):
        pins[group.args[0]] = group
    for bus in cell.children("bus"):
        kind = types.get(bus.attributes.get("bus_type"))
        if kind is None:
            raise FormatError(f"bus {bus.args[0]} has no type")
        buses[bus.args[0]] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
        for group in bus.children("pin"):
            if "direction" not in group.attributes:
                group.attributes["direction"] = bus.attributes.get("direction")
            pins[group.args[0]] = group
    return pins, buses
