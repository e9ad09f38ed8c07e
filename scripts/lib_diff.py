#!/usr/bin/env python3
"""Largest change of each pin's timing tables between two Liberty views of one block."""
import argparse
import bisect
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


# Every table with its indices, keyed by pin, related pin, timing type, the arc's place among the
# pin's arcs of that kind, and table name
def tables(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"Liberty diff: FAIL, cannot read {path}: {error.strerror}")
    templates = {}
    found = {}
    template = pin = related = kind = table = None
    arcs = {}
    arc = 0
    current = None
    for line in text.split("\n"):
        stripped = line.strip()
        match = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
        if match and match.group(1) not in TABLES:
            # Another group ends the table, and only a delay template's indices are kept
            current = None
            template = templates.setdefault(match.group(2), {}) if match.group(1) == "lu_table_template" else {}
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
        if match:
            template = None
            pin, related, kind = match.group(1), None, None
            continue
        if re.match(r"timing\s*\(\s*\)", stripped):
            template = None
            related = kind = None
            continue
        match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?", stripped)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*\"?([^\";]+)\"?", stripped)
        if match:
            kind = match.group(1)
            arc = arcs.get((pin, related, kind), 0)
            arcs[(pin, related, kind)] = arc + 1
            continue
        match = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
        if match and match.group(1) in TABLES and pin is not None:
            template = None
            table = match.group(1)
            indices = templates.get(match.group(2), {})
            current = {"index_1": list(indices.get("index_1", [])), "index_2": list(indices.get("index_2", [])),
                       "values": []}
            found[(pin, related, kind, arc, table)] = current
            continue
        match = re.match(r"(index_[12])\s*\(", stripped)
        if match:
            target = template if template is not None else current
            if target is not None:
                target[match.group(1)] = numbers(stripped[len(match.group(1)):])
            continue
        if stripped.startswith("values") and current is not None:
            current["values"].extend(numbers(stripped[6:]))
        elif current is not None and current["values"] and stripped.startswith('"'):
            current["values"].extend(numbers(stripped))
    if not found:
        raise SystemExit(f"Liberty diff: FAIL, {path} holds no timing table")
    return found


# Rows follow index_1 and columns index_2; a one-dimensional table runs along index_1.
def grid(table):
    rows = table["index_1"] or [0.0]
    columns = table["index_2"] or [0.0]
    values = table["values"]
    if len(values) == len(rows) and len(columns) > 1:
        columns = [0.0]
    if len(values) != len(rows) * len(columns):
        if len(values) == len(columns) and len(rows) > 1:
            rows, columns = columns, [0.0]
        else:
            raise ValueError(f"{len(values)} values for {len(rows)} by {len(columns)} indices")
    return rows, columns, [values[row * len(columns):(row + 1) * len(columns)] for row in range(len(rows))]


# Linear between the nearest points, and beyond the ends along the last two
def interpolate(axis, x):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (x - axis[lower]) / (axis[upper] - axis[lower])


def value_at(table, x, y):
    rows, columns, values = table
    row_low, row_high, row_weight = interpolate(rows, x)
    column_low, column_high, column_weight = interpolate(columns, y)
    low = values[row_low][column_low] + (values[row_low][column_high] - values[row_low][column_low]) * column_weight
    high = values[row_high][column_low] + (values[row_high][column_high] - values[row_high][column_low]) * column_weight
    return low + (high - low) * row_weight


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

# Points where both tables hold, without extrapolation: the earlier view's indices within the
# range that the two share, and the ends of that range
def shared_points(old_axis, new_axis):
    low = max(old_axis[0], new_axis[0])
    high = min(old_axis[-1], new_axis[-1])
    if low > high:
        return None
    return sorted({low, high} | {x for x in old_axis if low <= x <= high})


changes = []
regridded = 0
for key in before:
    try:
        old = grid(before[key])
        new = grid(after[key])
    except ValueError as error:
        print(f"Liberty diff: FAIL, table {key}: {error}")
        sys.exit(1)
    if old[0] != new[0] or old[1] != new[1]:
        regridded += 1
    rows = shared_points(old[0], new[0])
    columns = shared_points(old[1], new[1])
    if rows is None or columns is None:
        print(f"Liberty diff: FAIL, table {key}: the two views share no range of indices")
        sys.exit(1)
    deltas = [value_at(new, x, y) - value_at(old, x, y) for x in rows for y in columns]
    worst = max((abs(delta), delta) for delta in deltas)
    changes.append((worst[0], worst[1], key))
changes.sort(key=lambda change: change[0], reverse=True)
print(f"Liberty diff: {len(changes)} tables, {sum(1 for change in changes if change[0] > 0)} changed, "
      f"{regridded} on other indices compared within the shared range, largest {changes[0][1]:+.3f} ps")
for label, names in (("delay", ("cell_rise", "cell_fall")), ("transition", ("rise_transition", "fall_transition")),
                     ("constraint", ("rise_constraint", "fall_constraint"))):
    group = [change for change in changes if change[2][4] in names]
    if not group:
        continue
    over = sum(1 for change in group if change[0] > 1.0)
    print(f"Liberty diff: {label} tables {len(group)}, {over} moved by more than 1 ps")
    for size, signed, (pin, related, kind, arc, table) in group[:args.show]:
        print(f"Liberty diff:   {pin} from {related} {kind} {table} {signed:+.3f} ps")
