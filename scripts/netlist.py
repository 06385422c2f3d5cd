import re


class NetlistError(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}           # pin or bus name -> direction
        self.functions = {}      # output pin -> function text
        self.flop_clock = None   # clock pin of a flip-flop, "!" in front when falling
        self.latch = False
        self.gate_clock = None   # clock input of an integrated clock gate
        self.gate_output = None
        self.flop_clear = None   # clear and preset functions of a flip-flop, if any
        self.flop_preset = None
        self.clock_pins = set()  # pins marked as clocks (flip-flops and macros)

    def follower(self):
        """Input and inversion of a buffer or inverter, else None."""
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return inputs[0], False
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return inputs[0], True
        return None


_GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, cells=None):
    """Cells of a Liberty file, added to the dictionary cells."""
    cells = {} if cells is None else cells
    stack = []
    cell = None
    with open(path, encoding="utf-8", errors="replace") as stream:
        for line in stream:
            group = _GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).split(",")[0].strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(name)
                    cells[name] = cell
                elif cell is not None and len(stack) == 3 and kind == "latch":
                    cell.latch = True
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            if "}" in line and "{" not in line:
                for _ in range(line.count("}")):
                    if not stack:
                        raise NetlistError(f"{path}: unbalanced braces")
                    kind, _name = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                continue
            attribute = _ATTRIBUTE.match(line)
            if not attribute or cell is None:
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            depth = len(stack)
            if depth == 3 and stack[2][0] in ("pin", "bus"):
                pin = stack[2][1]
                if key == "direction":
                    cell.pins[pin] = value
                elif key == "function":
                    cell.functions[pin] = value
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell.gate_clock = pin
                elif key == "clock_gate_out_pin" and value == "true":
                    cell.gate_output = pin
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(pin)
            elif depth == 3 and stack[2][0] == "ff" and key == "clocked_on":
                cell.flop_clock = value.replace(" ", "")
            elif depth == 3 and stack[2][0] == "ff" and key == "clear":
                cell.flop_clear = value.replace(" ", "")
            elif depth == 3 and stack[2][0] == "ff" and key == "preset":
                cell.flop_preset = value.replace(" ", "")
    if stack:
        raise NetlistError(f"{path}: file ends inside group {stack[-1][0]}")
    if not cells:
        raise NetlistError(f"{path}: no cells")
    return cells


# VERILOG

_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.VERBOSE | re.DOTALL)


def _tokens(text, path):
    position = 0
    line = 1
    for match in _TOKEN.finditer(text):
        if match.start() != position:
            snippet = text[position:position + 40].split("\n")[0]
            raise NetlistError(f"{path}:{line}: cannot read '{snippet}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            line += value.count("\n")
            continue
        if kind == "escaped":
            yield "name", value[1:], line
        else:
            yield kind, value, line
    if position != len(text):
        raise NetlistError(f"{path}:{line}: cannot read the end of the file")


class Instance:
    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.line = line
        self.pins = {}           # pin -> list of bit keys, most significant first


class Netlist:
    """The single module of a flat netlist; a net bit is a string key."""

    def __init__(self):
        self.module = None
        self.ports = {}          # port bit -> direction
        self.port_names = {}     # port -> direction
        self.ranges = {}         # vector -> (msb, lsb)
        self.instances = {}
        self.assigns = []        # (target bit, source bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def _constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            bits += digit * per_digit if digit in "xz" else format(int(digit, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class _Reader:
    def __init__(self, text, path):
        self.items = list(_tokens(text, path))
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError(f"{self.path}: file ends early")
        if value is not None and item[1] != value:
            raise NetlistError(f"{self.path}:{item[2]}: expected '{value}', found '{item[1]}'")
        self.index += 1
        return item

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")


def _range(reader):
    reader.take("[")
    msb = int(reader.take()[1])
    reader.take(":")
    lsb = int(reader.take()[1])
    reader.take("]")
    return msb, lsb


def _expression(reader, netlist):
    kind, value, _line = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits += _expression(reader, netlist)
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    if kind == "number":
        reader.take()
        return _constant_bits(value)
    if kind != "name":
        reader.fail(f"unexpected '{value}' in a connection")
    reader.take()
    if reader.peek()[1] == "[":
        reader.take("[")
        high = int(reader.take()[1])
        if reader.peek()[1] == ":":
            reader.take(":")
            low = int(reader.take()[1])
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        reader.take("]")
        return [f"{value}[{high}]"]
    return netlist.bits(value)


def read_verilog(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    reader = _Reader(text, path)
    netlist = Netlist()
    modules = 0

    while reader.peek()[0] != "end":
        kind, value, line = reader.take()
        if value != "module":
            raise NetlistError(f"{path}:{line}: expected a module, found '{value}'")
        modules += 1
        if modules > 1:
            raise NetlistError(f"{path}:{line}: more than one module; a flat netlist is expected")
        netlist.module = reader.take()[1]
        if reader.peek()[1] == "(":
            while reader.take()[1] != ")":
                pass
        reader.take(";")

        while True:
            kind, value, line = reader.take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                if reader.peek()[1] == "[":
                    span = _range(reader)
                else:
                    span = None
                while True:
                    name = reader.take()[1]
                    if span is not None:
                        netlist.ranges[name] = span
                    if value != "wire":
                        netlist.port_names[name] = value
                        for bit in netlist.bits(name):
                            netlist.ports[bit] = value
                    if reader.take()[1] == ";":
                        break
            elif value == "assign":
                target = _expression(reader, netlist)
                reader.take("=")
                source = _expression(reader, netlist)
                reader.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{path}:{line}: assign of unequal widths")
                netlist.assigns += list(zip(target, source))
            elif kind == "name":
                cell = value
                if reader.peek()[1] == "#":
                    raise NetlistError(f"{path}:{line}: parameterised instance of {cell}")
                name = reader.take()[1]
                if name in netlist.instances:
                    raise NetlistError(f"{path}:{line}: instance {name} twice")
                instance = Instance(name, cell, line)
                reader.take("(")
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.take()[1]
                    reader.take("(")
                    if reader.peek()[1] == ")":
                        bits = []
                    else:
                        bits = _expression(reader, netlist)
                    reader.take(")")
                    instance.pins[pin] = bits
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                netlist.instances[name] = instance
            else:
                raise NetlistError(f"{path}:{line}: unexpected '{value}'")
    if netlist.module is None:
        raise NetlistError(f"{path}: no module")
    return netlist


# CONNECTIVITY

class Graph:
    """Drivers and loads of every net bit, with assigns taken as buffers."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}         # bit -> (instance, pin) or ("port", name) or ("assign", source)
        self.loads = {}          # bit -> list of (instance, pin) or ("assign", target) or ("port", name)
        self.unknown_cells = set()

        for bit, direction in netlist.ports.items():
            if direction == "input":
                self._drive(bit, ("port", bit))
            elif direction == "output":
                self.loads.setdefault(bit, []).append(("port", bit))
        for target, source in netlist.assigns:
            self._drive(target, ("assign", source))
            self.loads.setdefault(source, []).append(("assign", target))
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                self.unknown_cells.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: cell {instance.cell} has no pin {pin}")
                for bit in bits:
                    if direction == "output":
                        self._drive(bit, (instance, pin))
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))

    def _drive(self, bit, source):
        if bit.startswith("1'b"):
            raise NetlistError(f"a constant is driven by {source}")
        if bit in self.driver:
            raise NetlistError(f"net {bit} has two drivers")
        self.driver[bit] = source

    def pin_bit(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            return None
        return bits[0]
