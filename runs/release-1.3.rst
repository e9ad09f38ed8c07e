Release-1.3: release 1.3 from a fresh clone
###########################################

A fresh clone of commit f39d9b4, with no build folder and an empty
environment, ran

::

   make signoff SIGNOFF_ARGS=--release THREADS=8

which built the layout from the RTL (synthesis to GDS), wrote the views,
ran the whole sign-off with the release bars, the power and hold-cell
reports and every own check. It took 26 minutes 8 seconds.

Result
======

::

   PASS  goals        5 of 5 items passed
   PASS  faults       12 of 12 items passed
   PASS  record       17 of 17 items passed
   figures: ... cell_area_um2=9027.8 ... power_mw=46.601 ... setup_slack_ns=0.033487 hold_slack_ns=0.004316
   SIGNOFF PASS gme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   Power report: sum of the groups 46.60 mW, sign-off power_mw 46.60 mW
   Hold cells: 522 in all
   Clock check: SS, TT, FF PASS in both modes
   Vt check: PASS, SLVT share 4.2% within 32%
   check-floorplan: all checks passed
   SCAN FLUSH PASS: 16 chains
   RESET X CHECK PASS: rtl, netlist
   SRAM gates: PASS
   Views check: SS, TT, FF PASS
   Stack check: SS PASS, FF PASS
   Pin check: PASS, 402 pins and 444 shapes equal to release 1.1

Every check passed, with nothing open. The faults check planted all twelve
faults, the release-only one (a Liberty arc made late) among them. Coverage
and mutants were judged by the design's own bench alone, as the release
bars require: 99.8% of lines, 99.5% of branches, 28 of 30 and 18 of 20
mutants. The record check compared the run's figures with
``runs/signoff.csv`` (run power-7) and found all 17 within 2%.

The routed DEF is byte for byte run power-7's
(SHA-256 f90ad09e561028dc9752f3cf0c93fc7dac28a4177ba23fdf46db35ddce95e928),
and the abstract is byte for byte release 1.1's.

CI (``.ci/run`` from a fresh clone of f39d9b4 with an empty environment)
passed 7 of 7 steps in 5 minutes 18 seconds.
