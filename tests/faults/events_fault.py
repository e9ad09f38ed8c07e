#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("rtl", help="the apb_regs.sv in which to plant the fault")
parser.add_argument("--kind", choices=["clear_wins", "soft_reset_clears"], required=True)
args = parser.parse_args()

text = open(args.rtl).read()
block = re.search(r"(    if \(rst\)\n      events_dropped <= 1'b0;\n)"
                  r"(    else if \(pair_drop\)\n      events_dropped <= 1'b1;\n)"
                  r"(    else if \(accept && events_clear\)\n      events_dropped <= 1'b0;\n)", text)
if not block:
    raise SystemExit(f"events_fault: the EVENTS flop of {args.rtl} is not in the expected form")

# The clearing write beats a drop in the same cycle, or the soft reset pulse clears the flag.
if args.kind == "clear_wins":
    changed = block.group(1) + block.group(3) + block.group(2)
else:
    changed = block.group(1).replace("if (rst)", "if (rst || soft_reset)") + block.group(2) + block.group(3)
text = text[:block.start()] + changed + text[block.end():]
open(args.rtl, "w").write(text)
print(f"events_fault: {args.kind} planted in {args.rtl}")
