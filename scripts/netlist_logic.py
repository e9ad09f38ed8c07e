"""Gate-level netlists with the kit's Liberty functions, simulated bit-parallel in Python."""
import gzip
import random
import re
from collections import defaultdict

CONSTANT_NETS = ("1'b0", "1'b1", "1'h0", "1'h1")


def base_cell(name):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", name)


# LIBERTY FUNCTIONS
class Library:
    def __init__(self, paths):
        self.functions = {}          # base cell -> {output pin: python expression}
        self.inputs_of = {}          # base cell -> input pins
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as lib:
                text = lib.read()
            for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                self.read_cell(text, cell_match)

    def read_cell(self, text, cell_match):
        cell = base_cell(cell_match.group(1))
        end = text.find("\n  cell (", cell_match.end())
        body = text[cell_match.end():end if end > 0 else len(text)]
        if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body):
            self.sequential.add(cell)
        outputs = {}
        pins = []
        for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            pin, pin_body = pin_match.groups()
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
            if not direction:
                continue
            if direction.group(1) == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                outputs[pin] = function.group(1) if function else None
            elif direction.group(1) == "input":
                pins.append(pin)
        if cell in self.functions:
            return
        self.functions[cell] = {}
        for pin, function in outputs.items():
            if function is None or cell in self.sequential:
                self.functions[cell][pin] = None
            else:
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                self.functions[cell][pin] = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
        self.inputs_of[cell] = pins


# NETLISTS
class Netlist:
    def __init__(self, path, library):
        self.library = library
        text = open(path).read()
        self.text = text
        self.cells = {}                      # instance -> (base cell, master, {pin: net})
        self.driver = {}                     # net -> (instance, pin) or ("PORT", name)
        self.loads = defaultdict(list)       # net -> [(instance, pin)]
        self.inputs = set()
        for match in re.finditer(r"\n\s*input\s+(\[\d+:\d+\]\s+)?([^;]+);", text):
            width, names = match.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.add(f"{name}[{bit}]")
                else:
                    self.inputs.add(name)
        for name in self.inputs:
            self.driver[name] = ("PORT", name)
        functions = library.functions
        for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
            master, instance, body = match.groups()
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            cell = base_cell(master)
            instance = instance.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.cells[instance] = (cell, master, pins)
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs or (cell not in functions and re.match(r"(rd_out|Q|QN|Y)", pin)):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_boundary(self, net):
        source = self.driver.get(net)
        if source is None or source[0] == "PORT":
            return True
        cell = self.cells[source[0]][0]
        functions = self.library.functions
        return cell in self.library.sequential or cell not in functions or functions[cell].get(source[1]) is None

    # A boundary net takes the value of its register (Q, so a QN pin is inverted), port or tie.
    def boundary_key(self, net):
        source = self.driver.get(net)
        if source is None:
            return "undriven " + net, False
        if source[0] == "PORT":
            return "port " + source[1], False
        return "register " + source[0], source[1].startswith("QN")

    def simulate(self, source, mask):
        values = {}
        library = self.library

        def value(net):
            if net in values:
                return values[net]
            if net in ("1'b0", "1'h0"):
                result = 0
            elif net in ("1'b1", "1'h1"):
                result = mask
            else:
                driver = self.driver.get(net)
                cell = self.cells[driver[0]][0] if driver and driver[0] != "PORT" else None
                if cell and cell.startswith("TIEHI"):
                    result = mask
                elif cell and cell.startswith("TIELO"):
                    result = 0
                elif self.is_boundary(net):
                    key, inverted = self.boundary_key(net)
                    state = source(key)
                    result = (~state & mask) if inverted else state
                else:
                    instance, pin = driver
                    pins = self.cells[instance][2]
                    operands = {name: value(pins[name]) for name in library.inputs_of[cell] if name in pins}
                    result = eval(library.functions[cell][pin], {}, {"v": operands}) & mask
            values[net] = result
            return result

        return value

    def cone(self, net, found):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            if self.is_boundary(current):
                continue
            instance, pin = self.driver[current]
            for name, input_net in self.cells[instance][2].items():
                if name != pin and input_net:
                    stack.append(input_net)
        return found

    # Registers and ports that a net depends on, ties aside
    def support(self, net):
        keys = set()
        for current in self.cone(net, set()):
            if self.is_boundary(current) and current not in CONSTANT_NETS:
                driver = self.driver.get(current)
                if driver and driver[0] != "PORT" and self.cells[driver[0]][0].startswith("TIE"):
                    continue
                keys.add(self.boundary_key(current)[0])
        return keys


def random_value(key, vectors):
    return random.Random(key).getrandbits(vectors)


# Every combination of the named inputs, one a bit position: input i toggles every 2^i rows.
def exhaustive_patterns(keys):
    rows = 1 << len(keys)
    mask = (1 << rows) - 1
    patterns = {}
    for index, key in enumerate(keys):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        pattern = 0
        for start in range(0, rows, 2 * block):
            pattern |= unit << start
        patterns[key] = pattern & mask
    return patterns, mask


# DEF PLACES
def read_places(path):
    places = {}
    pin_name = None
    with open(path) as def_file:
        section = None
        for line in def_file:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END"):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
            elif section == "pins":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if match:
                    pin_name = match.group(1).replace("\\", "")
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match and pin_name:
                    places["PORT " + pin_name] = (int(match.group(1)), int(match.group(2)))
    return places
