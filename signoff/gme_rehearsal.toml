include = "signoff/gme.limits.toml"
design = "design.json"

# A metal-only change on the spare cells of the routed design, made on a copy of it. The Makefile
# passes the copy's folder.
[vars]
build = "build/rehearsal"

[files]
def = "$build/results/asap7/gme/base/6_rehearsal.def"

# The change may rewire cells and route wires on the signal layers only. Every cell, fill cell
# included, keeps its master, place and orientation, and the power straps and their vias on M8
# and M9 stay as they are.
[frozen]
start = "$build/results/asap7/gme/base/6_rehearsal_start.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only change on the spares: the signal wires of M2 to M7 may change, the power layers above them may not"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"
