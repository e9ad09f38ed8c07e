Release-1.2: release 1.2 from a fresh clone
###########################################

A fresh clone of commit 77709a1, with no build folder, ran

::

   make signoff SIGNOFF_ARGS=--release THREADS=8

which built the layout from the RTL (synthesis to GDS), wrote the views,
ran the whole sign-off with the release bars, the power and hold-cell
reports and every own check. It took 27 minutes 47 seconds.

Result
======

::

   PASS  faults       10 of 10 items passed
   PASS  record       17 of 17 items passed
   FAIL  goals        4 of 5 items passed
           fail power_mw: 66.132 (at most 65) [open: 66.13 mW against 65.0 ...]
   SIGNOFF FAIL gme (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
   figures: ... die_area_um2=51153 cell_area_um2=8969.6 power_mw=66.132 setup_slack_ns=0.035302 hold_slack_ns=0.000741
   Power report: sum of the groups 66.13 mW, sign-off power_mw 66.13 mW
   Hold cells: 533 in all
   Clock check: SS func PASS (and TT, FF, both modes)
   Vt check: PASS, SLVT share 4.8% within 32%
   SCAN FLUSH PASS: 16 chains
   RESET X CHECK PASS: rtl, netlist
   Views check: SS, TT, FF PASS
   Stack check: SS PASS, FF PASS
   Pin check: PASS, 402 pins and 444 shapes equal to release 1.1
   Failed: sign-off

Every check but the power goal passed, the release-only fault (a Liberty
arc made late) among the ten faults. The release bars allow nothing open,
so the power goal, which ``signoff/pending`` lists, fails the run: release
1.2 is not signed off. The record check compared the run's figures with
``runs/signoff.csv`` (run power-5) and found all 17 within 2%.

The routed DEF is byte for byte run power-5's
(SHA-256 d956829746dcd821d4ab919054a76e4cfbd3f5330570c9cd2a9ccd75321c06ca),
and the abstract is byte for byte release 1.1's.

CI (``.ci/run`` from a fresh clone of 77709a1 with an empty environment)
passed 6 of 6 steps in 6 minutes 16 seconds.
