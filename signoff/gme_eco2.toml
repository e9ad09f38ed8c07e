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
# included, keeps its master, place and orientation, and the V7 to M9 power grid stays. The
# supply nets on M1 to M7 are compared by make check-grid.
[frozen]
start = "$base/results/asap7/gme/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change on release 1.5's spare cells: signal wires of M2 to M7 may change; cells, and V7 to M9, which carry only the power grid, may not"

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


# FAULTS
# As for release 1.5, each build damages a built file of the ECO's folder in the copy where it
# stands. The floorplan check reads the changed layout, since the ECO has no placement stage.
[[fault]]
name = "slvt_share"
build = "python3 tests/faults/slvt_swap.py $build/results/asap7/gme/base/6_final.def"
command = "make -o final check-vt BUILD=$build ROUTED_DESIGN=$build/results/asap7/gme/base/6_final.def THREADS=2"
says = "Vt check: FAIL, SLVT share"
needs = ["$build/results/asap7/gme/base/6_final.def"]

[[fault]]
name = "s1_off_centre"
build = "python3 tests/faults/macro_shift.py $build/results/asap7/gme/base/6_final.def"
command = "make -o place check-floorplan BUILD=$build CHECK_DESIGN=$build/results/asap7/gme/base/6_final.def THREADS=2"
says = "FAIL  s1 centred in y"
needs = ["$build/results/asap7/gme/base/6_final.def"]

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/scan_cross.py $build/results/asap7/gme/base/6_final.v $build/reports/asap7/gme/base/scan_chains.txt"
command = "make scan-flush BUILD=$build SCAN_NETLIST=$build/results/asap7/gme/base/6_final.v OWN=$build/own SIM_THREADS=2"
says = "chain 5 starts at port scan_in[9], not scan_in[5]"
needs = ["$build/results/asap7/gme/base/6_final.v"]

# The release's source is patched, and the copy laid again with the ECO's patches on top.
[[fault]]
name = "queue_count_reset"
patch = "tests/faults/queue_count_reset.patch"
build = "make eco-src ECO_BUILD=$build"
command = "make reset-xcheck BUILD=$build DESIGN_JSON=$build/src/design.json RESET_NETLIST=$build/results/asap7/gme/base/6_final.v OWN=$build/own SIM_THREADS=2"
says = "ring_out_valid is x"
needs = ["$build/results/asap7/gme/base/6_final.v"]

[[fault]]
name = "late_ring_arc"
build = "python3 tests/faults/liberty_shift.py $build/views/gme_top_SS.lib --pin ring_out_valid --group late --table cell_rise --add 25"
command = "make check-views VIEWS=$build/views THREADS=2"
says = "Views check: SS FAIL ring_out_valid late_rise"
needs = ["$build/views/gme_top.v", "$build/views/gme_top_SS.lib", "$build/views/gme_top_TT.lib", "$build/views/gme_top_FF.lib", "$build/views/gme_top_SS.spef", "$build/views/gme_top_TT.spef", "$build/views/gme_top_FF.spef"]
release = true

# The southern copy's ring input then needs 400 ps of hold, as if its clock arrived that late.
[[fault]]
name = "ring_input_hold"
build = "python3 tests/faults/liberty_shift.py $build/views/gme_top_SS.lib --pin ring_in_valid --group hold_rising --table rise_constraint --table fall_constraint --add 400"
command = "make check-stack VIEWS=$build/views STACK=$build/stack THREADS=2"
says = "Stack check: SS FAIL hold slack"
needs = ["$build/views/gme_top_SS.lib", "$build/views/gme_top_FF.lib"]

# Three buffers between S3's clock buffer and its clock pin make the SRAM lag the registers.
[[fault]]
name = "late_sram_clock"
build = "python3 tests/faults/late_sram_clock.py $build/results/asap7/gme/base/6_final.def u_spectrum.u_s3.u_ram"
command = "make -o final check-clocks BUILD=$build ROUTED_DESIGN=$build/results/asap7/gme/base/6_final.def THREADS=2"
says = "FAIL SRAM u_spectrum.u_s3.u_ram"
needs = ["$build/results/asap7/gme/base/6_final.def", "$build/results/asap7/gme/base/6_final.spef"]

# A spare NAND2 that the ECO uses is gone, and one input of an unused spare XOR2 is taken off its
# tie net. The spare check, which reads the ECO's connection list, must name each.
[[fault]]
name = "spare_cell_removed"
build = "python3 tests/faults/spare_fault.py --remove $build/results/asap7/gme/base/6_final.def"
command = "make check-spares BUILD=$build SPARE_USED=eco/spares.csv"
says = "Spare check: FAIL spare_apb_north_nand2_0 is missing"
needs = ["$build/results/asap7/gme/base/6_final.def"]

[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/spare_fault.py --float $build/results/asap7/gme/base/6_final.def"
command = "make check-spares BUILD=$build SPARE_USED=eco/spares.csv"
says = "Spare check: FAIL spare_fft_middle_xor2_1/A is on no net"
needs = ["$build/results/asap7/gme/base/6_final.def"]

# The SRAM and register gate faults of release 1.5, planted in the patched copy's RTL.
[[fault]]
name = "sram_gate_open_after_read"
build = "python3 tests/faults/sram_gate.py $build/src/rtl/pixel_store.sv --kind held_open --sram p3"
command = "make sram-gates DESIGN_JSON=$build/src/design.json TB_DIR=$build/src/tb OWN=$build/own SIM_THREADS=2"
says = "SRAM gates: workload: u_pixel.u_p3.u_ram: clock rose without an access or a reset"

[[fault]]
name = "read_gate_shut_early"
build = "python3 tests/faults/register_gate.py $build/src/rtl/pixel_store.sv --kind early --gate read1"
command = "make register-gates DESIGN_JSON=$build/src/design.json TB_DIR=$build/src/tb OWN=$build/own SIM_THREADS=2"
says = "Register gates: test=workload: u_pixel.u_gate_read1: no clock edge where the registers load"

# The drawn mutants seldom land in the EVENTS logic, so faults of both flags are planted in the
# patched copy, and the bench's events run must fail on each. Clearing QUEUE_FULL ahead of a full
# queue in the same cycle is seen only by the register unit's own bench.
[[fault]]
name = "events_clear_wins"
build = "python3 tests/faults/events_fault.py $build/src/rtl/apb_regs.sv --kind clear_wins"
fails = "bench:run/test=events,seed=9"

[[fault]]
name = "events_soft_reset_clears"
build = "python3 tests/faults/events_fault.py $build/src/rtl/apb_regs.sv --kind soft_reset_clears"
fails = "bench:run/test=events,seed=9"

[[fault]]
name = "queue_full_cleared_by_bit0"
build = "make eco-src ECO_BUILD=$build ECO_FAULT=eco/faults/queue_full_cleared_by_bit0.patch"
fails = "bench:run/test=events,seed=9"

[[fault]]
name = "queue_full_never_set"
build = "make eco-src ECO_BUILD=$build ECO_FAULT=eco/faults/queue_full_never_set.patch"
fails = "bench:run/test=events,seed=9"

[[fault]]
name = "queue_full_clear_wins"
build = "make eco-src ECO_BUILD=$build ECO_FAULT=eco/faults/queue_full_clear_wins.patch"
command = "make apb-unit DESIGN_JSON=$build/src/design.json TB_DIR=$build/src/tb OWN=$build/own SIM_THREADS=2"
says = "after a clearing write with a full queue at distance 0, expected 00000100 (QUEUE_FULL 0, expected 1)"

# One ring input moves a tenth of the ring pitch east in the abstract.
[[fault]]
name = "moved_ring_pin"
build = "python3 tests/faults/pin_move.py $build/views/gme_top.lef --pin 'ring_in_data[5]' --dx 0.048"
command = "make check-pins VIEWS=$build/views"
says = "Pin check: FAIL, ring_in_data[5] M5 moved from x 27.084 to x 27.132"
needs = ["$build/views/gme_top.lef"]
