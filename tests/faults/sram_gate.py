#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("rtl", help="the spectrum_store.sv or pixel_store.sv in which to plant the fault")
parser.add_argument("--kind", choices=["held_open", "closed_on_access"], required=True)
parser.add_argument("--sram", required=True, help="the SRAM whose gate is damaged, s0 to s3 or p0 to p3")
args = parser.parse_args()

text = open(args.rtl).read()
enable = re.search(r"(  clock_gate u_gate_" + re.escape(args.sram) + r" \(\n(?:    \..*\n)*?    \.enable +\()"
                   r"(pin_ce\[(\d)\] \|\| core_rst)(\),\n)", text)
if not enable:
    raise SystemExit(f"sram_gate: the gate u_gate_{args.sram} of {args.rtl} is not in the expected form")

# The gate stays open for one cycle more after each read, which changes no result, or closes at
# the SRAM's write edges.
bank = enable.group(3)
if args.kind == "held_open":
    changed = f"pin_ce[{bank}] || read_done[{bank}] || core_rst"
else:
    changed = f"(pin_ce[{bank}] && !pin_we[{bank}]) || core_rst"
text = text[:enable.start(2)] + changed + text[enable.end(2):]
open(args.rtl, "w").write(text)
print(f"sram_gate: {args.kind} planted in u_gate_{args.sram} of {args.rtl}")
