Release-1.7: release 1.7 from a fresh clone
###########################################

A fresh clone of commit 6ae0a76, with no build folder and an empty
environment, ran

::

   make signoff SIGNOFF_ARGS=--release

which built the layout from the RTL (synthesis to GDS), wrote the views
and signed release 1.7 off with the release bars and every own check. It
took 30 minutes 33 seconds. Beside it, ``.ci/run`` on another fresh clone
of the same commit, with an empty home folder, passed 14 of 14 steps in
9 minutes 59 seconds. The final
DEF and the LEF are byte for byte run taps-1's (SHA-256
cc99134997074518… and a29b319cf7be9844…).

The clone lay outside the folder that holds the lock, so sign-off's lock
check had nothing to compare there (N/A). ``signoff lock --shared`` on the
clone passed, 0 of 25 locked files missing or changed, and the lock check
passed in run taps-1.

Result
======

::

   PASS  faults       25 of 25 items passed, 473 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pair_cycles=24704 bench_cycles=1.5404e+05 synth_cells=50740 die_area_um2=51153 core_area_um2=50177 cell_area_um2=9165.9 wire_length_um=3.4367e+05 power_mw=50.213 period_ns=0.833 setup_slack_ns=0.028988 hold_slack_ns=0.003357 timed_endpoints=53308 exceptions=9 excepted_endpoints=324 max_delays_ns=10.833
   SIGNOFF PASS gme: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   Power report: sum of the groups 50.21 mW, sign-off power_mw 50.21 mW (build/signoff/full)
   Hold cells: 325 in all
   Spare check: PASS
   Clock check: SS func pass clk skew 52.9 ps (limit 80), arrivals 215.4 to 268.3 ps
   Clock check: SS func pass ring registers within 6.6 ps (limit 30), north mean 254.6, south mean 257.3 ps
   Vt check: PASS, SLVT share 6.3% within 32%
   check-floorplan: all checks passed
   SCAN FLUSH PASS: build/gme/results/asap7/gme/base/6_final.v, 16 chains (3 s)
   RESET X CHECK PASS: rtl, netlist (0 s)
   SRAM gates: PASS
   Register gates: PASS
   APB unit: PASS
   Version 3 mutants: 22 of 22 caught
   mutant 15 rtl/hann_window.sv:138 window tag bit 1 stuck at 0: equivalent at the block ports, proved in 5 s
   mutant 11 rtl/fft64.sv:167 stage-2 direction taken at position 2: equivalent at the block ports, proved in 7 s
   check window_tag_bit0: difference found as expected, window_tag.equal_u_spectrum_wr_cur at  step 47, after 5 s
   check fft_direction_bit2: difference found as expected, fft_direction._witness_.assert_5726 at formal/fft_direction.sv:351.11-351.43 step 46, after 35 s
   Events periods: PASS, 17 runs with a watchdog of 250000 cycles, no reset or APB drive nearer a pclk edge than 1 ps
   Events periods: PASS, 17 runs with a watchdog of 250000 cycles, no reset or APB drive nearer a pclk edge than 1 ps
   Views check: SS PASS
   Stack check: SS PASS
   Stack check: FF PASS
   Pin check: PASS, 402 pins and 444 shapes equal to release 1.1

The second ``Events periods`` line is the verilated run. The faults check
planted 25 faults, the slow Liberty one among them, since it runs only at
a release. Every figure equals run taps-1's.
