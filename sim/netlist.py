# Gate-level netlist reader and test-mode tracing

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")

BUFFER_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
MUX_CELL = re.compile(r"sg13g2_mux2_\d+$")
AND_CELL = re.compile(r"sg13g2_and2_\d+$")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
INPUT_PAD_CELL = re.compile(r"sg13g2_IOPadIn$")
OUTPUT_PAD_CELL = re.compile(r"sg13g2_IOPadOut\d+mA$")
FLOP_CELL = re.compile(r"sg13g2_s?df\w*$")
TIE_HIGH_CELL = "sg13g2_tiehi"


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, port):
        msb, lsb = self.width.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.tokens):
            return self.tokens[position][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        msb = self.take()
        self.take(":")
        lsb = self.take()
        self.take("]")
        return int(msb), int(lsb)

    def modules(self, bodies=True):
        found = {}
        while self.index < len(self.tokens):
            value = self.take()
            if value in ("module", "macromodule"):
                module = self.module(bodies)
                found[module.name] = module
            elif value == "primitive":
                while self.take() != "endprimitive":
                    pass
        return found

    def module(self, bodies):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value in DIRECTIONS or value in ("wire", "reg", "logic"):
                    continue
                if value == "[":
                    self.index -= 1
                    self.range()
                    continue
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS or value in ("wire", "reg", "supply0", "supply1", "tri", "wand", "wor"):
                self.declaration(module)
            elif value == "assign" and bodies:
                self.take()
                self.assignment(module)
            elif bodies and self.tokens[self.index][0] == "name" and self.is_instance():
                self.instance(module)
            elif value == "specify":
                while self.take() != "endspecify":
                    pass
            else:
                self.skip_item()

    def skip_block(self):
        depth = 0
        while True:
            value = self.take()
            if value in ("begin", "case", "fork"):
                depth += 1
            elif value in ("end", "endcase", "join"):
                depth -= 1
                if depth == 0:
                    return

    def skip_item(self):
        value = self.take()
        if value in ("always", "initial"):
            while self.peek() in ("@", "#") or self.peek() == "(":
                if self.peek() == "(":
                    self.skip_group("(", ")")
                else:
                    self.take()
                    if self.peek() == "(":
                        self.skip_group("(", ")")
                    else:
                        self.take()
            if self.peek() == "begin":
                self.skip_block()
            else:
                self.skip_statement()
            return
        if value in ("function", "task"):
            closing = "end" + value
            while self.take() != closing:
                pass
            return
        if value == "generate":
            while self.take() != "endgenerate":
                pass
            return
        self.index -= 1
        self.skip_statement()

    def is_instance(self):
        # A cell name followed by an optional parameter list, an instance name and a port list
        offset = 1
        if self.peek(offset) == "#":
            return self.peek(offset + 1) == "("
        if self.peek(offset) is None or self.tokens[self.index + offset][0] != "name":
            return False
        return self.peek(offset + 1) == "("

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        width = None
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.take()
            if kind in DIRECTIONS:
                module.direction[name] = kind
            if width is not None:
                module.width[name] = width
            value = self.take()
            if value == ";":
                return
            if value == "=":
                self.skip_statement()
                return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                value = self.take()
                if value == "}":
                    return bits
                if value != ",":
                    raise NetlistError(f"unexpected {value!r} in a concatenation")
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{value}[{i}]" for i in range(first, second + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.port_bits(value)

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits in {module.name}")
            module.assigns.extend(zip(left, right))
            value = self.take()
            if value == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> i) & 1}" for i in range(31, -1, -1)]
    size, rest = text.split("'", 1)
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    size = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{b}" for b in bits]


def read_library(paths):
    """Port directions and widths of every module in the cell model files."""
    library = {}
    for path in paths:
        parser = Parser(tokenize(Path(path).read_text()))
        library.update(parser.modules(bodies=False))
    return library


def read_netlist(path):
    parser = Parser(tokenize(Path(path).read_text()))
    return parser.modules(bodies=True)


class Design:
    """Connectivity of one flat module, with other modules as cells."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.driver = {}
        self.loads = {}
        self.cell = {}
        self.pins = {}
        for port in module.ports:
            direction = module.direction.get(port)
            for bit in module.port_bits(port):
                if direction == "input":
                    self.driver[bit] = ("", bit)
                elif direction == "output":
                    self.loads.setdefault(bit, []).append(("", bit))
        for name, (cell, pins) in module.instances.items():
            self.cell[name] = cell
            definition = library.get(cell)
            if definition is None:
                raise NetlistError(f"no model for cell {cell} of instance {name}")
            connected = {}
            for pin, bits in pins.items():
                pin_bits = definition.port_bits(pin)
                if len(pin_bits) != len(bits):
                    if len(bits) == 0:
                        continue
                    raise NetlistError(f"{name}.{pin} has {len(bits)} bits for a {len(pin_bits)}-bit port")
                direction = definition.direction.get(pin)
                if direction is None:
                    raise NetlistError(f"cell {cell} has no port {pin}")
                if direction == "inout" and pin == "pad":
                    direction = "output" if OUTPUT_PAD_CELL.match(cell) else "input"
                for pin_bit, net in zip(pin_bits, bits):
                    connected[pin_bit] = net
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pins[name] = connected
        for index, (left, right) in enumerate(module.assigns):
            name = f"assign#{index}"
            self.cell[name] = "assign"
            self.pins[name] = {"A": right, "X": left}
            self.driver[left] = (name, "X")
            self.loads.setdefault(right, []).append((name, "A"))

    def net(self, instance, pin):
        return self.pins[instance].get(pin)

    def is_leaf(self, instance):
        cell = self.cell[instance]
        return cell == "assign" or cell.startswith("sg13g2_") or cell.startswith("RM_")


class TestMode:
    """Tracing of a design with test_mode held at 1.

    feedthrough gives, for a hardened block's cell name, the output port and
    parity that each of its input ports reaches in test mode, so that tracing
    passes through the block where its test_mode pin is held high.
    """

    def __init__(self, design, test_port="test_mode", feedthrough=None):
        self.design = design
        self.feedthrough = feedthrough or {}
        self.test_nets = {}
        if test_port in design.module.direction:
            for net, parity in self.forward_buffers(test_port, 0):
                self.test_nets[net] = parity

    def step(self, instance, pin, parity):
        """Output net and parity reached from an input pin, or None if the cell blocks it."""
        design = self.design
        cell = design.cell[instance]
        if cell == "assign":
            return design.net(instance, "X"), parity
        if BUFFER_CELL.match(cell):
            return design.net(instance, "X"), parity
        if INVERTER_CELL.match(cell):
            return design.net(instance, "Y"), parity ^ 1
        if INPUT_PAD_CELL.match(cell) and pin == "pad":
            return design.net(instance, "p2c"), parity
        if OUTPUT_PAD_CELL.match(cell) and pin == "c2p":
            return design.net(instance, "pad"), parity
        if MUX_CELL.match(cell) and pin == self.mux_input(instance):
            return design.net(instance, "X"), parity
        if AND_CELL.match(cell) and self.test_nets.get(design.net(instance, "B" if pin == "A" else "A")) == 0:
            return design.net(instance, "X"), parity
        through = self.feedthrough.get(cell, {}).get(pin)
        if through and self.test_nets.get(design.net(instance, "test_mode")) == 0:
            port, through_parity = through
            return design.net(instance, port), parity ^ through_parity
        return None

    def output_ports(self):
        """Output port and parity that each input port reaches in test mode."""
        reached = {}
        module = self.design.module
        for port in module.ports:
            if module.direction.get(port) != "input":
                continue
            for bit in module.port_bits(port):
                for instance, pin, parity in self.forward(bit):
                    if not instance and pin != bit:
                        reached[bit] = (pin, parity)
        return reached

    def mux_input(self, instance):
        select = self.design.net(instance, "S")
        if select not in self.test_nets:
            return None
        return "A0" if self.test_nets[select] else "A1"

    def forward_buffers(self, net, parity):
        reached = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            reached.append((net, parity))
            for instance, pin in self.design.loads.get(net, []):
                if not instance:
                    continue
                cell = self.design.cell[instance]
                if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell) or cell == "assign" \
                        or (INPUT_PAD_CELL.match(cell) and pin == "pad"):
                    following = self.step(instance, pin, parity)
                    if following and following[0]:
                        pending.append(following)
        return reached

    def forward(self, net, parity=0):
        """Loads that a net reaches through buffers, inverters, pads and selected mux inputs."""
        terminals = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.design.loads.get(net, []):
                if not instance:
                    terminals.append(("", pin, parity))
                    continue
                following = self.step(instance, pin, parity)
                if following and following[0]:
                    pending.append(following)
                else:
                    terminals.append((instance, pin, parity))
        return terminals

    def backward(self, net, parity=0):
        """Driver that a net comes from through buffers, inverters, pads and selected mux inputs."""
        design = self.design
        seen = set()
        while True:
            if net in seen or net is None:
                return None, None, parity
            seen.add(net)
            driver = design.driver.get(net)
            if driver is None:
                return None, net, parity
            instance, pin = driver
            if not instance:
                return "", pin, parity
            cell = design.cell[instance]
            if cell == "assign" or BUFFER_CELL.match(cell):
                net = design.net(instance, "A")
            elif INVERTER_CELL.match(cell):
                net = design.net(instance, "A")
                parity ^= 1
            elif INPUT_PAD_CELL.match(cell):
                net = design.net(instance, "pad")
            elif OUTPUT_PAD_CELL.match(cell):
                net = design.net(instance, "c2p")
            elif MUX_CELL.match(cell) and self.mux_input(instance):
                net = design.net(instance, self.mux_input(instance))
            elif CLOCK_GATE_CELL.match(cell):
                net = design.net(instance, "CLK")
            else:
                return instance, pin, parity

    def clock_edge(self, instance):
        """Port that clocks a flop in test mode, and 1 for a falling-edge flop."""
        source, pin, parity = self.backward(self.design.net(instance, "CLK"))
        if source != "":
            return None, parity
        return pin, parity


def scan_flops(design):
    return [name for name, cell in design.cell.items() if FLOP_CELL.match(cell) and "SCD" in design.pins[name]]


def flops(design):
    return [name for name, cell in design.cell.items() if FLOP_CELL.match(cell)]


def has_reset(design, instance):
    """True when a flop's RESET_B is driven by logic rather than a tie-high cell."""
    net = design.net(instance, "RESET_B")
    if net is None or net == "1'b1":
        return False
    driver = design.driver.get(net)
    if driver and driver[0] and design.cell[driver[0]] == TIE_HIGH_CELL:
        return False
    return True
