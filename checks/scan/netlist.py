import re

TOKEN = re.compile(
    r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S",
    re.S,
)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> direction
        self.widths = {}       # name -> (msb, lsb)
        self.instances = {}    # name -> (cell, {pin: [bits, msb first]})
        self.assigns = []      # (lhs bit, rhs bit)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def constant_bits(token):
    size, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        digits = bin(int(digits, 16 if base == "h" else 10))[2:]
    return ["1'b" + bit for bit in digits.zfill(int(size))[-int(size):]]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.items[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            return constant_bits(token)
        name = token
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.skip_statement()
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "supply0", "supply1"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width:
                        module.widths[name] = width
                    if token in ("input", "output", "inout"):
                        module.ports[name] = token
                    if self.take() == ";":
                        break
                continue
            if token == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                if len(lhs) != len(rhs):
                    raise ValueError(f"assign width mismatch in {module.name}: {lhs} = {rhs}")
                module.assigns += list(zip(lhs, rhs))
                continue
            cell = token
            name = self.take()
            if name == "#":
                raise ValueError(f"parameterized instance of {cell} in {module.name}")
            pins = {}
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression(module)
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances[name] = (cell, pins)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.take()
                continue
            module = self.module()
            found[module.name] = module
        return found


def read_modules(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def port_directions(path):
    # Cell pin directions from a Verilog model (port declarations only).
    directions = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = re.split(r"[\s(#]", line.split("module", 1)[1].strip())[0]
                directions[current] = {}
            elif words[0] in ("input", "output", "inout") and current:
                declaration = re.sub(r"\[[^\]]*\]", "", line.split("//")[0])
                names = declaration.replace(words[0], "", 1).replace(";", "").split(",")
                for name in names:
                    for word in name.split():
                        if word not in ("wire", "reg", "logic"):
                            directions[current][word] = words[0]
            elif words[0] == "endmodule":
                current = None
    return directions


class Connectivity:
    """Net drivers of one module, with cell pin directions."""

    def __init__(self, module, directions):
        self.module = module
        self.driver = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(name):
                    self.driver[bit] = ("port", name, bit)
        for lhs, rhs in module.assigns:
            self.driver[lhs] = ("assign", rhs, None)
        for name, (cell, pins) in module.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                raise ValueError(f"no model for cell {cell} (instance {name})")
            for pin, bits in pins.items():
                if cell_pins.get(pin) != "output":
                    continue
                width = len(bits)
                for index, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    self.driver[bit] = ("cell", name, pin_bit)

    def port_bits(self, name):
        if name in self.module.widths:
            msb, lsb = self.module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def pin_net(self, instance, pin_bit):
        cell, pins = self.module.instances[instance]
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin_bit)
        if pin_bit in pins:
            bits = pins[pin_bit]
            return bits[0] if bits else None
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            index = len(bits) - 1 - int(match.group(2))
            return bits[index] if 0 <= index < len(bits) else None
        return None
