"""Liberty functions, flat gate netlists and their simulation on random words, for the netlist patch."""

import hashlib
import re
from dataclasses import dataclass, field
from pathlib import Path

# liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\\n")):
            continue
        yield token


@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)


def parse_liberty(text):
    """Nested groups of a Liberty file; attribute values keep their quotes stripped."""
    tokens = list(liberty_tokens(text))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # one token: some files leave out the semicolon at the end of a line
            stack[-1].attributes[name] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            close = tokens.index(")", position + 2)
            args = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
            continue
        position += 1
    return root


@dataclass
class Pin:
    name: str
    direction: str
    function: str = ""


@dataclass
class Cell:
    name: str
    pins: dict
    buses: dict
    kind: str  # comb, seq or other
    state_function: dict = field(default_factory=dict)
    area: float = 0.0

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin].direction
        base = pin.split("[")[0]
        return self.buses.get(base, "")

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction in ("output", "inout") and pin.function]

    def inputs(self):
        return [pin.name for pin in self.pins.values() if pin.direction == "input"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(Path(path).read_text())
        for library in root.groups:
            for group in library.groups:
                if group.kind != "cell":
                    continue
                pins = {}
                buses = {}
                sequential = False
                other = False
                for inner in group.groups:
                    if inner.kind == "pin":
                        for name in inner.args:
                            pins[name] = Pin(name, inner.attributes.get("direction", ""),
                                             inner.attributes.get("function", ""))
                    elif inner.kind == "bus":
                        buses[inner.args[0]] = inner.attributes.get("direction", "")
                        for bit in inner.groups:
                            if bit.kind == "pin":
                                for name in bit.args:
                                    pins[name] = Pin(name, bit.attributes.get("direction", buses[inner.args[0]]),
                                                     bit.attributes.get("function", ""))
                    elif inner.kind in ("ff", "latch", "ff_bank", "latch_bank"):
                        sequential = True
                    elif inner.kind == "statetable":
                        other = True
                outputs = [pin for pin in pins.values() if pin.direction == "output"]
                if sequential:
                    kind = "seq"
                elif other or any(not pin.function for pin in outputs) or not outputs:
                    kind = "other"
                else:
                    kind = "comb"
                area = float(group.attributes.get("area", 0) or 0)
                cells[group.args[0]] = Cell(group.args[0], pins, buses, kind, area=area)
    return cells


# boolean functions of liberty, compiled to python on integers whose bits are vectors

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()*&+|^])")


def compile_function(text):
    """Python source of a Liberty function over v0, v1, ... (M is all ones) and the names of those inputs."""
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function {text!r}")
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def starts_operand(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token))

    def parse_or():
        nonlocal position
        left = parse_xor()
        while peek() in ("+", "|"):
            position += 1
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        nonlocal position
        left = parse_and()
        while peek() == "^":
            position += 1
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        nonlocal position
        left = parse_unary()
        while True:
            if peek() in ("*", "&"):
                position += 1
                left = f"({left} & {parse_unary()})"
            elif starts_operand(peek()):
                left = f"({left} & {parse_unary()})"
            else:
                return left

    def parse_unary():
        nonlocal position
        token = peek()
        if token == "!":
            position += 1
            value = f"(M ^ {parse_unary()})"
        elif token == "(":
            position += 1
            value = parse_or()
            if peek() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            position += 1
        elif token == "0":
            position += 1
            value = "0"
        elif token == "1":
            position += 1
            value = "M"
        elif starts_operand(token):
            position += 1
            if token not in names:
                names.append(token)
            value = f"v{names.index(token)}"
        else:
            raise ValueError(f"cannot read function {text!r} at {token!r}")
        while peek() == "'":
            position += 1
            value = f"(M ^ {value})"
        return value

    source = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return source, names


_COMPILED = {}


def function_of(text):
    """A callable (M, values by name) -> int and its input names, cached by text."""
    if text not in _COMPILED:
        source, names = compile_function(text)
        arguments = ", ".join(f"v{index}" for index in range(len(names)))
        code = eval(f"lambda M, {arguments}: {source}" if names else f"lambda M: {source}")
        _COMPILED[text] = (code, names)
    return _COMPILED[text]


def truth_table(text, order):
    """Truth table of a function over the given input order: bit r is the value for row r."""
    code, names = function_of(text)
    rows = 1 << len(order)
    mask = (1 << rows) - 1
    patterns = {}
    for index, name in enumerate(order):
        pattern = 0
        for row in range(rows):
            if (row >> index) & 1:
                pattern |= 1 << row
        patterns[name] = pattern
    if "IQ" in patterns and "IQN" not in patterns:
        patterns["IQN"] = mask ^ patterns["IQ"]
    return code(mask, *[patterns[name] for name in names]) & mask


# verilog gate netlists

VERILOG_TOKEN = re.compile(r"\s+|/\*.*?\*/|//[^\n]*|(\\\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([()\[\]{};:,.=#])", re.S)

CONSTANT_ZERO = "1'b0"
CONSTANT_ONE = "1'b1"


@dataclass
class Instance:
    name: str
    master: str
    pins: dict  # pin -> net


class Netlist:
    def __init__(self):
        self.top = ""
        self.port_order = []
        self.port_ranges = {}  # base -> (direction, msb, lsb) or (direction, None, None)
        self.ports = {}  # bit name -> direction
        self.instances = {}
        self.port_bits = set()
        self.wires = set()

    def nets(self):
        found = set(self.ports)
        for instance in self.instances.values():
            found.update(instance.pins.values())
        found.discard(CONSTANT_ZERO)
        found.discard(CONSTANT_ONE)
        return found


def verilog_tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        escaped, based, word, number, punctuation = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif based:
            yield ("const", based)
        elif word:
            yield ("word", word)
        elif number:
            yield ("number", number)
        elif punctuation:
            yield ("punct", punctuation)


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [CONSTANT_ONE if (number >> bit) & 1 else CONSTANT_ZERO for bit in reversed(range(int(width)))]


def read_verilog(path):
    tokens = list(verilog_tokens(Path(path).read_text()))
    netlist = Netlist()
    position = 0
    vectors = {}

    def take(kind=None, value=None):
        nonlocal position
        token = tokens[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise ValueError(f"{path}: expected {value or kind}, found {token[1]!r}")
        position += 1
        return token

    def at(value):
        return position < len(tokens) and tokens[position][1] == value and tokens[position][0] == "punct"

    def expression():
        """Bits of an expression, most significant first."""
        nonlocal position
        kind, value = tokens[position]
        if kind == "punct" and value == "{":
            position += 1
            bits = []
            while not at("}"):
                bits.extend(expression())
                if at(","):
                    position += 1
            position += 1
            return bits
        if kind == "const":
            position += 1
            return constant_bits(value)
        if kind in ("name", "word"):
            position += 1
            if at("["):
                position += 1
                index = int(take("number")[1])
                if at(":"):
                    position += 1
                    low = int(take("number")[1])
                    take("punct", "]")
                    step = -1 if index >= low else 1
                    return [f"{value}[{bit}]" for bit in range(index, low + step, step)]
                take("punct", "]")
                return [f"{value}[{index}]"]
            if kind == "word" and value in vectors:
                msb, lsb = vectors[value]
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [value]
        raise ValueError(f"{path}: cannot read expression at {value!r}")

    def declaration(direction):
        nonlocal position
        msb = lsb = None
        if at("["):
            position += 1
            msb = int(take("number")[1])
            take("punct", ":")
            lsb = int(take("number")[1])
            take("punct", "]")
        while True:
            name = take()[1]
            if msb is not None:
                vectors[name] = (msb, lsb)
            if direction != "wire":
                netlist.port_ranges[name] = (direction, msb, lsb)
                if msb is None:
                    netlist.ports[name] = direction
                else:
                    step = -1 if msb >= lsb else 1
                    for bit in range(msb, lsb + step, step):
                        netlist.ports[f"{name}[{bit}]"] = direction
                        netlist.port_bits.add(f"{name}[{bit}]")
            else:
                netlist.wires.add(name)
            if at(","):
                position += 1
                continue
            take("punct", ";")
            return

    take("word", "module")
    netlist.top = take()[1]
    take("punct", "(")
    while not at(")"):
        kind, value = take()
        if kind in ("name", "word"):
            netlist.port_order.append(value)
    take("punct", ")")
    take("punct", ";")
    assigns = []
    while True:
        kind, value = tokens[position]
        if kind == "word" and value == "endmodule":
            break
        if kind == "word" and value in ("input", "output", "inout", "wire"):
            position += 1
            declaration(value)
            continue
        if kind == "word" and value == "assign":
            position += 1
            left = expression()
            take("punct", "=")
            right = expression()
            take("punct", ";")
            assigns.extend(zip(left, right))
            continue
        master = take()[1]
        name = take()[1]
        take("punct", "(")
        pins = {}
        while not at(")"):
            take("punct", ".")
            pin = take()[1]
            take("punct", "(")
            bits = [] if at(")") else expression()
            take("punct", ")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if at(","):
                position += 1
        take("punct", ")")
        take("punct", ";")
        netlist.instances[name] = Instance(name, master, pins)
    if assigns:
        # an assign joins two nets: the right side's name is used for both
        alias = {left: right for left, right in assigns}
        for instance in netlist.instances.values():
            for pin, net in instance.pins.items():
                while net in alias and net not in netlist.ports:
                    net = alias[net]
                instance.pins[pin] = net
        netlist.assigns = assigns
    else:
        netlist.assigns = []
    return netlist


def verilog_name(name, port_bits):
    if name in (CONSTANT_ZERO, CONSTANT_ONE) or name in port_bits:
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def database_name(name, port_bits):
    """The name as the layout database and DEF hold it."""
    if name in port_bits:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def write_verilog(netlist, path, header=""):
    lines = []
    if header:
        lines.append(f"/* {header} */")
    lines.append(f"module {netlist.top} (" + ",\n    ".join(netlist.port_order) + ");")
    for name in netlist.port_order:
        direction, msb, lsb = netlist.port_ranges[name]
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {name};")
    declared = set(netlist.ports)
    for net in sorted(netlist.nets() - declared):
        lines.append(f"  wire {verilog_name(net, netlist.port_bits)};")
    for net_left, net_right in getattr(netlist, "assigns", []):
        lines.append(f"  assign {verilog_name(net_left, netlist.port_bits)} = {verilog_name(net_right, netlist.port_bits)};")
    for instance in netlist.instances.values():
        groups = {}
        for pin, net in instance.pins.items():
            match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
            if match:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                groups[pin] = net
        connections = []
        for pin, net in groups.items():
            if isinstance(net, dict):
                bits = [net.get(bit, "") for bit in range(max(net), -1, -1)]
                text = "{" + ", ".join(verilog_name(bit, netlist.port_bits) if bit else "1'bz" for bit in bits) + "}"
            else:
                text = verilog_name(net, netlist.port_bits)
            connections.append(f".{pin}({text})")
        lines.append(f"  {instance.master} {verilog_name(instance.name, set())} (" + ",\n    ".join(connections) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# connectivity and simulation

class Circuit:
    """A netlist with its drivers and loads by the cells' Liberty directions."""

    def __init__(self, netlist, cells, side):
        self.netlist = netlist
        self.cells = cells
        self.side = side
        self.driver = {}
        self.loads = {}
        missing = sorted({instance.master for instance in netlist.instances.values()
                          if instance.master not in cells and instance.pins})
        if missing:
            raise ValueError(f"{side}: no Liberty for {', '.join(missing[:8])}")
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for instance in netlist.instances.values():
            if not instance.pins:
                continue
            cell = cells[instance.master]
            for pin, net in instance.pins.items():
                direction = cell.direction(pin)
                pin_object = cell.pins.get(pin)
                drives = direction == "output" or (direction == "inout" and pin_object is not None and pin_object.function)
                if drives:
                    if net in self.driver and self.driver[net][0] != "port":
                        raise ValueError(f"{side}: net {net} has several drivers")
                    if net not in self.driver or self.driver[net][0] == "port":
                        self.driver[net] = (instance.name, pin)
                elif direction in ("input", "inout"):
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def kind(self, name):
        return self.cells[self.netlist.instances[name].master].kind

    def cut_key(self, net):
        """The shared name of a net that starts a cone, or None for a net that a gate drives."""
        if net in (CONSTANT_ZERO, CONSTANT_ONE):
            return net
        source = self.driver.get(net)
        if source is None:
            return f"undriven {self.side} {net}"
        name, pin = source
        if name == "port":
            return f"port {pin}"
        kind = self.kind(name)
        if kind == "comb":
            return None
        if kind == "seq":
            return f"state {name}"
        return f"pin {name}/{pin}"

    def gate_inputs(self, net):
        """Function text and its input nets for a net that a gate drives (or a register's output)."""
        name, pin = self.driver[net]
        instance = self.netlist.instances[name]
        cell = self.cells[instance.master]
        text = cell.pins[pin].function
        code, names = function_of(text)
        return text, [instance.pins.get(input_name, CONSTANT_ZERO) if input_name not in ("IQ", "IQN") else input_name
                      for input_name in names]


def random_word(key, width, salt):
    digest = hashlib.blake2b(f"{salt}:{key}".encode(), digest_size=64).digest()
    value = int.from_bytes(digest, "little")
    while value.bit_length() < width:
        digest = hashlib.blake2b(digest, digest_size=64).digest()
        value = (value << 512) | int.from_bytes(digest, "little")
    return value & ((1 << width) - 1)


class Stimulus:
    """Values of the cut points: random words, held inputs, and appended vectors from counterexamples."""

    def __init__(self, width, held, salt="eco"):
        self.width = width
        self.held = held
        self.salt = salt
        self.extra = []
        self.cache = {}

    @property
    def total(self):
        return self.width + len(self.extra)

    def mask(self):
        return (1 << self.total) - 1

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        if key == CONSTANT_ZERO:
            value = 0
        elif key == CONSTANT_ONE:
            value = self.mask()
        elif key.startswith("port ") and key[5:] in self.held:
            value = self.mask() if self.held[key[5:]] else 0
        else:
            value = random_word(key, self.width, self.salt)
            if self.extra:
                bits = random_word(key, len(self.extra), self.salt + "+extra")
                for index, vector in enumerate(self.extra):
                    if key in vector:
                        bits = (bits & ~(1 << index)) | (int(vector[key]) << index)
                value |= bits << self.width
        self.cache[key] = value
        return value

    def add(self, vector):
        self.extra.append(vector)
        self.cache = {}


def simulate(circuit, stimulus, overrides=None):
    """Every net's word; overrides hold some nets at given words."""
    mask = stimulus.mask()
    values = {CONSTANT_ZERO: 0, CONSTANT_ONE: mask}
    values.update(overrides or {})
    instances = circuit.netlist.instances
    cells = circuit.cells

    def evaluate(start):
        # depth first, with each net marked while its inputs are worked out, to find loops
        open_nets = set()
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            key = circuit.cut_key(net)
            if key is not None:
                if key.startswith("state "):
                    name, pin = circuit.driver[net]
                    values[net] = register_state_value(circuit, stimulus, name, pin)
                else:
                    values[net] = stimulus.value(key)
                stack.pop()
                continue
            name, pin = circuit.driver[net]
            instance = instances[name]
            code, names = function_of(cells[instance.master].pins[pin].function)
            inputs = [instance.pins.get(input_name, CONSTANT_ZERO) for input_name in names]
            pending = [net_in for net_in in inputs if net_in not in values]
            if pending:
                if net in open_nets:
                    raise ValueError(f"{circuit.side}: combinational loop through {net}")
                open_nets.add(net)
                stack.extend(pending)
                continue
            open_nets.discard(net)
            values[net] = code(mask, *[values[net_in] for net_in in inputs]) & mask
            stack.pop()

    for net in list(circuit.driver) + list(circuit.loads):
        evaluate(net)
    return values


def register_state_value(circuit, stimulus, name, pin):
    """Word of a register's output pin from its state."""
    instance = circuit.netlist.instances[name]
    cell = circuit.cells[instance.master]
    code, names = function_of(cell.pins[pin].function)
    state = stimulus.value(f"state {name}")
    mask = stimulus.mask()
    args = []
    for input_name in names:
        if input_name == "IQ":
            args.append(state)
        elif input_name == "IQN":
            args.append(mask ^ state)
        else:
            raise ValueError(f"register {name} output {pin} reads {input_name}")
    return code(mask, *args) & mask
