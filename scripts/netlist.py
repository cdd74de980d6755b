import glob
import gzip
import os
import re
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_GROUPS = {
    "AO": "211120",
    "OA": "211120",
    "SIMPLE": "211120",
    "INVBUF": "220122",
    "SEQ": "220123",
}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]|\S")


class NetlistError(Exception):
    pass


def kit_liberty(corner="SS", flavours=("RVT", "LVT", "SLVT")):
    paths = []
    for flavour in flavours:
        for group, date in LIBERTY_GROUPS.items():
            found = glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib*"))
            if len(found) != 1:
                raise NetlistError(f"no single Liberty file for {group} {flavour} {corner} under {PLATFORM}")
            paths.append(found[0])
    return paths


def flavour(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return FLAVOURS.get(match.group(1)) if match else None


def is_physical(master):
    return master.startswith(PHYSICAL)


def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        bits = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                bits.extend(self.bits(port))
        return bits


class Netlist:
    def __init__(self, path):
        self.path = path
        self.modules = {}
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        while self.position < len(self.tokens):
            self.module()
        if not self.modules:
            raise NetlistError(f"{path}: no module")

    def fail(self, message):
        near = " ".join(self.tokens[self.position:self.position + 8])
        raise NetlistError(f"{self.path}: {message} near '{near}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.fail(f"'{token}' is no name")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"'{token}' is no number")
        return int(token)

    def module(self):
        if self.take() != "module":
            self.position -= 1
            self.fail("expected a module")
        module = Module(self.name())
        self.modules[module.name] = module
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.fail("ANSI port declarations are not read")
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif token == "assign":
                self.assignment(module)
            elif token is None:
                self.fail("module without endmodule")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek() == "wire":
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.name()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.fail("bad declaration")

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.fail("bad concatenation")
        if token == ")":
            return []
        if "'" in token:
            self.take()
            return constant_bits(token, self)
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [bit_name(name, index) for index in range(high, low + step, step)]
        return module.bits(name)

    def assignment(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths")
        module.aliases.extend(zip(left, right))

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            self.fail("parameterized instances are not read")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.fail(f"instance {name} twice")
        module.instances[name] = (master, pins)


def constant_bits(token, parser):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        parser.fail(f"constant {token} is not fully defined")
    value = int(digits, base)
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


class Nets:
    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.pins = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else bit_name(pin, len(bits) - 1 - offset)
                    net = self.find(bit)
                    self.pins[(name, key)] = net
                    self.loads[net].append((name, key))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def net(self, instance, pin):
        return self.pins.get((instance, pin))


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.power_pins = []
        self.storage = None
        self.clock_gate = None
        self.state_table = False
        self.gate_pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def sequential(self):
        return self.storage is not None or self.clock_gate is not None

    def follower(self):
        inputs, outputs = self.inputs(), self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return inputs[0], True
        return None


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


ATTRIBUTE = re.compile(r'^\s*([A-Za-z_0-9]+)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r"^\s*([A-Za-z_0-9]+)\s*\(([^)]*)\)\s*\{")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"no Liberty file {path}")
        with open_text(path) as handle:
            depth = 0
            cell = pin = storage = None
            cell_depth = pin_depth = storage_depth = None
            skip_to = None
            for line in handle:
                opened, closed = line.count("{"), line.count("}")
                if skip_to is not None:
                    depth += opened - closed
                    if depth <= skip_to:
                        skip_to = None
                    continue
                group = GROUP.match(line)
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    if kind == "cell":
                        if argument in wanted and argument not in cells:
                            cell = Cell(argument)
                            cell_depth = depth
                        else:
                            skip_to = depth
                            depth += opened - closed
                            if depth <= skip_to:
                                skip_to = None
                            continue
                    elif cell is not None and kind == "pin" and pin is None:
                        pin = argument
                        pin_depth = depth
                    elif cell is not None and kind == "pg_pin":
                        cell.power_pins.append(argument)
                    elif cell is not None and kind in ("ff", "latch"):
                        names = [name.strip() for name in argument.split(",")]
                        storage = {"kind": kind, "state": names[0], "complement": names[1] if len(names) > 1 else None}
                        cell.storage = storage
                        storage_depth = depth
                    elif cell is not None and kind == "statetable":
                        cell.state_table = True
                elif cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if pin is not None and depth == pin_depth + 1:
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key in ("function", "state_function"):
                                cell.functions[pin] = value
                            elif key in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin",
                                         "clock_gate_out_pin") and value == "true":
                                cell.gate_pins[pin] = key
                        elif storage is not None and depth == storage_depth + 1:
                            storage[key] = value
                        elif depth == cell_depth + 1 and key == "clock_gating_integrated_cell":
                            cell.clock_gate = value
                depth += opened - closed
                if pin is not None and depth <= pin_depth:
                    pin = None
                if storage is not None and depth <= storage_depth:
                    storage = None
                if cell is not None and depth <= cell_depth:
                    cells[cell.name] = cell
                    cell = None
        if all(name in cells for name in wanted):
            break
    return cells

