import gzip
import os
import re


class ReadError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain_name(name):
    return name.replace("\\", "")


def platform_lefs():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = [
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeram_256x128.lef",
    ]
    return [os.path.join(lef_dir, name) for name in names]


# cell classes by name

def is_flop(master):
    return re.match(r"(DFF|SDF)", master) is not None


def is_scan_flop(master):
    return re.match(r"SDF[HL]", master) is not None


def is_physical(master):
    return re.match(r"(TAPCELL|FILLER|DECAP)", master) is not None


def is_buffer(master):
    return re.match(r"(BUF|HB\d|INV|CKINV)\w*_ASAP7_", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)\w*_ASAP7_", master) is not None


def is_clock_gate(master):
    return master.startswith("ICG")


# lef

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_spacer(self):
        return self.kind.startswith("CORE SPACER")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open_text(path) as stream:
            lines = stream.readlines()
        state = []
        master = None
        site = None
        pin = None
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if not state:
                if words[0] == "PROPERTYDEFINITIONS":
                    state = ["properties"]
                elif words[0] == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                    state = ["macro"]
                elif words[0] == "SITE" and len(words) == 2:
                    site = [words[1], None]
                    state = ["site"]
                continue
            top = state[-1]
            if top == "properties":
                if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    state = []
            elif top == "site":
                if words[0] == "SIZE":
                    site[1] = (float(words[1]), float(words[3]))
                elif words[0] == "END":
                    if site[1] is None:
                        raise ReadError(f"{where}: site {site[0]} has no size")
                    sites[site[0]] = site[1]
                    state = []
            elif top == "macro":
                if words[0] == "CLASS":
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ReadError(f"{where}: size not read")
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ""
                    state.append("pin")
                elif words[0] == "OBS":
                    state.append("block")
                elif words[0] == "END":
                    if len(words) < 2 or words[1] != master.name:
                        raise ReadError(f"{where}: end of macro {master.name} not found")
                    if master.width is None:
                        raise ReadError(f"{where}: macro {master.name} has no size")
                    masters[master.name] = master
                    state = []
            elif top == "pin":
                if words[0] == "DIRECTION":
                    master.pins[pin] = words[1]
                elif words[0] == "PORT":
                    state.append("block")
                elif words[0] == "END":
                    state.pop()
            elif top == "block":
                if words[0] == "END":
                    state.pop()
        if state:
            raise ReadError(f"{path}: ends inside a {state[-1]}")
    return masters, sites


# def

DEF_SECTIONS = {
    "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "SCANCHAINS", "VIAS", "REGIONS", "GROUPS",
    "FILLS", "SLOTS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES",
    "COMPONENTMASKSHIFT",
}
KEPT_SECTIONS = {"COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SCANCHAINS"}
ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def def_tokens(path):
    with open_text(path) as stream:
        for line in stream:
            if '"' in line:
                words = re.findall(r'"[^"]*"|\S+', line)
            else:
                words = line.split()
            for word in words:
                if word.startswith("#"):
                    break
                if word.endswith(";") and word != ";" and not word.startswith('"'):
                    yield word[:-1]
                    yield ";"
                else:
                    yield word


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = "N"
        self.halo = None
        self.soft_halo = False


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.layers = []
        self.rects = []
        self.x = None
        self.y = None
        self.orient = "N"


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.use = "SIGNAL"
        self.layers = set()


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.placement_blockages = []
        self.scan_chains = None
        self.routed = False

    def um(self, value):
        return float(value) / self.units


def statements(tokens, section):
    statement = []
    for token in tokens:
        if not statement and token == "END":
            closing = next(tokens, None)
            if closing != section:
                raise ReadError(f"END {section} expected, found END {closing}")
            return
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    raise ReadError(f"file ends inside {section}")


def point(words, index, design):
    if words[index] != "(" or words[index + 3] != ")":
        raise ReadError(f"point expected at {' '.join(words[index:index + 4])}")
    return design.um(words[index + 1]), design.um(words[index + 2])


def read_component(words, design):
    if len(words) < 3 or words[0] != "-":
        raise ReadError(f"component not read: {' '.join(words[:6])}")
    component = Component(plain_name(words[1]), words[2])
    index = 3
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            component.status = keyword
            component.x, component.y = point(words, index + 2, design)
            component.orient = words[index + 6]
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword == "HALO":
            index += 2
            if words[index] == "SOFT":
                component.soft_halo = True
                index += 1
            component.halo = tuple(design.um(value) for value in words[index:index + 4])
            index += 4
        else:
            index += 2
    design.components[component.name] = component


def read_pin(words, design):
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"pin not read: {' '.join(words[:6])}")
    pin = Pin(plain_name(words[1]))
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word == "NET":
            pin.net = plain_name(words[index + 1])
            index += 2
        elif word == "DIRECTION":
            pin.direction = words[index + 1]
            index += 2
        elif word == "USE":
            pin.use = words[index + 1]
            index += 2
        elif word == "SPECIAL":
            pin.special = True
            index += 1
        elif word == "LAYER":
            pin.layers.append(words[index + 1])
            index += 2
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low = point(words, index, design)
            high = point(words, index + 4, design)
            pin.rects.append((low[0], low[1], high[0], high[1]))
            index += 8
        elif word == "POLYGON":
            raise ReadError(f"pin {pin.name}: polygon shapes are not read")
        elif word in ("PLACED", "FIXED", "COVER"):
            if pin.x is None:
                pin.x, pin.y = point(words, index + 1, design)
                pin.orient = words[index + 5]
            index += 6
        else:
            index += 1
    design.pins[pin.name] = pin


def read_net(words, design):
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"net not read: {' '.join(words[:6])}")
    net = Net(plain_name(words[1]))
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(":
            raise ReadError(f"net {net.name}: connection not read at {words[index]}")
        end = words.index(")", index)
        if end - index < 3:
            raise ReadError(f"net {net.name}: short connection")
        net.connections.append((plain_name(words[index + 1]), plain_name(words[index + 2])))
        index = end + 1
    while index < len(words):
        word = words[index]
        after_plus = words[index - 1] == "+"
        if word == "USE" and after_plus:
            net.use = words[index + 1]
            index += 2
        elif word in ROUTE_WORDS and (after_plus or word == "NEW"):
            net.layers.add(words[index + 1])
            index += 2
        elif word == "SHIELD" and after_plus:
            net.layers.add(words[index + 2])
            index += 3
        else:
            index += 1
    design.nets[net.name] = net
    if net.layers:
        design.routed = True


def read_blockage(words, design):
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"blockage not read: {' '.join(words[:6])}")
    if words[1] != "PLACEMENT":
        return
    soft = "SOFT" in words or "PARTIAL" in words
    component = None
    if "COMPONENT" in words:
        component = plain_name(words[words.index("COMPONENT") + 1])
    if "POLYGON" in words:
        raise ReadError("polygon placement blockages are not read")
    index = 0
    while index < len(words):
        if words[index] == "RECT":
            low = point(words, index + 1, design)
            high = point(words, index + 5, design)
            design.placement_blockages.append(
                {"rect": (min(low[0], high[0]), min(low[1], high[1]), max(low[0], high[0]), max(low[1], high[1])),
                 "soft": soft, "component": component})
            index += 9
        else:
            index += 1


def read_scan_chain(words, design):
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"scan chain not read: {' '.join(words[:6])}")
    chain = {"name": words[1], "start": None, "stop": None, "members": []}
    index = 2
    mode = None
    while index < len(words):
        word = words[index]
        if word == "+":
            mode = words[index + 1]
            if mode in ("START", "STOP"):
                chain[mode.lower()] = (plain_name(words[index + 2]), plain_name(words[index + 3]))
                index += 4
                continue
            index += 2
            continue
        if mode in ("FLOATING", "ORDERED"):
            if word == "(":
                index = words.index(")", index) + 1
                continue
            chain["members"].append(plain_name(word))
        index += 1
    design.scan_chains.append(chain)


SECTION_READERS = {
    "COMPONENTS": read_component,
    "PINS": read_pin,
    "NETS": read_net,
    "BLOCKAGES": read_blockage,
    "SCANCHAINS": read_scan_chain,
}


def read_def(path):
    design = Design()
    tokens = def_tokens(path)
    statement = []
    ended = False
    for token in tokens:
        if not statement and token in DEF_SECTIONS:
            section = token
            for word in tokens:
                if word == ";":
                    break
            if section == "SCANCHAINS":
                design.scan_chains = []
            if section in KEPT_SECTIONS and design.units is None:
                raise ReadError(f"{path}: {section} before UNITS")
            for words in statements(tokens, section):
                if section in KEPT_SECTIONS and words:
                    try:
                        SECTION_READERS[section](words, design)
                    except (IndexError, ValueError) as error:
                        raise ReadError(f"{path}: {section} statement not read ({error}): {' '.join(words[:8])}")
            continue
        if not statement and token == "END":
            closing = next(tokens, None)
            if closing != "DESIGN":
                raise ReadError(f"{path}: unexpected END {closing}")
            ended = True
            break
        if token == ";":
            read_header(statement, design, path)
            statement = []
        else:
            statement.append(token)
    if not ended:
        raise ReadError(f"{path}: no END DESIGN, the file is cut short")
    if design.die is None:
        raise ReadError(f"{path}: no DIEAREA")
    return design


def read_header(words, design, path):
    if not words:
        return
    try:
        if words[0] == "DESIGN":
            design.name = words[1]
        elif words[0] == "UNITS":
            design.units = float(words[3])
        elif words[0] == "DIEAREA":
            xs = [design.um(words[i + 1]) for i in range(1, len(words), 4)]
            ys = [design.um(words[i + 2]) for i in range(1, len(words), 4)]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            row = {"site": words[2], "x": design.um(words[3]), "y": design.um(words[4]),
                   "count_x": 1, "count_y": 1, "step_x": 0.0, "step_y": 0.0}
            if "DO" in words:
                at = words.index("DO")
                row["count_x"] = int(words[at + 1])
                row["count_y"] = int(words[at + 3])
            if "STEP" in words:
                at = words.index("STEP")
                row["step_x"] = design.um(words[at + 1])
                row["step_y"] = design.um(words[at + 2])
            design.rows.append(row)
    except (IndexError, ValueError, TypeError):
        raise ReadError(f"{path}: header statement not read: {' '.join(words[:8])}")


def core_box(design, sites):
    if not design.rows:
        raise ReadError("no rows in the DEF, so no core area")
    boxes = []
    for row in design.rows:
        if row["site"] not in sites:
            raise ReadError(f"site {row['site']} is in no LEF")
        width, height = sites[row["site"]]
        boxes.append((row["x"], row["y"],
                      row["x"] + (row["count_x"] - 1) * row["step_x"] + width,
                      row["y"] + (row["count_y"] - 1) * row["step_y"] + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def component_box(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    # sums of microns are rounded to the database grid, so that edges which meet compare equal
    return (component.x, component.y, round(component.x + width, 6), round(component.y + height, 6))


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    if width <= 0 or height <= 0:
        return 0.0
    return width * height


# structural verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`\w+[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{},;.:#=])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor", "logic"}
SKIPPED = {"parameter", "localparam", "timeunit", "timeprecision"}


def verilog_tokens(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ReadError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        position = match.end()
        if kind in ("space", "line_comment", "block_comment", "attribute", "directive"):
            continue
        value = match.group()
        if kind == "constant":
            value = value.replace(" ", "")
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None)
        return self.tokens[self.index]

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ReadError(f"{self.path}: file ends early")
        token = self.tokens[self.index]
        self.index += 1
        if expected is not None and token[1] != expected:
            raise ReadError(f"{self.path}: '{expected}' expected, found '{token[1]}' near token {self.index}")
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def identifier(self):
        kind, value = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            return value
        raise ReadError(f"{self.path}: name expected, found '{value}'")

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise ReadError(f"{self.path}: number expected, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                kind, value = self.peek()
                if kind == "number" and self.tokens[self.index + 1][1] == "{":
                    count = self.number()
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                value = self.take()[1]
                if value == "}":
                    return bits
                if value != ",":
                    raise ReadError(f"{self.path}: ',' or '}}' expected in a concatenation, found '{value}'")
        if kind == "constant" or kind == "number":
            self.take()
            return constant_bits(value, self.path)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def constant_bits(value, path):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", value)
    if match is None:
        if value.isdigit():
            return [f"constant:{bit}" for bit in format(int(value), "032b")]
        raise ReadError(f"{path}: constant {value} not read")
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    if re.search(r"[xXzZ?]", digits):
        return [f"constant:x"] * width
    number = int(digits, base)
    return [f"constant:{bit}" for bit in format(number, f"0{width}b")[-width:]]


def read_verilog(path):
    with open_text(path) as stream:
        text = stream.read()
    parser = Parser(verilog_tokens(text, path), path)
    modules = {}
    while parser.peek()[0] is not None:
        kind, value = parser.take()
        if value != "module":
            raise ReadError(f"{path}: 'module' expected, found '{value}'")
        module = read_module(parser)
        modules[module.name] = module
    if not modules:
        raise ReadError(f"{path}: no module")
    return modules


def read_module(parser):
    module = Module(parser.identifier())
    if parser.peek()[1] == "#":
        parser.take()
        parser.skip_group("(", ")")
    if parser.peek()[1] == "(":
        parser.take("(")
        while parser.peek()[1] != ")":
            kind, value = parser.peek()
            if value in ("input", "output", "inout"):
                read_declaration(parser, module, inside_ports=True)
                continue
            module.ports.append(parser.identifier())
            if parser.peek()[1] == ",":
                parser.take()
        parser.take(")")
    parser.take(";")
    while True:
        kind, value = parser.peek()
        if value is None:
            raise ReadError(f"{parser.path}: module {module.name} has no endmodule")
        if value == "endmodule":
            parser.take()
            return module
        if value in DECLARATIONS:
            read_declaration(parser, module)
        elif value in SKIPPED:
            parser.skip_to(";")
        elif value == "assign":
            parser.take()
            while True:
                left = parser.expression(module)
                parser.take("=")
                right = parser.expression(module)
                module.assigns.append((left, right))
                if parser.take()[1] == ";":
                    break
        elif kind in ("name", "escaped"):
            read_instances(parser, module)
        else:
            raise ReadError(f"{parser.path}: module {module.name}: statement not read at '{value}'")


def read_declaration(parser, module, inside_ports=False):
    kind, direction = parser.take()
    while parser.peek()[1] in ("wire", "reg", "logic", "signed"):
        parser.take()
    bits = None
    if parser.peek()[1] == "[":
        bits = parser.range()
    while True:
        name = parser.identifier()
        if direction in ("input", "output", "inout"):
            module.directions[name] = direction
            if inside_ports:
                module.ports.append(name)
        if bits is not None:
            module.ranges[name] = bits
        if parser.peek()[1] == "=":
            parser.take()
            right = parser.expression(module)
            module.assigns.append(([name] if bits is None else parser_bits(name, bits), right))
        value = parser.peek()[1]
        if value == ",":
            parser.take()
            if inside_ports and parser.peek()[1] in ("input", "output", "inout"):
                return
            continue
        if inside_ports:
            return
        parser.take(";")
        return


def parser_bits(name, bits):
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_instances(parser, module):
    master = parser.identifier()
    if parser.peek()[1] == "#":
        parser.take()
        parser.skip_group("(", ")")
    while True:
        instance = Instance(master, parser.identifier())
        if parser.peek()[1] == "[":
            raise ReadError(f"{parser.path}: instance array {instance.name} is not read")
        parser.take("(")
        while parser.peek()[1] != ")":
            if parser.peek()[1] != ".":
                raise ReadError(f"{parser.path}: instance {instance.name}: connections by position are not read")
            parser.take(".")
            pin = parser.identifier()
            parser.take("(")
            bits = [] if parser.peek()[1] == ")" else parser.expression(module)
            parser.take(")")
            instance.pins[pin] = bits
            if parser.peek()[1] == ",":
                parser.take()
        parser.take(")")
        module.instances.append(instance)
        value = parser.take()[1]
        if value == ";":
            return
        if value != ",":
            raise ReadError(f"{parser.path}: ';' expected after instance {instance.name}")


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    width = len(bits)
    return [(f"{pin}[{width - 1 - position}]", bit) for position, bit in enumerate(bits)]


class FlatNetlist:
    def __init__(self, path, masters):
        modules = read_verilog(path)
        used = {instance.master for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ReadError(f"{path}: {len(tops)} top modules ({', '.join(tops[:4])})")
        self.top = modules[tops[0]]
        self.directions = {}
        for name, master in masters.items():
            self.directions[name] = dict(master.pins)
        for module in modules.values():
            if module is self.top:
                continue
            if module.instances:
                raise ReadError(f"{path}: module {module.name} holds instances, so the netlist is not flat")
            directions = {}
            for port, direction in module.directions.items():
                for bit in ([port] if port not in module.ranges else parser_bits(port, module.ranges[port])):
                    directions[bit] = direction.upper()
            self.directions.setdefault(module.name, {}).update(directions)
        self.parent = {}
        for left, right in self.top.assigns:
            if len(left) != len(right):
                raise ReadError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.join(target, source)
        self.instances = {}
        self.loads = {}
        for instance in self.top.instances:
            self.instances[plain_name(instance.name)] = instance
            connections = {}
            for pin, bits in instance.pins.items():
                for pin_bit, net in pin_bits(pin, bits):
                    net = self.find(net)
                    connections[pin_bit] = net
                    self.loads.setdefault(net, []).append((instance, pin_bit))
            instance.connections = connections
        self.inputs = set()
        self.outputs = {}
        for port, direction in self.top.directions.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.inputs.add(self.find(bit))
                elif direction == "output":
                    self.outputs[self.find(bit)] = bit

    def port_bits(self, port):
        if port in self.top.ranges:
            return parser_bits(port, self.top.ranges[port])
        return [port]

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if second.startswith("constant:"):
            first, second = second, first
        self.parent[second] = first

    def direction(self, instance, pin):
        pins = self.directions.get(instance.master)
        if pins is None:
            return None
        return pins.get(pin)

    def driver(self, net):
        # a pin of a cell without a view counts as a load once a known output drives the net
        drivers = []
        unknown = []
        for instance, pin in self.loads.get(net, []):
            direction = self.direction(instance, pin)
            if direction is None:
                unknown.append(instance)
            elif direction == "OUTPUT":
                drivers.append((instance, pin))
        if len(drivers) > 1:
            raise ReadError(f"net {net} has {len(drivers)} drivers")
        if drivers:
            return drivers[0]
        if net in self.inputs:
            return ("port", net)
        if net.startswith("constant:"):
            return ("constant", net)
        if unknown:
            raise ReadError(f"net {net}: no view of {unknown[0].master} tells whether it drives the net")
        return None
