import re
from collections import defaultdict
from dataclasses import dataclass, field


@dataclass
class Pin:
    name: str
    direction: str
    use: str
    rects: list = field(default_factory=list)


@dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float
    pins: dict = field(default_factory=dict)


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            master = Master(name, kind.group(1).strip() if kind else "", float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = []
                for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin_body, re.S):
                    for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes):
                        rects.append((layer, tuple(float(v) for v in rect)))
                master.pins[pin_name] = Pin(pin_name, direction.group(1) if direction else "",
                                            use.group(1) if use else "SIGNAL", rects)
            masters[name] = master
    return masters


def read_vias(paths):
    # metal layers of each via that a technology LEF defines
    vias = {}
    for path in paths:
        text = open(path).read()
        metals = set(re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M))
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            vias[match.group(1)] = [layer for layer in re.findall(r"LAYER\s+(\S+)\s*;", match.group(2)) if layer in metals]
    return vias


def read_netlist_instances(path):
    instances = []
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                master, name = match.groups()
                instances.append((name.lstrip("\\"), master))
    return instances


def read_netlist_ports(path):
    text = open(path).read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    ports = []
    body = module.group(3)
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace(" ", "").split(","):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                step = 1 if high >= low else -1
                for bit in range(low, high + step, step):
                    ports.append((f"{name}[{bit}]", direction))
            else:
                ports.append((name, direction))
    return ports


def transform(orient, x, y, width, height):
    # a point of the master in the frame of an instance placed at the origin
    if orient in ("R0", "N"):
        return x, y
    if orient in ("R90", "W"):
        return height - y, x
    if orient in ("R180", "S"):
        return width - x, height - y
    if orient in ("R270", "E"):
        return y, width - x
    if orient in ("MY", "FN"):
        return width - x, y
    if orient in ("MX", "FS"):
        return x, height - y
    if orient in ("MXR90", "FW"):
        return y, x
    if orient in ("MYR90", "FE"):
        return height - y, width - x
    raise ValueError(orient)


def turned(orient):
    return orient in ("R90", "R270", "MXR90", "MYR90", "W", "E", "FW", "FE")


def placed_size(master, orient):
    return (master.height, master.width) if turned(orient) else (master.width, master.height)


DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class DefPin:
    name: str
    net: str
    direction: str
    use: str
    layer: str
    x: float
    y: float


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.vias = {}
        self.special_layers = defaultdict(set)
        self.wire_layers = defaultdict(set)
        self.wire_vias = defaultdict(set)


def _statements(lines):
    buffer = []
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if stripped.startswith("END ") and not buffer:
            yield stripped
            continue
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(buffer)
            buffer = []


def unescape(name):
    return name.replace("\\", "")


SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__s?e?df")
REPEATER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*)_\d+$")
CLOCK_PATH = {"A": ("buf", "clkbuf", "clkdlybuf", "dlygate", "dlymetal"), "CLK": ("sdlclkp", "dlclkp")}
INVERTERS = ("inv", "clkinv")


class Netlist:
    # drivers and loads of each net of a DEF, by instance and pin

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                    continue
                component = design.components.get(inst)
                master = masters.get(component.master) if component else None
                direction = master.pins[pin].direction if master and pin in master.pins else ""
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design.components[inst].master

    def clock_root(self, inst, pin, roots):
        # back through buffers, inverters and clock gates to one of the roots, and whether inverted
        inverted = pin.endswith("_N")
        for _ in range(64):
            net = self.pin_net.get((inst, pin))
            if net is None or net not in self.driver:
                return None, inverted
            inst, pin = self.driver[net]
            if inst == "PIN":
                return None, inverted
            if inst in roots:
                return inst, inverted
            cell = self.master(inst).split("__")[-1]
            kind = cell.rsplit("_", 1)[0]
            if kind in INVERTERS:
                inverted = not inverted
                pin = "A"
            elif kind in CLOCK_PATH["A"]:
                pin = "A"
            elif kind in CLOCK_PATH["CLK"]:
                pin = "CLK"
            else:
                return None, inverted
        return None, inverted


ROUTE_WORDS = {"+", "NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "MASK",
               "RECT", "VIRTUAL", "SOURCE", "USE", "WEIGHT", "PROPERTY", "SPECIAL", "ORIGINAL", "PATTERN",
               "ESTCAP", "FIXEDBUMP", "FREQUENCY", "NONDEFAULTRULE", "SUBNET", "XTALK", "(", ")", "*", ";"}


def _route(statement):
    # layers of the wires and names of the vias in the routing of a net
    layers, vias = set(), set()
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    depth = 0
    for index, word in enumerate(words):
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            layers.add(words[index + 1])
        elif depth == 0 and word not in ROUTE_WORDS and not re.fullmatch(r"-?[\d.]+", word) \
                and index > 0 and words[index - 1] == ")":
            vias.add(word)
    return layers, vias


def read_def(path):
    design = Design()
    section = None
    with open(path) as handle:
        for statement in _statements(handle):
            words = statement.split()
            head = words[0]
            if section is None:
                if head == "UNITS":
                    design.units = int(words[3])
                elif head == "DIEAREA":
                    points = [float(v) / design.units for v in re.findall(r"-?\d+", statement)]
                    xs, ys = points[0::2], points[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    design.rows.append(_row(words, design.units))
                elif head in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS" and head == "-":
                layers = re.search(r"\+ LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
                rects = re.findall(r"\+ (?:RECT|POLYGON)\s+(\S+)", statement)
                design.vias[words[1]] = list(layers.groups()) if layers else sorted(set(rects))
            elif section == "COMPONENTS" and head == "-":
                component = _component(words, design.units)
                design.components[component.name] = component
            elif section == "PINS" and head == "-":
                pin = _pin(statement, words, design.units)
                design.pins[pin.name] = pin
            elif section == "NETS" and head == "-":
                name = words[1]
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0])
                design.nets[name] = connections
                if " + " in statement:
                    layers, vias = _route(statement[statement.index(" + "):])
                    design.wire_layers[name] |= layers
                    design.wire_vias[name] |= vias
            elif section == "SPECIALNETS" and head == "-":
                name = words[1]
                # wires only; a via has one point and a name, and fill at via stacks has the shape DRCFILL
                for layer, shape, end in re.findall(
                        r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+\d+(?:\s+\+\s+SHAPE\s+(\w+))?\s+\([^)]*\)\s*(\(|\S+)", statement):
                    if end == "(" and shape != "DRCFILL":
                        design.special_layers[name].add(layer)
    return design


def _row(words, units):
    site = words[2]
    x, y = float(words[3]) / units, float(words[4]) / units
    orient = words[5]
    count_x, count_y, step_x = 1, 1, 0.0
    if "DO" in words:
        index = words.index("DO")
        count_x, count_y = int(words[index + 1]), int(words[index + 3])
        if "STEP" in words:
            step_x = float(words[words.index("STEP") + 1]) / units
    return (words[1], site, x, y, orient, count_x, count_y, step_x)


def _component(words, units):
    name, master = words[1], words[2]
    status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
    for key in ("PLACED", "FIXED", "FIRM", "COVER"):
        if key in words:
            index = words.index(key)
            status = key
            x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
            orient = words[index + 5]
    return Component(name, master, status, x, y, DEF_ORIENT.get(orient, orient))


def _pin(statement, words, units):
    name = words[1]
    net = re.search(r"\+ NET\s+(\S+)", statement)
    direction = re.search(r"\+ DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+ USE\s+(\w+)", statement)
    layer = re.search(r"\+ LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    placed = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    x = y = None
    layer_name = layer.group(1) if layer else ""
    if placed:
        x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
        if layer:
            x1, y1, x2, y2 = (float(v) / units for v in layer.groups()[1:])
            x += (x1 + x2) / 2
            y += (y1 + y2) / 2
    return DefPin(name, net.group(1) if net else name, direction.group(1) if direction else "",
                  use.group(1) if use else "SIGNAL", layer_name, x, y)
