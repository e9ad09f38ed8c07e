# Global motion and zoom estimator, one hard macro on ASAP7
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram_256x128 = 2.0

# SS 0.63 V 100 C for setup, FF for hold, TT for power
[[corner]]
name = "SS"
[[corner]]
name = "TT"
[[corner]]
name = "FF"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833              # 1.2 GHz grade (release 1.3 closed the 1.06 GHz grade at 943 ps)
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_pair_cycles"   # FIGURE pair_cycles, steady-state cycles per tile pair
max = 26000

[[goal]]
figure = "macro_area_um2"      # four 2048x39 and four 256x128 SRAMs
min = 19165

[[goal]]
figure = "die_area_um2"        # outline at 56% utilization: 28,369 um2 of cells and SRAMs at RTL freeze, plus the pin margin
max = 51700

# POWER AND AREA AT THE 1.2 GHz GRADE
# Release 1.3: 46.6 mW on the workload at 943 ps, of which 20.0 mW is the SRAM figure above and does
# not follow the clock; 26.6 mW at 833 ps is about 30.1 mW, so about 50 mW before the grade's own
# registers, sizing and SLVT leakage.
[[goal]]
figure = "power_mw"            # workload at TT, at 833 ps; the 1.06 GHz grade's budget kept
max = 55.0

[[goal]]
figure = "cell_area_um2"       # release 1.1's core at 57%: 28,601 um2 less 19,166 um2 of SRAMs
max = 9430
