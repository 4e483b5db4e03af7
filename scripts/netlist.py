# Structural Verilog reader

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATION = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def port_bits(self, port):
        """Bit names of a port, most significant first."""
        if port not in self.ranges:
            return [port]
        high, low = self.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(^|\s)//[^\n]*", " ", text)


def tokens(text):
    for token in TOKEN.findall(strip_comments(text)):
        yield token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def until(self, stop):
        taken = []
        while self.peek() != stop:
            taken.append(self.take())
        self.take(stop)
        return taken


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "s":
        base, digits = digits[0], digits[1:]
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xz" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def expression_bits(reader, module):
    """Bits of one connection expression, most significant first."""
    token = reader.take()
    if token == "{":
        bits = []
        while True:
            bits += expression_bits(reader, module)
            separator = reader.take()
            if separator == "}":
                return bits
            if separator != ",":
                raise ValueError(f"unexpected {separator!r} in a concatenation")
    if "'" in token:
        return constant_bits(token)
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        reader.take("]")
        return [f"{token}[{high}]"]
    return module.port_bits(token)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            reader = Reader(file.read())
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            if reader.peek() == "(":
                reader.take("(")
                module.ports = [token for token in reader.until(")") if token != ","]
            reader.take(";")
            read_body(reader, module)
            modules[module.name] = module
    return modules


def read_body(reader, module):
    while True:
        token = reader.take()
        if token == "endmodule":
            return
        if token in DECLARATION:
            declared = reader.until(";")
            bounds = None
            if declared and declared[0] == "[":
                bounds = (int(declared[1]), int(declared[3]))
                declared = declared[5:]
            for name in declared:
                if name == ",":
                    continue
                if bounds:
                    module.ranges[name] = bounds
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
            continue
        if token == "assign":
            left = expression_bits(reader, module)
            reader.take("=")
            right = expression_bits(reader, module)
            reader.take(";")
            module.assigns += list(zip(left, right))
            continue
        instance = Instance(token, reader.take())
        if instance.name == "#":
            raise ValueError(f"parameterised instance of {token} is not handled")
        reader.take("(")
        while reader.peek() != ")":
            if reader.peek() == ",":
                reader.take(",")
                continue
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            instance.pins[pin] = [] if reader.peek() == ")" else expression_bits(reader, module)
            reader.take(")")
        reader.take(")")
        reader.take(";")
        module.instances.append(instance)
