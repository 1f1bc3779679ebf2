import gzip
import re

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LEAF_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # bit name -> input, output or inout
        self.port_ranges = {}     # bus name -> (msb, lsb)
        self.wire_ranges = {}
        self.instances = {}       # instance -> (master, {pin bit: net bit})
        self.aliases = []         # (left bit, right bit) from assign statements

    def port_bits(self, name):
        if name in self.port_ranges:
            return range_bits(name, *self.port_ranges[name])
        return [name]


def range_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# VERILOG
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{}:;,.#=])
""", re.X)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"unreadable text near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text, width_hint=None):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        width = width_hint or 32
        return [f"const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    width = int(match.group(1)) if match.group(1) else (width_hint or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["constx"] * width
    value = int(digits, base)
    return [f"const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class VerilogReader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ParseError("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise ParseError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def read_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def read_expression(self, module):
        value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.read_expression(module))
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.index][0]
        self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                return range_bits(value, first, second)
            self.take("]")
            return [f"{value}[{first}]"]
        ranges = module.port_ranges.get(value) or module.wire_ranges.get(value)
        if ranges:
            return range_bits(value, *ranges)
        return [value]

    def read_declaration(self, module, kind):
        bus = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            bus = self.read_range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                if bus:
                    module.port_ranges[name] = bus
                for bit in module.port_bits(name):
                    module.ports[bit] = kind
            elif bus:
                module.wire_ranges[name] = bus
            if self.peek() == "=":
                self.take()
                right = self.read_expression(module)
                left = range_bits(name, *bus) if bus else [name]
                module.aliases.extend(zip(left, right))
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"unexpected {separator!r} in a declaration of {module.name}")

    def read_instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        name = self.take()
        if self.peek() == "[":
            self.read_range()
        self.take("(")
        pins = {}
        if self.peek() == ")":
            self.take()
            self.take(";")
            module.instances[name] = (master, pins)
            return
        while True:
            if self.peek() != ".":
                raise ParseError(f"instance {name} of {master} connects pins by order, which is not read")
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.read_expression(module)
            self.take(")")
            pins[pin] = bits
            if self.take() == ")":
                break
        self.take(";")
        module.instances[name] = (master, pins)

    def read_module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                value = self.peek()
                if value in ("input", "output", "inout"):
                    kind = self.take()
                    while self.peek() in ("wire", "reg", "logic", "signed"):
                        self.take()
                    bus = self.read_range() if self.peek() == "[" else None
                    name = self.take()
                    if bus:
                        module.port_ranges[name] = bus
                    for bit in module.port_bits(name):
                        module.ports[bit] = kind
                else:
                    self.take()
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            value = self.peek()
            if value is None:
                raise ParseError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.read_declaration(module, self.take())
            elif value in ("wire", "reg", "tri", "supply0", "supply1", "logic"):
                self.take()
                self.read_declaration(module, "wire")
            elif value == "assign":
                self.take()
                left = self.read_expression(module)
                self.take("=")
                right = self.read_expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["const0"] * (len(left) - len(right)) + right
                module.aliases.extend(zip(left, right))
            elif value in ("timescale", "`timescale"):
                self.skip_to(";")
            elif self.tokens[self.index][0] == "name":
                master = self.take()
                self.read_instance(module, master)
            else:
                raise ParseError(f"unexpected {value!r} in module {module.name}")


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"`[^\n]*", " ", text)
        reader = VerilogReader(tokenize(text))
        while reader.peek() is not None:
            if reader.peek() != "module":
                raise ParseError(f"{path}: unexpected {reader.peek()!r} outside a module")
            module = reader.read_module()
            modules[module.name] = module
    for module in modules.values():
        for name, (master, pins) in list(module.instances.items()):
            child = modules.get(master)
            flat = {}
            for pin, bits in pins.items():
                if child is not None and pin in child.port_ranges:
                    names = child.port_bits(pin)
                elif len(bits) > 1:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin]
                for pin_bit, net_bit in zip(names, bits):
                    flat[pin_bit] = net_bit
            module.instances[name] = (master, flat)
    return modules


# DEF
def def_unescape(name):
    return name.replace("\\", "")


def def_section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    with open_text(path) as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        raise ParseError(f"{path}: no DESIGN statement")
    module = Module(design.group(1))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    module.dbu = int(units.group(1)) if units else 1000
    module.rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
                   re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    module.placements = {}

    components = def_section(text, "COMPONENTS")
    if components is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    for statement in components.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name = def_unescape(match.group(1))
        module.instances[name] = (match.group(2), {})
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if place:
            module.placements[name] = (int(place.group(1)), int(place.group(2)), place.group(3))

    pins = def_section(text, "PINS") or ""
    for statement in pins.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        module.ports[def_unescape(match.group(1))] = (direction.group(1).lower() if direction else "input")

    nets = def_section(text, "NETS")
    if nets is None:
        raise ParseError(f"{path}: no NETS section")
    for statement in re.split(r";\s*(?=-|\Z)", nets):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        net = def_unescape(match.group(1))
        body = match.group(2).split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            if inst == "PIN":
                module.aliases.append((def_unescape(pin), net))
            else:
                inst = def_unescape(inst)
                if inst not in module.instances:
                    raise ParseError(f"{path}: net {net} names unknown component {inst}")
                module.instances[inst][1][def_unescape(pin)] = net
    return {module.name: module}


def read_design(paths):
    modules = {}
    for path in paths:
        if re.search(r"\.def(\.gz)?$", str(path)):
            modules.update(read_def(path))
        else:
            modules.update(read_verilog([path]))
    return modules


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


# CONNECTIVITY
class Netlist:
    """Bit-level connectivity of one module, with assign aliases merged."""

    def __init__(self, module, modules, masters=None):
        self.module = module
        self.modules = modules
        self.masters = masters or {}
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        for port in module.ports:
            self.find(port)
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                if self.direction(master, pin) == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port, direction in module.ports.items():
            self.port_of.setdefault(self.find(port), []).append(port)

    def find(self, net):
        root = self.parent.setdefault(net, net)
        while root != self.parent[root]:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # Ports keep their own name as the representative.
        if right in self.module.ports:
            left, right = right, left
        self.parent[right] = left

    def direction(self, master, pin):
        child = self.modules.get(master)
        if child is not None:
            return child.ports.get(pin, "input")
        lef = self.masters.get(master)
        if lef is not None and pin in lef["pins"]:
            return lef["pins"][pin]
        if re.fullmatch(r"scan_out\[\d+\]", pin):
            return "output"
        return "output" if pin in LEAF_OUTPUTS else "input"

    def net(self, inst, pin):
        pins = self.module.instances[inst][1]
        if pin not in pins:
            return None
        return self.find(pins[pin])

    def master(self, inst):
        return self.module.instances[inst][0]


def is_scan_flop(master):
    return re.match(r"^SDF", master) is not None


def is_plain_flop(master):
    return re.match(r"^(DFF|ASYNC_DFF|DFFH|DFFL)", master) is not None


def repeater_polarity(master):
    """1 for an inverter, 0 for a buffer or delay cell, None for anything else."""
    if re.match(r"^(INV|CKINV)", master):
        return 1
    if re.match(r"^(BUF|HB\d)", master):
        return 0
    return None


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}[match.group(1)] if match else None
