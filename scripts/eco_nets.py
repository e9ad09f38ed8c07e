#!/usr/bin/env python3
"""Find the nets of the routed design that carry the signals that a metal-only ECO taps.

Each signal is an expression over register outputs (Q) and input ports. Every net of the routed
netlist is simulated on the same random register and port values. A net whose values equal the
signal's is a candidate, and the candidates nearest to the spare cells that use the signal are
proved equal by evaluating both on every combination of the inputs that they read.
"""
import argparse
import csv
import re
import sys

from netlist_logic import Library, Netlist, exhaustive_patterns, random_value, read_places

VECTORS = 4096
EXACT_INPUTS = 22
PROVED_CANDIDATES = 8

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--netlist", required=True, help="Verilog netlist of the routed design")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed design, for places")
parser.add_argument("--signals", required=True, help="file of 'name = expression' lines")
parser.add_argument("--plan", required=True, help="CSV of the ECO's connections (instance, pin, net)")
parser.add_argument("--vectors", type=int, default=VECTORS, help="random values a net")
parser.add_argument("--out", required=True)
args = parser.parse_args()
sys.setrecursionlimit(20000)

library = Library(args.liberty)
netlist = Netlist(args.netlist, library)
places = read_places(args.def_file)


# SIGNALS
# {name} is the Q of the register of that name (Yosys adds a $ suffix) or an input port. An
# expression uses &, | and ~ (inversion of one signal).
def register_key(name):
    if name in netlist.inputs:
        return "port " + name
    matches = [instance for instance in netlist.cells
               if instance == name or instance.startswith(name + "$")]
    matches = [instance for instance in matches if netlist.cells[instance][0] in library.sequential]
    if len(matches) != 1:
        sys.exit(f"eco_nets: {name} names {len(matches)} registers of {args.netlist}")
    return "register " + matches[0]


signals = []
for number, line in enumerate(open(args.signals), 1):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    match = re.fullmatch(r"(\w+)\s*=\s*(.+)", line)
    if not match:
        sys.exit(f"eco_nets: {args.signals}:{number}: not 'name = expression'")
    name, expression = match.groups()
    keys = []
    for reference in re.findall(r"\{([^}]+)\}", expression):
        keys.append(register_key(reference))
    signals.append((name, expression, keys))


def evaluate(expression, source, mask):
    text = re.sub(r"\{([^}]+)\}", lambda match: f"({source(register_key(match.group(1)))})", expression)
    return eval(text, {}, {}) & mask


# Spare cells that use each signal, for the place to look near
users = {}
with open(args.plan) as plan_file:
    rows = csv.DictReader(line for line in plan_file if not line.startswith("#"))
    for row in rows:
        if row["net"].startswith("@"):
            users.setdefault(row["net"][1:], []).append(row["instance"])
for name, _, _ in signals:
    if name not in users:
        sys.exit(f"eco_nets: signal {name} is used by no row of {args.plan}")
for name in users:
    if name not in [signal[0] for signal in signals]:
        sys.exit(f"eco_nets: {args.plan} uses @{name}, which {args.signals} does not define")


def target_of(name):
    points = [places[instance] for instance in users[name] if instance in places]
    if not points:
        sys.exit(f"eco_nets: no cell that uses {name} is placed in {args.def_file}")
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


def net_distance(net, target):
    ends = []
    source = netlist.driver.get(net)
    if source:
        ends.append("PORT " + source[1] if source[0] == "PORT" else source[0])
    ends += [instance for instance, _ in netlist.loads.get(net, [])]
    distances = [abs(places[end][0] - target[0]) + abs(places[end][1] - target[1]) for end in ends if end in places]
    return min(distances) if distances else 1 << 40


# RANDOM VALUES OF EVERY NET
mask = (1 << args.vectors) - 1
value_of = netlist.simulate(lambda key: random_value(key, args.vectors), mask)
by_value = {}
for net in netlist.driver:
    by_value.setdefault(value_of(net), []).append(net)


def proved(net, expression, keys):
    support = sorted(netlist.support(net) | set(keys))
    if len(support) > EXACT_INPUTS:
        return False
    patterns, exact_mask = exhaustive_patterns(support)
    source = lambda key: patterns.get(key, 0)
    return netlist.simulate(source, exact_mask)(net) == evaluate(expression, source, exact_mask)


# SEARCH
found = {}
for name, expression, keys in signals:
    value = evaluate(expression, lambda key: random_value(key, args.vectors), mask)
    if value in (0, mask):
        sys.exit(f"eco_nets: {name} is constant on the random values")
    target = target_of(name)
    candidates = sorted(by_value.get(value, []), key=lambda net: net_distance(net, target))
    chosen = None
    rejected = 0
    for net in candidates[:PROVED_CANDIDATES]:
        if proved(net, expression, keys):
            chosen = net
            break
        rejected += 1
    if chosen is None:
        opposite = len(by_value.get(~value & mask, []))
        sys.exit(f"eco_nets: no net of {args.netlist} is proved equal to {name} "
                 f"({len(candidates)} candidates, {rejected} disproved, {opposite} of the opposite polarity)")
    found[name] = chosen
    print(f"eco_nets: {name} is {chosen}, {net_distance(chosen, target) / 1000:.1f} um from its spares, "
          f"{len(candidates)} equal on random values, {rejected} of the nearer disproved")

with open(args.out, "w") as out:
    out.write(f"# Generated by scripts/eco_nets.py from {args.signals} and {args.netlist}; do not edit.\n")
    out.write("set eco_signals {\n")
    for name, net in found.items():
        out.write(f"  {name} {{{net}}}\n")
    out.write("}\n")
