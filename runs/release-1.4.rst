Release-1.4: release 1.4 from a fresh clone
###########################################

A fresh clone of commit e2a5060, with no build folder and an empty
environment, ran

::

   make signoff SIGNOFF_ARGS=--release THREADS=8

which built the layout from the RTL (synthesis to GDS), wrote the views,
ran the whole sign-off with the release bars, the power and hold-cell
reports and every own check. It took 26 minutes 7 seconds.

Result
======

::

   ERROR coverage     1 of 2 items passed
   FAIL  bench        15 of 16 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
   PASS  faults       12 of 12 items passed
   PASS  record       17 of 17 items passed
   figures: ... cell_area_um2=9068 ... power_mw=50.093 period_ns=0.833 setup_slack_ns=0.025729 hold_slack_ns=0.004114 ...
   SIGNOFF FAIL gme (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels
   Power report: sum of the groups 50.09 mW, sign-off power_mw 50.09 mW
   Hold cells: 422 in all
   Clock check: SS, TT, FF PASS in both modes
   Vt check: PASS, SLVT share 8.7% within 32%
   SCAN FLUSH PASS: 16 chains
   RESET X CHECK PASS: rtl, netlist
   SRAM gates: PASS
   Events run: PASS at 0.833 ns with a watchdog of 600000 cycles, 3 runs
   Views check: SS, TT, FF PASS
   Stack check: SS PASS, FF PASS
   Pin check: PASS, 402 pins and 444 shapes equal to release 1.1

Release 1.4 is not signed off. The release bars allow no pending row, so
the four checks that the pending list holds open in run speed-3 fail
here, each on the bench's ``events`` run alone, which its watchdog ends
at 833 ps (specification, section 14). Every other check passed, the
faults check planted all twelve faults (the release-only Liberty fault
among them), the recorded figures matched run speed-3's, and every own
check passed, ``make events-long`` on the RTL and both netlists included.

The final DEF is byte for byte run speed-3's (SHA-256
09ebb8c6a327d125c282a803c15af2786b26fc5e5a575568241c82ce765792cf), and
the abstract is byte for byte run speed-3's. Its pins and shapes equal
release 1.1's list (``make check-pins``); whether the whole file equals
release 1.1's was not compared in this run.

Commits after e2a5060 change documents, records and the reasons in the
pending list, and no input of the build.
