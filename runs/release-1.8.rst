Release-1.8: both outlines from fresh clones
############################################

Release 1.8 is commit 1ceb6b3. Two fresh clones of it under the project's
parent folder, each with an empty build folder and an empty environment
(only ``PATH``, an empty ``HOME`` and ``TERM``), ran side by side

::

   make signoff SIGNOFF_ARGS=--release            (standard outline)
   make signoff-compact SIGNOFF_ARGS=--release    (compact outline)

Each built its layout from the RTL (synthesis to GDS), wrote the views and
signed the outline off with the release bars and every own check. They
took 39 minutes 37 seconds and 35 minutes 27 seconds, sharing the
machine. Both lay inside the lock's parent folder, so the lock check ran
and passed in both.

.. list-table::
   :header-rows: 1

   * - file
     - standard clone
     - compact clone
   * - final DEF, SHA-256
     - cc99134997074518…, run taps-1's
     - 8df1d28fae9c3f5b…, run compact-1's
   * - LEF, SHA-256
     - a29b319cf7be9844…, run taps-1's
     - 6aa8976d56087e89…, run compact-1's

Before the release, ``make signoff SIGNOFF_ARGS=--record`` in the working
folder at commit 508e0b9 rebuilt the standard layout with the outline
made a setting (its stamps had changed) and gave SIGNOFF PASS, 29 checks,
faults 24 of 24, every own check passing, with the final DEF of taps-1
and the same figures, so ``runs/signoff.csv`` did not change. ``make
signoff-compact SIGNOFF_ARGS=--record`` had given the compact figures at
6c4e0b1 (record compact-1).

Standard outline
================

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       25 of 25 items passed, 506 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pair_cycles=24704 bench_cycles=1.5404e+05 synth_cells=50740 die_area_um2=51153 core_area_um2=50177 cell_area_um2=9165.9 wire_length_um=3.4367e+05 power_mw=50.213 period_ns=0.833 setup_slack_ns=0.028988 hold_slack_ns=0.003357 timed_endpoints=53308 exceptions=9 excepted_endpoints=324 max_delays_ns=10.833
   SIGNOFF PASS gme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   Power report: sum of the groups 50.21 mW, sign-off power_mw 50.21 mW (build/signoff/full)
   Hold cells: 325 in all
   Spare check: PASS
   Vt check: PASS, SLVT share 6.3% within 32%
   check-floorplan: all checks passed
   SCAN FLUSH PASS: build/gme/results/asap7/gme/base/6_final.v, 16 chains (2 s)
   RESET X CHECK PASS: rtl, netlist (0 s)
   SRAM gates: PASS
   Register gates: PASS
   APB unit: PASS
   Version 3 mutants: 22 of 22 caught
   mutant 15 rtl/hann_window.sv:138 window tag bit 1 stuck at 0: equivalent at the block ports, proved in 6 s
   mutant 11 rtl/fft64.sv:167 stage-2 direction taken at position 2: equivalent at the block ports, proved in 8 s
   Events periods: PASS, 17 runs with a watchdog of 250000 cycles, no reset or APB drive nearer a pclk edge than 1 ps
   Stack check: SS PASS
   Stack check: FF PASS
   Pin check: PASS, 402 pins and 444 shapes equal to release 1.1

The clock checks passed at every corner and mode, the models at SS, TT
and FF, and both mutant proofs' checks found their difference. The
events runs passed in both simulators.

Compact outline
===============

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 499 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pair_cycles=24704 bench_cycles=1.5404e+05 synth_cells=50740 die_area_um2=44186 core_area_um2=43279 cell_area_um2=9205.7 wire_length_um=3.519e+05 power_mw=50.546 period_ns=0.833 setup_slack_ns=0.026009 hold_slack_ns=0.003527 timed_endpoints=53308 exceptions=9 excepted_endpoints=324 max_delays_ns=10.833
   SIGNOFF PASS gme_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   Power report: sum of the groups 50.55 mW, sign-off power_mw 50.55 mW (build/signoff/compact)
   Hold cells: 409 in all
   Spare check: PASS
   Vt check: PASS, SLVT share 6.1% within 32%
   check-floorplan: all checks passed
   SCAN FLUSH PASS: build/compact/results/asap7/gme/base/6_final.v, 16 chains (4 s)
   RESET X CHECK PASS: rtl, netlist (1 s)
   Stack check: SS PASS
   Stack check: FF PASS
   Pin check: PASS, outline and 400 signal pins as planned, 65 ring bits north and south at the same x, the others west, east empty

The compact clone runs the checks of the layout and its views. The
checks that read the RTL alone (gate monitors, register unit bench,
mutants of version 3 and their proofs, events runs) ran in the standard
clone, on the same RTL and bench.

The release bars add the slow Liberty fault in both clones, so the
faults are 25 and 10, one more each than in the record runs.

CI
==

``.ci/run`` on another fresh clone (commit dc8fda6, which changes only
documents after 1ceb6b3), with an empty environment, passed 15 of 15
steps in 11 minutes 10 seconds, the compact outline's flow through
global placement among them.
