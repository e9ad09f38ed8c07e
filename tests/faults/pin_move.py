#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="the abstract to damage in place")
parser.add_argument("--pin", required=True)
parser.add_argument("--dx", type=float, default=0.0, help="um east")
parser.add_argument("--dy", type=float, default=0.0, help="um north")
args = parser.parse_args()

lines = open(args.lef).read().split("\n")
blocks = [n for n, line in enumerate(lines) if line.split() == ["PIN", args.pin]]
if len(blocks) != 1:
    sys.exit(f"pin_move: pin {args.pin} found {len(blocks)} times in {args.lef}")

# PIN SHAPES
moved = 0
for n in range(blocks[0] + 1, len(lines)):
    words = lines[n].split()
    if words == ["END", args.pin]:
        break
    if words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        indent = lines[n][:len(lines[n]) - len(lines[n].lstrip())]
        lines[n] = (f"{indent}RECT  {x0 + args.dx:.3f} {y0 + args.dy:.3f} "
                    f"{x1 + args.dx:.3f} {y1 + args.dy:.3f} ;")
        moved += 1
else:
    sys.exit(f"pin_move: pin {args.pin} has no END in {args.lef}")
if not moved:
    sys.exit(f"pin_move: pin {args.pin} has no shapes in {args.lef}")

open(args.lef, "w").write("\n".join(lines))
print(f"pin_move: {args.pin} moved by dx {args.dx:.3f} dy {args.dy:.3f} um, {moved} shape{'s' if moved > 1 else ''}, in {args.lef}")
