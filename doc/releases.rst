Releases
########

Every release of ``gme_top`` in the standard outline has the outline,
pins, supply straps and ring x offsets of release 1.1, so each drops in
where the releases before it stood (``make check-pins``). Release 1.8 adds
a compact outline of the same block, which has its own abstract. All have
the same function and the same cycle timing at the ports. Releases 1.8,
1.7 and 1.6 are version 3 (``ID`` 474D4503). Releases 1.5, 1.4.1 and 1.3 are version 2 (``ID`` 474D4502), in
two speed grades: 1.2 GHz (833 ps) from release 1.4 on, and 1.06 GHz
(943 ps) up to release 1.3.

Only a run that ends in SIGNOFF PASS with the release bars signs a release
off. Each release is rebuilt from its own commit (see Rebuilding a
release below), and the records of the runs named here are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - release
     - version
     - clock
     - commit
     - runs
     - verdict
   * - 1.8
     - 3
     - 833 ps
     - 1ceb6b3
     - taps-1 (standard), compact-1, release-1.8
     - SIGNOFF PASS, both outlines
   * - 1.7
     - 3
     - 833 ps
     - 6ae0a76
     - taps-1, release-1.7
     - SIGNOFF PASS
   * - 1.6
     - 3
     - 833 ps
     - 336b73d
     - eco-2, release-1.6
     - SIGNOFF PASS
   * - 1.5
     - 2
     - 833 ps
     - 5e7b032
     - spares-1, release-1.5
     - SIGNOFF PASS
   * - 1.4.1
     - 2
     - 833 ps
     - cdfb5fc
     - bench-1, release-1.4.1
     - SIGNOFF PASS
   * - 1.4
     - 2
     - 833 ps
     - e2a5060
     - speed-3, release-1.4
     - not signed off (the ``events`` run's watchdog)
   * - 1.3
     - 2
     - 943 ps
     - f39d9b4
     - power-7, release-1.3
     - SIGNOFF PASS
   * - 1.2
     - 2
     - 943 ps
     - 77709a1
     - power-5, release-1.2
     - not signed off (power)
   * - 1.1
     - 2
     - 943 ps
     - a985692
     - eco-1, release-1.1
     - SIGNOFF PASS
   * - 1.0
     - 1
     - 943 ps
     - b411499
     - route-4, release-1
     - SIGNOFF PASS

Release 1.8
===========

Release 1.8 is release 1.7's design in two outlines. Its commit is
1ceb6b3, and a fresh clone for each outline (run release-1.8) gave
SIGNOFF PASS with the release bars and every own check passing.

The standard outline is release 1.7's layout, byte for byte: the flow
that now takes the outline as a setting builds the final DEF of run
taps-1 again, and its figures are taps-1's. It drops in where every
earlier release stood.

The compact outline (specification, section 17, record compact-1) lays
the same RTL out at 66% utilization on a die of 192.078 by 230.040 um
(44,186 um2, 13.6% less), for chips where the area of the eight copies
counts more than drop-in with earlier releases. It meets every target of
release 1.7 and the die goal of 45,000 um2: +26.0 ps of setup slack at
SS, +3.5 ps of hold at FF, 50.55 mW, 409 hold cells, 1.26% of drop, and
a ring joint that allows a lag of 128 ps and a lead of 228 ps. Its ring
pins step 0.384 um, so compact and standard copies cannot share a column.
The integration notes (Compact outline) list what equals release 1.7 and
what does not.

Release 1.7
===========

Release 1.7 runs at 1.2 GHz (833 ps) and is version 3. Its commit is
6ae0a76, and runs taps-1 and release-1.7 made and signed it off: SIGNOFF
PASS with the release bars, faults 25 of 25, record 17 of 17 and nothing
open. The fresh clone's DEF equals run taps-1's.

Version 3 is in the RTL and the bench (it was made in metal for release
1.6). The block is laid out anew, every mask new, at release 1.5's
outline, pins, power grid, SRAM places and spare plan, so it drops in for
release 1.6. The tree step hangs the SRAM gates through tap buffers, which
took the clock skew at SS from 64.4 to 52.9 ps. The output port buffers
stand at their pins, so that no output switches slower than 76.7 ps at SS.
The layout draws 50.2 mW and has +29.0 ps of setup slack at SS. Every
spare is free.

Targets and measured results
----------------------------

The figures below are run taps-1's (commit fb31f46, ``make signoff
SIGNOFF_ARGS=--record``) unless another run is named. Release 1.6's
figures are release 1.5's (runs spares-1 and eco-2), and record taps-1
compares them with release 1.7's.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - register version
     - 3: ``ID`` 474D4503, ``EVENTS.QUEUE_FULL`` (specification,
       section 6)
     - bench passes, and the register unit bench's 2,445 checks
     - taps-1, ``make apb-unit``
   * - throughput
     - at most 26,000 cycles a pair
     - 24,704 (20.6 us)
     - bench ``workload``, taps-1
   * - power, workload at TT at 833 ps
     - at most 55.0 mW
     - 50.21 mW
     - taps-1
   * - cell area
     - at most 9,430 um2
     - 9,165.9 um2
     - taps-1
   * - setup at 833 ps, SS, 28 ps uncertainty, 5% OCV
     - slack not negative
     - +29.0 ps (func)
     - taps-1
   * - hold at FF and SS, 8 ps uncertainty
     - slack not negative, and at least +3 ps at FF for this grade
     - +3.4 ps at FF, +15.4 ps at SS
     - taps-1
   * - port budgets: stream 425 ps, ring 330 ps, APB 5.0 ns
     - met in both modes
     - met (sign-off's slack)
     - taps-1
   * - clock insertion delay, SRAM clock pins counted
     - at most 350 ps
     - 290.1 ps at SS
     - taps-1, ``make check-clocks``
   * - clock skew, SRAM clock pins counted
     - at most 80 ps
     - 52.9 ps at SS
     - taps-1, ``make check-clocks``
   * - SRAM clock lead over the mean register
     - 15 to 50 ps at SS (plan, from release 1.5)
     - 21.4 to 37.6 ps
     - taps-1, ``make check-clocks``
   * - north and south ring registers
     - within 30 ps
     - 6.6 ps at SS
     - taps-1, ``make check-clocks``
   * - clock-pin slew
     - at most 60 ps at TT (sign-off)
     - 37.8 ps at TT, 56.5 ps at SS
     - taps-1
   * - port register skew
     - sign-off's clocks check
     - 14.9 ps
     - taps-1
   * - hold cells
     - at most 600
     - 325
     - taps-1, ``make hold-report``
   * - static IR drop
     - at most 2% per rail
     - 1.21% (8.5 mV), estimate
     - taps-1
   * - SLVT share
     - at most 32%
     - 6.3%
     - taps-1, ``make check-vt``
   * - spare cells
     - groups by the plan, tied, free, off the tree and the chains
     - 24 groups, 696 of 696 cells, every one free
     - taps-1, ``make check-spares``
   * - cells
     - about 50,000 (ceiling 100,000)
     - 50,740 synthesized
     - taps-1
   * - outline
     - at most 51,700 um2, release 1.1's for a drop-in
     - 51,153 um2, core 204.444 x 245.430 um, 56.9% used
     - taps-1, ``make check-pins``
   * - power grid
     - release 1.5's, for a drop-in
     - supply wires and vias equal to release 1.5's
     - taps-1, ``make check-grid REF_BUILD=...``
   * - macro area
     - at least 19,165 um2
     - 19,166 um2
     - taps-1
   * - routing
     - M2 to M7 for signals
     - 0 router violations, DRC and LVS pass
     - taps-1
   * - pins
     - ring north and south at identical x, others west, east empty,
       release 1.1's
     - met, 402 pins and 444 shapes equal
     - taps-1, ``make check-floorplan``, ``make check-pins``
   * - scan
     - 16 chains, one clock domain each
     - 16 chains (15 in ``clk``, 1 in ``pclk``), flushed, and 96 spare
       flops off the chains
     - taps-1, ``make scan-flush``
   * - reset
     - no control output unknown after reset
     - none, on RTL and netlist
     - taps-1, ``make reset-xcheck``
   * - SRAM clocks
     - each rises in exactly the cycles with an access (and the reset
       edges)
     - 8 of 8 SRAMs, workload and soft reset runs at 833 ps
     - taps-1, ``make sram-gates``
   * - pixel read register and queue clocks
     - each rises at every load and at no other edge but a reset's, and
       not after a read under the job reset
     - 5 of 5 gates in five runs, and the job reset at a read of each
       pixel SRAM
     - taps-1, ``make register-gates``
   * - testbench
     - every run passes at 833 ps
     - 12 of 12, on the RTL and both netlists
     - taps-1
   * - ``events`` run at other clocks
     - passes at any ratio of ``clk`` to ``pclk``, with no reset or APB
       drive on a ``pclk`` edge
     - 17 of 17 runs at 943, 833, 909, 1,000, 830 and 875 ps in each
       simulator, every reset and drive 1 ps or more off the ``pclk``
       edges
     - taps-1, ``make events-periods``, ``make events-periods-verilated``
   * - coverage
     - 90% of lines and branches
     - 99.8% and 99.5% at 833 ps
     - taps-1
   * - mutants
     - 26 of 30 and 14 of 20 caught
     - 28 of 30 and 20 of 20 (18 of 20 by the own bench). The two
       survivors are proved equivalent at the ports, and 22 of 22 are
       caught in the lines that version 3 added.
     - taps-1, ``make mutant-proofs``, ``make version3-mutants``
   * - Liberty models, SS, TT, FF
     - every port arc within 10 ps of the routed block
     - worst 1.4 ps
     - taps-1, ``make check-views``
   * - two-high stack across the ring joint
     - setup at SS, hold at FF
     - +185.5 ps, +125.5 ps
     - taps-1, ``make check-stack``
   * - ring joint clock tolerance
     - none
     - the southern clock may lag by 119 ps and lead by 176 ps
     - taps-1, ``make stack-tolerance``
   * - output transition at the pins
     - none
     - every output within 76.7 ps at SS at its own load
     - taps-1 views

Figures on SRAM paths rest on the typical-only SRAM views and are
estimates. So are power and drop, which take the macro power from the
limits file. Release 1.3's figures are in its record, power-7.

Open items
----------

We keep these open in release 1.7. The design review rows named in an
item give its failing case and the reason.

- The spares cannot make the register unit's wide counters
  (``DROP_COUNT``, ``PAIR_COUNT``) saturate at 833 ps, because synthesis
  folded their enable into 26 pins and the carry comes too late. A new
  ``EVENTS`` bit outside the captured write data needs a second spare flop
  and a new crossing in the ECO's constraints. Many leaves near the FFT
  groups are full (40 sinks), so a spare flop there takes a leaf 13 um
  away. The pass sequencer's control flops are nearer the peak unit's
  groups than its own (specification, section 15, and design review rows
  37 to 41).
- A read in the cycle in which ``QUEUE_FULL`` sets is judged only by the
  register unit bench (``make apb-unit``, in CI and ``make signoff``),
  which sign-off's bench check does not run. After a refill the flag can
  be clear before that cycle only with a clearing write in the one cycle
  at 7, an APB read takes 59 to 71 ``clk`` cycles, and the specification
  does not give the cycle of a verifier push. The ``events`` run times
  clearing writes into the first cycle below 8 and the last at 8 (design
  review rows 50 and 51).
- The ``read_reset`` run, which begins the job reset at a read of each
  pixel SRAM, needs the register gate monitor, which binds into the pixel
  store. It runs in ``make register-gates`` (in CI and ``make signoff``),
  and not among sign-off's second-bench runs, whose mutants are judged on
  a flattened netlist. A second bench does not count at a release.
  Offsets +1 and +2 after a read are aimed at P0 and P1 only (design
  review row 48).
- The clock gate checks run in a second bench, since the own bench may
  not bind into the block, so the SRAM and register gate monitors also
  run alone in ``make sram-gates`` and ``make register-gates``. No mutant
  is judged by the register gate monitor.
- The two mutants that change no port (FFT stage-2 direction, window tag
  bit 1) are proved equivalent at the block's ports on a harness of the
  units that hold their cones, and not on ``gme_top`` whole. A cone check
  of ``gme_top`` shows that the cones stay in those units. The check on a
  bad input finds a port-level difference for the window tag, and for the
  FFT a broken invariant rather than a port difference (record
  mutants-4).
- The tree step's estimate with placement parasitics still misses the
  routed tree by -5 to +8 ps a unit (the leaf wires). The queue's
  registers are the latest unit, 13.8 ps behind the mean at SS, and the
  routed SRAM leads lie up to 11 ps below the step's (record taps-1). The
  trim's path for a lead above its ceiling has not run on a layout.
- Hold slack at FF is +3.4 ps. The route ECO repairs to 4 ps on its own
  extraction, which read a stream input path 1.3 ps above sign-off in
  trial t1.
- The ring joint tolerates less clock drift than in release 1.1 (lag
  119 ps, lead 176 ps, against 330 ps then), since ``ring_in_valid`` also
  enables the 64 data flops of the ring input (integration notes,
  Clocks).
- The static drop is computed over every M9 strap, since the chip's bumps
  are not known.
- The timing models leave out the bounds on ``rst_n`` and ``presetn``.
  The integration notes give the reason and how the chip constrains the
  pins.
- ``scan_en`` is held by case analysis in both modes, so sign-off does not
  time its tree, which was repaired for slew and load alone. With the case
  lifted on taps-1's layout it must settle 1,512 ps before a rising edge
  of ``clk`` at SS, more than one 833 ps period, and stay 272 ps after one
  (compact 1,081 ps and 291 ps; run scan-enable-1, integration notes,
  Test).
- Sign-off's ``rtl`` check compares 986 of 39,561 points on 20,000
  random cycles rather than by proof (the cross-power unit's wide
  products).
- Release 1.6's close picture (``runs/eco-2-close.png``) boxes the used
  spares, but OpenROAD's picture at that scale shows the cells and not
  the new wires.

Release 1.6
===========

Release 1.6 runs at 1.2 GHz (833 ps) and is version 3. Its commit is
336b73d, and runs eco-2 and release-1.6 made and signed it off: SIGNOFF
PASS for release 1.5 and for the ECO, 31 checks with the release bars and
nothing open. The fresh clone's DEFs equal run eco-2's.

It adds ``EVENTS.QUEUE_FULL``, which shows that the result queue held 8
messages. It is made by a metal-only ECO on release 1.5's routed database.
Eleven spare cells of one group are wired in, no cell is added, moved or
resized, and only M2 to M6 and V1 to V5 change. Its figures are release
1.5's.

Release 1.5
===========

Release 1.5 runs at 1.2 GHz (833 ps) and has spare cells. Its commit is
5e7b032, and runs spares-1 and release-1.5 made and signed it off:
SIGNOFF PASS, 30 checks with the release bars and nothing open. The fresh
clone's DEF equals run spares-1's.

It is release 1.4.1's design with 24 groups of spare cells in its layout,
for metal-only fixes after tape-out. The SRAM clocks are trimmed on the
routed layout, so that every SRAM leads the registers by 18.1 to 42.9 ps
at SS. The layout draws 50.0 mW and has +30.7 ps of setup slack at SS.
It is the 1.2 GHz base.

Releases 1.4.1 and 1.4
======================

Release 1.4.1 runs at 1.2 GHz (833 ps). Its commit is cdfb5fc, and runs
bench-1 and release-1.4.1 signed it off: SIGNOFF PASS, 30 checks with the
release bars and nothing open. Its layout is release 1.4's, byte for byte
(run speed-3), and only the testbench changed. The layout draws 50.1 mW
and has +25.7 ps of setup slack at SS.

Release 1.4 (commit e2a5060, runs speed-3 and release-1.4) has the same
layout but was not signed off. Its testbench's ``events`` run waited for
one chosen ``pclk`` phase, which at 833 ps moves by 4 ps a ``pclk``
cycle. The run therefore needed 410,657 cycles against its watchdog of
150,000, and the bench, gatesim, coverage and mutants failed on that run
alone. Release 1.4.1 judges each ``pclk`` edge from the ratio of the two
clocks instead (specification, section 14), and the run passes at 833 ps
in 98,160 cycles.

Release 1.3
===========

Release 1.3 runs at 1.06 GHz (943 ps). Its commit is f39d9b4, and runs
power-7 and release-1.3 signed it off: SIGNOFF PASS, 30 checks and
nothing open. It is rebuilt from its commit (see Rebuilding a release).

Releases 1.2, 1.1 and 1.0
=========================

Release 1.2 (commit 77709a1, run release-1.2) was not signed off. It drew
66.1 mW against the goal of 65.0 mW then in force, since the SRAM clock
pins draw their energy at every clock edge whatever the chip enable does,
and version 2 had gates only for five units.

Release 1.1 (commit a985692, runs eco-1 and release-1.1) is version 2,
made by ECO 1 on the routed database of release 1.0, which the same
commit rebuilds unchanged. Release 1.0 (commit b411499, run release-1)
has the layout of run route-4 and the RTL of the freeze (5b361ad).
Releases 1.0, 1.1 and 1.2 are rebuilt from their commits.

The two grades
==============

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, 943 ps (power-7)
     - release 1.4.1, 833 ps (speed-3, bench-1)
     - release 1.5, 833 ps (spares-1)
     - release 1.7, 833 ps (taps-1)
   * - setup at SS, 28 ps uncertainty, 5% OCV
     - +33.5 ps
     - +25.7 ps
     - +30.7 ps
     - +29.0 ps
   * - hold at FF, at SS
     - +4.3 ps, +20.2 ps
     - +4.1 ps, +10.8 ps
     - +4.0 ps, +23.8 ps
     - +3.4 ps, +15.4 ps
   * - power, workload at TT (at most 55.0 mW)
     - 46.60 mW
     - 50.09 mW
     - 50.02 mW
     - 50.21 mW
   * - cell area (release 1.3 at most 9,140 um2, since 1.4 at most
       9,430 um2)
     - 9,027.8 um2
     - 9,068.0 um2
     - 9,156.3 um2
     - 9,165.9 um2
   * - spare cells
     - none
     - none
     - 24 groups, 696 cells, 91.3 um2
     - 24 groups, 696 cells, 91.3 um2
   * - SLVT share (at most 32%)
     - 4.2%
     - 8.7%
     - 7.0%
     - 6.3%
   * - hold cells (at most 600)
     - 522
     - 422
     - 472
     - 325
   * - clock insertion and skew at SS, SRAM pins counted
     - 307.4 ps, 64.5 ps
     - 289.2 ps, 46.5 ps
     - 301.2 ps, 64.4 ps
     - 290.1 ps, 52.9 ps
   * - SRAM clock leads at SS
     - 18.2 to 47.7 ps
     - 10.3 to 27.2 ps
     - 18.1 to 42.9 ps
     - 21.4 to 37.6 ps
   * - static IR drop, worst rail
     - 1.24% (8.7 mV)
     - 1.17% (8.2 mV)
     - 1.33% (9.3 mV)
     - 1.21% (8.5 mV)
   * - ring joint: the southern clock may lag, lead
     - 145 ps, 173 ps
     - 129 ps, 181 ps
     - 124 ps, 191 ps
     - 119 ps, 176 ps
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (release 1.4: OPEN, the ``events`` run's watchdog)
     - SIGNOFF PASS
     - SIGNOFF PASS

Release 1.4 adds no pipeline register. Release 1.3's netlist misses
833 ps at 576 endpoints by up to 101.3 ps, all of them in arithmetic, and
the same RTL synthesized for 833 ps meets it (record speed-1). The tree
step now lifts a clock gate whose registers trail the mean. P0's read
registers were 40 ps late, and the skew with the SRAM pins counted was
93.5 ps in trial s1. The route ECO has a hold round at SS (record
speed-2). Power rises with the clock: what switches draws 943/833 times
as much, and the SRAMs' fixed 21.0 mW stays (record speed-3).

The 1.2 GHz grade at 943 ps
---------------------------

The requirements set the core clock at 1.06 GHz (943 ps). Release 1.3 is
the last release signed off there (run release-1.3). The locked limits
have set 833 ps since release 1.4, with the uncertainty (28 ps setup, 8 ps
hold), the 5% OCV derates, the port delays (425 ps stream, 330 ps ring,
5.0 ns APB) and the clock targets unchanged, so sign-off now runs at
833 ps only. What a layout closed at 833 ps gives at 943 ps follows from
the constraints, and was not measured:

- Every setup check on ``clk`` compares the same arrivals with a
  capturing edge 110 ps later, with the same uncertainty and derates, so
  each gains 110 ps. Run taps-1's worst setup slack at SS, +29.0 ps on a
  ``clk`` path, becomes +139.0 ps (compact-1: +26.0 ps, so +136.0 ps). Port
  paths and clock gate enables gain the same, since the port delays are
  absolute.
- The crossing bounds and the reset bounds are one ``clk`` period
  (constraints, exceptions file), so they are 110 ps longer at 943 ps.
- ``pclk`` and the shift mode run at 10 ns in both grades. The worst
  ``pclk`` path at SS has +4.61 ns (taps-1's layout, signed off again
  at 508e0b9, record release-1.8).
- Hold and removal checks, insertion delay, skew, the SRAM leads, the
  ring registers and the Liberty arcs do not depend on the period. The
  port register window (5% of the period or 30 ps) and the minimum pulse
  widths are wider at 943 ps.
- At the ring joint, setup at SS limits the lead and hold at FF the lag,
  so the lead allowed grows by 110 ps and the lag stays at 119 ps
  (compact 128 ps).
- The design's behaviour in ``clk`` cycles does not depend on the
  period, except where ``pclk`` crosses in. The testbench runs at 833 ps
  in sign-off, and the ``events`` run, which depends on the ratio of
  ``clk`` to ``pclk``, also passes at 943 ps (``make events-periods``).
  ``make apb-unit`` and ``make reset-xcheck`` run at 943 ps. A pair
  takes 24,704 cycles in both grades, 23.3 us at 943 ps.
- Power and static drop fall at 943 ps, since the logic switches less
  often and the SRAMs' fixed share stays. Neither was measured there.

One goal does not carry over. Release 1.3's limits held the cell area to
9,140 um2, and the present limits hold it to 9,430 um2. Release 1.7's
9,165.9 um2 (compact 9,205.7 um2) is within the present goal but above
the earlier one. Release 1.3 remains the layout that meets
the 943 ps grade's own area goal.

Releases 1.1, 1.2 and 1.3 (943 ps)
==================================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (eco-1)
     - release 1.2 (power-5)
     - release 1.3 (power-7)
   * - power, workload at TT (goal at most 55.0 mW since 1.3)
     - 68.21 mW
     - 66.13 mW
     - 46.60 mW
   * - SRAM macros
     - 43.86 mW
     - 43.86 mW
     - 26.03 mW
   * - register clock pins
     - 10.52 mW
     - 10.47 mW
     - 9.23 mW
   * - clock tree
     - 4.62 mW
     - 4.26 mW
     - 3.77 mW
   * - combinational logic
     - 4.62 mW
     - 3.81 mW
     - 3.75 mW
   * - other sequential
     - 3.74 mW
     - 3.19 mW
     - 3.19 mW
   * - timing repair buffers
     - 0.62 mW
     - 0.52 mW
     - 0.60 mW
   * - hold cells (at most 600 since 1.3, ``make hold-report``)
     - 0.23 mW, 977 cells
     - 0.02 mW, 533 cells
     - 0.03 mW, 522 cells
   * - setup at SS, hold at FF (sign-off)
     - +35.4 ps, +3.5 ps
     - +35.3 ps, +0.7 ps
     - +33.5 ps, +4.3 ps
   * - cell area (at most 9,140 um2)
     - 9,053.5 um2
     - 8,969.6 um2
     - 9,027.8 um2
   * - static IR drop, worst rail
     - 1.22%
     - 1.09% (7.6 mV)
     - 1.24% (8.7 mV)
   * - clock insertion and skew at SS, SRAM pins counted
     - 290.4 ps, 74.1 ps
     - 277.4 ps, 50.4 ps
     - 307.4 ps, 64.5 ps
   * - sign-off
     - SIGNOFF PASS
     - not signed off (power)
     - SIGNOFF PASS

Release 1.3 takes 17.8 mW off the SRAMs. Each SRAM's clock now passes a
gate that opens only in the cycles in which the SRAM is read or written
(the pixel SRAMs in 3.6% of the workload's cycles, the spectrum banks in
32 and 48%). The pixel read registers and the result queue, which load in
under 4% of their cycles, sit behind gates too. Release 1.2 had cut the
logic and tree power at its causes (runs power-1 to power-5). The route
ECO repairs hold against an extraction made as sign-off makes it, so the
FF hold margin of release 1.3 is +4.3 ps (release 1.2: +0.7 ps).

Rebuilding a release
====================

We rebuild each earlier release from its own commit. The commits of
releases 1.0 and 1.1 predate the Makefile's default for the flow's folder,
so ``FLOW_HOME`` must be set in the environment there:

::

    git checkout b411499 && FLOW_HOME=/opt/orfs/flow make signoff          # release 1.0
    git checkout a985692 && FLOW_HOME=/opt/orfs/flow make signoff-eco1     # release 1.1
    git checkout 77709a1 && make signoff                                   # release 1.2
    git checkout f39d9b4 && make signoff                                   # release 1.3, 943 ps
    git checkout e2a5060 && make signoff                                   # release 1.4, not signed off
    git checkout cdfb5fc && make signoff                                   # release 1.4.1
    git checkout 5e7b032 && make signoff                                   # release 1.5
    git checkout 435bcca && make signoff                                   # releases 1.5 and 1.6

At commit 435bcca the sources were still release 1.5's and version 3
lived as patches in ``eco/``. ``make signoff`` there rebuilds release 1.5,
signs it off, then makes ECO 2 on its routed database and signs release
1.6 off. Release 1.7 took version 3 into ``rtl/`` and ``tb/`` (the
comparison with that commit's patched copy is
``runs/version3-sources.txt``), and ECO 2's targets, configuration and
scripts left with it. Their record is eco-2.

``make eco`` at a985692 rebuilds release 1.1's layout alone. Run
rebuild-1.1 did so from a fresh clone with an empty environment, and both
final DEFs came out byte for byte equal to run eco-1's. ECO 1's own
targets and configuration were retired with version 2's move into
``rtl/``. Their record is eco-1.
