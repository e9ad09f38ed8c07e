#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("rtl", help="pixel_store.sv (read gates) or gme_top.sv (queue gate)")
parser.add_argument("--kind", choices=["early", "held", "loads_in_reset"], required=True)
parser.add_argument("--gate", required=True, help="read0 to read3, or queue")
args = parser.parse_args()

text = open(args.rtl).read()
enable = re.search(r"(  clock_gate u_gate_" + re.escape(args.gate) + r" \(\n(?:    \..*\n)*?    \.enable +\()"
                   r"(.*)(\),\n)", text)
if not enable:
    raise SystemExit(f"register_gate: the gate u_gate_{args.gate} of {args.rtl} is not in the expected form")

# A read data register that loads after a read at an edge at which the job reset is asserted: its
# read strobe takes the read in spite of the reset, and the gate opens for it.
if args.kind == "loads_in_reset":
    if not args.gate.startswith("read"):
        raise SystemExit("register_gate: loads_in_reset is a fault of a read data register")
    done = "    if (rst)\n      read_done <= '0;\n"
    if text.count(done) != 1:
        raise SystemExit(f"register_gate: the read strobe of {args.rtl} is not in the expected form")
    bank = int(args.gate[len("read"):])
    text = text.replace(done, f"    if (rst)\n      read_done <= pin_ce & ~pin_we & 4'b{1 << bank:04b};\n")
    open(args.rtl, "w").write(text)
    print(f"register_gate: {args.kind} planted in the read strobe of u_gate_{args.gate} of {args.rtl}")
    raise SystemExit(0)

# A read data register's gate opens only while the next cycle loads too, so the last load of each
# run of reads gets no edge. The queue's gate misses the pop that empties the queue. A held gate
# stays open one cycle past each load.
if args.gate.startswith("read"):
    bank = args.gate[len("read"):]
    if enable.group(2) != f"read_done[{bank}] || core_rst":
        raise SystemExit(f"register_gate: u_gate_{args.gate} has the enable {enable.group(2)}")
    if args.kind == "early":
        changed = f"(read_done[{bank}] && pin_ce[{bank}] && !pin_we[{bank}]) || core_rst"
        extra = ""
    else:
        changed = f"read_done[{bank}] || fault_read_held || core_rst"
        extra = (f"  logic fault_read_held;\n  always_ff @(posedge clk)\n"
                 f"    fault_read_held <= read_done[{bank}];\n\n")
else:
    if enable.group(2) != "(push_valid && push_ready) || pop || job_rst":
        raise SystemExit(f"register_gate: u_gate_{args.gate} has the enable {enable.group(2)}")
    if args.kind == "early":
        changed = "(push_valid && push_ready) || (pop && queue_count != 4'd1) || job_rst"
        extra = ""
    else:
        changed = "(push_valid && push_ready) || pop || fault_queue_held || job_rst"
        extra = ("  logic fault_queue_held;\n  always_ff @(posedge clk)\n"
                 "    fault_queue_held <= (push_valid && push_ready) || pop;\n\n")

text = text[:enable.start(2)] + changed + text[enable.end(2):]
if extra:
    # The register goes in front of the gate, after every declaration that it uses.
    start = text.index(f"  clock_gate u_gate_{args.gate} (")
    text = text[:start] + extra + text[start:]
open(args.rtl, "w").write(text)
print(f"register_gate: {args.kind} planted in u_gate_{args.gate} of {args.rtl}")
