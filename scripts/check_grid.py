#!/usr/bin/env python3
"""Compare the power grid (SPECIALNETS) of a changed layout's DEF with its start."""
import argparse
import sys


def special_nets(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise SystemExit(f"Power grid check: FAIL, cannot read {path}: {error.strerror}")
    starts = [number for number, line in enumerate(lines) if line.startswith("SPECIALNETS ")]
    ends = [number for number, line in enumerate(lines) if line.startswith("END SPECIALNETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] <= starts[0]:
        raise SystemExit(f"Power grid check: FAIL, {path} has no single SPECIALNETS section")
    return lines[starts[0]:ends[0] + 1]


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF before the change")
parser.add_argument("--changed", required=True, help="DEF after the change")
args = parser.parse_args()

before = special_nets(args.start)
after = special_nets(args.changed)
for number, (old, new) in enumerate(zip(before, after)):
    if old != new:
        print(f"Power grid check: FAIL, line {number + 1} of the section differs")
        print(f"Power grid check:   start   {old.strip()[:120]}")
        print(f"Power grid check:   changed {new.strip()[:120]}")
        sys.exit(1)
if len(before) != len(after):
    print(f"Power grid check: FAIL, the section has {len(before)} lines at the start and {len(after)} after")
    sys.exit(1)
print(f"Power grid check: PASS, the supply nets' wires and vias ({len(before)} lines) equal the start's")
