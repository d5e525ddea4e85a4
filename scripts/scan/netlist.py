"""Reading of flat gate-level netlists, cell models and simulator runs, for the scan and reset checks."""

import os
import re
import shlex
import subprocess
from collections import defaultdict


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


def tokens(text, path):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}: cannot read '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        found.append((kind, value))
    if position != len(text):
        raise NetlistError(f"{path}: cannot read '{text[position:position + 40]}'")
    return found


def constant_bits(literal):
    # one 1'b0, 1'b1, 1'bx or 1'bz name a bit, most significant first
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(.+)", literal)
    if match:
        width, base, digits = int(match.group(1) or 32), match.group(2).lower(), match.group(3).replace("_", "").lower()
    else:
        width, base, digits = 32, "d", literal
    if base == "d":
        bits = format(int(digits), "b")
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * step if digit in "xz" else format(int(digit, 16), "b").zfill(step)
                       for digit in digits.replace("?", "z"))
    return [f"1'b{bit}" for bit in bits.rjust(width, "0")[-width:]]


def is_constant(net):
    return net.startswith("1'b")


class Module:
    """One flat module: ports, instances with their pins bit by bit, and assignments."""

    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.order = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.directions[port]) for bit in self.bits(port)]

    def pin_table(self):
        return {port: (self.directions[port], self.ranges.get(port)) for port in self.ports}


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        spot = self.index + offset
        return self.items[spot] if spot < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end" or (expected is not None and item[1] != expected):
            raise NetlistError(f"{self.path}: expected '{expected}' near token {self.index}, found '{item[1]}'")
        self.index += 1
        return item[1]

    def take_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)


def read_expression(reader, module):
    kind, value = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        if reader.peek()[0] == "number" and reader.peek(1)[1] == "{":
            raise NetlistError(f"{reader.path}: replication is not supported")
        while True:
            bits += read_expression(reader, module)
            if reader.take() == "}":
                return bits
    if kind == "number":
        reader.take()
        return constant_bits(value)
    if kind in ("name", "escaped"):
        reader.take()
        if reader.peek()[1] == "[":
            reader.take("[")
            high = int(reader.take())
            if reader.peek()[1] == ":":
                reader.take(":")
                low = int(reader.take())
                reader.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            reader.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)
    raise NetlistError(f"{reader.path}: unexpected '{value}' in an expression")


def read_netlist(path, library, top=None):
    """Modules of a structural netlist. library maps cell names to their pins' directions and ranges."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error}")
    reader = Reader(tokens(text, path), path)
    modules = {}
    while reader.peek()[0] != "end":
        reader.take("module")
        module = Module(reader.take())
        reader.take("(")
        while reader.peek()[1] != ")":
            module.ports.append(reader.take())
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        read_body(reader, module, library, modules)
        modules[module.name] = module
    if top is not None:
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        return modules[top]
    return modules


def read_body(reader, module, library, modules):
    while True:
        word = reader.take()
        if word == "endmodule":
            return
        if word in DIRECTIONS or word in ("wire", "supply0", "supply1", "tri"):
            span = reader.take_range()
            while True:
                name = reader.take()
                module.ranges[name] = span
                if word in DIRECTIONS:
                    module.directions[name] = word
                if reader.take() == ";":
                    break
            continue
        if word == "assign":
            target = read_expression(reader, module)
            reader.take("=")
            source = read_expression(reader, module)
            reader.take(";")
            if len(target) != len(source):
                raise NetlistError(f"{reader.path}: assignment of {len(source)} bits to {len(target)}")
            for lhs, rhs in zip(target, source):
                name = f"assign {lhs}"
                module.instances[name] = ("assign", {"A": rhs, "Y": lhs})
                module.order.append(name)
            continue
        cell = word
        if reader.peek()[1] == "#":
            raise NetlistError(f"{reader.path}: parameters on {cell} are not supported")
        name = reader.take()
        pins_of_cell = library.get(cell) or (modules[cell].pin_table() if cell in modules else None)
        reader.take("(")
        pins = {}
        while reader.peek()[1] != ")":
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            bits = [] if reader.peek()[1] == ")" else read_expression(reader, module)
            reader.take(")")
            span = pins_of_cell[pin][1] if pins_of_cell and pin in pins_of_cell else None
            if span is None:
                if len(bits) > 1:
                    raise NetlistError(f"{reader.path}: {len(bits)} bits on scalar pin {name}/{pin}")
                if bits:
                    pins[pin] = bits[0]
            else:
                high, low = span
                step = -1 if high >= low else 1
                indexes = list(range(high, low + step, step))
                if bits and len(bits) != len(indexes):
                    raise NetlistError(f"{reader.path}: {len(bits)} bits on {len(indexes)}-bit pin {name}/{pin}")
                for index, bit in zip(indexes, bits):
                    pins[f"{pin}[{index}]"] = bit
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        module.instances[name] = (cell, pins)
        module.order.append(name)


# Cell and macro models: pins and their directions
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                         r"\s*([^;]*?)(?=;|\b(?:input|output|inout)\b|$)", re.S)


def read_models(paths):
    library = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read model {path}: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            pins = {}
            for part in (header, body):
                for found in DECLARATION.finditer(part):
                    direction, high, low, names = found.groups()
                    span = (int(high), int(low)) if high is not None else None
                    for pin in re.findall(r"[A-Za-z_]\w*", names):
                        if pin not in ("wire", "reg", "logic"):
                            pins[pin] = (direction, span)
            if not pins:
                raise NetlistError(f"{path}: model {name} declares no pins")
            library[name] = pins
    return library


def kit_cell_models(kit_folder, work):
    """Run-time copies of the kit's standard cell models for the LVT and SLVT flavours."""
    # The kit ships behavioural models for RVT only. LVT and SLVT differ from them only in timing,
    # so the copies rename the cells and keep each user-defined primitive once.
    sources = sorted(os.path.join(kit_folder, name) for name in os.listdir(kit_folder)
                     if re.fullmatch(r"asap7sc7p5t_[A-Z]+_RVT_TT_\d+\.v", name))
    if not sources:
        raise NetlistError(f"no RVT cell models in {kit_folder}")
    os.makedirs(work, exist_ok=True)
    primitives = {}
    cells = []
    for path in sources:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.S | re.M)
        cells.append(text)
    written = []
    path = os.path.join(work, "primitives.v")
    with open(path, "w") as out:
        out.write("\n\n".join(primitives.values()) + "\n")
    written.append(path)
    for flavour in ("L", "SL"):
        path = os.path.join(work, f"cells_{flavour}.v")
        with open(path, "w") as out:
            for text in cells:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        written.append(path)
    return written


# Connectivity
class Connectivity:
    """Drivers and loads of every net of a module."""

    def __init__(self, module, library):
        self.module = module
        self.driver = {}
        self.loads = defaultdict(list)
        for port in module.port_bits("input"):
            self.driver[port] = ("port", port)
        self.outputs = set(module.port_bits("output"))
        for name in module.order:
            cell, pins = module.instances[name]
            table = {"A": ("input", None), "Y": ("output", None)} if cell == "assign" else library.get(cell)
            if table is None:
                raise NetlistError(f"{module.name}: no model for cell {cell} of {name}")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base not in table:
                    raise NetlistError(f"{module.name}: cell {cell} has no pin {base} ({name})")
                if table[base][0] == "output":
                    if net in self.driver and not is_constant(net):
                        raise NetlistError(f"{module.name}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.module.instances[name][0]

    def pin(self, name, pin):
        return self.module.instances[name][1].get(pin)


def kind_of(cell):
    if cell == "assign" or re.match(r"(BUF|HB\d|CKBUF)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if re.match(r"SDF", cell):
        return "scan_flop"
    if re.match(r"ICG", cell):
        return "clock_gate"
    if re.match(r"(N?AND|N?OR)\d+x", cell):
        return "gate"
    if re.match(r"TIE(HI|LO)", cell):
        return "tie"
    return "other"


def is_flop(cell):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell) is not None


# Simulator runs
def run_simulator(template, files, top, work, log_name, timeout):
    """Runs the simulator's command line, given with {files} and {top}, and returns (exit code, output)."""
    list_file = os.path.abspath(os.path.join(work, f"{log_name}.f"))
    with open(list_file, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    words = [word.replace("{files}", list_file).replace("{top}", top) for word in shlex.split(template)]
    log = os.path.join(work, f"{log_name}.log")
    code = None
    if not any(list_file in word for word in words):
        output = "the simulator command has no {files}\n"
    else:
        try:
            run = subprocess.run(words, capture_output=True, text=True, timeout=timeout, cwd=work)
            output = run.stdout + run.stderr
            code = run.returncode
        except subprocess.TimeoutExpired as error:
            output = error.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            output += f"\ntimed out after {timeout} s\n"
        except OSError as error:
            output = f"cannot start the simulator: {error}\n"
    with open(log, "w") as out:
        out.write(output)
    return code, output
