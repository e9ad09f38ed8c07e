include = "signoff/gme.limits.toml"
design = "$build/src/design.json"
patience = 3

# Version 3, made by a metal-only ECO on release 1.5's routed database. The design and bench are
# the patched copy that make eco-src lays in the ECO's build folder, and the layout is the ECO's.
# The Makefile passes both folders.
[vars]
build = "build/eco2"
base = "build/gme"

[files]
synth = "$build/results/asap7/gme/base/1_synth.v"
def = "$build/results/asap7/gme/base/6_final.def"
gds = "$build/results/asap7/gme/base/6_final.gds"

# Only wires and vias of the signal layers change. Every cell of release 1.5, fill and spares
# included, keeps its master, place and orientation, and the M8 and M9 straps stay.
[frozen]
start = "$base/results/asap7/gme/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only change on release 1.5's spare cells: signal wires of M2 to M7 may change, cells and the power layers above them may not"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

# The second bench watches the clock gates through binds into the kit's gating cell and SRAMs and
# into the pixel store and the result queue, which the design's own bench may not do.
[[extra_bench]]
top = "gme_tb"
files = ["$build/src/tb/gme_tb.sv", "$build/src/tb/gate_monitor.sv", "$build/src/tb/sram_gate_monitor.sv", "$build/src/tb/register_gate_monitor.sv"]
timescale = "1ns/1ps"
plusargs = ["+gates +test=workload", "+gates +test=rotation", "+gates +test=reset_core +seed=3", "+gates +test=soft_reset +seed=6", "+gates +test=ring +seed=8", "+gates +test=idle"]

[[mode]]
name = "func"
sdc = ["constraints/gme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gme_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; scan_out is tied low in the RTL"

# The specification gives the scan ports no budget outside shift; they take
# the stream's, so that the chain paths are timed and hold-repaired there too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "chip and APB resets, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the reset synchronizers are not scanned and the resets are held inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request*", "u_apb.ack*"]
reason = "four-phase request and acknowledge levels of the APB crossing"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_*", "u_apb.read_hold*"]
reason = "access fields and read value held stable while the synchronized request or acknowledge is high"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the specification ignores address bits 1:0, and no register has a field in these write-data bits or in bytes 2 and 3"

