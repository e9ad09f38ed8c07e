#!/usr/bin/env python3
import os
import re
import sys

netlist, record = sys.argv[1:3]
target = sys.argv[3] if len(sys.argv) > 3 else netlist
chains = (5, 9)

# LAST FLOPS
last = {}
for line in open(record):
    found = re.match(r"chain (\d+) domain \S+ length \d+ last (\S+)", line.strip())
    if found and int(found.group(1)) in chains:
        last[int(found.group(1))] = found.group(2).replace("\\[", "[").replace("\\]", "]")
if sorted(last) != sorted(chains):
    sys.exit(f"chains {chains} not found in {record}")

# SI NETS
# The last flops of the two chains take each other's scan input, so each chain's tail hangs
# on the other chain's body.
text = open(netlist).read()
spans = {}
for index, name in last.items():
    header = re.search(r"\s\\" + re.escape(name) + r"\s+\(", text)
    if not header:
        sys.exit(f"{name} not found in {netlist}")
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, header.end())
    if not pin or text.find(";", header.end(), pin.start()) >= 0:
        sys.exit(f"{name} has no SI pin in {netlist}")
    spans[index] = pin.span(1)

first, second = chains
nets = {index: text[start:end] for index, (start, end) in spans.items()}
for index, other in ((first, second), (second, first)):
    print(f"chain {index}: {last[index]} SI {nets[index]} -> {nets[other]}")
pieces = []
position = 0
for index, (start, end) in sorted(spans.items(), key=lambda item: item[1][0]):
    other = second if index == first else first
    pieces += [text[position:start], nets[other]]
    position = end
pieces.append(text[position:])

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
with open(target, "w") as out:
    out.write("".join(pieces))
