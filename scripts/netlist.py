# Readers for LEF, structural Verilog and DEF, enough for the sign-off scripts

import gzip
import os
import re
import sys


class CheckError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def kit_lefs(platform):
    lef_dir = os.path.join(platform, "lef")
    names = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_64x64.lef"]
    return [os.path.join(lef_dir, name) for name in names]


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.outputs = set()
        self.clocks = set()

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_logic(self):
        """Standard cells as sign-off counts them: no tap, fill or decap"""
        return self.kind.startswith("CORE") and self.kind not in ("CORE WELLTAP", "CORE SPACER")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "OUTPUT":
                        master.outputs.add(pin)
                elif words[0] == "USE" and pin is not None:
                    if words[1] == "CLOCK":
                        master.clocks.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise CheckError("no cells in the LEF files")
    return masters


class Design:
    """Instances, their pin connections and the ports, with nets merged across assigns"""

    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.directions = {}
        self.alias = {}
        self.constants = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.alias[second] = first

    def finish(self):
        self.loads = {}
        self.drivers = {}
        for inst, connections in self.pins.items():
            for pin, net in connections.items():
                net = self.net(net)
                connections[pin] = net
        self.port_of = {}
        for port, net in self.ports.items():
            net = self.net(net)
            self.ports[port] = net
            self.port_of.setdefault(net, []).append(port)

    def connect_graph(self, masters):
        self.finish()
        for inst, connections in self.pins.items():
            master = masters.get(self.cells[inst])
            if master is None:
                raise CheckError(f"no LEF for {self.cells[inst]} ({inst})")
            for pin, net in connections.items():
                if net is None:
                    continue
                if pin in master.outputs:
                    self.drivers.setdefault(net, []).append((inst, pin))
                else:
                    self.loads.setdefault(net, []).append((inst, pin))


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"\d+'[bBhHdDoO]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_verilog(path, top=None):
    with open_text(path) as source:
        words = tokens(source.read())
    design = Design()
    position = 0
    found = False
    count = len(words)

    def name_at(index):
        word = words[index]
        if word.startswith("\\"):
            return word[1:], index + 1
        if index + 3 < count and words[index + 1] == "[" and words[index + 3] == "]":
            return f"{word}[{words[index + 2]}]", index + 4
        return word, index + 1

    while position < count:
        if words[position] != "module":
            position += 1
            continue
        module = words[position + 1].lstrip("\\")
        position += 2
        if top is not None and module != top:
            while position < count and words[position] != "endmodule":
                position += 1
            continue
        found = True
        while words[position] != ";":
            position += 1
        position += 1
        while position < count and words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                low = high = None
                if words[position] == "[":
                    high = int(words[position + 1])
                    low = int(words[position + 3])
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        name = words[position].lstrip("\\")
                        if word != "wire":
                            bits = [name] if low is None else [
                                f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                            for bit in bits:
                                design.ports[bit] = bit
                                design.directions[bit] = word
                    position += 1
                position += 1
            elif word == "assign":
                left, position = name_at(position + 1)
                position += 1
                if CONSTANT.match(words[position]):
                    design.constants[left] = words[position]
                    position += 1
                else:
                    right, position = name_at(position)
                    design.join(right, left)
                while words[position] != ";":
                    position += 1
                position += 1
            else:
                master = word.lstrip("\\")
                position += 1
                if words[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        if words[position] == "(":
                            depth += 1
                        elif words[position] == ")":
                            depth -= 1
                            if depth == 0:
                                position += 1
                                break
                        position += 1
                inst, position = name_at(position)
                if words[position] != "(":
                    raise CheckError(f"{path}: cannot read the statement of {master} {inst}")
                position += 1
                connections = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    if words[position] != ".":
                        raise CheckError(f"{path}: {inst} is connected by order, not by name")
                    pin = words[position + 1].lstrip("\\")
                    position += 3
                    if words[position] == ")":
                        connections[pin] = None
                    elif words[position] == "{":
                        bits = []
                        position += 1
                        while words[position] != "}":
                            if words[position] == ",":
                                position += 1
                            elif CONSTANT.match(words[position]):
                                bits.append("const:" + words[position])
                                position += 1
                            else:
                                net, position = name_at(position)
                                bits.append(net)
                        position += 1
                        for bit, net in enumerate(reversed(bits)):
                            connections[f"{pin}[{bit}]"] = net
                    elif CONSTANT.match(words[position]):
                        connections[pin] = "const:" + words[position]
                        position += 1
                    else:
                        net, position = name_at(position)
                        connections[pin] = net
                    if words[position] != ")":
                        raise CheckError(f"{path}: cannot read pin {pin} of {inst}")
                    position += 1
                position += 1
                if words[position] != ";":
                    raise CheckError(f"{path}: no ';' after {inst}")
                position += 1
                design.cells[inst] = master
                design.pins[inst] = connections
        break
    if not found:
        raise CheckError(f"{path}: no module {top}")
    return design


def read_def(path):
    design = Design()
    section = None
    statement = []
    with open_text(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                name = statement[1].replace("\\", "")
                if section == "COMPONENTS":
                    design.cells[name] = statement[2]
                    design.pins.setdefault(name, {})
                elif section == "PINS":
                    design.ports[name] = statement[statement.index("NET") + 1].replace("\\", "") \
                        if "NET" in statement else name
                    if "DIRECTION" in statement:
                        design.directions[name] = statement[statement.index("DIRECTION") + 1].lower()
                elif section == "NETS":
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        inst = statement[index + 1].replace("\\", "")
                        pin = statement[index + 2].replace("\\", "")
                        if inst == "PIN":
                            design.ports[pin] = name
                        else:
                            design.pins.setdefault(inst, {})[pin] = name
                        index += 4
            statement = []
    if not design.cells:
        raise CheckError(f"{path}: no components")
    return design


def read_layout(path, masters, top=None):
    if path.endswith(".def") or path.endswith(".def.gz"):
        design = read_def(path)
    else:
        design = read_verilog(path, top)
    design.connect_graph(masters)
    return design


def report(name, value, limit, passed, digits=None):
    if digits is not None:
        value = f"{value:.{digits}f}"
    if isinstance(limit, float):
        limit = f"{limit:g}"
    print(f"CHECK {name} {value} {limit} {'PASS' if passed else 'FAIL'}", flush=True)
    return passed


def fail_to_run(name, message):
    print(f"note: {message}", flush=True)
    report(name, "none", "-", False)
    sys.exit(1)
