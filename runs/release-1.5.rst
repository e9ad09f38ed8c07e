Release-1.5: release 1.5 from a fresh clone
###########################################

A fresh clone of commit 5e7b032, with no build folder and an empty
environment, ran

::

   make signoff SIGNOFF_ARGS=--release THREADS=8 && make spare-rehearsal THREADS=4

which built the layout from the RTL (synthesis to GDS, with the spare
groups and the SRAM clock trim), wrote the views and the spare map, ran
the whole sign-off with the release bars, the power and hold-cell reports
and every own check, then the metal-only rehearsal on a copy of the routed
design. It took 32 minutes 45 seconds, with CI's run of ``.ci/run`` on
another clone beside it for six and a half of them. The final DEF is byte
for byte run spares-1's (SHA-256 54b5b122f813bdf6…), and so is the LEF.

Result
======

::

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       18 of 18 items passed, 510 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=9156.3 ... power_mw=50.016 period_ns=0.833 setup_slack_ns=0.030718 hold_slack_ns=0.004039 ...
   SIGNOFF PASS gme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   Power report: sum of the groups 50.02 mW, sign-off power_mw 50.02 mW (build/signoff/full)
   Hold cells: 472 in all
   Spare check: PASS
   Clock check: SS func pass clk insertion 301.2 ps (limit 350) over 12851 sinks
   Clock check: SS func pass clk skew 64.4 ps (limit 80), arrivals 211.7 to 276.1 ps
   Vt check: PASS, SLVT share 7.0% within 32%
   check-floorplan: all checks passed
   SCAN FLUSH PASS: build/gme/results/asap7/gme/base/6_final.v, 16 chains (3 s)
   RESET X CHECK PASS: rtl, netlist (0 s)
   SRAM gates: PASS
   Register gates: PASS
   Events periods: PASS, 17 runs with a watchdog of 150000 cycles
   Views check: SS, TT, FF PASS
   Stack check: SS PASS, FF PASS
   Pin check: PASS, 402 pins and 444 shapes equal to release 1.1
   Rehearsal: 7 nets touched, 0 more nets changed by the router, +5.79 um of wire
   Rehearsal: 0 router violations, detailed routing 1.4 s
   PASS  frozen       6 of 6 items passed, 94 s

The figures equal run spares-1's, so ``runs/signoff.csv`` did not change
and the record check passed 17 of 17. The release bars also planted the
release-only fault, 18 faults in all. CI (``.ci/run``, fresh clone, empty
environment) passed 9 of 9 in 6 min 30 s at the same commit, the spare
check on the placed design included.

Not run here: ``make stack-tolerance`` (run spares-1 has it: lag 124 ps,
lead 191 ps), DRC and LVS of the rehearsal's copy.
