import glob
import os
import re

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<line_comment>//[^\n]*)|(?P<block_comment>/\*.*?\*/)|(?P<attribute>\(\*.*?\*\))"
    r"|(?P<directive>`[^\n]*)|(?P<escaped>\\\S+)|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<symbol>.)",
    re.S,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}
SKIPPED_BLOCKS = {"specify": "endspecify", "primitive": "endprimitive", "function": "endfunction",
                  "task": "endtask", "generate": "endgenerate"}
KIT_CELLS = "platforms/asap7/verilog/stdcell"
THRESHOLDS = ("R", "L", "SL")

BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")


def tokens(text):
    for found in TOKEN.finditer(text):
        kind = found.lastgroup
        if kind in ("space", "line_comment", "block_comment", "attribute", "directive"):
            continue
        value = found.group()
        if kind == "escaped" and SIMPLE_NAME.match(value[1:]):
            value = value[1:]
        yield value


# Constants become one-bit literals, most significant first.
def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else max(len(bits), 32)
    bits = bits[-size:].rjust(size, bits[0] if bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Cell:
    def __init__(self, kind, name, connections):
        self.kind = kind
        self.name = name
        self.connections = connections


# NETLIST READER
class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        value = self.items[self.position]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        depth = 0
        while True:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == symbol and depth <= 0:
                return

    def skip_balanced(self):
        opening = self.take()
        closing = {"(": ")", "[": "]", "{": "}"}[opening]
        depth = 1
        while depth:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1

    def constant_expression(self):
        # Ranges in netlists are plain numbers.
        value = int(self.take())
        while self.peek() in ("-", "+"):
            sign = self.take()
            value = value - int(self.take()) if sign == "-" else value + int(self.take())
        return value

    def range(self):
        self.take("[")
        high = self.constant_expression()
        low = high
        if self.peek() == ":":
            self.take()
            low = self.constant_expression()
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek() is not None:
            value = self.take()
            if value in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif value in SKIPPED_BLOCKS:
                while self.take() != SKIPPED_BLOCKS[value]:
                    pass
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        if self.peek() == "(":
            self.take()
            self.port_list(module)
        self.take(";")
        statements = []
        while True:
            value = self.peek()
            if value in ("endmodule", None):
                self.position += 1
                break
            if value in SKIPPED_BLOCKS:
                self.take()
                while self.take() != SKIPPED_BLOCKS[value]:
                    pass
            elif value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                start = self.position
                self.skip_to(";")
                statements.append(("assign", start))
            elif value in ("parameter", "localparam", "timeunit", "timeprecision"):
                self.skip_to(";")
            else:
                start = self.position
                self.skip_to(";")
                statements.append(("cell", start))
        end = self.position
        for kind, start in statements:
            self.position = start
            if kind == "assign":
                self.assign(module)
            else:
                self.instances(module)
        self.position = end
        return module

    def port_list(self, module):
        direction = None
        port_range = None
        while self.peek() != ")":
            value = self.take()
            if value == ",":
                continue
            if value in ("input", "output", "inout"):
                direction, port_range = value, None
                continue
            if value in ("wire", "reg", "logic", "signed", "var"):
                continue
            if value == "[":
                self.position -= 1
                port_range = self.range()
                continue
            module.ports.append(value)
            if direction:
                module.direction[value] = direction
                if port_range:
                    module.ranges[value] = port_range
        self.take(")")

    def declaration(self, module):
        kind = self.take()
        declared_range = None
        while self.peek() in ("wire", "reg", "logic", "signed", "var") or self.peek() == "[":
            if self.peek() == "[":
                declared_range = self.range()
            else:
                self.take()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if declared_range:
                module.ranges[name] = declared_range
            if kind in ("supply0", "supply1"):
                module.assigns.append(([name], ["1'b0" if kind == "supply0" else "1'b1"]))
            if self.peek() == "=":
                self.take()
                module.assigns.append((module.bits(name), self.expression(module)))
            if self.take() == ";":
                return

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def expression(self, module):
        value = self.take()
        if value == "{":
            if self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = self.concatenation(module)
                self.take("}")
                return inner * count
            self.position -= 1
            self.take("{")
            return self.concatenation(module)
        if value[0].isdigit() or value[0] == "'":
            return constant_bits(value)
        if self.peek() == "[":
            high, low = self.range()
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return module.bits(value)

    def concatenation(self, module):
        bits = []
        while True:
            bits += self.expression(module)
            if self.peek() == ",":
                self.take()
                continue
            self.take("}")
            return bits

    def instances(self, module):
        kind = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        while True:
            name = self.take()
            if self.peek() == "[":
                self.range()
            self.take("(")
            connections = {}
            position = 0
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                if self.peek() == ".":
                    self.take()
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                else:
                    connections[position] = self.expression(module)
                    position += 1
            self.take(")")
            module.cells.append(Cell(kind, name, connections))
            if self.take() == ";":
                return


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            modules.update(Parser(source.read()).modules())
    return modules


# CELL LIBRARY
# Only the port directions and widths of each model are needed, so the models
# are read by their declarations alone.
def read_library(paths):
    library = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            module = Module(found.group(1))
            for statement in re.finditer(r"\b(input|output|inout)\b([^;]*)", found.group(2)):
                direction = statement.group(1)
                port_range = None
                for item in (statement.group(1) + statement.group(2)).split(","):
                    words = re.findall(r"\[[^\]]*\]|[\w$]+", item)
                    for word in words[:-1]:
                        if word in ("input", "output", "inout"):
                            direction, port_range = word, None
                        elif word.startswith("["):
                            high, low = word[1:-1].split(":")
                            port_range = (int(high), int(low))
                    if not words or words[-1] in ("input", "output", "inout", "reg", "wire", "logic"):
                        continue
                    name = words[-1]
                    module.ports.append(name)
                    module.direction[name] = direction
                    if port_range:
                        module.ranges[name] = port_range
            library[module.name] = module
    return library


def add_thresholds(library):
    for name in list(library):
        if name.endswith("_ASAP7_75t_R"):
            for threshold in THRESHOLDS[1:]:
                library.setdefault(name[:-1] + threshold, library[name])
    return library


def kit_files(flow_home):
    kit = sorted(glob.glob(os.path.join(flow_home, KIT_CELLS, "asap7sc7p5t_*.v")))
    if not kit:
        raise FileNotFoundError(f"no cell models under {os.path.join(flow_home, KIT_CELLS)}")
    return kit + [os.path.join(flow_home, KIT_CELLS, "empty.v")]


# The kit's models cover the RVT cells only. The LVT and SLVT cells are given
# renamed copies in the work folder, without the tables they share.
def cell_model_files(flow_home, work, used_cells):
    kit = kit_files(flow_home)
    files = list(kit)
    thresholds = {match.group(1) for match in
                  (re.search(r"_ASAP7_75t_(R|L|SL)$", cell) for cell in used_cells) if match}
    os.makedirs(work, exist_ok=True)
    for threshold in sorted(thresholds - {"R"}):
        copy = os.path.join(work, f"asap7_cells_{threshold}.v")
        with open(copy, "w") as out:
            for path in kit:
                text = open(path).read()
                text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
        files.append(copy)
    return files


# HIERARCHY
# A net is addressed by its context (one instance of a module) and its name in
# that module. Contexts are made when a trace first enters them.
class Context:
    def __init__(self, design, module, parent=None, cell=None):
        self.design = design
        self.module = module
        self.parent = parent
        self.cell = cell
        self.children = {}
        self.path = "" if parent is None else parent.path + cell.name + "/"

    def child(self, cell):
        if cell.name not in self.children:
            self.children[cell.name] = Context(self.design, self.design.modules[cell.kind], self, cell)
        return self.children[cell.name]


class Index:
    def __init__(self, module, design):
        self.pins = {}
        self.aliases = {}
        self.ports = {}
        for cell in module.cells:
            target = design.modules.get(cell.kind) or design.library.get(cell.kind)
            for pin, bits in cell.connections.items():
                if isinstance(pin, int):
                    pin = target.ports[pin] if target and pin < len(target.ports) else pin
                for offset, bit in enumerate(bits):
                    if not is_constant(bit):
                        self.pins.setdefault(bit, []).append((cell, pin, len(bits) - 1 - offset))
        for left, right in module.assigns:
            for target_bit, source_bit in zip(reversed(left), reversed(right)):
                if is_constant(source_bit):
                    self.pins.setdefault(target_bit, []).append((None, source_bit, 0))
                    continue
                self.aliases.setdefault(target_bit, []).append(source_bit)
                self.aliases.setdefault(source_bit, []).append(target_bit)
        for port in module.ports:
            bits = module.bits(port)
            for offset, bit in enumerate(bits):
                self.ports.setdefault(bit, []).append((port, len(bits) - 1 - offset))


# Positions count from the least significant bit.
def bit_of(bits, position):
    return bits[len(bits) - 1 - position] if 0 <= position < len(bits) else None


class Design:
    def __init__(self, modules, library, top):
        self.modules = modules
        self.library = library
        self.indexes = {}
        missing = set()
        for module in modules.values():
            for cell in module.cells:
                if cell.kind not in modules and cell.kind not in library:
                    missing.add(cell.kind)
        self.missing = sorted(missing)
        self.top = Context(self, modules[top])

    def index(self, module):
        if module.name not in self.indexes:
            self.indexes[module.name] = Index(module, self)
        return self.indexes[module.name]

    def direction(self, cell, pin):
        model = self.library.get(cell.kind) or self.modules.get(cell.kind)
        return model.direction.get(pin) if model else None

    def pin_net(self, context, cell, pin, position=0):
        bits = cell.connections.get(pin)
        if bits is None:
            model = self.library.get(cell.kind) or self.modules.get(cell.kind)
            if model and pin in model.ports:
                bits = cell.connections.get(model.ports.index(pin))
        bit = bit_of(bits or [], position)
        return None if bit is None else (context, bit)

    def connected(self, net):
        leaves, ports, constants = [], [], []
        seen = set()
        stack = [net]
        while stack:
            context, bit = stack.pop()
            key = (id(context), bit)
            if key in seen:
                continue
            seen.add(key)
            index = self.index(context.module)
            for alias in index.aliases.get(bit, ()):
                stack.append((context, alias))
            for cell, pin, position in index.pins.get(bit, ()):
                if cell is None:
                    constants.append(pin)
                elif cell.kind in self.modules:
                    child = context.child(cell)
                    bits = child.module.bits(pin)
                    inner = bit_of(bits, position)
                    if inner is not None:
                        stack.append((child, inner))
                else:
                    leaves.append((context, cell, pin, position))
            for port, position in index.ports.get(bit, ()):
                if context.parent is None:
                    ports.append((port, position))
                    continue
                outer = self.pin_net(context.parent, context.cell, port, position)
                if outer is not None:
                    stack.append(outer)
        return leaves, ports, constants

    def contexts(self, context=None):
        context = context or self.top
        yield context
        for cell in context.module.cells:
            if cell.kind in self.modules:
                yield from self.contexts(context.child(cell))

    def leaf_cells(self):
        for context in self.contexts():
            for cell in context.module.cells:
                if cell.kind not in self.modules:
                    yield context, cell

    def port_net(self, port, position=0):
        bits = self.top.module.bits(port)
        return (self.top, bit_of(bits, position))

    def outputs_of(self, cell):
        model = self.library.get(cell.kind)
        return [port for port in model.ports if model.direction.get(port) == "output"] if model else []

    def inputs_of(self, cell):
        model = self.library.get(cell.kind)
        return [port for port in model.ports if model.direction.get(port) == "input"] if model else []

    def driver(self, net):
        leaves, ports, constants = self.connected(net)
        for context, cell, pin, position in leaves:
            if self.direction(cell, pin) == "output":
                return ("cell", context, cell, pin)
        for port, position in ports:
            if self.top.module.direction.get(port) == "input":
                return ("port", bit_of(self.top.module.bits(port), position))
        if constants:
            return ("constant", constants[0])
        return None

    def root(self, net, through_gates=False, memo=None):
        inversions = 0
        trail = []
        while True:
            if net is None:
                result = (None, inversions)
                break
            if memo is not None and (id(net[0]), net[1]) in memo:
                found, extra = memo[(id(net[0]), net[1])]
                result = (found, inversions + extra)
                break
            trail.append(((id(net[0]), net[1]), inversions))
            source = self.driver(net)
            if source is None or source[0] != "cell":
                result = (source, inversions)
                break
            _, context, cell, pin = source
            if BUFFER.match(cell.kind) or INVERTER.match(cell.kind):
                inversions += 1 if INVERTER.match(cell.kind) else 0
                net = self.pin_net(context, cell, self.inputs_of(cell)[0])
            elif through_gates and CLOCK_GATE.match(cell.kind):
                net = self.pin_net(context, cell, "CLK")
            else:
                result = (source, inversions)
                break
        if memo is not None:
            for key, depth in trail:
                memo[key] = (result[0], result[1] - depth)
        return result


def describe(source):
    if source is None:
        return "nothing"
    if source[0] in ("port", "constant"):
        return source[1]
    _, context, cell, pin = source
    return f"{context.path}{cell.name}/{pin}"


def load_design(netlists, models, top, flow_home):
    modules = read_modules(netlists)
    if top not in modules:
        raise KeyError(f"module {top} is not in {' '.join(netlists)}")
    library = add_thresholds(read_library(kit_files(flow_home) + list(models)))
    return Design(modules, library, top)


def used_cells(design):
    return sorted({cell.kind for module in design.modules.values() for cell in module.cells
                   if cell.kind not in design.modules})


def clean_name(name):
    return name.replace("\\", "")
