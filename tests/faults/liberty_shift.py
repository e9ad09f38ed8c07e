#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("--out")
parser.add_argument("--pin", required=True)
parser.add_argument("--group", required=True, help="a timing_type, or late for the clock-to-output group without an sdf_cond")
parser.add_argument("--table", action="append", required=True)
parser.add_argument("--add", type=float, required=True, help="ps added to every value")
args = parser.parse_args()

lines = open(args.liberty).read().split("\n")
start = next((n for n, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{'), None)
if start is None:
    sys.exit(f"pin {args.pin} not found in {args.liberty}")

# TIMING GROUPS
# A group runs from its timing() line to the line where the brace depth falls back.
groups = []
depth = 0
for n in range(start, len(lines)):
    line = lines[n]
    if line.strip() == "timing() {":
        groups.append([n, None])
    depth += line.count("{") - line.count("}")
    if groups and groups[-1][1] is None and depth == 1:
        groups[-1][1] = n
    if depth == 0:
        break


def chosen(first, last):
    body = lines[first:last]
    kind = next((line.split(":")[1].strip(" ;") for line in body if line.strip().startswith("timing_type")), "")
    if args.group == "late":
        return kind == "rising_edge" and not any("sdf_cond" in line for line in body)
    return kind == args.group


selected = [(first, last) for first, last in groups if last is not None and chosen(first, last)]
if len(selected) != 1:
    sys.exit(f"{args.pin} has {len(selected)} {args.group} timing groups in {args.liberty}")

# TABLES
number = re.compile(r"-?\d+(?:\.\d+)?")
first, last = selected[0]
changed = 0
table = None
for n in range(first, last):
    name = lines[n].strip().split("(")[0]
    if name in args.table:
        table = name
    elif table and "}" in lines[n]:
        table = None
    elif table:
        lines[n] = number.sub(lambda found: f"{float(found.group()) + args.add:.2f}", lines[n])
        changed += 1
if not changed:
    sys.exit(f"no {' or '.join(args.table)} table in the {args.group} group of {args.pin}")

open(args.out or args.liberty, "w").write("\n".join(lines))
print(f"{args.pin} {args.group} {', '.join(args.table)} {args.add:+.0f} ps, {changed} table rows, in {args.out or args.liberty}")
