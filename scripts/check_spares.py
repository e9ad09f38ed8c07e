#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

SPARE = "spare_"
REGISTER = re.compile(r"^(SDF|DFF)")
KIND = re.compile(r"^([A-Z0-9]+?)x")
ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
FLOP_PINS = ("CLK", "SE", "SI")
SHOWN = 3


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# PLAN
def read_table(path, header):
    rows = list(csv.reader(read_text(path).splitlines()))
    rows = [row for row in rows if row]
    if not rows or rows[0] != header:
        raise CheckError(f"{path} does not start with the header {','.join(header)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header) or not all(row):
            raise CheckError(f"line {number} of {path} cannot be parsed: {','.join(row)}")
    return rows[1:]


def read_groups(path):
    groups = []
    for number, (name, pattern, axis, part, parts) in enumerate(
            read_table(path, ["group", "registers", "axis", "part", "parts"]), 2):
        try:
            part, parts = int(part), int(parts)
        except ValueError:
            part = parts = 0
        if axis not in ("x", "y", "-") or not 1 <= part <= parts:
            raise CheckError(f"line {number} of {path} has no valid axis and part")
        groups.append({"name": name, "pattern": pattern, "axis": axis, "part": part, "parts": parts})
    names = [group["name"] for group in groups]
    if not groups or len(set(names)) != len(names):
        raise CheckError(f"{path} names no group, or a group twice")
    return groups


def read_mix(path):
    mix = []
    for number, (master, count) in enumerate(read_table(path, ["master", "count"]), 2):
        kind = KIND.match(master)
        if not count.isdigit() or not kind:
            raise CheckError(f"line {number} of {path} cannot be parsed: {master},{count}")
        mix.append((master, kind.group(1).lower(), int(count)))
    kinds = [kind for _, kind, _ in mix]
    if not mix or len(set(kinds)) != len(kinds):
        raise CheckError(f"{path} names no cell, or two masters of one kind, whose spares would share names")
    return mix


# The group of a spare name is the longest group name that it starts with.
def group_of(name, groups):
    found = None
    for group in groups:
        prefix = f"{SPARE}{group['name']}_"
        if name.startswith(prefix) and (found is None or len(group["name"]) > len(found["name"])):
            found = group
    return found


# Tcl string match, which flow/spares.tcl uses on the names as the database holds them.
def glob_regex(pattern):
    parts = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "*":
            parts.append(".*")
        elif char == "?":
            parts.append(".")
        elif char == "\\" and index + 1 < len(pattern):
            index += 1
            parts.append(re.escape(pattern[index]))
        elif char == "[":
            end = pattern.find("]", index + 1)
            if end < 0:
                raise CheckError(f"register pattern {pattern} has an open bracket")
            body = pattern[index + 1:end]
            parts.append("[" + "".join(
                "-" if c == "-" and 0 < k < len(body) - 1 else re.escape(c) for k, c in enumerate(body)) + "]")
            index = end
        else:
            parts.append(re.escape(char))
        index += 1
    return re.compile("".join(parts) + r"\Z", re.S)


# Spares that an ECO has put to use, from its connection list (instance, pin, net)
def read_used(path):
    lines = [line for line in read_text(path).splitlines() if line and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != ["instance", "pin", "net"]:
        raise CheckError(f"{path} does not start with the header instance,pin,net")
    used = set()
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3 or not all(row):
            raise CheckError(f"row {number} of {path} cannot be parsed: {','.join(row)}")
        if row[0].startswith(SPARE):
            used.add(row[0])
    if not used:
        raise CheckError(f"{path} uses no spare cell")
    return used


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for number, line in enumerate(read_text(path).split("\n"), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) == 2:
                name = words[1]
                master = masters[name] = {"class": "", "size": None, "pins": {}}
            elif master is None:
                continue
            elif pin is None and key == "CLASS":
                master["class"] = " ".join(words[1:])
            elif pin is None and key == "SIZE":
                try:
                    master["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise CheckError(f"line {number} of {path} cannot be parsed: {line.strip()}")
            elif pin is None and key == "PIN" and len(words) == 2:
                pin_name = words[1]
                pin = master["pins"][pin_name] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and key == "DIRECTION" and len(words) >= 2:
                pin["direction"] = words[1]
            elif pin is not None and key == "USE" and len(words) >= 2:
                pin["use"] = words[1]
            elif key == "END" and len(words) == 2:
                if pin is not None and words[1] == pin_name:
                    pin = None
                elif pin is None and words[1] == name:
                    master = None
        if master is not None:
            raise CheckError(f"{path} ends inside macro {name}")

    # The kit's tie cells give their pin no DIRECTION, so the signal pin of a TIEHIGH or
    # TIELOW cell is taken as its output.
    for master in masters.values():
        if master["class"].split()[-1:] in (["TIEHIGH"], ["TIELOW"]):
            for pin in master["pins"].values():
                if pin["direction"] is None and pin["use"] == "SIGNAL":
                    pin["direction"] = "OUTPUT"
    return masters


def lef_master(masters, name):
    master = masters.get(name)
    if master is None or master["size"] is None:
        raise CheckError(f"master {name} is not in the LEFs, or has no SIZE")
    return master


# CLK has USE CLOCK in the kit's LEF. It counts as a signal input here, as every pin but
# power and ground does, because a spare flop's clock must be tied like its data.
def signal_pins(master, name, direction):
    pins = []
    for pin, info in master["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        if info["direction"] is None:
            raise CheckError(f"pin {pin} of {name} has no DIRECTION in the LEFs")
        if info["direction"] == direction:
            pins.append(pin)
    return pins


# DEF
# Names stay as the DEF writes them, escapes included (u_apb.x\[3\]), which is also how the
# database and flow/spares.tcl see them. Only nets that hold a spare pin, or carry a spare
# name, are kept.
def statements(lines, first, section, path):
    text = []
    for number in range(first, len(lines)):
        stripped = lines[number].strip()
        if not text:
            if stripped.startswith(f"END {section}"):
                return
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise CheckError(f"line {number + 1} of {path} in {section} cannot be parsed: {stripped[:80]}")
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start + 1, text
            text = []
    raise CheckError(f"{path} has no END {section}")


def parse_connections(tokens, number, path):
    pins = []
    for index in range(0, len(tokens), 4):
        group = tokens[index:index + 4]
        if len(group) != 4 or group[0] != "(" or group[3] != ")":
            raise CheckError(f"net at line {number} of {path} has a connection that cannot be parsed")
        pins.append((group[1], group[2]))
    return pins


def read_def(path):
    lines = read_text(path).split("\n")
    design = {"units": None, "components": {}, "ports": {}, "nets": {}}
    counts = {}
    found = {}
    for number, line in enumerate(lines):
        if not line[:1].isupper():
            continue
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4 and words[3].isdigit():
            design["units"] = int(words[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
            if not words[1].isdigit():
                raise CheckError(f"line {number + 1} of {path} cannot be parsed: {line.strip()}")
            counts[words[0]] = int(words[1])
            found[words[0]] = number + 1
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in found:
            raise CheckError(f"{path} has no {section} section")
    if not design["units"]:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")

    # COMPONENTS
    parsed = 0
    for number, text in statements(lines, found["COMPONENTS"], "COMPONENTS", path):
        tokens = " ".join(text).split()
        parsed += 1
        place = None
        for index in range(3, len(tokens)):
            if tokens[index] in ("PLACED", "FIXED", "COVER"):
                place = tokens[index:index + 6]
                break
        if len(tokens) < 4 or tokens[-1] != ";":
            raise CheckError(f"component at line {number} of {path} cannot be parsed")
        if place is not None:
            if (len(place) != 6 or place[1] != "(" or place[4] != ")" or place[5] not in ORIENTS
                    or not re.fullmatch(r"-?\d+", place[2]) or not re.fullmatch(r"-?\d+", place[3])):
                raise CheckError(f"component at line {number} of {path} has a placement that cannot be parsed")
            place = (int(place[2]), int(place[3]), place[5])
        design["components"][tokens[1]] = (tokens[2], place)
    if parsed != counts["COMPONENTS"] or len(design["components"]) != parsed:
        raise CheckError(f"{path} declares {counts['COMPONENTS']} components and lists {parsed}, "
                         f"{len(design['components'])} of them by distinct names")

    # PINS
    parsed = 0
    for number, text in statements(lines, found["PINS"], "PINS", path):
        tokens = text[0].split()
        parsed += 1
        if len(tokens) < 5 or tokens[2:4] != ["+", "NET"]:
            raise CheckError(f"pin at line {number} of {path} cannot be parsed")
        design["ports"][tokens[1]] = tokens[4]
    if parsed != counts["PINS"]:
        raise CheckError(f"{path} declares {counts['PINS']} pins and lists {parsed}")

    # NETS
    # The connections end at the first + of the statement. The routing after it is not read.
    parsed = 0
    tokens = None
    for number in range(found["NETS"], len(lines)):
        stripped = lines[number].strip()
        if tokens is None:
            if stripped.startswith("END NETS"):
                break
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise CheckError(f"line {number + 1} of {path} in NETS cannot be parsed: {stripped[:80]}")
            words = stripped.split()
            name, tokens, connecting, start = words[1], [], True, number + 1
            words = words[2:]
        else:
            words = stripped.split()
        if connecting:
            for word in words:
                if word in ("+", ";"):
                    connecting = False
                    break
                tokens.append(word)
        if stripped.endswith(";"):
            parsed += 1
            pins = parse_connections(tokens, start, path)
            if name.startswith(SPARE) or any(inst.startswith(SPARE) for inst, _ in pins):
                if name in design["nets"]:
                    raise CheckError(f"{path} lists net {name} twice")
                design["nets"][name] = pins
            tokens = None
    else:
        raise CheckError(f"{path} has no END NETS")
    if parsed != counts["NETS"]:
        raise CheckError(f"{path} declares {counts['NETS']} nets and lists {parsed}")
    return design


def spare_pins(design, path):
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst.startswith(SPARE):
                if (inst, pin) in pin_net:
                    raise CheckError(f"{inst}/{pin} is on nets {pin_net[(inst, pin)]} and {net} in {path}")
                pin_net[(inst, pin)] = net
    return pin_net


# ANCHORS
# The same query as flow/spares.tcl: integer centres in database units, the registers in the
# order of the DEF, a stable sort along the axis, and the upper median of each coordinate.
def centre(masters, master_name, place, units):
    width, height = (round(size * units) for size in lef_master(masters, master_name)["size"])
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return ((2 * place[0] + width) // 2, (2 * place[1] + height) // 2)


def anchors(design, masters, groups, halo, row_width):
    boxes = macro_boxes(design, masters, halo, row_width)
    registers = []
    for name, (master, place) in design["components"].items():
        if REGISTER.match(master) and not name.startswith(SPARE):
            if place is None:
                raise CheckError(f"register {name} is not placed")
            registers.append((name, centre(masters, master, place, design["units"])))

    found = {}
    for group in groups:
        match = glob_regex(group["pattern"]).match
        points = [point for name, point in registers if match(name)]
        if not points:
            found[group["name"]] = f"no register matches {group['pattern']}"
            continue
        if group["axis"] != "-":
            index = 0 if group["axis"] == "x" else 1
            points = sorted(points, key=lambda point: point[index])
            first = len(points) * (group["part"] - 1) // group["parts"]
            last = len(points) * group["part"] // group["parts"] - 1
            points = points[first:last + 1]
        if not points:
            found[group["name"]] = f"part {group['part']} of {group['parts']} along {group['axis']} holds no register"
            continue
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        x, y = clear_of_macros(xs[len(xs) // 2], ys[len(ys) // 2], boxes)
        found[group["name"]] = (x, y, len(points))
    return found


# An anchor on a macro or its halo moves as flow/spares.tcl moves it: projected onto the sides of
# every box that holds it, until some points are clear of all, and the nearest of those is taken.
def tcl_round(value):
    return int(math.floor(value + 0.5))


def macro_boxes(design, masters, halo, row_width):
    units = design["units"]
    reach_x = tcl_round(halo * units) + tcl_round(row_width * units / 2)
    reach_y = tcl_round(halo * units) + tcl_round(1.0 * units)
    boxes = []
    for name, (master, place) in design["components"].items():
        if lef_master(masters, master)["class"].split()[:1] != ["BLOCK"]:
            continue
        if place is None:
            raise CheckError(f"macro {name} is not placed")
        width, height = (round(size * units) for size in lef_master(masters, master)["size"])
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((place[0] - reach_x, place[1] - reach_y, place[0] + width + reach_x, place[1] + height + reach_y))
    if not boxes:
        raise CheckError("the DEF holds no macro")
    return boxes


def clear_of_macros(x, y, boxes):
    points = [(x, y)]
    for _ in range(4):
        clear = []
        following = []
        for px, py in points:
            inside = False
            for x0, y0, x1, y1 in boxes:
                if px <= x0 or px >= x1 or py <= y0 or py >= y1:
                    continue
                inside = True
                following += [(x0, py), (x1, py), (px, y0), (px, y1)]
            if not inside:
                clear.append((abs(px - x) + abs(py - y), px, py))
        if clear:
            _, px, py = min(clear, key=lambda item: item[0])
            return px, py
        points = following
    raise CheckError(f"no point near ({x}, {y}) clears the macros")


# CHECKS
def check(args):
    groups = read_groups(args.groups)
    mix = read_mix(args.mix)
    masters = read_lefs(args.lef)
    design = read_def(args.def_path)
    pin_net = spare_pins(design, args.def_path)
    used = read_used(args.used) if args.used else set()
    components = design["components"]
    units = design["units"]
    failures = []

    # Planned cells and ties
    tie_master = lef_master(masters, args.tie)
    tie_outputs = signal_pins(tie_master, args.tie, "OUTPUT")
    if len(tie_outputs) != 1:
        raise CheckError(f"tie master {args.tie} has {len(tie_outputs)} outputs")
    inputs = {}
    outputs = {}
    for master, _, _ in mix:
        lef = lef_master(masters, master)
        inputs[master] = signal_pins(lef, master, "INPUT")
        outputs[master] = signal_pins(lef, master, "OUTPUT") + signal_pins(lef, master, "INOUT")
    group_inputs = sum(count * len(inputs[master]) for master, _, count in mix)
    ties_per_group = math.ceil(group_inputs / args.tie_fanout)
    planned = {}
    for group in groups:
        for master, kind, count in mix:
            for n in range(count):
                planned[f"{SPARE}{group['name']}_{kind}_{n}"] = (group["name"], master, False)
        for n in range(ties_per_group):
            planned[f"{SPARE}{group['name']}_tie_{n}"] = (group["name"], args.tie, True)

    # Count by group and master
    present = {}
    for name, (master, place) in components.items():
        if not name.startswith(SPARE):
            continue
        if name not in planned:
            failures.append(f"{name} ({master}) is not in the plan")
            continue
        group, planned_master, _ = planned[name]
        if master != planned_master:
            failures.append(f"{name} is {master}, the plan has {planned_master}")
            continue
        if place is None:
            failures.append(f"{name} is not placed")
            continue
        present[name] = (group, master, place)
    if not present:
        raise CheckError(f"{args.def_path} holds no spare cell of the plan")

    by_master = {}
    by_group = {}
    for name, (group, master, _) in planned.items():
        by_master.setdefault(master, [0, 0])[1] += 1
        by_group.setdefault((group, master), [0, 0])[1] += 1
    for name, (group, master, _) in present.items():
        by_master[master][0] += 1
        by_group[(group, master)][0] += 1
    for (group, master), (have, want) in by_group.items():
        if have != want:
            failures.append(f"group {group} has {have} {master}, the plan {want}")
    failures += [f"{name} is missing" for name in planned if name not in present and name not in components]

    # Region of each group
    anchor = anchors(design, masters, groups, args.halo, args.row_width)
    worst = (-1.0, None, None)
    for group in groups:
        if isinstance(anchor[group["name"]], str):
            failures.append(f"group {group['name']}: {anchor[group['name']]}")
    for name, (group, master, place) in present.items():
        if isinstance(anchor[group], str):
            continue
        x, y = centre(masters, master, place, units)
        distance = (abs(x - anchor[group][0]) + abs(y - anchor[group][1])) / units
        if distance > worst[0]:
            worst = (distance, name, group)
        if distance > args.reach:
            failures.append(f"{name} is {distance:.2f} um from the anchor of group {group} "
                            f"({anchor[group][0] / units:.3f}, {anchor[group][1] / units:.3f}), over {args.reach:g} um")

    # Tie nets
    ties = {name: group for name, (group, _, _) in present.items() if planned[name][2]}
    tie_nets = {}
    for tie, group in ties.items():
        net = pin_net.get((tie, tie_outputs[0]))
        if net is None:
            failures.append(f"tie {tie} drives no net")
            continue
        tie_nets[net] = tie
        if net != f"{tie}_net":
            failures.append(f"tie {tie} drives net {net}, not {tie}_net")
    for net in design["nets"]:
        if re.fullmatch(r"spare_.+_tie_\d+_net", net) and net not in tie_nets:
            failures.append(f"net {net} has no spare tie cell")

    def is_input(inst, pin):
        return inst in present and not planned[inst][2] and pin in inputs[present[inst][1]]

    ports = {}
    for port, net in design["ports"].items():
        ports.setdefault(net, set()).add(port)
    good_nets = {}
    loads_most = 0
    for net, tie in tie_nets.items():
        group = ties[tie]
        loads = 0
        bad = []
        for inst, pin in design["nets"][net]:
            if inst == "PIN" or (inst, pin) == (tie, tie_outputs[0]):
                continue
            if is_input(inst, pin) and present[inst][0] == group:
                loads += 1
            else:
                bad.append(f"{inst}/{pin}")
        port_names = sorted(ports.get(net, set()) | {pin for inst, pin in design["nets"][net] if inst == "PIN"})
        bad += [f"port {port}" for port in port_names]
        if bad:
            more = f" and {len(bad) - SHOWN} more" if len(bad) > SHOWN else ""
            failures.append(f"tie net {net} also holds {', '.join(bad[:SHOWN])}{more}")
        if loads > args.tie_fanout:
            failures.append(f"tie net {net} takes {loads} inputs, over the fanout of {args.tie_fanout}")
        if not loads:
            failures.append(f"tie {tie} drives no spare input")
        loads_most = max(loads_most, loads)
        if not bad:
            good_nets[net] = group

    # Inputs
    # An input on a faulty tie net of its own group counts as untied, and the net's own line
    # names the fault.
    def tied(inst, pin):
        net = pin_net.get((inst, pin))
        if net is None:
            return False, "is on no net"
        if net not in tie_nets:
            return False, f"is on net {net}, which no spare tie cell drives"
        if ties[tie_nets[net]] != present[inst][0]:
            return False, f"is tied to {tie_nets[net]} of group {ties[tie_nets[net]]}"
        if net not in good_nets:
            return False, None
        return True, ""

    inputs_tied = inputs_all = 0
    for inst, (group, master, _) in present.items():
        if planned[inst][2] or inst in used:
            continue
        for pin in inputs[master]:
            inputs_all += 1
            ok, why = tied(inst, pin)
            inputs_tied += ok
            if why:
                failures.append(f"{inst}/{pin} {why}")

    # Outputs
    def free(inst, pin):
        net = pin_net.get((inst, pin))
        if net is None:
            return True, ""
        others = [f"{i}/{p}" if i != "PIN" else f"port {p}" for i, p in design["nets"][net] if (i, p) != (inst, pin)]
        others += [f"port {port}" for port in sorted(ports.get(net, ()))]
        others = sorted(set(others))
        if not others:
            return True, ""
        more = f" and {len(others) - SHOWN} more" if len(others) > SHOWN else ""
        return False, f"drives {', '.join(others[:SHOWN])}{more} on net {net}"

    outputs_free = outputs_all = 0
    for inst, (group, master, _) in present.items():
        if planned[inst][2] or inst in used:
            continue
        for pin in outputs[master]:
            outputs_all += 1
            ok, why = free(inst, pin)
            outputs_free += ok
            if not ok:
                failures.append(f"{inst}/{pin} {why}")

    # Flops
    # A flop whose clock, scan enable and scan input are tied is no tree sink and on no chain.
    flops_held = flops_all = 0
    for inst, (group, master, _) in present.items():
        if planned[inst][2] or not REGISTER.match(master) or inst in used:
            continue
        flops_all += 1
        held = True
        for pin in FLOP_PINS:
            if pin not in inputs[master]:
                if pin == "CLK" or master.startswith("SDF"):
                    failures.append(f"spare flop {inst} ({master}) has no {pin} pin")
                    held = False
                continue
            ok, why = tied(inst, pin)
            if why:
                failures.append(f"spare flop {inst}: {pin} is not tied low, it {why}")
            held = held and ok
        for pin in outputs[master]:
            ok, why = free(inst, pin)
            if not ok:
                failures.append(f"spare flop {inst}: {pin} {why}")
                held = False
        flops_held += held

    # Spares in use
    # Each input of a used spare is on a net that no spare tie drives, and each output drives a
    # load, so that no used spare is left half connected.
    used_inputs = used_inputs_all = used_outputs = used_outputs_all = 0
    for inst in sorted(used):
        if inst not in present:
            failures.append(f"{inst} is used by the ECO but is not a spare of the layout")
            continue
        if planned[inst][2]:
            failures.append(f"{inst} is a tie cell, which the ECO may not use")
            continue
        master = present[inst][1]
        for pin in inputs[master]:
            used_inputs_all += 1
            net = pin_net.get((inst, pin))
            if net is None:
                failures.append(f"{inst}/{pin} of a used spare is on no net")
            elif net in tie_nets:
                failures.append(f"{inst}/{pin} of a used spare is still on tie net {net}")
            else:
                used_inputs += 1
        for pin in outputs[master]:
            used_outputs_all += 1
            ok, _ = free(inst, pin)
            if ok:
                failures.append(f"{inst}/{pin} of a used spare drives nothing")
            else:
                used_outputs += 1

    # SUMMARY
    cells = sum(1 for name in present if not planned[name][2])
    print(f"Spare check: {args.def_path}")
    print(f"Spare check: {len(groups)} groups, {len(present)} of {len(planned)} planned spares present "
          f"({cells} cells and {len(ties)} ties)")
    print("Spare check: cells by master " + ", ".join(
        f"{master} {have}/{want}" for master, (have, want) in by_master.items() if master != args.tie))
    print(f"Spare check: ties {by_master.get(args.tie, [0, 0])[0]}/{by_master.get(args.tie, [0, 0])[1]} "
          f"{args.tie}, {ties_per_group} a group for {group_inputs} inputs, up to {loads_most} inputs on one tie "
          f"(fanout {args.tie_fanout})")
    if args.used:
        print(f"Spare check: {len(used)} spares in use by {args.used}, inputs connected "
              f"{used_inputs}/{used_inputs_all}, outputs driving {used_outputs}/{used_outputs_all}; "
              f"the counts below are of the others")
    print(f"Spare check: inputs tied {inputs_tied}/{inputs_all}")
    print(f"Spare check: outputs free {outputs_free}/{outputs_all}")
    print(f"Spare check: flops with {', '.join(FLOP_PINS)} tied and outputs free {flops_held}/{flops_all}")
    if worst[1] is not None:
        print(f"Spare check: worst distance to the anchor {worst[0]:.2f} um ({worst[1]} of group {worst[2]}), "
              f"Manhattan from the cell centre, reach {args.reach:g} um")
    else:
        failures.append("no spare cell could be measured against an anchor")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions and sizes")
    parser.add_argument("--groups", default="flow/spare_groups.csv")
    parser.add_argument("--mix", default="flow/spare_mix.csv")
    parser.add_argument("--tie", required=True, help="GME_SPARE_TIE")
    parser.add_argument("--tie-fanout", type=int, required=True, help="GME_SPARE_TIE_FANOUT")
    parser.add_argument("--halo", type=float, required=True, help="um, the macros' halo (MACRO_PLACE_HALO)")
    parser.add_argument("--row-width", type=float, required=True, help="um, GME_SPARE_ROW_WIDTH")
    parser.add_argument("--reach", type=float, default=10.0, help="um, Manhattan, from a cell's centre to its anchor")
    parser.add_argument("--used", help="an ECO's connection list (instance,pin,net) of the spares that it uses")
    args = parser.parse_args()
    if args.tie_fanout < 1:
        print("Spare check: FAIL the tie fanout must be at least 1")
        return 1
    try:
        failures = check(args)
    except CheckError as error:
        print(f"Spare check: FAIL {error}")
        return 1
    if failures:
        for failure in failures:
            print(f"Spare check: FAIL {failure}")
        return 1
    print("Spare check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
