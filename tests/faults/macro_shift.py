#!/usr/bin/env python3
import os
import re
import sys

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else source
instance = "u_spectrum.u_s1.u_ram"
shift_um = 12.0

# S1 moves north, off the centre line that it shares with the other strips.
units = None
moved = 0
place = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$")
os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
lines = open(source).readlines()
with open(target, "w") as out:
    for line in lines:
        found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        match = place.match(line.rstrip("\n"))
        if match and units:
            y = int(match.group(3)) + round(shift_um * units)
            line = f"{match.group(1)}{match.group(2)} {y}{match.group(4)}\n"
            moved += 1
        out.write(line)

if moved != 1:
    sys.exit(f"{instance} found {moved} times in {source}")
print(f"{instance} moved {shift_um} um north in {target}")
