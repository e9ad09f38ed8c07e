#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from pin_list import HEADER, lef_rows
from pin_table import TableError

REFERENCE = "release 1.1"
SHOWN = 3


# PIN LIST
def read_list(path):
    rows = []
    header = False
    for number, line in enumerate(open(path, newline=""), 1):
        if line.startswith("#"):
            continue
        fields = next(csv.reader([line]), [])
        if not header:
            if fields != HEADER:
                raise TableError(f"line {number} of {path} is not the header {','.join(HEADER)}")
            header = True
            continue
        record = "size" if not rows else "pin"
        parsed = len(fields) == len(HEADER) and fields[0] == record and fields[1] and (record == "size" or fields[4])
        try:
            fields[5:] = [f"{float(value):.3f}" for value in fields[5:]]
        except ValueError:
            parsed = False
        if not parsed:
            raise TableError(f"line {number} of {path} cannot be parsed: {line.strip()}")
        rows.append(fields)

    if not header:
        raise TableError(f"{path} has no header")
    uses = {row[3] for row in rows[1:]}
    if not {"signal", "power", "ground"} <= uses:
        raise TableError(f"{path} lacks signal, power or ground pins")
    return rows


# COMPARISON
def pins_of(rows):
    pins = {}
    for _, name, direction, use, layer, *rect in rows[1:]:
        pin = pins.setdefault(name, {"direction": direction, "use": use, "layers": {}})
        pin["layers"].setdefault(layer, []).append(tuple(float(value) for value in rect))
    for pin in pins.values():
        for shapes in pin["layers"].values():
            shapes.sort()
    return pins


def shape_change(name, layer, was, now):
    shift = [now[k] - was[k] for k in range(2)]
    if all(abs(now[k + 2] - was[k + 2] - shift[k]) < 0.0005 for k in range(2)):
        axes = [(axis, (was[k] + was[k + 2]) / 2, (now[k] + now[k + 2]) / 2)
                for k, axis in enumerate("xy") if abs(shift[k]) >= 0.0005]
        start = " ".join(f"{axis} {old:.3f}" for axis, old, _ in axes)
        end = " ".join(f"{axis} {new:.3f}" for axis, _, new in axes)
        return f"{name} {layer} moved from {start} to {end}"
    return f"{name} {layer} shape ({' '.join(f'{v:.3f}' for v in was)}) is now ({' '.join(f'{v:.3f}' for v in now)})"


def differences(reference, current):
    found = []
    if reference[0] != current[0]:
        old, new = reference[0], current[0]
        found.append(f"outline of {old[1]} {old[7]} by {old[8]} is now {new[1]} {new[7]} by {new[8]}")

    before, after = pins_of(reference), pins_of(current)
    for name, old in before.items():
        new = after.get(name)
        if new is None:
            found.append(f"{name} missing")
            continue
        for key in ("direction", "use"):
            if new[key] != old[key]:
                found.append(f"{name} {key} {old[key]} is now {new[key]}")
        for layer in sorted(set(old["layers"]) | set(new["layers"])):
            was, now = old["layers"].get(layer, []), new["layers"].get(layer, [])
            if len(was) != len(now):
                found.append(f"{name} {layer} has {len(now)} shapes, not {len(was)}")
                continue
            found += [shape_change(name, layer, a, b) for a, b in zip(was, now) if a != b]
    found += [f"{name} is a new pin" for name in after if name not in before]
    return found, len(before), len(reference) - 1


# PLAN
# The compact outline has no earlier release to equal, so its abstract is held to its plan: the
# outline, the ring pins at the plan's x offsets with input and output bit k at the same x, every
# other signal pin on the west edge, and the east edge empty.
def ring_bit(name):
    match = re.fullmatch(r"ring_(?:in|out)_(valid|data\[(\d+)\])", name)
    if not match:
        return None
    return -1 if match.group(1) == "valid" else int(match.group(2))


def side(rect, width, height):
    x0, y0, x1, y1 = rect
    if x0 <= 0.0005:
        return "west"
    if x1 >= width - 0.0005:
        return "east"
    if y1 >= height - 0.0005:
        return "north"
    if y0 <= 0.0005:
        return "south"
    return "inside"


def plan_differences(current, size, valid_x, first_x, step):
    found = []
    width, height = float(current[0][7]), float(current[0][8])
    if abs(width - size[0]) > 0.0005 or abs(height - size[1]) > 0.0005:
        found.append(f"outline {width:.3f} by {height:.3f}, not {size[0]:.3f} by {size[1]:.3f}")

    checked = 0
    ring = {}
    for _, name, direction, use, layer, *rect in current[1:]:
        if use in ("power", "ground"):
            continue
        rect = [float(value) for value in rect]
        where = side(rect, width, height)
        bit = ring_bit(name)
        checked += 1
        if bit is None:
            expected = "west"
        else:
            expected = "north" if name.startswith("ring_in_") else "south"
            x = (rect[0] + rect[2]) / 2
            planned = valid_x if bit < 0 else first_x + bit * step
            if abs(x - planned) > 0.0005:
                found.append(f"{name} {layer} at x {x:.3f}, planned x {planned:.3f}")
            ring.setdefault(bit, {})[name.split("_")[1]] = (rect[0], rect[2])
        if where != expected:
            found.append(f"{name} on the {where} edge, not the {expected}")
    for bit, pair in sorted(ring.items()):
        if set(pair) != {"in", "out"}:
            found.append(f"ring bit {bit} has no {'out' if 'in' in pair else 'in'}put pin")
        elif pair["in"] != pair["out"]:
            found.append(f"ring bit {bit}: input at x {pair['in'][0]:.3f}, output at x {pair['out'][0]:.3f}")
    if len(ring) != 65:
        found.append(f"{len(ring)} ring bits, not 65")
    return found, checked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--list", default="doc/gme_top_pins.csv")
    parser.add_argument("--plan-size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="hold the abstract to a plan instead of the list: the die size")
    parser.add_argument("--plan-ring", nargs=3, type=float, metavar=("VALID_X", "DATA0_X", "STEP"),
                        help="the planned x of the ring valid pins, of data bit 0, and the step")
    args = parser.parse_args()
    if bool(args.plan_size) != bool(args.plan_ring):
        print("Pin check: FAIL, --plan-size and --plan-ring go together")
        return 1
    try:
        reference = None if args.plan_size else read_list(args.list)
        current = lef_rows(args.lef)
    except OSError as error:
        print(f"Pin check: FAIL, cannot read {error.filename}: {error.strerror}")
        return 1
    except (TableError, ValueError) as error:
        print(f"Pin check: FAIL, {error}")
        return 1

    if args.plan_size:
        found, checked = plan_differences(current, args.plan_size, *args.plan_ring)
        if found:
            more = f"; and {len(found) - SHOWN} more" if len(found) > SHOWN else ""
            print(f"Pin check: FAIL, {'; '.join(found[:SHOWN])}{more}")
            return 1
        print(f"Pin check: PASS, outline and {checked} signal pins as planned, 65 ring bits north and "
              f"south at the same x, the others west, east empty")
        return 0

    found, pins, shapes = differences(reference, current)
    if found:
        more = f"; and {len(found) - SHOWN} more" if len(found) > SHOWN else ""
        print(f"Pin check: FAIL, {'; '.join(found[:SHOWN])}{more}")
        return 1
    print(f"Pin check: PASS, {pins} pins and {shapes} shapes equal to {REFERENCE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
