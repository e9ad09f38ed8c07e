include = "signoff/gme.limits.toml"
design = "design.json"
patience = 3

# The layout's build folder. The Makefile passes its own.
[vars]
build = "build/gme"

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

# FAULTS
# Each build damages a built file in the copy where it stands, so that the same command passes
# on a clean copy. check-vt and check-floorplan mark the stage before them as old (-o), because
# a copy whose flow scripts differ from the stamps would otherwise rebuild the layout first.
[[fault]]
name = "slvt_share"
build = "python3 tests/faults/slvt_swap.py $build/results/asap7/gme/base/6_final.def"
command = "make -o final check-vt BUILD=$build ROUTED_DESIGN=$build/results/asap7/gme/base/6_final.def THREADS=2"
says = "Vt check: FAIL, SLVT share"
needs = ["$build/results/asap7/gme/base/6_final.def"]

[[fault]]
name = "s1_off_centre"
build = "python3 tests/faults/macro_shift.py $build/results/asap7/gme/base/3_place.def"
command = "make -o place check-floorplan BUILD=$build CHECK_DESIGN=$build/results/asap7/gme/base/3_place.def THREADS=2"
says = "FAIL  s1 centred in y"
needs = ["$build/results/asap7/gme/base/3_place.def"]

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/scan_cross.py $build/results/asap7/gme/base/6_final.v $build/reports/asap7/gme/base/scan_chains.txt"
command = "make scan-flush BUILD=$build SCAN_NETLIST=$build/results/asap7/gme/base/6_final.v SIM_THREADS=2"
says = "chain 5 starts at port scan_in[9], not scan_in[5]"
needs = ["$build/results/asap7/gme/base/6_final.v"]

[[fault]]
name = "queue_count_reset"
patch = "tests/faults/queue_count_reset.patch"
command = "make reset-xcheck BUILD=$build SIM_THREADS=2"
says = "ring_out_valid is x"
needs = ["$build/results/asap7/gme/base/1_synth.v"]

[[fault]]
name = "late_ring_arc"
build = "python3 tests/faults/liberty_shift.py build/views/gme_top_SS.lib --pin ring_out_valid --group late --table cell_rise --add 25"
command = "make check-views THREADS=2"
says = "Views check: SS FAIL ring_out_valid late_rise"
needs = ["build/views/gme_top.v", "build/views/gme_top_SS.lib", "build/views/gme_top_TT.lib", "build/views/gme_top_FF.lib", "build/views/gme_top_SS.spef", "build/views/gme_top_TT.spef", "build/views/gme_top_FF.spef"]
release = true

# The southern copy's ring input then needs 400 ps of hold, as if its clock arrived that late.
[[fault]]
name = "ring_input_hold"
build = "python3 tests/faults/liberty_shift.py build/views/gme_top_SS.lib --pin ring_in_valid --group hold_rising --table rise_constraint --table fall_constraint --add 400"
command = "make check-stack THREADS=2"
says = "Stack check: SS FAIL hold slack"
needs = ["build/views/gme_top_SS.lib", "build/views/gme_top_FF.lib"]

# Three buffers between S3's clock buffer and its clock pin make the SRAM lag the registers.
[[fault]]
name = "late_sram_clock"
build = "python3 tests/faults/late_sram_clock.py $build/results/asap7/gme/base/6_final.def u_spectrum.u_s3.u_ram"
command = "make -o final check-clocks BUILD=$build ROUTED_DESIGN=$build/results/asap7/gme/base/6_final.def THREADS=2"
says = "FAIL SRAM u_spectrum.u_s3.u_ram"
needs = ["$build/results/asap7/gme/base/6_final.def", "$build/results/asap7/gme/base/6_final.spef"]

# One spare NAND2 of the apb_north group is gone from the routed layout, and one input of a spare
# XOR2 of the fft_middle group is taken off its tie net. The spare check must name each.
[[fault]]
name = "spare_cell_removed"
build = "python3 tests/faults/spare_fault.py --remove $build/results/asap7/gme/base/6_final.def"
command = "make check-spares BUILD=$build"
says = "Spare check: FAIL spare_apb_north_nand2_0 is missing"
needs = ["$build/results/asap7/gme/base/6_final.def"]

[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/spare_fault.py --float $build/results/asap7/gme/base/6_final.def"
command = "make check-spares BUILD=$build"
says = "Spare check: FAIL spare_fft_middle_xor2_1/A is on no net"
needs = ["$build/results/asap7/gme/base/6_final.def"]

# The drawn mutants miss the EVENTS logic, so two faults of it are planted in the RTL, and the
# bench's events run must fail on each.
[[fault]]
name = "events_clear_wins"
build = "python3 tests/faults/events_fault.py rtl/apb_regs.sv --kind clear_wins"
fails = "bench:run/test=events,seed=9"

[[fault]]
name = "events_soft_reset_clears"
build = "python3 tests/faults/events_fault.py rtl/apb_regs.sv --kind soft_reset_clears"
fails = "bench:run/test=events,seed=9"

# EVENTS.QUEUE_FULL cleared by write data bit 0, or never set: the events run must fail on each.
[[fault]]
name = "queue_full_cleared_by_bit0"
patch = "tests/faults/queue_full_cleared_by_bit0.patch"
fails = "bench:run/test=events,seed=9"

[[fault]]
name = "queue_full_never_set"
patch = "tests/faults/queue_full_never_set.patch"
fails = "bench:run/test=events,seed=9"

# A clearing write wins over a full queue in the same cycle. The events run times a clearing write
# into the last cycle with 8 queued and must fail, and so must the register unit bench, which
# places a full queue in every cycle around the write and a read in the cycle the flag sets.
[[fault]]
name = "queue_full_clear_wins"
patch = "tests/faults/queue_full_clear_wins.patch"
fails = "bench:run/test=events,seed=9"

[[fault]]
name = "queue_full_clear_wins_unit"
patch = "tests/faults/queue_full_clear_wins.patch"
command = "make apb-unit SIM_THREADS=2"
says = "after a clearing write with a full queue at distance 0, expected 00000100 (QUEUE_FULL 0, expected 1)"

# The bench's time conversion takes back its half-picosecond bias, so that a placement aimed a
# picosecond before a pclk edge lands on it. The edge probe must see it in the verilated run.
[[fault]]
name = "edge_rounding"
patch = "tests/faults/edge_rounding.patch"
command = "make events-periods-verilated EVENTS_PERIODS=0.833 EVENTS_SEEDS=9 EVENTS_EXTRA= SIM_THREADS=2"
says = "edge probe: aimed placement at"

# One SRAM's gate stays open a cycle after each read, which changes no result, or closes at the
# SRAM's write edges. The SRAM gate monitor of the second bench must name the SRAM in both.
[[fault]]
name = "sram_gate_open_after_read"
build = "python3 tests/faults/sram_gate.py rtl/pixel_store.sv --kind held_open --sram p3"
command = "make sram-gates SIM_THREADS=2"
says = "SRAM gates: workload: u_pixel.u_p3.u_ram: clock rose without an access or a reset"

[[fault]]
name = "sram_gate_closed_on_write"
build = "python3 tests/faults/sram_gate.py rtl/spectrum_store.sv --kind closed_on_access --sram s2"
command = "make sram-gates SIM_THREADS=2"
says = "SRAM gates: workload: u_spectrum.u_s2.u_ram: no clock edge where chip enable was high"

# A pixel read data register's gate shuts one cycle early, so the last load of each run of reads
# gets no edge, or stays open a cycle past each load; the queue's gate misses the pop that empties
# the queue, or stays open a cycle past each load. The register gate monitor of the second bench
# must name the gate in each. A missed edge also changes the results, so the bench fails as well.
[[fault]]
name = "read_gate_shut_early"
build = "python3 tests/faults/register_gate.py rtl/pixel_store.sv --kind early --gate read1"
command = "make register-gates SIM_THREADS=2"
says = "Register gates: test=workload: u_pixel.u_gate_read1: no clock edge where the registers load"

# The read data register of P0, or of P2, loads after a read at an edge with the job reset
# asserted. The read_reset run of the second bench begins the job reset at a read of each pixel
# SRAM, P2's in a pair that waits in the second slot.
[[fault]]
name = "read_loads_in_reset"
build = "python3 tests/faults/register_gate.py rtl/pixel_store.sv --kind loads_in_reset --gate read0"
command = "make register-gates SIM_THREADS=2"
says = "Register gates: test=read_reset,seed=10: u_pixel.u_gate_read0: clock rose after a read at an edge with the job reset asserted"

[[fault]]
name = "read_loads_in_reset_p2"
build = "python3 tests/faults/register_gate.py rtl/pixel_store.sv --kind loads_in_reset --gate read2"
command = "make register-gates SIM_THREADS=2"
says = "Register gates: test=read_reset,seed=10: u_pixel.u_gate_read2: clock rose after a read at an edge with the job reset asserted"

[[fault]]
name = "read_gate_held_open"
build = "python3 tests/faults/register_gate.py rtl/pixel_store.sv --kind held --gate read2"
command = "make register-gates SIM_THREADS=2"
says = "Register gates: test=workload: u_pixel.u_gate_read2: clock rose with no load and no reset"

[[fault]]
name = "queue_gate_shut_early"
build = "python3 tests/faults/register_gate.py rtl/gme_top.sv --kind early --gate queue"
command = "make register-gates SIM_THREADS=2"
says = "Register gates: test=workload: u_gate_queue: no clock edge where the registers load"

[[fault]]
name = "queue_gate_held_open"
build = "python3 tests/faults/register_gate.py rtl/gme_top.sv --kind held --gate queue"
command = "make register-gates SIM_THREADS=2"
says = "Register gates: test=workload: u_gate_queue: clock rose with no load and no reset"

# One ring input moves a tenth of the ring pitch east in the abstract, so it no longer meets the
# output of the copy to its north.
[[fault]]
name = "moved_ring_pin"
build = "python3 tests/faults/pin_move.py build/views/gme_top.lef --pin 'ring_in_data[5]' --dx 0.048"
command = "make check-pins"
says = "Pin check: FAIL, ring_in_data[5] M5 moved from x 27.084 to x 27.132"
needs = ["build/views/gme_top.lef"]
