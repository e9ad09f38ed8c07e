Runs
####

RTL freeze: commit 5b361ad. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit and in a record
here. Coverage runs in CI from the freeze on. Version 2 was made as ECO 1
on release 1.0 (record eco-1) and moved into ``rtl/`` for release 1.2,
whose RTL changes for power keep the function and cycle timing at the
ports (records power-1 to power-5). Release 1.3 adds clock gates for the
SRAMs, the pixel read registers and the result queue (records power-6
and power-7). Release 1.4 lays out the same RTL for 833 ps (records
speed-1 to speed-3), and release 1.4.1 signs that layout off with a
corrected testbench (record bench-1). Release 1.5 adds spare cells to the
layout (record spares-1), and release 1.6 makes version 3 on them in
metal alone, with the RTL and bench changes as patches in ``eco/``
(record eco-2). Release 1.7 takes version 3 into ``rtl/`` and ``tb/``
(``version3-sources.txt``) and lays it out anew, with the SRAM gates'
taps off the trunk and the output port buffers at their pins (record
taps-1); the two mutants that no port shows are proved equivalent
(record mutants-4). Release 1.8 adds a compact outline of the same block
at 66% utilization (record compact-1).

One row a run that decided something. Timing is at SS with 5% derates and
28 ps setup uncertainty; before the clock tree it uses ideal clocks and
placement parasitics. Figures that rest on the SRAM views are estimates,
since those views are typical only. ``signoff.csv`` is written by
``signoff run --record`` (``make signoff SIGNOFF_ARGS=--record`` and ``make
signoff-compact SIGNOFF_ARGS=--record``) and holds the figures of the last
recorded run of each configuration at HEAD, ``gme`` and ``gme_compact``.
The rows of the ECO configurations of releases 1.1 and 1.6 left it with
release 1.8; their figures are in records eco-1 and eco-2. Area is the standard-cell area; the
eight SRAMs add 19,166 um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - c85ba11
     - synthesis
     - -203 (ideal, before repair)
     -
     -
     -
     -
     - 26,524 (synthesis estimate)
     - :doc:`synth-1`
   * - place-1
     - working tree before 676a446
     - detailed placement
     - -13.4
     -
     - -8.2
     -
     -
     -
     - :doc:`place-1`
   * - place-2
     - a64a9ae
     - detailed placement
     - -72.9
     - -853
     - +1.0
     -
     -
     - 8,928
     - :doc:`place-1`
   * - mutants-1
     - f2cc94d
     - bench on the synthesized RTL form
     -
     -
     -
     -
     -
     -
     - :doc:`mutants-1`
   * - place-3
     - 5b361ad
     - detailed placement (two corners)
     - 0.0 (worst +16.4)
     - 0
     - -10.9
     -
     -
     - 26,649 (synthesis)
     - :doc:`place-3`
   * - route-1
     - c3983ef
     - routed, first whole sign-off
     - +44.7 (sign-off, SS)
     - 0
     - +5.7 (sign-off, FF)
     - 0
     - 0 (router: 3 markers between abutted macros)
     - 9,357
     - :doc:`route-1`
   * - route-2
     - see :doc:`route-2`
     - routed, whole sign-off: SIGNOFF PASS
     - +40.2 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0
     - 9,369
     - :doc:`route-2`
   * - views-1
     - cc6de23
     - hand-off views of route-2
     - stack +289.1 (SS)
     -
     - stack +138.1 (FF)
     -
     -
     -
     - :doc:`views-1`
   * - route-3
     - see :doc:`route-3`
     - routed, whole sign-off: SIGNOFF PASS
     - +33.4 (sign-off, SS)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0
     - 9,203
     - :doc:`route-3`
   * - route-4
     - see :doc:`route-4`
     - routed with the hold ECO, whole sign-off: SIGNOFF PASS
     - +35.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
     - 9,052
     - :doc:`route-4`
   * - mutants-3
     - see :doc:`mutants-3`
     - bench with the clock gate check, on RTL
     -
     -
     -
     -
     -
     -
     - :doc:`mutants-3`
   * - release-1
     - b411499
     - release 1.0 from a fresh clone: SIGNOFF PASS with the release bars
     - +35.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
     - 9,052
     - :doc:`release-1`
   * - eco-1
     - fc8baa9
     - version 2 by ECO on the routed release 1.0, whole sign-off of ``gme_eco1``: SIGNOFF PASS
     - +35.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
     - 9,054
     - :doc:`eco-1`
   * - release-1.1
     - a985692
     - release 1.1 (version 2 by ECO 1) from a fresh clone: SIGNOFF PASS with the release bars
     - +35.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
     - 9,054
     - :doc:`release-1.1`
   * - v2-base
     - 891e423
     - version 2 laid out anew with release 1.1's settings; sign-off power only: 68.40 mW
     -
     -
     -
     - 0
     -
     - 9,041
     - :doc:`power-2`
   * - power-1
     - fc8baa9 (layout of eco-1)
     - power of release 1.1 by group and unit: 68.21 mW
     - +35.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
     - 9,054
     - :doc:`power-1`
   * - power-2
     - ee4788b with the first tree settings
     - delay lines, operand isolation, BUFx6f clusters; sign-off power only: 66.08 mW
     - +27.9 (flow report, SS)
     - 0
     - +2.6 (flow report, FF)
     - 0
     - 0
     - 8,925
     - :doc:`power-2`
   * - power-3
     - ee4788b with switching priced in synthesis and SRAM buffer sizes
     - sign-off power only: 65.96 mW; 664 hold cells, 9,133 um2
     - +24.5 (flow report, SS)
     - 0
     - +3.8 (flow report, FF)
     - 0
     - 0
     - 9,133
     - :doc:`power-3`
   * - power-4
     - 791676d with negative-edge flops on inverted leaves (trial)
     - sign-off equiv, rtl, gatesim, clocks, power, slack: 65.54 mW; 1,279 hold cells
     - +31.3 (sign-off, SS)
     - 0
     - +0.6 (sign-off, FF)
     - 0
     - 0
     - 9,017
     - :doc:`power-4`
   * - rebuild-1.1
     - a985692
     - release 1.1 rebuilt from a fresh clone to its final DEFs, byte for byte equal to eco-1's
     -
     -
     -
     -
     -
     - 9,054
     - :doc:`rebuild-1.1`
   * - power-5
     - 03528e5
     - release 1.2 layout, whole sign-off: SIGNOFF OPEN (28 passed, power goal open at 66.13 mW), own checks passing
     - +35.3 (sign-off, SS)
     - 0
     - +0.7 (sign-off, FF)
     - 0
     - 0
     - 8,970
     - :doc:`power-5`
   * - release-1.2
     - 77709a1
     - release 1.2 from a fresh clone with the release bars: SIGNOFF FAIL on the open power goal alone (29 passed), own checks passing, DEF equal to power-5's
     - +35.3 (sign-off, SS)
     - 0
     - +0.7 (sign-off, FF)
     - 0
     - 0
     - 8,970
     - :doc:`release-1.2`
   * - power-6
     - fae278a
     - SRAM gates, whole sign-off: SIGNOFF FAIL on ``rtl`` (multi-clock register arrays) and the stale power row, 45.77 mW, 762 hold cells
     - +40.8 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
     - 9,035
     - :doc:`power-6`
   * - power-7
     - a7a13bd
     - release 1.3 layout, whole sign-off: SIGNOFF PASS (29 passed), 46.60 mW, 522 hold cells, own checks passing
     - +33.5 (sign-off, SS)
     - 0
     - +4.3 (sign-off, FF)
     - 0
     - 0
     - 9,028
     - :doc:`power-7`
   * - release-1.3
     - f39d9b4
     - release 1.3 from a fresh clone with the release bars: SIGNOFF PASS (30 passed), own checks passing, DEF equal to power-7's
     - +33.5 (sign-off, SS)
     - 0
     - +4.3 (sign-off, FF)
     - 0
     - 0
     - 9,028
     - :doc:`release-1.3`
   * - speed-1
     - f39d9b4 (layout), 2773f5d (constraints)
     - placement: release 1.3's netlist timed at 833 ps (``make census``), 576 endpoints short, all arithmetic
     - -101.3 (placed, ideal)
     - not read
     -
     -
     -
     - 9,028 (release 1.3)
     - :doc:`speed-1`
   * - s1
     - d34633f
     - GDS at 833 ps, sign-off slack, clocks and electrical: PASS; own clock check FAIL (skew 93.5 ps with the SRAM pins counted)
     - +32.1 (sign-off, SS)
     - 0
     - +3.4 (sign-off, FF)
     - 0
     - 0
     - not read
     - :doc:`speed-1`
   * - s2
     - a817876 without the hold round at SS
     - GDS, whole sign-off: late gated branches lifted (skew 46.5 ps); hold at SS missed by 1.1 ps; bench rows on the events run's watchdog
     - +25.7 (sign-off, SS)
     - 0
     - -1.1 (sign-off, SS)
     - 0
     - 0
     - 9,068
     - :doc:`speed-2`
   * - s3
     - s2 with a lead aim of 45 ps
     - GDS, own clock check FAIL (S3 leads by 57.8 ps)
     - not read
     -
     -
     - 0
     - 0
     - not read
     - :doc:`speed-2`
   * - s4
     - a817876
     - GDS, sign-off slack PASS with the hold round at SS
     - +25.7 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0
     - not read
     - :doc:`speed-2`
   * - speed-3
     - 9705ce0
     - 1.2 GHz layout, whole sign-off: SIGNOFF OPEN (25 passed; bench, gatesim, coverage and mutants open on the events run's watchdog), 50.09 mW, 422 hold cells, own checks passing
     - +25.7 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0
     - 9,068
     - :doc:`speed-3`
   * - release-1.4
     - e2a5060
     - release 1.4 from a fresh clone with the release bars: SIGNOFF FAIL (26 passed; bench, gatesim, coverage and mutants on the events run's watchdog), own checks passing, DEF equal to speed-3's
     - +25.7 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0
     - 9,068
     - :doc:`release-1.4`
   * - bench-1
     - cdfb5fc
     - release 1.4's layout signed off with the corrected testbench: SIGNOFF PASS (29 passed, nothing pending), events run at six clocks, register gate monitor, own checks passing
     - +25.7 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0
     - 9,068
     - :doc:`bench-1`
   * - release-1.4.1
     - cdfb5fc
     - release 1.4.1 from a fresh clone with the release bars: SIGNOFF PASS (30 passed, faults 16 of 16, record 17 of 17), own checks passing, DEF equal to speed-3's
     - +25.7 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0
     - 9,068
     - :doc:`release-1.4.1`
   * - spares-1
     - d95190e
     - release 1.5's layout: 24 spare groups and the SRAM clock trim, SIGNOFF PASS (29 passed, faults 17 of 17, nothing pending), own checks and spare check passing, metal-only rehearsal's frozen check passing
     - +30.7 (sign-off, SS)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0
     - 9,156
     - :doc:`spares-1`
   * - release-1.5
     - 5e7b032
     - release 1.5 from a fresh clone with the release bars: SIGNOFF PASS (30 passed, faults 18 of 18, record 17 of 17), own checks, spare check and rehearsal passing, DEF equal to spares-1's
     - +30.7 (sign-off, SS)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0
     - 9,156
     - :doc:`release-1.5`
   * - eco-2
     - 2d6bcb9
     - release 1.6: version 3 by a metal-only ECO on release 1.5's routed database, 11 spares wired in, 29 nets rerouted, no cell changed; release 1.5 SIGNOFF PASS (29 passed) and the ECO SIGNOFF PASS (30 passed, faults 16 of 16, frozen 7 of 7), every own check passing, ECO mutants 22 of 22
     - +30.7 (sign-off, SS)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0
     - 9,156
     - :doc:`eco-2`
   * - release-1.6
     - 336b73d
     - release 1.6 from a fresh clone with the release bars: release 1.5 SIGNOFF PASS (30 passed, faults 18 of 18, record 17 of 17) and the ECO SIGNOFF PASS (31 passed, faults 17 of 17, record 17 of 17), every own check passing, both DEFs equal to eco-2's
     - +30.7 (sign-off, SS)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0
     - 9,156
     - :doc:`release-1.6`
   * - t0
     - 76841e1
     - version 3 from the RTL through release 1.5's flow: the SRAM gates' taps load the trunk, S3 leads by 61.7 ps (clock check FAIL), skew 78.6 ps at SS
     - not read
     -
     - not read
     - 0
     - 0
     - not read
     - :doc:`taps-1`
   * - t1
     - cda5767
     - SRAM gates hung through tap buffers: skew 53.7 ps, leads 22.5 to 39.0 ps; whole sign-off passes but for the record's figures; 54 ring outputs slower than 100 ps at the pin
     - +30.1 (sign-off, SS)
     - 0
     - +2.8 (sign-off, FF)
     - 0
     - 0
     - 9,160
     - :doc:`taps-1`
   * - taps-1
     - fb31f46
     - release 1.7's layout (trial p1, commit a921b54: output port buffers at their pins), ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS (29 passed, faults 24 of 24, nothing pending), every own check passing, the two survivors proved, the job reset at a read of each pixel SRAM
     - +29.0 (sign-off, SS)
     - 0
     - +3.4 (sign-off, FF)
     - 0
     - 0
     - 9,166
     - :doc:`taps-1`
   * - mutants-4
     - fb31f46
     - sign-off's two surviving mutants proved equivalent at the block's ports (5 s and 8 s); the check on a nearby mutant of each finds a difference
     -
     -
     -
     -
     -
     -
     - :doc:`mutants-4`
   * - release-1.7
     - 6ae0a76
     - release 1.7 from a fresh clone with the release bars: SIGNOFF PASS (29 passed, faults 25 of 25, record 17 of 17; lock N/A outside the lock's folder, ``signoff lock --shared`` passing), every own check passing, DEF and LEF equal to taps-1's
     - +29.0 (sign-off, SS)
     - 0
     - +3.4 (sign-off, FF)
     - 0
     - 0
     - 9,166
     - :doc:`release-1.7`
   * - compact-1
     - 6c4e0b1
     - the compact outline (trials r0 and c1, the same DEF), ``make signoff-compact SIGNOFF_ARGS=--record``: SIGNOFF PASS (29 passed, faults 9 of 9, nothing pending), every own check passing; die 44,186 um2 at 66.0%
     - +26.0 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
     - 9,206
     - :doc:`compact-1`
   * - release-1.8
     - 1ceb6b3
     - release 1.8 from two fresh clones with the release bars: standard SIGNOFF PASS (30 passed, faults 25 of 25, record 17 of 17), compact SIGNOFF PASS (30 passed, faults 10 of 10, record 17 of 17), every own check passing, DEFs and LEFs equal to taps-1's and compact-1's
     - +29.0 and +26.0 (sign-off, SS)
     - 0
     - +3.4 and +3.5 (sign-off, FF)
     - 0
     - 0
     - 9,166 and 9,206
     - :doc:`release-1.8`
   * - scan-enable-1
     - 879e1e7
     - ``scan_en`` timed with its case lifted on taps-1's and compact-1's layouts: at SS settled 1,512.0 and 1,081.3 ps before a rising ``clk`` edge and 710.8 and 861.9 ps before a ``pclk`` edge, steady 271.7 and 290.5 ps after a ``clk`` edge; the tree is not timed in sign-off
     -
     -
     -
     -
     -
     -
     - :doc:`scan-enable-1`
