#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CHAIN_COUNT = 16
TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|\\\S+"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S",
    re.S,
)
FLAVOUR = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]")
FLOP = re.compile(r"^(?:DFF|SDF|DHL|DLL)")
RESET_FLOP = re.compile(r"^DFFASR")
BUFFER = re.compile(r"^(?:BUF|HB)")
INVERTER = re.compile(r"^(?:INV|CKINV)")
GATE = re.compile(r"^ICG")


class CheckError(Exception):
    pass


# CELL MODELS
def model_files(kit_dir, extra):
    files = sorted(
        os.path.join(kit_dir, name)
        for name in os.listdir(kit_dir)
        if name.startswith("asap7sc7p5t_") and name.endswith(".v")
    )
    # The flow's own stand-ins for the taps and fillers, with no logic.
    files.append(os.path.join(kit_dir, "empty.v"))
    files.extend(extra)
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"cell model {path} is missing")
    return files


def output_pins(files):
    outputs = {}
    declaration = re.compile(
        r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?"
        r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)"
    )
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for found in declaration.finditer(match.group(2)):
                names.update(name.strip() for name in found.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


def base_cell(cell):
    return FLAVOUR.sub("_ASAP7_75t_R", cell)


# The kit's behavioural models exist for RVT only. The other flavours have the same logic, so the
# copy that is simulated names the RVT cell.
def simulation_netlist(source, target):
    pattern = re.compile(r"^(\s*[A-Za-z0-9]+)_ASAP7_75t_(?:L|SL)(\s)", re.M)
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(pattern.sub(r"\1_ASAP7_75t_R\2", text))


# NETLIST
class Netlist:
    def __init__(self, path, outputs):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.driver = {}
        self.tokens = [
            token for token in TOKEN.findall(open(path).read())
            if not token.startswith(("//", "/*", "(*"))
        ]
        self.position = 0
        self.parse()
        self.connect(outputs)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"netlist: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                self.take()
                self.skip_statement()
            elif token in ("input", "output", "inout"):
                self.declare(token)
            elif token in ("wire", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif token == "assign":
                self.assign()
            elif token == "endmodule":
                break
            else:
                self.instance(token)

    def bit_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step))

    def declare(self, direction):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bits = self.bit_range()
        while True:
            base = self.name(self.take())
            names = [base] if bits is None else [f"{base}[{bit}]" for bit in bits]
            target = self.inputs if direction == "input" else self.outputs
            target.update(names)
            if self.take() == ";":
                break

    # One expression as a list of single-bit nets, most significant first.
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            return [f"constant:{token}"]
        base = self.name(token)
        if self.peek() == "[":
            self.take("[")
            high = self.take()
            if self.peek() == ":":
                self.take(":")
                low = self.take()
                self.take("]")
                step = 1 if int(high) >= int(low) else -1
                return [f"{base}[{bit}]" for bit in range(int(high), int(low) - step, -step)]
            self.take("]")
            return [f"{base}[{high}]"]
        return [base]

    def assign(self):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"netlist: assignment of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.alias[target] = source

    def instance(self, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        inst = self.name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[inst] = cell
        self.pins[inst] = pins

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def connect(self, outputs):
        self.port_of = {self.net(port): port for port in self.inputs}
        for inst, cell in self.cells.items():
            model = outputs.get(base_cell(cell))
            if model is None:
                raise CheckError(f"no cell model for {cell} ({inst})")
            for pin, bits in self.pins[inst].items():
                if pin not in model:
                    continue
                for bit in bits:
                    self.driver[self.net(bit)] = (inst, pin)

    def pin_net(self, inst, pin):
        bits = self.pins[inst].get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"{inst} has no single net on {pin}")
        return self.net(bits[0])

    def source(self, net):
        if net in self.port_of:
            return ("port", self.port_of[net])
        return self.driver.get(net)


# TRACE
# A path back from a pin through buffers and inverters, and optionally clock gates, to a port.
def trace_to_port(netlist, net, through_gates):
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        found = netlist.source(net)
        if found is None:
            return None, inversions
        if found[0] == "port":
            return found[1], inversions
        inst, pin = found
        cell = netlist.cells[inst]
        if BUFFER.match(cell):
            net = netlist.pin_net(inst, "A")
        elif INVERTER.match(cell):
            inversions += 1
            net = netlist.pin_net(inst, "A")
        elif through_gates and GATE.match(cell):
            net = netlist.pin_net(inst, "CLK")
        else:
            return f"{cell} {inst}", inversions
    return None, inversions


def ports_in_order(netlist, base):
    found = []
    for name in netlist.inputs | netlist.outputs:
        match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
        if match:
            found.append(int(match.group(1)))
    return sorted(found)


# Back from scan_out through QN to SI, buffers and inverters, to scan_in. A fault ends the trace
# with the flops found so far.
def trace_chain(netlist, index):
    scan_in = f"scan_in[{index}]"
    net = netlist.net(f"scan_out[{index}]")
    flops = []
    inverters = 0
    seen = set()
    problem = None
    while problem is None:
        if net in seen:
            problem = f"chain {index} closes on itself at {net}"
            break
        seen.add(net)
        found = netlist.source(net)
        if found is None:
            problem = f"chain {index}: net {net} has no driver"
        elif found[0] == "port":
            if found[1] != scan_in:
                problem = f"chain {index} starts at port {found[1]}, not {scan_in}"
            break
        else:
            inst, pin = found
            cell = netlist.cells[inst]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(inst)
                net = netlist.pin_net(inst, "SI")
            elif BUFFER.match(cell):
                net = netlist.pin_net(inst, "A")
            elif INVERTER.match(cell):
                inverters += 1
                net = netlist.pin_net(inst, "A")
            else:
                problem = f"chain {index} passes through {cell} {inst} pin {pin}"
    flops.reverse()
    return flops, inverters, problem


def check_structure(netlist):
    problems = []
    chains = []
    indices = ports_in_order(netlist, "scan_in")
    if indices != list(range(CHAIN_COUNT)) or ports_in_order(netlist, "scan_out") != indices:
        raise CheckError(f"the netlist has scan ports {indices}, not {CHAIN_COUNT} chains")

    for index in indices:
        flops, inverters, problem = trace_chain(netlist, index)
        if problem:
            problems.append(problem)
        domains = set()
        for flop in flops:
            port, inversions = trace_to_port(netlist, netlist.pin_net(flop, "CLK"), True)
            domains.add(port if inversions % 2 == 0 else f"inverted {port}")
        if len(domains) != 1:
            problems.append(f"chain {index} mixes clocks: {', '.join(sorted(map(str, domains)))}")
        chains.append({
            "index": index,
            "flops": flops,
            "inverters": inverters,
            "domain": "/".join(sorted(map(str, domains))),
        })

    # Every flop but the reset synchronizers is on exactly one chain, and shifts on scan_en.
    placed = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in placed:
                problems.append(f"{flop} is on chains {placed[flop]} and {chain['index']}")
            placed[flop] = chain["index"]
    # A spare flop stays off the chains with its clock on a tie cell until an ECO uses it
    # (specification, section 15).
    unscanned = []
    spares = []
    for inst, cell in sorted(netlist.cells.items()):
        if not FLOP.match(cell) or inst in placed:
            continue
        if RESET_FLOP.match(cell):
            unscanned.append(inst)
        elif inst.startswith("spare_") and tied_clock(netlist, inst):
            spares.append(inst)
        else:
            problems.append(f"{cell} {inst} is on no chain")
    for inst in placed:
        port, inversions = trace_to_port(netlist, netlist.pin_net(inst, "SE"), False)
        if port != "scan_en" or inversions % 2:
            problems.append(f"{inst} SE comes from {port}, not scan_en")
    return chains, unscanned, spares, problems


def tied_clock(netlist, inst):
    found = netlist.source(netlist.pin_net(inst, "CLK"))
    return found is not None and found[0] != "port" and netlist.cells[found[0]].startswith("TIE")


# The flow's record of the stitch: one line a chain with its domain, length and last flop.
def read_stitch_record(path):
    if not os.path.isfile(path):
        raise CheckError(f"the stitch record {path} is missing")
    record = {}
    pattern = re.compile(r"chain (\d+) domain (\S+) length (\d+) last (\S+)")
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            last = match.group(4).replace("\\[", "[").replace("\\]", "]")
            record[int(match.group(1))] = (match.group(2), int(match.group(3)), last)
    if sorted(record) != list(range(CHAIN_COUNT)):
        raise CheckError(f"the stitch record {path} lists chains {sorted(record)}")
    return record


def compare(chains, record):
    problems = []
    for chain in chains:
        domain, length, last = record[chain["index"]]
        traced_last = chain["flops"][-1] if chain["flops"] else "none"
        if len(chain["flops"]) != length:
            problems.append(f"chain {chain['index']}: {len(chain['flops'])} flops traced, "
                            f"{length} in the stitch record")
        if chain["domain"] != domain:
            problems.append(f"chain {chain['index']}: clocked from {chain['domain']}, "
                            f"{domain} in the stitch record")
        if traced_last != last:
            problems.append(f"chain {chain['index']}: last flop {traced_last}, "
                            f"{last} in the stitch record")
    return problems


# SIMULATION
def write_run_files(work, chains, record, netlist_copy, models, testbench):
    expect = os.path.join(work, "expect.txt")
    with open(expect, "w") as handle:
        for chain in chains:
            length = record[chain["index"]][1]
            invert = (length + chain["inverters"]) % 2
            handle.write(f"{chain['index']} {length} {invert}\n")
    order = os.path.join(work, "chains.txt")
    with open(order, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['index']} domain {chain['domain']} length "
                         f"{len(chain['flops'])} inverters {chain['inverters']}\n")
            for position, flop in enumerate(chain["flops"]):
                handle.write(f"  {position} {flop}\n")
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        for path in models + [netlist_copy, testbench]:
            handle.write(os.path.abspath(path) + "\n")
    return files, expect


def simulate(hook, files, expect, log):
    command = ["bash", hook, files, "scan_flush_tb", log, "netlist", f"+expect={expect}"]
    status = subprocess.run(command).returncode
    lines = open(log).read().splitlines() if os.path.isfile(log) else []
    verdict = [line for line in lines if "SCAN FLUSH" in line]
    return status, lines, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="the stitch step's chain report")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    start = time.time()
    problems = []
    try:
        os.makedirs(args.work, exist_ok=True)
        if not os.path.isfile(args.netlist):
            raise CheckError(f"netlist {args.netlist} is missing")
        models = model_files(args.kit_models, args.models)
        netlist = Netlist(args.netlist, output_pins(models))
        chains, unscanned, spares, problems = check_structure(netlist)
        record = read_stitch_record(args.record)
        problems += compare(chains, record)
        flops = sum(len(chain["flops"]) for chain in chains)
        print(f"Scan trace: {len(chains)} chains, {flops} flops, "
              f"{len(unscanned)} reset synchronizer flops and {len(spares)} spare flops off the chains")

        # The shift runs even after a structural fault, so the simulation shows its own evidence.
        netlist_copy = os.path.join(args.work, "netlist.v")
        simulation_netlist(args.netlist, netlist_copy)
        files, expect = write_run_files(args.work, chains, record, netlist_copy, models,
                                        args.testbench)
        log = os.path.join(args.work, "sim.log")
        status, lines, verdict = simulate(args.simulator, files, expect, log)
        for line in lines:
            if line.startswith(("chain", "ERROR", "Error")) or "SCAN FLUSH" in line:
                print(f"  {line}")
        if status != 0 or not verdict or "PASS" not in verdict[-1]:
            problems.append(f"the shift simulation failed (exit {status}), see {log}")
    except CheckError as error:
        problems.append(str(error))

    seconds = time.time() - start
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"SCAN FLUSH FAIL: {len(problems)} problems in {args.netlist} ({seconds:.0f} s)")
        return 1
    print(f"SCAN FLUSH PASS: {args.netlist}, {CHAIN_COUNT} chains ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
