#!/usr/bin/env python3
import os
import re
import sys

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else source
component = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_(?:R|L)(\s.*)?$")
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Every second RVT or LVT logic cell becomes its SLVT twin, which has the same footprint.
logic = 0
swapped = 0
inside = False
os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
lines = open(source).readlines()
with open(target, "w") as out:
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = component.match(line.rstrip("\n"))
            if match and not physical.match(match.group(2)):
                logic += 1
                if logic % 2 == 0:
                    swapped += 1
                    line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3) or ''}\n"
        out.write(line)

if not swapped:
    sys.exit(f"no logic cell found in {source}")
print(f"{swapped} of {logic} RVT and LVT logic cells swapped to SLVT in {target}")
