# -----------------------------------------------------------------------------
# netlist.py : structural Verilog reader, one name a bit
# -----------------------------------------------------------------------------
import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


@dataclass
class Instance:
    kind: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        """Bit names of a declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        return [bit for port in self.ports
                if direction is None or self.directions.get(port) == direction
                for bit in self.bits(port)]


class Parser:
    def __init__(self, text, source):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"{self.source}: expected {expected!r}, found {token!r} "
                             f"near token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def number(self):
        return int(self.take())

    # -------------------------------------------------------------------------
    # Modules
    # -------------------------------------------------------------------------
    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_parenthesis(after="#")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DECLARATIONS:
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif token in ("parameter", "localparam", "specify", "initial", "always"):
                raise ValueError(f"{self.source}: {module.name} is not a structural netlist ({token})")
            else:
                self.instance(module)

    def skip_parenthesis(self, after=None):
        if after:
            self.take(after)
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def declaration(self, module):
        direction = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            span = (high, low)
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            if self.peek() == "=":
                self.take("=")
                right = self.expression(module)
                module.assigns.append((module.bits(name), right))
            if self.take() == ";":
                return

    def instance(self, module):
        kind = self.take()
        if self.peek() == "#":
            self.skip_parenthesis(after="#")
        name = self.take()
        instance = Instance(kind, name)
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = instance

    # -------------------------------------------------------------------------
    # Expressions, as bit lists most significant first
    # -------------------------------------------------------------------------
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek()) and self.peek(1) == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d*'", token):
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "d":
        digits = bin(int(digits))[2:]
        base = "b"
    size = {"b": 1, "o": 3, "h": 4}[base]
    bits = ""
    for digit in digits:
        bits += digit * size if digit in "xz?" else bin(int(digit, 16))[2:].zfill(size)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"<{bit}>" for bit in bits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(Path(path).read_text(), path).modules())
    return modules
