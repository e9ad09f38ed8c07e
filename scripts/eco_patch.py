#!/usr/bin/env python3
"""Compute a functional ECO patch from the synthesized netlist of the changed RTL.

The next-state cone of each named register is copied from the new netlist into the routed one.
Registers and ports keep their names in both netlists, so both are simulated on the same random
values of every register output and input port. A net of the new cone whose values equal those
of a net of the routed design is taken from the routed design, and the copy stops there, so only
the logic that the change needs is added. The routed cells that no longer drive anything are
listed for removal. The result is a Tcl file of data for the ECO script, which makes the edits.
"""
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

VECTORS = 16384
MASK = (1 << VECTORS) - 1

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--routed", required=True, help="Verilog netlist of the routed design")
parser.add_argument("--routed-def", required=True, help="DEF of the routed design, for places")
parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--registers", required=True,
                    help="file of the registers whose next state the change alters, and new ones")
parser.add_argument("--pool", action="append", default=[],
                    help="name prefix of routed registers whose input logic may be shared")
parser.add_argument("--prefix", default="eco1")
parser.add_argument("--out", required=True)
args = parser.parse_args()
args.register = [line.strip() for line in open(args.registers)
                 if line.strip() and not line.startswith("#")]
sys.setrecursionlimit(20000)


def base_cell(name):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", name)


# LIBERTY FUNCTIONS
functions = {}          # base cell -> {output pin: python expression}
inputs_of = {}          # base cell -> input pins
sequential = set()
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lib:
        text = lib.read()
    for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        cell = base_cell(cell_match.group(1))
        end = text.find("\n  cell (", cell_match.end())
        body = text[cell_match.end():end if end > 0 else len(text)]
        if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body):
            sequential.add(cell)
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
        if cell not in functions:
            functions[cell] = {}
            for pin, function in outputs.items():
                if function is None or cell in sequential:
                    functions[cell][pin] = None
                else:
                    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
            inputs_of[cell] = pins


# NETLISTS
class Netlist:
    def __init__(self, path):
        text = open(path).read()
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
        return cell in sequential or cell not in functions or functions[cell].get(source[1]) is None


routed = Netlist(args.routed)
synth = Netlist(args.synth)


# SIMULATION
# A boundary net takes the value of its register, port or tie. Random values find the candidates
# for sharing, and each candidate is then proved by evaluating both cones on every combination of
# the inputs that they read.
def boundary_key(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return "undriven " + net, False
    if source[0] == "PORT":
        return "port " + source[1], False
    return "register " + source[0], source[1].startswith("QN")


def random_value(key):
    return random.Random(key).getrandbits(VECTORS)


def simulate(netlist, source, mask):
    values = {}

    def value(net):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = mask
        else:
            driver = netlist.driver.get(net)
            cell = netlist.cells[driver[0]][0] if driver and driver[0] != "PORT" else None
            if cell and cell.startswith("TIEHI"):
                result = mask
            elif cell and cell.startswith("TIELO"):
                result = 0
            elif netlist.is_boundary(net):
                key, inverted = boundary_key(netlist, net)
                state = source(key)
                result = (~state & mask) if inverted else state
            else:
                instance, pin = driver
                pins = netlist.cells[instance][2]
                operands = {name: value(pins[name]) for name in inputs_of[cell] if name in pins}
                result = eval(functions[cell][pin], {}, {"v": operands}) & mask
        values[net] = result
        return result

    return value


routed_value = simulate(routed, random_value, MASK)
synth_value = simulate(synth, random_value, MASK)


def support(netlist, net):
    keys = set()
    for current in cone(netlist, net, set()):
        if netlist.is_boundary(current) and current not in ("1'b0", "1'b1", "1'h0", "1'h1"):
            driver = netlist.driver.get(current)
            if driver and driver[0] != "PORT" and netlist.cells[driver[0]][0].startswith("TIE"):
                continue
            keys.add(boundary_key(netlist, current)[0])
    return keys


EXACT_INPUTS = 22


def proved_equal(synth_net, routed_net, inverted=False):
    keys = sorted(support(synth, synth_net) | support(routed, routed_net))
    if len(keys) > EXACT_INPUTS:
        return False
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
    synth_exact = simulate(synth, lambda key: patterns.get(key, 0), mask)(synth_net)
    routed_exact = simulate(routed, lambda key: patterns.get(key, 0), mask)(routed_net)
    return synth_exact == ((~routed_exact & mask) if inverted else routed_exact)


def cone(netlist, net, found):
    stack = [net]
    while stack:
        current = stack.pop()
        if current in found:
            continue
        found.add(current)
        if netlist.is_boundary(current):
            continue
        instance, pin = netlist.driver[current]
        for name, input_net in netlist.cells[instance][2].items():
            if name != pin and input_net:
                stack.append(input_net)
    return found


# PLACES
places = {}
with open(args.routed_def) as def_file:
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
            if match:
                places["PORT " + pin_name] = (int(match.group(1)), int(match.group(2)))


def net_place(net):
    source = routed.driver.get(net)
    if source is None:
        return None
    key = "PORT " + source[1] if source[0] == "PORT" else source[0]
    return places.get(key)


def distance(first, second):
    if first is None or second is None:
        return 1 << 40
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# SHARED LOGIC
pool_nets = set()
for instance, (cell, _, pins) in routed.cells.items():
    if cell in sequential and "D" in pins and (
            any(instance.startswith(prefix) for prefix in args.pool) or instance in args.register):
        cone(routed, pins["D"], pool_nets)
by_value = defaultdict(list)
for net in pool_nets:
    by_value[routed_value(net)].append(net)


def informative(value):
    return value not in (0, MASK)


# COPY
new_cells = []                     # (instance, master, {pin: net})
new_nets = []
new_registers = {}
mapped = {}
counter = 0
for register in args.register:
    if register not in synth.cells:
        sys.exit(f"eco_patch: register {register} is not in {args.synth}")
    if register not in routed.cells:
        cell, master, pins = synth.cells[register]
        qn_net = f"{args.prefix}_{register.split('.')[-1].split('$')[0]}_n"
        new_registers[register] = (master, qn_net)
        new_nets.append(qn_net)
        mapped[pins["QN"]] = qn_net


def map_net(net, target):
    global counter
    if net in mapped:
        return mapped[net]
    value = synth_value(net)
    equal = [candidate for candidate in by_value.get(value, []) if informative(value)]
    equal = sorted(equal, key=lambda candidate: distance(net_place(candidate), target))
    equal = [candidate for candidate in equal[:4] if proved_equal(net, candidate)][:1]
    opposite = [candidate for candidate in by_value.get(~value & MASK, []) if informative(value)]
    opposite = sorted(opposite, key=lambda candidate: distance(net_place(candidate), target))
    opposite = [candidate for candidate in opposite[:4] if proved_equal(net, candidate, True)][:1]
    if equal:
        result = equal[0]
    elif opposite:
        source = opposite[0]
        counter += 1
        result = f"{args.prefix}_net_{counter}"
        new_nets.append(result)
        new_cells.append((f"{args.prefix}_cell_{counter}", "INVx1_ASAP7_75t_R", {"A": source, "Y": result}))
    elif synth.is_boundary(net):
        sys.exit(f"eco_patch: {net} of {args.synth} has no equal in {args.routed}")
    else:
        instance, pin = synth.driver[net]
        _, master, pins = synth.cells[instance]
        counter += 1
        result = f"{args.prefix}_net_{counter}"
        new_nets.append(result)
        cell_name = f"{args.prefix}_cell_{counter}"
        connections = {pin: result}
        mapped[net] = result
        for name, input_net in pins.items():
            if name != pin and input_net:
                connections[name] = map_net(input_net, target)
        new_cells.append((cell_name, master, connections))
    mapped[net] = result
    return result


rewired = []
unchanged = []
for register in args.register:
    synth_d = synth.cells[register][2]["D"]
    if register in new_registers:
        target = None
        for load in synth.loads[synth.cells[register][2]["QN"]]:
            if load[0] in routed.cells:
                target = places.get(load[0])
                break
        new_registers[register] += (map_net(synth_d, target), target)
        continue
    target = places.get(register)
    routed_d = routed.cells[register][2]["D"]
    new_d = map_net(synth_d, target)
    if new_d == routed_d:
        unchanged.append(register)
    else:
        rewired.append((register, routed_d, new_d))

# SWEEP
# A routed cell whose outputs lost their last load is removed, and so on up its cone.
load_count = defaultdict(int)
for net, loads in routed.loads.items():
    load_count[net] = len(loads)
routed_text = open(args.routed).read()
for net in re.findall(r"\n\s*assign\s+\S+\s*=\s*\\?(\S+)\s*;", routed_text):
    load_count[net] += 1
for match in re.finditer(r"\n\s*output\s+(\[\d+:\d+\]\s+)?([^;]+);", routed_text):
    width, names = match.groups()
    for name in names.split(","):
        name = name.strip().lstrip("\\")
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                load_count[f"{name}[{bit}]"] += 1
        else:
            load_count[name] += 1
for _, master, connections in new_cells:
    outputs = functions[base_cell(master)]
    for pin, net in connections.items():
        if pin not in outputs and net in routed.driver:
            load_count[net] += 1
for register, (master, qn_net, d_net, target) in new_registers.items():
    if d_net in routed.driver:
        load_count[d_net] += 1
removed = []
stack = []
for register, old_d, _ in rewired:
    load_count[old_d] -= 1
    stack.append(old_d)
while stack:
    net = stack.pop()
    if load_count[net] > 0 or routed.is_boundary(net):
        continue
    instance, pin = routed.driver[net]
    cell, _, pins = routed.cells[instance]
    if instance in removed:
        continue
    outputs = [name for name in functions.get(cell, {}) if name in pins]
    if any(load_count[pins[name]] > 0 for name in outputs):
        continue
    removed.append(instance)
    for name, input_net in pins.items():
        if name not in outputs and input_net:
            load_count[input_net] -= 1
            stack.append(input_net)


# PLACES OF NEW CELLS
# Each new cell starts at the mean of the cells that it connects to; new ones settle in a few rounds.
def neighbours(net, own):
    found = []
    source = routed.driver.get(net)
    if source and source[0] != "PORT" and source[0] not in removed:
        found.append(source[0])
    for instance, _ in routed.loads.get(net, []):
        if instance not in removed and instance != own:
            found.append(instance)
    for cell_name, _, connections in new_cells:
        if cell_name != own and net in connections.values():
            found.append(cell_name)
    return found


positions = dict(places)
for register, (master, qn_net, d_net, target) in new_registers.items():
    positions[register] = target
for cell_name, _, connections in new_cells:
    positions[cell_name] = None
for _ in range(8):
    for cell_name, _, connections in new_cells:
        points = [positions.get(other) for net in connections.values() for other in neighbours(net, cell_name)]
        points = [point for point in points if point is not None]
        if points:
            positions[cell_name] = (sum(point[0] for point in points) // len(points),
                                    sum(point[1] for point in points) // len(points))
    for register, (master, qn_net, d_net, target) in new_registers.items():
        points = [positions.get(other) for net in (d_net, qn_net) for other in neighbours(net, register)]
        points = [point for point in points if point is not None]
        if points:
            positions[register] = (sum(point[0] for point in points) // len(points),
                                   sum(point[1] for point in points) // len(points))


def tcl(text):
    return "{" + text + "}"


with open(args.out, "w") as out:
    out.write(f"# Generated by scripts/eco_patch.py from {args.synth} and {args.routed}; do not edit.\n")
    out.write(f"# {len(rewired)} registers rewired, {len(new_registers)} added, {len(new_cells)} cells added, "
              f"{len(removed)} removed\n")
    out.write("set eco_nets {\n")
    for net in new_nets:
        out.write(f"  {tcl(net)}\n")
    out.write("}\n")
    out.write("set eco_cells {\n")
    for cell_name, master, connections in new_cells:
        x, y = positions[cell_name] or (0, 0)
        pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
        out.write(f"  {{{tcl(cell_name)} {master} {x} {y} {{{pins}}}}}\n")
    out.write("}\n")
    out.write("set eco_registers {\n")
    for register, (master, qn_net, d_net, target) in new_registers.items():
        x, y = positions[register] or (0, 0)
        out.write(f"  {{{tcl(register)} {master} {x} {y} {{D {tcl(d_net)} QN {tcl(qn_net)}}}}}\n")
    out.write("}\n")
    out.write("set eco_rewired {\n")
    for register, old_d, new_d in rewired:
        out.write(f"  {{{tcl(register)} D {tcl(old_d)} {tcl(new_d)}}}\n")
    out.write("}\n")
    out.write("set eco_removed {\n")
    for instance in removed:
        out.write(f"  {tcl(instance)}\n")
    out.write("}\n")

print(f"eco_patch: {len(rewired)} registers rewired, {len(unchanged)} unchanged, "
      f"{len(new_registers)} added, {len(new_cells)} cells added, {len(removed)} removed")
for register in unchanged:
    print(f"eco_patch: {register} has the same next state as before")
