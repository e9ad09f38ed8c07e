#!/usr/bin/env python3
"""Largest change of each pin's timing tables between two Liberty views of one block."""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


# Values of every table, keyed by pin, related pin, timing type and table name in file order
def tables(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"Liberty diff: FAIL, cannot read {path}: {error.strerror}")
    found = {}
    pin = related = kind = None
    for line in text.split("\n"):
        stripped = line.strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
        if match:
            pin, related, kind = match.group(1), None, None
            continue
        match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?", stripped)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*\"?([^\";]+)\"?", stripped)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"(\w+)\s*\(\s*\"?[^\")]*\"?\s*\)\s*\{", stripped)
        if match and match.group(1) in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                         "rise_constraint", "fall_constraint"):
            table = match.group(1)
            continue
        if stripped.startswith("values") and pin is not None:
            key = (pin, related, kind, table)
            found.setdefault(key, []).extend(float(value) for value in NUMBER.findall(stripped[6:]))
    if not found:
        raise SystemExit(f"Liberty diff: FAIL, {path} holds no timing table")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--show", type=int, default=5)
args = parser.parse_args()
before = tables(args.before)
after = tables(args.after)
if set(before) != set(after):
    missing = sorted(set(before) ^ set(after))[:args.show]
    print(f"Liberty diff: FAIL, the arcs differ: {missing}")
    sys.exit(1)
changes = []
for key, values in before.items():
    if len(values) != len(after[key]):
        print(f"Liberty diff: FAIL, table {key} has {len(values)} values before and {len(after[key])} after")
        sys.exit(1)
    worst = max((abs(new - old), new - old) for old, new in zip(values, after[key]))
    changes.append((worst[0], worst[1], key))
changes.sort(reverse=True)
print(f"Liberty diff: {len(changes)} tables, {sum(1 for change in changes if change[0] > 0)} changed, "
      f"largest {changes[0][1]:+.3f} ps")
for size, signed, (pin, related, kind, table) in changes[:args.show]:
    print(f"Liberty diff:   {pin} from {related} {kind} {table} {signed:+.3f} ps")
