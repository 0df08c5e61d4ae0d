import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor")
TYPE_WORDS = ("wire", "reg", "logic", "signed", "unsigned", "var")

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DLL|DHL)\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"^[ \t]*`[^\n]*", "", text, flags=re.M)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
        tokens.append(value)
    return tokens


def constant_bits(text):
    """Bits of a Verilog number, most significant first."""
    if "'" not in text:
        value = int(text)
        return [str((value >> index) & 1) for index in reversed(range(32))]
    width_text, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(width_text) if width_text else 32
    bits = []
    if base in "bho":
        step = {"b": 1, "o": 3, "h": 4}[base]
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * step)
            else:
                bits.extend(format(int(digit, 16), f"0{step}b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = ["z" if bit == "?" else bit for bit in bits]
    if len(bits) < width:
        fill = bits[0] if bits and bits[0] in "xz" else "0"
        bits = [fill] * (width - len(bits)) + bits
    return bits[-width:]


@dataclass
class Instance:
    master: str
    name: str
    pins: dict = field(default_factory=dict)   # pin name to token list, resolved later


@dataclass
class Module:
    name: str
    port_order: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)      # name to (msb, lsb)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)     # (lhs tokens, rhs tokens)

    def port_bits(self, name):
        return bits_of(self, name)


def bits_of(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]
    return [(name, None)]


class Parser:
    def __init__(self, tokens, ports_only=False):
        self.tokens = tokens
        self.position = 0
        self.ports_only = ports_only

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def until(self, stop):
        """Tokens up to the stop symbol at nesting level 0, which is consumed."""
        collected = []
        depth = 0
        while True:
            token = self.take()
            if depth == 0 and token == stop:
                return collected
            if token in "({[":
                depth += 1
            elif token in ")}]":
                depth -= 1
            collected.append(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.integer(self.until(":"))
        lsb = self.integer(self.until("]"))
        return msb, lsb

    @staticmethod
    def integer(tokens):
        if len(tokens) != 1 or not tokens[0].isdigit():
            raise NetlistError(f"unsupported range bound {' '.join(tokens)}")
        return int(tokens[0])

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.until(")")
        if self.peek() == "(":
            self.take("(")
            self.header(module)
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if self.ports_only:
                if token in DIRECTIONS:
                    self.declaration(module, token, ";")
                continue
            if token in DIRECTIONS:
                self.declaration(module, token, ";")
            elif token in NET_KINDS:
                while self.peek() in TYPE_WORDS:
                    self.take()
                span = self.range()
                for name in self.names(";"):
                    if span is not None:
                        module.ranges[name] = span
            elif token == "assign":
                for item in split_top(self.until(";"), ","):
                    if "=" not in item:
                        raise NetlistError(f"{module.name}: bad assign {' '.join(item)}")
                    equal = item.index("=")
                    module.assigns.append((item[:equal], item[equal + 1:]))
            elif token in ("parameter", "localparam", "defparam", "genvar"):
                self.until(";")
            else:
                self.instance(module, token)

    def header(self, module):
        if self.peek() == ")":
            self.take()
            return
        items = split_top(self.until(")"), ",")
        direction = None
        span = None
        for item in items:
            words = list(item)
            if words and words[0] in DIRECTIONS:
                direction = words.pop(0)
                span = None
                while words and words[0] in TYPE_WORDS:
                    words.pop(0)
                if words and words[0] == "[":
                    close = words.index("]")
                    inner = words[1:close]
                    colon = inner.index(":")
                    span = (self.integer(inner[:colon]), self.integer(inner[colon + 1:]))
                    words = words[close + 1:]
            if len(words) != 1:
                raise NetlistError(f"{module.name}: unsupported port item {' '.join(item)}")
            name = words[0]
            module.port_order.append(name)
            if direction is not None:
                module.directions[name] = direction
                if span is not None:
                    module.ranges[name] = span

    def declaration(self, module, direction, stop):
        while self.peek() in TYPE_WORDS:
            self.take()
        span = self.range()
        for name in self.names(stop):
            module.directions[name] = direction
            if span is not None:
                module.ranges[name] = span

    def names(self, stop):
        found = []
        for item in split_top(self.until(stop), ","):
            if not item:
                continue
            found.append(item[0])
        return found

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.until(")")
        name = self.take()
        if self.peek() == "[":
            raise NetlistError(f"{module.name}: instance array {name} is not supported")
        self.take("(")
        body = self.until(")")
        self.take(";")
        instance = Instance(master, name)
        for item in split_top(body, ","):
            if not item:
                continue
            if item[0] != ".":
                raise NetlistError(f"{module.name}: positional connection on {name} is not supported")
            pin = item[1]
            if item[2] != "(" or item[-1] != ")":
                raise NetlistError(f"{module.name}: bad connection {' '.join(item)} on {name}")
            instance.pins[pin] = item[3:-1]
        module.instances.append(instance)


def split_top(tokens, separator):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in "({[":
            depth += 1
        elif token in ")}]":
            depth -= 1
        if depth == 0 and token == separator:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def expression_bits(module, tokens):
    """Bits of a connection expression, most significant first. A bit is a
    (net, index) pair or ('const', value)."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise NetlistError(f"{module.name}: bad concatenation {' '.join(tokens)}")
        inner = tokens[1:-1]
        if len(inner) >= 2 and inner[1] == "{" and inner[0].isdigit():
            return expression_bits(module, inner[1:]) * int(inner[0])
        bits = []
        for part in split_top(inner, ","):
            bits.extend(expression_bits(module, part))
        return bits
    first = tokens[0]
    if first[0].isdigit() or first[0] == "'":
        if len(tokens) != 1:
            raise NetlistError(f"{module.name}: bad constant {' '.join(tokens)}")
        return [("const", bit) for bit in constant_bits(first)]
    if len(tokens) == 1:
        return bits_of(module, first)
    if tokens[1] == "[" and tokens[-1] == "]":
        inner = tokens[2:-1]
        if ":" in inner:
            colon = inner.index(":")
            msb = Parser.integer(inner[:colon])
            lsb = Parser.integer(inner[colon + 1:])
            step = -1 if msb >= lsb else 1
            return [(first, index) for index in range(msb, lsb + step, step)]
        return [(first, Parser.integer(inner))]
    raise NetlistError(f"{module.name}: unsupported expression {' '.join(tokens)}")


def read_modules(paths, ports_only=False):
    """Modules of Verilog files. With ports_only, only the port list and
    directions of each module are read, which serves behavioural models."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(tokenize(handle.read()), ports_only).modules()
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules


def bit_name(bit):
    name, index = bit
    if name == "const":
        return f"constant {index}"
    return name if index is None else f"{name}[{index}]"


class Design:
    """A netlist hierarchy with the pin directions of its cells."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.connectivity = {}

    def directions(self, master):
        if master in self.modules:
            return self.modules[master].directions
        if master in self.cells:
            return self.cells[master].directions
        raise NetlistError(f"no model for cell {master}")

    def connect(self, name):
        """Drivers and pin bits of one module, built once."""
        if name in self.connectivity:
            return self.connectivity[name]
        module = self.modules[name]
        drivers = {}
        pins = {}

        def drive(bit, source):
            if bit[0] == "const":
                return
            if bit in drivers and drivers[bit] != source:
                raise NetlistError(f"{name}: {bit_name(bit)} has two drivers")
            drivers[bit] = source

        for port, direction in module.directions.items():
            if direction == "input":
                for bit in bits_of(module, port):
                    drive(bit, ("port", bit))
        for lhs, rhs in module.assigns:
            left = expression_bits(module, lhs)
            right = expression_bits(module, rhs)
            if len(left) != len(right):
                raise NetlistError(f"{name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                drive(target, ("const", source[1]) if source[0] == "const" else ("alias", source))
        for instance in module.instances:
            directions = self.directions(instance.master)
            for pin, tokens in instance.pins.items():
                bits = expression_bits(module, tokens)
                pins[(instance.name, pin)] = bits
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{name}: {instance.master} has no pin {pin} ({instance.name})")
                if direction == "output":
                    targets = bits_of(self.cell_or_module(instance.master), pin)
                    if len(targets) != len(bits):
                        raise NetlistError(f"{name}: {len(bits)} bits on {instance.name}/{pin} of {len(targets)}")
                    for bit, target in zip(bits, targets):
                        drive(bit, ("pin", instance, target))
        self.connectivity[name] = (drivers, pins)
        return drivers, pins

    def cell_or_module(self, master):
        return self.modules.get(master) or self.cells[master]

    def scan_flops(self, name, prefix=""):
        """Hierarchical names of every scan flop under a module."""
        found = []
        for instance in self.modules[name].instances:
            if instance.master in self.modules:
                found.extend(self.scan_flops(instance.master, f"{prefix}{instance.name}/"))
            elif "SI" in self.directions(instance.master):
                found.append(prefix + instance.name)
        return found

    def other_flops(self, name, prefix=""):
        found = []
        for instance in self.modules[name].instances:
            if instance.master in self.modules:
                found.extend(self.other_flops(instance.master, f"{prefix}{instance.name}/"))
            elif instance.master.startswith(("DFF", "SDF")) and "SI" not in self.directions(instance.master):
                found.append(prefix + instance.name)
        return found

    def trace(self, name, bit, memo=None):
        """Follow a scan output bit back through flops, buffers, inverters,
        lockup latches and sub-blocks. Returns (input bit or None, flops from
        input to output, inversion, latches, reason when broken)."""
        if memo is None:
            memo = {}
        key = (name, bit)
        if key in memo:
            return memo[key]
        drivers, pins = self.connect(name)
        module = self.modules[name]
        flops = []
        inversion = 0
        latches = 0
        net = bit
        seen = set()
        result = None
        while result is None:
            if net in seen:
                result = (None, flops, inversion, latches, f"loop at {bit_name(net)}")
                break
            seen.add(net)
            source = drivers.get(net)
            if source is None:
                result = (None, flops, inversion, latches, f"{bit_name(net)} is not driven")
            elif source[0] == "port":
                result = (net, flops, inversion, latches, None)
            elif source[0] == "const":
                result = (None, flops, inversion, latches, f"{bit_name(net)} is tied to {source[1]}")
            elif source[0] == "alias":
                net = source[1]
                if net[0] == "const":
                    result = (None, flops, inversion, latches, f"assigned constant {net[1]}")
            else:
                _, instance, target = source
                pin = target[0]
                master = instance.master
                directions = self.directions(master)
                if master in self.modules:
                    sub = self.modules[master]
                    inner = self.trace(master, target, memo)
                    start, sub_flops, sub_inversion, sub_latches, reason = inner
                    flops.extend(f"{instance.name}/{flop}" for flop in reversed(sub_flops))
                    inversion ^= sub_inversion
                    latches += sub_latches
                    if reason is not None:
                        result = (None, flops, inversion, latches, f"{instance.name}/{reason}")
                        break
                    sub_bits = bits_of(sub, start[0])
                    offset = sub_bits.index(start)
                    connected = pins.get((instance.name, start[0]), [])
                    if len(connected) != len(sub_bits):
                        result = (None, flops, inversion, latches,
                                  f"{instance.name}/{bit_name(start)} is not connected")
                        break
                    net = connected[offset]
                elif "SI" in directions:
                    flops.append(instance.name)
                    if pin == "QN":
                        inversion ^= 1
                    elif pin != "Q":
                        result = (None, flops, inversion, latches, f"{instance.name}/{pin} is not a scan output")
                        break
                    net = self.single(pins, instance, "SI")
                elif BUFFER.match(master) or INVERTER.match(master):
                    if INVERTER.match(master):
                        inversion ^= 1
                    net = self.single(pins, instance, "A")
                elif LATCH.match(master):
                    latches += 1
                    net = self.single(pins, instance, "D")
                else:
                    result = (None, flops, inversion, latches,
                              f"{bit_name(net)} is driven by {instance.name} ({master})")
                if result is None and net is None:
                    result = (None, flops, inversion, latches, f"{instance.name} has an open input")
                elif result is None and net[0] == "const":
                    result = (None, flops, inversion, latches, f"{instance.name} input is tied to {net[1]}")
        start, found, inversion, latches, reason = result
        result = (start, list(reversed(found)), inversion, latches, reason)
        memo[key] = result
        return result

    @staticmethod
    def single(pins, instance, pin):
        bits = pins.get((instance.name, pin), [])
        return bits[0] if len(bits) == 1 else None
