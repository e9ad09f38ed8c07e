#!/usr/bin/env python3
import argparse
import json
import re
import sys

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
MACROS = {"fakeram7_2048x39", "fakeram_256x128"}
GATE_CELL = "ICGx1_ASAP7_75t_R"


def load(path):
    design = json.load(open(path))
    (name, module), = [(n, m) for n, m in design["modules"].items() if not m.get("attributes", {}).get("blackbox")]
    return design, name, module


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, (name, index))
    return names


def net_bits(module, name):
    if name not in module["netnames"]:
        sys.exit(f"miter: no net {name}")
    return module["netnames"][name]["bits"]


def outputs(cell):
    return [p for p, d in cell["port_directions"].items() if d == "output"]


# CONE
# Bit by bit through flops, and from every input to every output of any other cell.
def forward(module, start, stop=()):
    readers = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append((cell_name, port, index))

    reached = {start}
    work = [start]
    cells = set()
    while work:
        bit = work.pop()
        if bit in stop and bit != start:
            continue
        for cell_name, port, index in readers.get(bit, []):
            cell = module["cells"][cell_name]
            cells.add(cell_name)
            if cell["type"] in FLOPS and port == "D":
                new = [cell["connections"]["Q"][index]]
            else:
                new = [b for p in outputs(cell) for b in cell["connections"][p]]
            for b in new:
                if isinstance(b, int) and b not in reached:
                    reached.add(b)
                    work.append(b)
    return reached, cells


# The cone of one flop bit in the whole block, stopped at the frontier flops, may reach no
# output port and no net outside the units of the harness.
def cone(args):
    _, top, module = load(args.netlist)
    names = bit_names(module)
    match = re.fullmatch(r"(.+)\[(\d+)\]", args.start)
    start = net_bits(module, match.group(1))[int(match.group(2))]
    stop = set()
    for name in args.stop:
        stop.update(b for b in net_bits(module, name) if isinstance(b, int))

    reached, cells = forward(module, start, stop)

    all_names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for index, bit in enumerate(net["bits"]):
                all_names.setdefault(bit, []).append(name)

    failed = False
    for port, info in module["ports"].items():
        if info["direction"] == "output" and any(b in reached for b in info["bits"]):
            print(f"cone: reaches output port {port}")
            failed = True
    outside = sorted({n for b in reached for n in all_names.get(b, [])
                      if not any(m.startswith(p) for m in all_names[b] for p in args.inside)})
    for name in outside:
        print(f"cone: reaches {name}, outside the harness units")
        failed = True

    flops = {}
    for cell_name in cells:
        cell = module["cells"][cell_name]
        if cell["type"] in FLOPS:
            for b in cell["connections"]["Q"]:
                if b in reached:
                    name, index = names.get(b, (cell_name, 0))
                    flops.setdefault(name, []).append(index)
    print(f"cone of {args.start} in {top}: {len(cells)} cells, {sum(len(v) for v in flops.values())} flop bits")
    for name in sorted(flops):
        mark = " (stop)" if name in args.stop else ""
        print(f"  {name} {sorted(flops[name])}{mark}")
    if failed:
        sys.exit(1)


# MITER
class Builder:
    def __init__(self, module):
        self.module = module
        self.next_bit = 1 + max(b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int))
        self.count = 0

    def wire(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def cell(self, kind, parameters, inputs, outputs_, name=None):
        self.count += 1
        connections = dict(inputs)
        directions = {p: "input" for p in inputs}
        for port, bits in outputs_.items():
            connections[port] = bits
            directions[port] = "output"
        self.module["cells"][name or f"$miter${self.count}"] = {
            "hide_name": 0 if name else 1, "type": kind, "attributes": {},
            "parameters": {k: format(v, "032b") if isinstance(v, int) else v for k, v in parameters.items()},
            "port_directions": directions, "connections": connections}

    def binary(self, kind, a, b, width=1):
        y = self.wire(width)
        self.cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": width},
                  {"A": a, "B": b}, {"Y": y})
        return y

    def unary(self, kind, a, width=1):
        y = self.wire(width)
        self.cell(kind, {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": width}, {"A": a}, {"Y": y})
        return y

    def check(self, kind, a, name=None):
        self.cell(kind, {}, {"A": a, "EN": ["1"]}, {}, name)


def build(args):
    design, top, module = load(args.netlist)
    cells = module["cells"]
    builder = Builder(module)
    names = bit_names(module)

    # GATED CLOCKS
    # A flop on the gating cell's output becomes a flop on the cell's clock, enabled by the cell's
    # enable or scan enable, which is what the latch and the AND give for a rising-edge flop.
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] == GATE_CELL:
            enable = cell["connections"]["ENA"]
            if cell["connections"]["SE"] != ["0"]:
                enable = builder.binary("$or", enable, cell["connections"]["SE"])
            gates[cell["connections"]["GCLK"][0]] = (cell["connections"]["CLK"][0], enable[0])
            del cells[cell_name]
    converted = 0
    for cell_name, cell in cells.items():
        clock = cell["connections"].get("CLK", [None])[0]
        if clock in gates:
            if cell["type"] != "$dff":
                sys.exit(f"miter: gated cell {cell_name} is {cell['type']}, expected a plain flop")
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["connections"]["CLK"] = [gates[clock][0]]
            cell["connections"]["EN"] = [gates[clock][1]]
            cell["port_directions"]["EN"] = "input"
            converted += 1
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(b in gates for b in bits) and \
                    cell["type"] not in MACROS:
                sys.exit(f"miter: gated clock reaches {cell_name}.{port}")

    # MACROS
    # Each SRAM read port of the original becomes a free value in every cycle, and its twin
    # in the mutated copy reads the same value. The proof shows that the write ports of the
    # twins see the same requests, which makes that sound.
    cut = 0
    read_twin = {}
    free = {}
    for cell_name in sorted(cells, key=lambda n: not n.startswith("gold.")):
        cell = cells[cell_name]
        if cell["type"] not in MACROS:
            continue
        for port in outputs(cell):
            bits = cell["connections"][port]
            if cell_name.startswith("gate.") and ("gold." + cell_name[5:], port) in free:
                for bit, twin in zip(bits, free["gold." + cell_name[5:], port]):
                    read_twin[bit] = twin
            else:
                builder.cell("$anyseq", {"WIDTH": len(bits)}, {}, {"Y": bits})
                free[cell_name, port] = bits
        del cells[cell_name]
        cut += 1

    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [read_twin.get(b, b) for b in bits]

    # SHARED STATE
    # A flop of the mutated copy outside the forward cone of the mutated bit has the same
    # next-state function as its twin and starts equal to it, so it is replaced by the twin.
    match = re.fullmatch(r"(.+)\[(\d+)\]", args.start)
    start = net_bits(module, "gate." + match.group(1))[int(match.group(2))]
    reached, _ = forward(module, start)
    twin_of = {}
    for name, net in module["netnames"].items():
        if name.startswith("gate.") and not net.get("hide_name") and "gold." + name[5:] in module["netnames"]:
            for bit, twin in zip(net["bits"], module["netnames"]["gold." + name[5:]]["bits"]):
                if isinstance(bit, int):
                    twin_of.setdefault(bit, twin)
    shared = {}
    for cell in cells.values():
        if cell["type"] in FLOPS:
            for bit in cell["connections"]["Q"]:
                if bit not in reached and bit in twin_of and twin_of[bit] != bit:
                    shared[bit] = twin_of[bit]
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [shared.get(b, b) for b in bits]

    # CUTS
    # A shared flop named here becomes a free value, which both copies read.
    for name in args.cut:
        bits = set(net_bits(module, "gold." + name))
        if bits & reached:
            sys.exit(f"miter: {name} lies in the cone and cannot be cut")
        for cell_name, cell in list(cells.items()):
            if cell["type"] in FLOPS and bits & set(cell["connections"]["Q"]):
                builder.cell("$anyseq", {"WIDTH": len(cell["connections"]["Q"])}, {}, {"Y": cell["connections"]["Q"]})
                del cells[cell_name]
    print(f"miter: {len(shared)} flop bits shared, {len(reached)} bits in the cone of {args.start}")

    # SAME START
    # Each remaining flop of the mutated copy shows the value of its twin in the first cycle,
    # which gives both copies one arbitrary start state.
    pairs = []
    unpaired = []
    for cell_name, cell in cells.items():
        if cell["type"] not in FLOPS:
            continue
        gold, gate = [], []
        for bit in cell["connections"]["Q"]:
            if bit in shared:
                continue
            name, index = names.get(bit, (None, None))
            if name is not None and not name.startswith("gate."):
                continue
            if name is None or bit not in twin_of:
                unpaired.append(f"{name or cell_name}[{index}]")
                continue
            gate.append(bit)
            gold.append(twin_of[bit])
        if gate:
            pairs.append((gold, gate))
    if unpaired:
        sys.exit("miter: flops without a twin: " + ", ".join(unpaired[:20]))
    initial = builder.wire(1)
    builder.cell("$initstate", {}, {}, {"Y": initial})
    started_of = {}
    for gold, gate in pairs:
        started = builder.wire(len(gate))
        started_of.update(zip(gate, started))
        builder.cell("$mux", {"WIDTH": len(gate)}, {"A": gate, "B": gold, "S": initial}, {"Y": started})
    for cell in list(cells.values()):
        if cell["type"] == "$mux" and cell["connections"].get("S") == initial:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [started_of.get(b, b) for b in bits]

    for name in args.assume_initial:
        builder.check("$assume", builder.binary("$logic_or", builder.unary("$logic_not", initial), net_bits(module, name)))

    # CHECKER INPUTS
    for entry in args.connect:
        port, _, name = entry.partition("=")
        target = [started_of.get(shared.get(b, b), shared.get(b, b)) for b in net_bits(module, name)]
        wanted = dict(zip(net_bits(module, port), target))
        if len(wanted) != len(target):
            sys.exit(f"miter: {port} and {name} differ in width")
        for cell in cells.values():
            for cell_port, bits in cell["connections"].items():
                if cell["port_directions"].get(cell_port) == "input":
                    cell["connections"][cell_port] = [wanted.get(b, b) for b in bits]

    # FRONTIER
    # Every net that the mutated bit can reach the rest of the block through must match.
    for entry in args.equal:
        name, _, when = entry.partition("@")
        seen = [started_of.get(shared.get(b, b), shared.get(b, b)) for b in net_bits(module, "gate." + name)]
        equal = builder.binary("$eq", net_bits(module, "gold." + name), seen)
        if when:
            match = re.fullmatch(r"(.+)\[(\d+)\]", when)
            if match and match.group(1) in module["netnames"]:
                condition = [net_bits(module, match.group(1))[int(match.group(2))]]
            else:
                condition = net_bits(module, when)
            equal = builder.binary("$logic_or", builder.unary("$logic_not", condition), equal)
        builder.check("$assert", equal, "equal_" + re.sub(r"\W", "_", name))

    for cell in cells.values():
        cell["attributes"].pop("keep", None)

    json.dump(design, open(args.output, "w"))
    print(f"miter: {sum(len(g) for g, _ in pairs)} flop bits paired, {converted} flops on gated clocks, {cut} macros cut, "
          f"{len(args.equal)} frontier nets")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cone")
    command.add_argument("netlist")
    command.add_argument("--start", required=True)
    command.add_argument("--stop", nargs="*", default=[])
    command.add_argument("--inside", nargs="+", required=True)
    command.set_defaults(run=cone)
    command = commands.add_parser("build")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--equal", nargs="*", default=[])
    command.add_argument("--assume-initial", nargs="*", default=[])
    command.add_argument("--start", required=True)
    command.add_argument("--cut", nargs="*", default=[])
    command.add_argument("--connect", nargs="*", default=[])
    command.set_defaults(run=build)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
