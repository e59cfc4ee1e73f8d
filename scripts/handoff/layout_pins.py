"""Readers for the pins of a level"""

import re
from dataclasses import dataclass

EDGES = "NESW"


class ReadError(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str
    layer: str
    edge: str
    position: float


@dataclass
class Port:
    name: str
    direction: str
    msb: int | None
    lsb: int | None

    def bits(self):
        if self.msb is None:
            return [self.name]
        step = 1 if self.lsb <= self.msb else -1
        return [f"{self.name}[{bit}]" for bit in range(self.lsb, self.msb + step, step)]

    def width(self):
        return "" if self.msb is None else f"[{self.msb}:{self.lsb}]"


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def locate(name, box, die, path):
    """Edge and position along it of a pin shape on the die boundary"""
    x0, y0, x1, y1 = box
    left, bottom, right, top = die
    edges = [edge for edge, touches in
             (("N", y1 == top), ("E", x1 == right), ("S", y0 == bottom), ("W", x0 == left)) if touches]
    if len(edges) != 1:
        raise ReadError(f"{path}: pin {name} touches {len(edges)} edges of the die")
    edge = edges[0]
    if edge in "NS":
        return edge, (x0 + x1) / 2 - left
    return edge, (y0 + y1) / 2 - bottom


# DEF pin shapes are given around the pin's location and turned by its orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Signal pins of a DEF, with the die box, in microns"""
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    units = die = None
    entries = []
    with handle:
        # Read the head, then the PINS section alone
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ReadError(f"{path}: the DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("PINS "):
                break
        else:
            raise ReadError(f"{path}: no PINS section")
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise ReadError(f"{path}: the PINS section does not end")
    if units is None or die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA ahead of the PINS section")

    # Split the section into statements and leave out the power pins
    for statement in " ".join(text).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise ReadError(f"{path}: unparsed pin statement: {statement[:120]}")
        if "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        entries.append(statement)

    pins = {}
    for statement in entries:
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (F?[NSEW])\b", statement)
        if not direction or len(shapes) != 1 or len(places) != 1:
            raise ReadError(f"{path}: pin {name} needs one direction, one shape and one location: "
                            f"{statement[:160]}")
        layer, *corners = shapes[0]
        x, y, orientation = places[0]
        turn = TURNS[orientation]
        ax, ay = turn(int(corners[0]), int(corners[1]))
        bx, by = turn(int(corners[2]), int(corners[3]))
        box = (int(x) + min(ax, bx), int(y) + min(ay, by), int(x) + max(ax, bx), int(y) + max(ay, by))
        edge, position = locate(name, box, die, path)
        if name in pins:
            raise ReadError(f"{path}: pin {name} appears twice")
        pins[name] = Pin(name, direction.group(1).lower(), layer, edge, position / units)
    return pins, [value / units for value in die]


def read_lef_pins(path, macro):
    """Signal pins of one macro in a LEF, in microns"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    inside = False
    size = None
    origin = (0.0, 0.0)
    pins = {}
    name = direction = use = layer = None
    shapes = []
    obstruction = False
    for raw in lines:
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        if not inside:
            if words[:2] == ["MACRO", macro]:
                inside = True
            continue
        keyword = words[0]

        # Skip the obstructions
        if obstruction:
            obstruction = not (keyword == "END" and len(words) == 1)
            continue
        if keyword == "OBS":
            obstruction = True
            continue
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            name, direction, use, layer, shapes = words[1], None, "SIGNAL", None, []
        elif keyword == "DIRECTION" and name:
            direction = words[1].lower()
        elif keyword == "USE" and name:
            use = words[1]
        elif keyword == "LAYER" and name:
            layer = words[1]
        elif keyword == "RECT" and name:
            numbers = [float(value) for value in words[1:5]]
            shapes.append((layer, numbers))
        elif keyword == "END" and len(words) > 1 and words[1] == name:
            if use in ("POWER", "GROUND"):
                name = None
                continue
            if size is None:
                raise ReadError(f"{path}: no SIZE ahead of pin {name}")
            if len(shapes) != 1 or direction is None:
                raise ReadError(f"{path}: pin {name} needs one direction and one shape, "
                                f"has {len(shapes)} shapes")
            shape_layer, (x0, y0, x1, y1) = shapes[0]
            # Round to whole nanometres, so that the edge test is exact
            box = tuple(round((value + shift) * 1000) for value, shift in
                        ((x0, origin[0]), (y0, origin[1]), (x1, origin[0]), (y1, origin[1])))
            die = (0, 0, round(size[0] * 1000), round(size[1] * 1000))
            edge, position = locate(name, box, die, path)
            if name in pins:
                raise ReadError(f"{path}: pin {name} appears twice")
            pins[name] = Pin(name, direction, shape_layer, edge, position / 1000)
            name = None
        elif keyword == "END" and len(words) > 1 and words[1] == macro:
            break
    else:
        if not inside:
            raise ReadError(f"{path}: no MACRO {macro}")
        raise ReadError(f"{path}: MACRO {macro} does not end")
    return pins


def read_module_ports(path, module):
    """Ports of one module in a Verilog file, in the order declared"""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ReadError(f"{path}: no module {module}")
    body = match.group(1)

    # Read the ports from the header, or from the statements after it
    header = re.match(r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", body, flags=re.S)
    if not header:
        raise ReadError(f"{path}: unparsed header of module {module}")
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire|logic|reg|var)?\s*(?:signed\s*)?"
        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)")
    ports = []
    if re.search(r"\b(input|output|inout)\b", header.group(1)):
        items = [item.strip() for item in header.group(1).split(",")]
        direction = msb = lsb = None
        for item in items:
            found = declaration.fullmatch(item)
            if found:
                direction, high, low, name = found.groups()
                msb, lsb = (int(high), int(low)) if high is not None else (None, None)
            elif re.fullmatch(r"[A-Za-z_]\w*", item) and direction:
                name = item
            else:
                raise ReadError(f"{path}: unparsed port of {module}: {item}")
            ports.append(Port(name, direction, msb, lsb))
    else:
        names = [item.strip() for item in header.group(1).split(",") if item.strip()]
        declared = {}
        for statement in body[header.end():].split(";"):
            statement = " ".join(statement.split())
            found = re.match(r"(input|output|inout)\s*(?:wire|logic|reg)?\s*"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement)
            if not found:
                continue
            direction, high, low, rest = found.groups()
            for name in rest.split(","):
                name = name.strip()
                declared[name] = Port(name, direction, *((int(high), int(low)) if high else (None, None)))
        for name in names:
            if name not in declared:
                raise ReadError(f"{path}: port {name} of {module} has no direction")
            ports.append(declared[name])
    if not ports:
        raise ReadError(f"{path}: module {module} has no port")
    return ports


def read_pin_order(path):
    """The table of a pin order file"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    pins = {}
    orders = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            edge, order, position, layer, direction, name = words
            order = int(order)
            position = float(position)
        except ValueError:
            raise ReadError(f"{path}: unparsed line {number}: {line}")
        if edge not in EDGES or direction not in ("input", "output", "inout"):
            raise ReadError(f"{path}: unparsed line {number}: {line}")
        if name in pins:
            raise ReadError(f"{path}: line {number}: {name} appears twice")
        pins[name] = Pin(name, direction, layer, edge, position)
        orders[name] = order
    if not pins:
        raise ReadError(f"{path}: no pin")
    return pins, orders


def edge_order(pins):
    """Place of each pin along its edge, from 1 at the west or south end"""
    orders = {}
    for edge in EDGES:
        row = sorted((pin for pin in pins.values() if pin.edge == edge),
                     key=lambda pin: (pin.position, pin.layer, bit_key(pin.name)))
        for index, pin in enumerate(row, 1):
            orders[pin.name] = index
    return orders
