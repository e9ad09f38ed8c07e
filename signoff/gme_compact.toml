include = "signoff/gme.limits.toml"
name = "gme_compact"
design = "design.json"
patience = 3

# The compact outline of the specification's section 17: the same design, bench and limits as
# signoff/gme.toml, laid out in its own build folder. The Makefile passes that folder.
[vars]
build = "build/compact"

[files]
synth = "$build/results/asap7/gme/base/1_synth.v"
def = "$build/results/asap7/gme/base/6_final.def"
gds = "$build/results/asap7/gme/base/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

# The second bench watches the clock gates through binds into the kit's gating cell and SRAMs and
# into the pixel store and the result queue, which the design's own bench may not do.
[[extra_bench]]
top = "gme_tb"
files = ["tb/gme_tb.sv", "tb/gate_monitor.sv", "tb/sram_gate_monitor.sv", "tb/register_gate_monitor.sv"]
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

# DIE AREA OF THE COMPACT OUTLINE
# The specification's section 17: about 65% utilization and a die of at most 45,000 um2. The
# standard outline's die goal of the limits holds as well.
[[goal]]
figure = "die_area_um2"
max = 45000

[[goal]]
figure = "utilisation_pct"
min = 64.0
max = 67.0

# FAULTS
# Faults of the layout and its views only. The RTL's faults fail checks that the standard outline's
# sign-off runs, since both outlines share the RTL and bench.

# Each build damages a built file in the copy where it stands, so that the same command passes
# on a clean copy. check-vt and check-floorplan mark the stage before them as old (-o), because
# a copy whose flow scripts differ from the stamps would otherwise rebuild the layout first.
[[fault]]
name = "slvt_share"
build = "python3 tests/faults/slvt_swap.py $build/results/asap7/gme/base/6_final.def"
command = "make OUTLINE=compact -o final check-vt BUILD=$build ROUTED_DESIGN=$build/results/asap7/gme/base/6_final.def THREADS=2"
says = "Vt check: FAIL, SLVT share"
needs = ["$build/results/asap7/gme/base/6_final.def"]

[[fault]]
name = "s1_off_centre"
build = "python3 tests/faults/macro_shift.py $build/results/asap7/gme/base/3_place.def"
command = "make OUTLINE=compact -o place check-floorplan BUILD=$build CHECK_DESIGN=$build/results/asap7/gme/base/3_place.def THREADS=2"
says = "FAIL  s1 centred in y"
needs = ["$build/results/asap7/gme/base/3_place.def"]

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/scan_cross.py $build/results/asap7/gme/base/6_final.v $build/reports/asap7/gme/base/scan_chains.txt"
command = "make OUTLINE=compact scan-flush BUILD=$build SCAN_NETLIST=$build/results/asap7/gme/base/6_final.v SIM_THREADS=2"
says = "chain 5 starts at port scan_in[9], not scan_in[5]"
needs = ["$build/results/asap7/gme/base/6_final.v"]

[[fault]]
name = "queue_count_reset"
patch = "tests/faults/queue_count_reset.patch"
command = "make OUTLINE=compact reset-xcheck BUILD=$build SIM_THREADS=2"
says = "ring_out_valid is x"
needs = ["$build/results/asap7/gme/base/1_synth.v"]

[[fault]]
name = "late_ring_arc"
build = "python3 tests/faults/liberty_shift.py build/compact-views/gme_top_SS.lib --pin ring_out_valid --group late --table cell_rise --add 25"
command = "make OUTLINE=compact check-views THREADS=2"
says = "Views check: SS FAIL ring_out_valid late_rise"
needs = ["build/compact-views/gme_top.v", "build/compact-views/gme_top_SS.lib", "build/compact-views/gme_top_TT.lib", "build/compact-views/gme_top_FF.lib", "build/compact-views/gme_top_SS.spef", "build/compact-views/gme_top_TT.spef", "build/compact-views/gme_top_FF.spef"]
release = true

# The southern copy's ring input then needs 400 ps of hold, as if its clock arrived that late.
[[fault]]
name = "ring_input_hold"
build = "python3 tests/faults/liberty_shift.py build/compact-views/gme_top_SS.lib --pin ring_in_valid --group hold_rising --table rise_constraint --table fall_constraint --add 400"
command = "make OUTLINE=compact check-stack THREADS=2"
says = "Stack check: SS FAIL hold slack"
needs = ["build/compact-views/gme_top_SS.lib", "build/compact-views/gme_top_FF.lib"]

# Three buffers between S3's clock buffer and its clock pin make the SRAM lag the registers.
[[fault]]
name = "late_sram_clock"
build = "python3 tests/faults/late_sram_clock.py $build/results/asap7/gme/base/6_final.def u_spectrum.u_s3.u_ram"
command = "make OUTLINE=compact -o final check-clocks BUILD=$build ROUTED_DESIGN=$build/results/asap7/gme/base/6_final.def THREADS=2"
says = "FAIL SRAM u_spectrum.u_s3.u_ram"
needs = ["$build/results/asap7/gme/base/6_final.def", "$build/results/asap7/gme/base/6_final.spef"]

# One spare NAND2 of the apb_north group is gone from the routed layout, and one input of a spare
# XOR2 of the fft_middle group is taken off its tie net. The spare check must name each.
[[fault]]
name = "spare_cell_removed"
build = "python3 tests/faults/spare_fault.py --remove $build/results/asap7/gme/base/6_final.def"
command = "make OUTLINE=compact check-spares BUILD=$build"
says = "Spare check: FAIL spare_apb_north_nand2_0 is missing"
needs = ["$build/results/asap7/gme/base/6_final.def"]

[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/spare_fault.py --float $build/results/asap7/gme/base/6_final.def"
command = "make OUTLINE=compact check-spares BUILD=$build"
says = "Spare check: FAIL spare_fft_middle_xor2_1/A is on no net"
needs = ["$build/results/asap7/gme/base/6_final.def"]

# One ring input moves one M5 track east in the abstract, so it no longer meets the output of the
# copy to its north and leaves the plan's offsets.
[[fault]]
name = "moved_ring_pin"
build = "python3 tests/faults/pin_move.py build/compact-views/gme_top.lef --pin 'ring_in_data[5]' --dx 0.048"
command = "make OUTLINE=compact check-pins"
says = "Pin check: FAIL, ring_in_data[5] M5 at x 26.556, planned x 26.508"
needs = ["build/compact-views/gme_top.lef"]
