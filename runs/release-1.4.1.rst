Release-1.4.1: release 1.4.1 from a fresh clone
###############################################

A fresh clone of commit cdfb5fc, with no build folder and an empty
environment, ran

::

   make signoff SIGNOFF_ARGS=--release THREADS=8

which built the layout from the RTL (synthesis to GDS), wrote the views,
ran the whole sign-off with the release bars, the power and hold-cell
reports and every own check. It took 30 minutes 58 seconds, with CI's run
of ``.ci/run`` on another clone beside it for five of them.

Result
======

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       16 of 16 items passed
   PASS  record       17 of 17 items passed
   figures: ... cell_area_um2=9068 ... power_mw=50.093 period_ns=0.833 setup_slack_ns=0.025729 hold_slack_ns=0.004114 ...
   SIGNOFF PASS gme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   Power report: sum of the groups 50.09 mW, sign-off power_mw 50.09 mW (build/signoff/full)
   Hold cells: 422 in all
   Clock check: SS func pass clk insertion 289.2 ps (limit 350) over 12851 sinks
   Clock check: SS func pass clk skew 46.5 ps (limit 80), arrivals 219.5 to 266.0 ps
   Vt check: PASS, SLVT share 8.7% within 32%
   SCAN FLUSH PASS: build/gme/results/asap7/gme/base/6_final.v, 16 chains (2 s)
   RESET X CHECK PASS: rtl, netlist (0 s)
   SRAM gates: PASS
   Register gates: PASS
   Events periods: PASS, 17 runs with a watchdog of 150000 cycles
   Views check: SS, TT, FF PASS
   Stack check: SS PASS, FF PASS
   Pin check: PASS, 402 pins and 444 shapes equal to release 1.1

Release 1.4.1 is signed off. Every check passed with the release bars,
the faults check planted all sixteen faults (the four of the register
gate monitor and the release-only Liberty fault among them), and the
recorded figures matched run bench-1's. The make target reported no
failed own check.

The final DEF is byte for byte run speed-3's (SHA-256
09ebb8c6a327d125c282a803c15af2786b26fc5e5a575568241c82ce765792cf), and
so is the abstract (compared with the views of run bench-1, which are
speed-3's). Release 1.4.1 thus has release 1.4's layout and views, and
differs from it in the testbench alone.

CI (``.ci/run`` from a fresh clone of cdfb5fc with an empty environment)
passed 9 of 9 steps in 5 minutes 13 seconds. Commits after cdfb5fc change
documents and records only.
