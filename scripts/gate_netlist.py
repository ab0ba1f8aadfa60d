"""Read a structural Verilog netlist of ASAP7 cells and macros into flat nets.

Modules defined in the files given are flattened into their instances, with
hierarchy levels joined by '/'. Every other master is a leaf: a standard cell
or a macro.
"""

import fnmatch
import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'\s*[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
""", re.X)

DIRECTIONS = ("input", "output", "inout")
SKIPPED = ("supply0", "supply1", "tri", "reg")

# output pin names of the ASAP7 library; macro outputs end in _out
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
MACROS = ("fakeram*", "fakeregfile*")


class NetlistError(Exception):
    pass


def is_constant(bit):
    return bit.startswith("'")


def is_flop(cell):
    return bool(FLOP.match(cell))


def is_macro(cell, patterns=MACROS):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def is_output(cell, pin, patterns=MACROS):
    if is_macro(cell, patterns):
        return pin.endswith("_out")
    return pin in CELL_OUTPUTS


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, source):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"`[^\n]*", " ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.tokens.append((kind, value))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token[1]

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.balanced()
        if self.peek()[1] == "(":
            self.port_list(module)
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word == "wire":
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            elif word in SKIPPED:
                self.skip_to(";")
            elif word == ";":
                continue
            else:
                self.instance(module, word)

    def balanced(self):
        depth = 0
        while True:
            word = self.take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return

    def port_list(self, module):
        self.take("(")
        direction = span = None
        while self.peek()[1] != ")":
            word = self.peek()[1]
            if word == ",":
                self.take()
                continue
            if word in DIRECTIONS:
                direction = self.take()
                if self.peek()[1] == "wire":
                    self.take()
                span = self.span()
            name = self.take()
            module.ports.append(name)
            if direction is not None:
                module.directions[name] = direction
                if span:
                    module.ranges[name] = span
        self.take(")")

    def span(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, word):
        if self.peek()[1] == "wire":
            self.take()
        span = self.span()
        while True:
            name = self.take()
            if word in DIRECTIONS:
                module.directions[name] = word
            if span:
                module.ranges[name] = span
            follow = self.take()
            if follow == "=":
                module.assigns.append((module.bits(name), self.expression(module)))
                follow = self.take()
            if follow == ";":
                return
            if follow != ",":
                raise NetlistError(f"{self.source}: unexpected '{follow}' in the declaration of {name}")

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take()
            self.balanced()
        name = self.take()
        if self.peek()[1] == "[":
            raise NetlistError(f"{self.source}: the instance array {name} of {master} is not read")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.source}: {master} {name} is connected by position, which is not read")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        kind, word = self.peek()
        if word == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                self.take("{")
                inner = []
                while True:
                    inner += self.expression(module)
                    if self.take() == "}":
                        break
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        if kind == "name":
            name = self.take()
            if self.peek()[1] != "[":
                return module.bits(name)
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        raise NetlistError(f"{self.source}: unexpected '{word}' in an expression")


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [f"'{bit}" for bit in format(int(text), "b").rjust(32, "0")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, 16), "b").rjust(per_digit, "0")
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = bits[-width:].rjust(width, fill)
    return [f"'{bit}" for bit in bits]


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Design:
    """Leaf instances and top ports over nets joined across hierarchy and assigns."""

    def __init__(self, modules, top):
        self.parent = {}
        self.instances = []
        self.ports = {}
        module = modules[top]
        for name in module.ports:
            direction = module.directions.get(name)
            if direction is None:
                raise NetlistError(f"port {name} of {top} has no direction")
            self.ports[name] = (direction, module.bits(name))
        self.elaborate(modules, module, "", {}, [top])
        for instance in self.instances:
            instance.pins = {pin: [self.find(bit) for bit in bits] for pin, bits in instance.pins.items()}
        self.ports = {name: (direction, [self.find(bit) for bit in bits]) for name, (direction, bits) in self.ports.items()}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if is_constant(first):
            first, second = second, first
        if is_constant(first) and is_constant(second):
            raise NetlistError(f"constants {first} and {second} are joined")
        self.parent[first] = second

    def elaborate(self, modules, module, prefix, bindings, stack):
        def full(bit):
            return bit if is_constant(bit) else prefix + bit

        for port, outer in bindings.items():
            inner = [full(bit) for bit in module.bits(port)]
            if len(outer) and len(outer) != len(inner):
                raise NetlistError(f"{prefix or module.name}: port {port} has {len(inner)} bits, connected to {len(outer)}")
            for first, second in zip(inner, outer):
                self.join(first, second)
        for left, right in module.assigns:
            if len(left) != len(right):
                right = ["'0"] * (len(left) - len(right)) + right[-len(left):]
            for first, second in zip(left, right):
                self.join(full(first), full(second))
        for master, name, pins in module.instances:
            connected = {pin: [full(bit) for bit in bits] for pin, bits in pins.items()}
            if master in modules:
                if master in stack:
                    raise NetlistError(f"module {master} instantiates itself")
                self.elaborate(modules, modules[master], f"{prefix}{name}/", connected, stack + [master])
            else:
                self.instances.append(Instance(prefix + name, master, connected))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path, errors="replace") as stream:
            text = stream.read()
        modules.update(Parser(text, str(path)).modules())
    return modules


def read_design(paths, top=None):
    modules = read_modules(paths)
    if not modules:
        raise NetlistError("no module found")
    if top is None:
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"give the top module, one of {', '.join(sorted(tops))}")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"no module {top}")
    return Design(modules, top)


class Nets:
    """Driver and loads of every net: (instance, pin, bit) or ('', port, bit) for a top port."""

    def __init__(self, design, macros=MACROS):
        self.ports = design.ports
        self.drivers = {}
        self.loads = {}
        for name, (direction, bits) in design.ports.items():
            for index, bit in enumerate(reversed(bits)):
                end = (None, name, index if len(bits) > 1 else None)
                if direction == "input":
                    self.drive(bit, end)
                else:
                    self.loads.setdefault(bit, []).append(end)
        for instance in design.instances:
            for pin, bits in instance.pins.items():
                output = is_output(instance.cell, pin, macros)
                for index, bit in enumerate(reversed(bits)):
                    end = (instance, pin, index if len(bits) > 1 else None)
                    if output:
                        self.drive(bit, end)
                    else:
                        self.loads.setdefault(bit, []).append(end)

    def port_bit(self, name, index):
        bits = self.ports[name][1]
        return bits[len(bits) - 1 - index]

    def drive(self, bit, end):
        if not is_constant(bit):
            self.drivers[bit] = end


def pin_name(pin, index):
    return pin if index is None else f"{pin}[{index}]"


def describe(end):
    instance, pin, index = end
    if instance is None:
        return f"port {pin_name(pin, index)}"
    return f"{instance.name}/{pin_name(pin, index)} ({instance.cell})"


def bit_ranges(indices):
    indices = sorted(set(indices))
    parts = []
    start = previous = None
    for index in indices:
        if start is not None and index == previous + 1:
            previous = index
            continue
        if start is not None:
            parts.append(f"{previous}:{start}" if previous != start else f"{start}")
        start = previous = index
    if start is not None:
        parts.append(f"{previous}:{start}" if previous != start else f"{start}")
    return ",".join(reversed(parts))
