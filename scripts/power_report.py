#!/usr/bin/env python3
"""Power of the routed design on the sign-off workload, by group and by unit.

Reads what the sign-off run wrote: power/instances.tsv (each instance's power at TT with the
workload's activity), activity/activity.tcl and report.json, and the routed netlist for the
clock network and the units of unnamed cells.
"""
import argparse
import collections
import json
import re
import statistics
import sys
import tomllib


class ReportError(Exception):
    pass


# INPUTS
def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ReportError(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not rows:
        raise ReportError(f"{path} lists no instance")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    toggles = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            # The table ends where the loop that applies it begins.
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line.strip())
            if not match:
                raise ReportError(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
            toggles[match.group(1).replace("\\", "")] = float(match.group(2))
        else:
            raise ReportError(f"{path} ends before the loop that applies the table")
    return toggles


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def read_netlist(path):
    cells = {}
    for cell, name, body in INSTANCE.findall(open(path).read()):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[name.lstrip("\\")] = (cell, dict(CONNECTION.findall(body)))
    if not cells:
        raise ReportError(f"{path} holds no instance")
    return cells


# CLASSES
def is_register(cell):
    return cell.startswith(("SDF", "DFF"))


def clock_network(cells, clock_ports):
    """Cells on the clock nets: buffers, inverters and gates from the clock ports to the sinks."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    found = set()
    nets = list(clock_ports)
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            passes = re.match(r"(BUF|INV)", cell) or (cell.startswith("ICG") and pin == "CLK")
            if passes and name not in found:
                found.add(name)
                nets.extend(net for pin, net in pins.items() if pin in OUTPUTS)
    return found


def unit_of(name):
    match = re.match(r"(u_[a-z0-9_]+)\.", name)
    return match.group(1) if match else None


def units_of_unnamed(cells):
    """Each unnamed cell goes to the unit of most registers and macros that its outputs reach."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append(name)
    reached = {}

    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = collections.Counter()
        found = collections.Counter()
        for pin, net in cells[name][1].items():
            if pin not in OUTPUTS:
                continue
            for load in loads.get(net, []):
                if unit_of(load):
                    found[unit_of(load)] += 1
                else:
                    found.update(reach(load))
        reached[name] = found
        return found

    sys.setrecursionlimit(200000)
    units = {}
    for name in cells:
        if unit_of(name):
            continue
        found = reach(name)
        units[name] = found.most_common(1)[0][0] if found else "ports and crossings"
    return units


# REGISTER CLOCK PINS
# A register whose data pins stay still draws its power from the clock pin alone. The median of
# that power per clock toggle, over the quiet registers of a cell type, gives the clock pin's share
# of every register of the type; a type without quiet registers takes the median of all types.
def clock_pin_share(instances, toggles):
    quiet = collections.defaultdict(list)
    registers = []
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if not is_register(cell):
            continue
        clock = toggles.get(f"{name}.CLK", 0.0)
        data = toggles.get(f"{name}.D", 0.0) + toggles.get(f"{name}.QN", 0.0)
        registers.append((name, cell, clock, internal + switching))
        if clock > 0 and data < 0.002 * clock:
            quiet[cell].append((internal + switching) / clock)
    if not quiet:
        raise ReportError("no register with still data pins, so the clock pins' share is unknown")
    energy = {cell: statistics.median(values) for cell, values in quiet.items()}
    fallback = statistics.median(value for values in quiet.values() for value in values)
    return {name: min(power, energy.get(cell, fallback) * clock) for name, cell, clock, power in registers}


# REPORT
GROUPS = ["SRAM macros", "clock tree", "register clock pins", "other sequential",
          "combinational logic", "timing repair buffers", "hold cells"]


def vt_class(cell):
    if "fakeram" in cell:
        return "SRAM"
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(cell.rsplit("_", 1)[-1], "other")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True, help="the limits file, whose [power] macro_mw "
                        "sign-off adds to each instance of a macro")
    parser.add_argument("--clock", action="append", default=["clk", "pclk"])
    parser.add_argument("--tsv", help="write each instance's group and unit here")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.signoff}/report.json"))
        figures = report["figures"]
        signed_power = figures["power_mw"]
        instances = read_instances(f"{args.signoff}/power/instances.tsv")
        toggles = read_activity(f"{args.signoff}/activity/activity.tcl")
        cells = read_netlist(args.netlist)
    except (OSError, KeyError, json.JSONDecodeError, ReportError) as error:
        print(f"Power report: FAIL, {error}")
        return 1

    try:
        macro_mw = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"Power report: FAIL, no [power] macro_mw in {args.limits}: {error}")
        return 1

    missing = [name for name, row in instances.items()
               if row[0] not in ("FILLER_ASAP7_75t_R",) and not row[0].startswith(("FILL", "DECAP", "TAP"))
               and name not in cells]
    if missing:
        print(f"Power report: FAIL, {len(missing)} instances of the power table are not in the netlist, "
              f"first {missing[0]}")
        return 1

    clock_cells = clock_network(cells, args.clock)
    units = units_of_unnamed(cells)
    try:
        clock_share = clock_pin_share(instances, toggles)
    except ReportError as error:
        print(f"Power report: FAIL, {error}")
        return 1

    groups = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage = collections.defaultdict(float)
    counts = collections.Counter()
    lines = []
    for name, (cell, internal, switching, leak, total) in instances.items():
        if cell.startswith(("FILL", "DECAP", "TAP")):
            continue
        extra = macro_mw.get(cell, 0.0) / 1000.0
        unit = unit_of(name) or units.get(name, "ports and crossings")
        if "fakeram" in cell:
            parts = {"SRAM macros": total + extra}
        elif name in clock_cells:
            parts = {"clock tree": total}
            unit = "clock tree"
        elif is_register(cell):
            parts = {"register clock pins": clock_share[name],
                     "other sequential": total - clock_share[name]}
        elif name.startswith("hold"):
            parts = {"hold cells": total}
        elif name.startswith(("rebuffer", "split", "load_slew", "max_cap", "max_length", "wire")):
            parts = {"timing repair buffers": total}
        else:
            parts = {"combinational logic": total}
        for group, value in parts.items():
            groups[group] += value
            by_unit[unit][group] += value
        counts[next(iter(parts))] += 1
        leakage[vt_class(cell)] += leak
        lines.append(f"{name}\t{cell}\t{unit}\t{'+'.join(parts)}\t{total + extra:.6e}")

    total = sum(groups.values()) * 1000.0
    print(f"Power report: sum of the groups {total:.2f} mW, sign-off power_mw {signed_power:.2f} mW "
          f"({args.signoff})")
    print("Activity: sign-off's gate-level run of the bench's workload on the routed netlist")
    print()
    print(f"{'group':24s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for group in GROUPS:
        count = f"{counts[group]:7d}" if group != "other sequential" else "      -"
        print(f"{group:24s} {count} {groups[group] * 1000:8.3f} {groups[group] * 100000 / total:5.1f}%")
    print()
    print(f"{'leakage by Vt class':24s} {'mW':>8s}")
    for vt in ("SRAM", "RVT", "LVT", "SLVT", "other"):
        print(f"{vt:24s} {leakage[vt] * 1000:8.3f}")
    print()
    header = "".join(f"{group.split()[0][:10]:>11s}" for group in GROUPS)
    print(f"{'unit':22s}{'mW':>8s}{header}")
    for unit, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        if sum(parts.values()) < 0.5e-6:
            continue
        row = "".join(f"{parts[group] * 1000:11.3f}" for group in GROUPS)
        print(f"{unit:22s}{sum(parts.values()) * 1000:8.3f}{row}")
    if abs(total - signed_power) > 0.01 * signed_power:
        print(f"Power report: FAIL, the groups add up to {total:.2f} mW against sign-off's {signed_power:.2f} mW")
        return 1
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("instance\tcell\tunit\tgroup\ttotal_w\n")
            out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
