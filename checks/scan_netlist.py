import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name" if SIMPLE_NAME.match(value) else "escaped"
        result.append((kind, value))
    return result


class Parser:
    def __init__(self, text, path):
        self.items = tokens(text, path)
        self.index = 0
        self.path = path

    def peek(self):
        if self.index < len(self.items):
            return self.items[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', read '{value}' near token {self.index}")
        self.index += 1
        return value

    def take_name(self):
        kind, value = self.items[self.index]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: expected a name, read '{value}'")
        self.index += 1
        return value if kind == "name" else "\\" + value

    def modules(self):
        result = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take_name())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take_name())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.aliases.extend(zip(target, source))
            else:
                self.instance(module)

    def declaration(self, module):
        self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take_name()
            if bounds:
                module.ranges[name] = bounds
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.take_name()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameter override on {master}")
        instance = Instance(master, self.take_name().lstrip("\\"))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    # bits are listed from the most significant down
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind = self.items[self.index][0]
        if kind == "number":
            return constant_bits(self.take())
        name = self.take_name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return bus_bits(name, high, low)
        if name in module.ranges:
            return bus_bits(name, *module.ranges[name])
        return [name]


def bus_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def constant_bits(text):
    if "'" not in text:
        raise NetlistError(f"unsized constant {text} in a connection")
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        digits = format(number, "b")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


def port_bits(module, port):
    if port in module.ranges:
        return bus_bits(port, *module.ranges[port])
    return [port]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} defined twice")
            modules[name] = module
    return modules


# nets of one module with its assigns merged, and the pins on each
class Connectivity:
    def __init__(self, module):
        self.module = module
        self.parent = {}
        for target, source in module.aliases:
            self.join(target, source)
        self.pins = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    self.pins.setdefault(net, []).append((instance, pin, len(bits) - 1 - position))
        self.port_of = {}
        for port in module.ports:
            for bit in port_bits(module, port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def net(self, instance, pin, bit=0):
        bits = instance.pins.get(pin, [])
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - bit])
