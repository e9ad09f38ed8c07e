Release-1.6: release 1.6 from a fresh clone
###########################################

A fresh clone of commit 336b73d, with no build folder and an empty
environment, ran

::

   make signoff SIGNOFF_ARGS=--release THREADS=8

which built release 1.5's layout from the RTL (synthesis to GDS), wrote
its views and signed it off, then laid the patched copy, synthesized it,
made ECO 2 on release 1.5's routed database, wrote the ECO's views and
signed release 1.6 off, with the release bars and every own check of
both. It took 61 minutes 57 seconds. Release 1.5's final DEF is byte for
byte run spares-1's (SHA-256 54b5b122f813bdf6…) and the ECO's is run
eco-2's (SHA-256 16bf365305a8e927…); both LEFs equal those runs'. The
GDS files differ from eco-2's only in the date in their header.

Result
======

::

   PASS  faults       18 of 18 items passed, 582 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       7 of 7 items passed
   PASS  faults       17 of 17 items passed, 498 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=9156.3 wire_length_um=3.5632e+05 power_mw=50.018 period_ns=0.833 setup_slack_ns=0.030718 hold_slack_ns=0.004039 timed_endpoints=53308 ...
   SIGNOFF PASS gme_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   Hold cells: 472 in all
   Spare check: 11 spares in use by eco/spares.csv, inputs connected 29/29, outputs driving 11/11; the counts below are of the others
   Spare check: PASS
   Clock check: SS func pass clk insertion 301.2 ps (limit 350) over 12852 sinks
   Clock check: SS func pass ring registers within 10.8 ps (limit 30), north mean 263.0, south mean 260.0 ps
   Vt check: PASS, SLVT share 7.0% within 32%
   check-floorplan: all checks passed
   SCAN FLUSH PASS: build/eco2/results/asap7/gme/base/6_final.v, 16 chains (2 s)
   RESET X CHECK PASS: rtl, netlist (1 s)
   SRAM gates: PASS
   Register gates: PASS
   APB unit: 2445 passed, 0 failed
   ECO mutants: 22 of 22 caught
   Events periods: PASS, 17 runs with a watchdog of 150000 cycles
   Stack check: SS PASS, FF PASS
   Pin check: PASS, 402 pins and 444 shapes equal to release 1.1
   Power grid check: PASS, the supply nets' wires and vias (185560 lines) equal the start's
   Liberty diff: SS 1471 tables, 498 changed, largest +1.290 ps
   GDS layers: 10 of 46 differ: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0)

The figures equal run eco-2's, so the record check passed 17 of 17 for
each configuration. The release bars also planted the release-only fault
of each, 18 faults for release 1.5 and 17 for the ECO, and counted one
more check (31) for the ECO.

Not run here: ``make stack-tolerance`` (run eco-2 has it: lag 124 ps,
lead 191 ps) and ``make eco-picture``.
