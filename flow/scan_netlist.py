import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "logic", "reg", "tri", "supply0", "supply1", "wand", "wor")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict  # pin -> connected bits, most significant first


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)  # name -> (direction, range or None)
    wires: dict = field(default_factory=dict)  # name -> range or None
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (left bits, right bits)

    def port_bits(self, name):
        return bits_of(name, self.ports[name][1])


def bits_of(name, span):
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if any(digit in "xXzZ" for digit in digits):
        raise NetlistError(f"unknown bits in constant {token}")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else 32
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' "
                               f"(token {self.position})")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            raise NetlistError(f"{self.path}: expected a name, found '{token}'")
        return token

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def span(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    # An expression as a list of (name, index) and constant items
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            items = self.expression()
            while self.peek() == ",":
                self.take(",")
                items += self.expression()
            self.take("}")
            return items
        if "'" in token:
            self.take()
            return [("const", bit) for bit in constant_bits(token)]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return [("part", name, (high, low))]
            self.take("]")
            return [("bit", name, high)]
        return [("whole", name)]

    def declaration(self, module, direction):
        while self.peek() in NET_KINDS or self.peek() == "signed":
            self.take()
        span = self.span()
        while True:
            name = self.name()
            if direction:
                module.ports[name] = (direction, span)
            else:
                module.wires[name] = span
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def header(self, module):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            direction = None
            span = None
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    direction = self.take()
                    while self.peek() in NET_KINDS or self.peek() == "signed":
                        self.take()
                    span = self.span()
                name = self.name()
                if direction:
                    module.ports[name] = (direction, span)
                else:
                    module.ports[name] = (None, None)
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise NetlistError(f"{self.path}: {cell} {name} has a connection by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def module(self, headers_only):
        self.take("module")
        module = Module(self.name())
        self.header(module)
        while self.peek() != "endmodule":
            token = self.peek()
            if token is None:
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if token in DIRECTIONS:
                self.take()
                self.declaration(module, token)
            elif headers_only:
                self.take()
            elif token in NET_KINDS:
                self.take()
                self.declaration(module, None)
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", token):
                self.instance(module, self.name())
            else:
                raise NetlistError(f"{self.path}: unparsed '{token}' in module {module.name}")
        self.take("endmodule")
        return module

    def modules(self, headers_only):
        found = {}
        while self.peek() is not None:
            if self.peek() == "module":
                module = self.module(headers_only)
                found[module.name] = module
            elif headers_only:
                self.take()
            else:
                raise NetlistError(f"{self.path}: unparsed '{self.peek()}' outside a module")
        return found


def resolve(module, items):
    bits = []
    for item in items:
        if item[0] == "const":
            bits.append(item[1])
        elif item[0] == "bit":
            bits.append(f"{item[1]}[{item[2]}]")
        elif item[0] == "part":
            bits += bits_of(item[1], item[2])
        else:
            name = item[1]
            span = module.ports[name][1] if name in module.ports else module.wires.get(name)
            bits += bits_of(name, span)
    return bits


def read_modules(path, headers_only=False):
    with open(path) as handle:
        modules = Parser(handle.read(), path).modules(headers_only)
    for module in modules.values():
        for instance in module.instances:
            instance.pins = {pin: resolve(module, items) for pin, items in instance.pins.items()}
        module.assigns = [(resolve(module, left), resolve(module, right)) for left, right in module.assigns]
    return modules
