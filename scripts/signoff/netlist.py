import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        found.append((kind, value))
    return found


def constant_bits(text):
    width, _, digits = text.partition("'")
    base = digits.lstrip("sS")[0].lower()
    value = digits.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        number = int(value, {"o": 8, "d": 10, "h": 16}[base])
        value = format(number, "b")
    value = value.rjust(int(width), "0")[-int(width):]
    return ["1'b" + bit.lower() for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self):
        for port in self.ports:
            for bit in self.bits(port):
                yield bit, self.directions[port]


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError("the netlist ends early")
        value = self.items[self.at][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r} but found {value!r}")
        self.at += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected a module but found {word!r}")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: an assignment joins {len(left)} bits to {len(right)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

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
        word = self.take()
        if "'" in word:
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{module.name}: parameters on instances of {cell} are not expected in a netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            for name, module in Parser(stream.read()).modules().items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
                modules[name] = module
    return modules


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.DOTALL)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.register = None
        self.latch = False
        self.clock_gate = False

    @property
    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    def follower(self):
        """(input, inverted) for a buffer or inverter, else None."""
        if self.register or self.latch or self.clock_gate:
            return None
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = self.inputs[0]
        function = self.functions.get(self.outputs[0], "").replace(" ", "").strip('"')
        if function in (source, f"({source})"):
            return source, False
        if function in (f"!{source}", f"{source}'", f"!({source})", f"({source})'"):
            return source, True
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        words = [word for word in LIBERTY_TOKEN.findall(text) if word.strip() and not word.startswith("/*") and word != "\\\n"]
        stack = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "}":
                stack.pop()
                index += 1
                continue
            if index + 1 < len(words) and words[index + 1] == "(":
                close = words.index(")", index)
                arguments = [item.strip('"') for item in words[index + 2:close] if item != ","]
                if close + 1 < len(words) and words[close + 1] == "{":
                    stack.append((word, arguments[0] if arguments else ""))
                    if word == "cell":
                        cells[arguments[0]] = Cell(arguments[0])
                    index = close + 2
                    continue
                index = close + 2 if close + 1 < len(words) and words[close + 1] == ";" else close + 1
                continue
            if index + 1 < len(words) and words[index + 1] == ":":
                value = words[index + 2].strip('"')
                groups = [group for group, _ in stack]
                if "cell" in groups and "test_cell" not in groups:
                    cell = cells[[name for group, name in stack if group == "cell"][-1]]
                    if stack[-1][0] == "pin":
                        pin = stack[-1][1]
                        if word == "direction":
                            cell.directions[pin] = value
                        elif word == "function":
                            cell.functions[pin] = value
                        elif word == "clock" and value == "true":
                            cell.clock_pins.add(pin)
                        elif word == "clock_gate_clock_pin" and value == "true":
                            cell.clock_pins.add(pin)
                    elif stack[-1][0] == "ff" and word == "clocked_on":
                        cell.register = value
                    elif stack[-1][0] == "latch":
                        cell.latch = True
                    elif stack[-1][0] == "cell" and word == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                index += 4 if index + 3 < len(words) and words[index + 3] == ";" else 3
                continue
            index += 1
    return cells


# LEF
def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files, by macro name."""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    masters[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters


class Design:
    """One flat module, with each net's driver and loads."""

    def __init__(self, modules, top, cells, masters):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.module = modules[top]
        self.modules = modules
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for bit, way in self.module.port_bits():
            if way == "input":
                self.add_driver(bit, ("port", bit))
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for cell, name, pins in self.module.instances:
            directions = self.directions_of(cell, masters)
            self.instances[name] = cell
            for pin, bits in pins.items():
                names = self.pin_bits(cell, pin, len(bits))
                for pin_bit, net in zip(names, bits):
                    way = directions.get(pin_bit) or directions.get(pin)
                    if way is None:
                        raise NetlistError(f"{name} ({cell}) has no pin {pin_bit}")
                    self.pin_net[(name, pin_bit)] = net
                    if way == "output":
                        self.add_driver(net, (name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for left, right in self.module.assigns:
            self.add_driver(left, ("assign", right))

    def directions_of(self, cell, masters):
        if cell in self.modules:
            return dict(self.modules[cell].port_bits())
        if cell in self.cells and self.cells[cell].directions:
            return self.cells[cell].directions
        if cell in masters:
            return masters[cell]
        raise NetlistError(f"cell {cell} is in no Liberty, LEF or netlist that was read")

    def pin_bits(self, cell, pin, width):
        if cell in self.modules:
            return self.modules[cell].bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def add_driver(self, net, driver):
        if net.startswith("1'b"):
            raise NetlistError(f"{driver} drives the constant {net}")
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers: {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def cell_of(self, instance):
        return self.cells.get(self.instances.get(instance))

    def source(self, net):
        """Walk back from a net through buffers, inverters and assignments to its real driver.
        Gives (driver, inverted, cells passed)."""
        inverted = False
        passed = []
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"a loop of buffers runs through {net}")
            seen.add(net)
            if net.startswith("1'b"):
                return ("constant", net), inverted, passed
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), inverted, passed
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                return driver, inverted, passed
            cell = self.cell_of(driver[0])
            follower = cell.follower() if cell else None
            if follower is None:
                return driver, inverted, passed
            passed.append(driver[0])
            inverted ^= follower[1]
            net = self.pin_net[(driver[0], follower[0])]

    def sinks(self, net):
        """Loads reached from a net through buffers, inverters and assignments, each with its inversion."""
        found = []
        todo = [(net, False)]
        seen = set()
        while todo:
            net, inverted = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    found.append((load, inverted))
                    continue
                cell = self.cell_of(load[0])
                follower = cell.follower() if cell else None
                if follower and follower[0] == load[1]:
                    output = self.pin_net.get((load[0], cell.outputs[0]))
                    if output:
                        todo.append((output, inverted ^ follower[1]))
                    continue
                found.append((load, inverted))
            for left, right in self.module.assigns:
                if right == net:
                    todo.append((left, inverted))
        return found
