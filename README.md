# Global motion and zoom estimator

A hard macro for the pre-analysis chip of a broadcast encoder, on ASAP7 at
1.2 GHz (releases 1.6, 1.5 and 1.4.1) and 1.06 GHz (release 1.3). It estimates the
translation between a reference and a current 64x64 luma window by phase
correlation, block-matches the four strongest
candidates, and once a frame estimates rotation and scale from log-polar
maps of the two magnitude spectra. One 64-point FFT pipeline does all six
passes of a tile pair at one complex sample a cycle, with four 2048x39
SRAMs for the spectra and four 256x128 SRAMs for the pixel windows. Eight
copies stack north to south on the chip and pass their results along a
64-bit ring.

**Status.** Release 1.6 is version 3 (`ID` 474D4503). Releases 1.5, 1.4.1
and 1.3 are version 2 (`ID` 474D4502), in two speed grades. All have the
same function and cycle timing at the ports, and the outline, pins, supply
straps and ring x offsets of release 1.1, so each drops in where the
releases before it stood (`make check-pins`).

- Release 1.6, 1.2 GHz (833 ps), version 3: commit 336b73d, runs eco-2
  and release-1.6 (`runs/eco-2.rst`, `runs/release-1.6.rst`), signed off
  (SIGNOFF PASS for release 1.5 and for the ECO, 31 checks with the
  release bars, nothing open; the fresh clone's DEFs equal run eco-2's). It adds `EVENTS.QUEUE_FULL`, which shows that the
  result queue held 8 messages, and is made by a metal-only ECO on release
  1.5's routed database: 11 spare cells of one group are wired in, no cell
  is added, moved or resized, and only M2 to M6 and V1 to V5 change. Its
  figures are release 1.5's.
- Release 1.5, 1.2 GHz (833 ps), with spare cells: commit 5e7b032, runs
  spares-1 and release-1.5 (`runs/spares-1.rst`, `runs/release-1.5.rst`),
  signed off (SIGNOFF PASS, 30 checks with the release bars, nothing
  open; the fresh clone's DEF equals run spares-1's). It is release
  1.4.1's design with 24 groups of spare cells in its layout, for
  metal-only fixes after tape-out, and the SRAM clocks trimmed on the
  routed layout, so that every SRAM leads the registers by 18.1 to
  42.9 ps at SS. The layout draws 50.0 mW and has +30.7 ps of setup
  slack at SS. It is the 1.2 GHz base.
- Release 1.4.1, 1.2 GHz (833 ps): commit cdfb5fc, runs bench-1 and
  release-1.4.1 (`runs/bench-1.rst`, `runs/release-1.4.1.rst`), signed
  off (SIGNOFF PASS, 30 checks with the release bars, nothing open). Its layout is release 1.4's, byte for
  byte (run speed-3); only the testbench changed. The layout draws
  50.1 mW and has +25.7 ps of setup slack at SS.
- Release 1.3, 1.06 GHz (943 ps): commit f39d9b4, runs power-7 and
  release-1.3, signed off (SIGNOFF PASS, 30 checks, nothing open). It is
  rebuilt from its commit (see Earlier releases).

Release 1.4 (commit e2a5060, runs speed-3 and release-1.4) has the same
layout but was not signed off. Its testbench's `events` run waited for
one chosen `pclk` phase, which at 833 ps moves by 4 ps a `pclk` cycle, so
the run needed 410,657 cycles against its watchdog of 150,000, and the
bench, gatesim, coverage and mutants failed on that run alone. Release
1.4.1 judges each `pclk` edge from the ratio of the two clocks instead
(specification, section 14), and the run passes at 833 ps in 98,160
cycles.

Release 1.2 (commit 77709a1, run release-1.2) was not signed off: it drew
66.1 mW against the goal of 65.0 mW then in force, since the SRAM clock
pins draw their energy at every clock edge whatever the chip enable does,
and version 2 had gates only for five units. Releases 1.0 (commit
b411499), 1.1 (commit a985692) and 1.2 are rebuilt from their commits.
The run records are in `runs/`.

![Routed layout, run eco-2 (release 1.6)](runs/eco-2.png)

## The two grades

| figure | release 1.3, 943 ps (power-7) | release 1.4.1, 833 ps (speed-3, bench-1) | release 1.5, 833 ps (spares-1) |
|---|---|---|---|
| setup at SS, 28 ps uncertainty, 5% OCV | +33.5 ps | +25.7 ps | +30.7 ps |
| hold at FF, at SS | +4.3 ps, +20.2 ps | +4.1 ps, +10.8 ps | +4.0 ps, +23.8 ps |
| power, workload at TT (at most 55.0 mW) | 46.60 mW | 50.09 mW | 50.02 mW |
| cell area (release 1.3 at most 9,140 um2, since 1.4 at most 9,430 um2) | 9,027.8 um2 | 9,068.0 um2 | 9,156.3 um2 |
| spare cells | none | none | 24 groups, 696 cells, 91.3 um2 |
| SLVT share (at most 32%) | 4.2% | 8.7% | 7.0% |
| hold cells (at most 600) | 522 | 422 | 472 |
| clock insertion and skew at SS, SRAM pins counted | 307.4 ps, 64.5 ps | 289.2 ps, 46.5 ps | 301.2 ps, 64.4 ps |
| SRAM clock leads at SS | 18.2 to 47.7 ps | 10.3 to 27.2 ps | 18.1 to 42.9 ps |
| static IR drop, worst rail | 1.24% (8.7 mV) | 1.17% (8.2 mV) | 1.33% (9.3 mV) |
| ring joint: southern clock may lag, lead | 145 ps, 173 ps | 129 ps, 181 ps | 124 ps, 191 ps |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (release 1.4: OPEN, the `events` run's watchdog) | SIGNOFF PASS |

Release 1.4 adds no pipeline register. Release 1.3's netlist misses
833 ps at 576 endpoints by up to 101.3 ps, all of them in arithmetic, and
the same RTL synthesized for 833 ps meets it (record speed-1). The tree
step now lifts a clock gate whose registers trail the mean (P0's read
registers were 40 ps late, and the skew with the SRAM pins counted was
93.5 ps in trial s1), and the route ECO has a hold round at SS (record
speed-2). Power rises with the clock: what switches draws 943/833 times
as much, and the SRAMs' fixed 21.0 mW stays (record speed-3).

## Releases 1.1, 1.2 and 1.3 (943 ps)

| figure | release 1.1 (eco-1) | release 1.2 (power-5) | release 1.3 (power-7) |
|---|---|---|---|
| power, workload at TT (goal at most 55.0 mW since 1.3) | 68.21 mW | 66.13 mW | 46.60 mW |
| SRAM macros | 43.86 mW | 43.86 mW | 26.03 mW |
| register clock pins | 10.52 mW | 10.47 mW | 9.23 mW |
| clock tree | 4.62 mW | 4.26 mW | 3.77 mW |
| combinational logic | 4.62 mW | 3.81 mW | 3.75 mW |
| other sequential | 3.74 mW | 3.19 mW | 3.19 mW |
| timing repair buffers | 0.62 mW | 0.52 mW | 0.60 mW |
| hold cells (at most 600 since 1.3, `make hold-report`) | 0.23 mW, 977 cells | 0.02 mW, 533 cells | 0.03 mW, 522 cells |
| setup at SS, hold at FF (sign-off) | +35.4 ps, +3.5 ps | +35.3 ps, +0.7 ps | +33.5 ps, +4.3 ps |
| cell area (at most 9,140 um2) | 9,053.5 um2 | 8,969.6 um2 | 9,027.8 um2 |
| static IR drop, worst rail | 1.22% | 1.09% (7.6 mV) | 1.24% (8.7 mV) |
| clock insertion and skew at SS, SRAM pins counted | 290.4 ps, 74.1 ps | 277.4 ps, 50.4 ps | 307.4 ps, 64.5 ps |
| sign-off | SIGNOFF PASS | not signed off (power) | SIGNOFF PASS |

Release 1.3 takes 17.8 mW off the SRAMs: each SRAM's clock now passes a
gate that opens only in the cycles in which the SRAM is read or written
(the pixel SRAMs in 3.6% of the workload's cycles, the spectrum banks in
32 and 48%). The pixel read registers and the result queue, which load in
under 4% of their cycles, sit behind gates too. Release 1.2 had cut the
logic and tree power at its causes (runs power-1 to power-5). The route
ECO repairs hold against an extraction made as sign-off makes it, so the
FF hold margin of release 1.3 is +4.3 ps (release 1.2: +0.7 ps).

## Targets and measured results

Release 1.6 at 833 ps: figures of run eco-2 (commit 2d6bcb9, release
1.5's layout changed by `make eco`, signed off by `make signoff`), unless
another run is named. Every figure of the layout equals release 1.5's
(run spares-1, `runs/spares-1.rst`) except where the table says so.
Release 1.4.1's figures are in `runs/speed-3.rst` and `runs/bench-1.rst`.

| target | specification | measured | run |
|---|---|---|---|
| register version | 3: `ID` 474D4503, `EVENTS.QUEUE_FULL` (specification, section 6) | bench passes, and the register unit bench's 2,445 checks | eco-2, `make apb-unit` |
| throughput | at most 26,000 cycles a pair | 24,704 (20.6 us) | bench `workload`, eco-2 |
| power, workload at TT at 833 ps | at most 55.0 mW | 50.02 mW | eco-2 |
| cell area | at most 9,430 um2 | 9,156.3 um2 | eco-2 |
| setup at 833 ps, SS, 28 ps uncertainty, 5% OCV | slack not negative | +30.7 ps (func) | eco-2 |
| hold at FF and SS, 8 ps uncertainty | slack not negative; at least +3 ps at FF for this grade | +4.0 ps at FF, +23.8 ps at SS | eco-2 |
| port budgets: stream 425 ps, ring 330 ps, APB 5.0 ns | met in both modes | met (sign-off's slack) | eco-2 |
| clock insertion delay, SRAM clock pins counted | at most 350 ps | 301.2 ps at SS | eco-2, `make check-clocks` |
| clock skew, SRAM clock pins counted | at most 80 ps | 64.4 ps at SS | eco-2, `make check-clocks` |
| SRAM clock lead over the mean register | 15 to 50 ps at SS (plan, from release 1.5) | 18.1 to 42.9 ps | eco-2, `make check-clocks` |
| north and south ring registers | within 30 ps | 10.8 ps at SS | eco-2, `make check-clocks` |
| clock-pin slew | at most 60 ps at TT (sign-off) | 38.5 ps at TT, 56.6 ps at SS | eco-2 |
| port register skew | sign-off's clocks check | 18.0 ps | eco-2 |
| hold cells | at most 600 | 472 | eco-2, `make hold-report` |
| static IR drop | at most 2% per rail | 1.33% (9.3 mV), estimate | eco-2 |
| SLVT share | at most 32% | 7.0% | eco-2, `make check-vt` |
| spare cells | groups by the plan; unused ones tied, free, off the tree and chains | 24 groups, 696 of 696 cells; 11 used by ECO 2 (29 of 29 inputs connected), the others 1,459 inputs tied and 613 outputs free | eco-2, `make check-spares` |
| metal-only change on the spares | base layers, pins, outline and V7 to M9 kept; no cell added, removed, moved or resized | met: frozen 7 of 7, 0 cells changed, 29 nets rerouted; only M2 to M6 and V1 to V5 differ | eco-2, `make gds-layers`, `make check-grid` |
| cells | about 50,000 (ceiling 100,000) | 50,538 synthesized (the patched copy, for the equivalence check: 50,740) | spares-1, eco-2 |
| outline | at most 51,700 um2, release 1.1's for a drop-in | 51,153 um2, core 204.444 x 245.430 um, 56.9% used | eco-2, `make check-pins` |
| macro area | at least 19,165 um2 | 19,166 um2 | eco-2 |
| routing | M2 to M7 for signals | 0 router violations, DRC and LVS pass | eco-2 |
| pins | ring north and south at identical x, others west, east empty; release 1.1's | met, 402 pins and 444 shapes equal | eco-2, `make check-floorplan`, `make check-pins` |
| scan | 16 chains, one clock domain each | 16 chains (15 in clk, 1 in pclk), flushed; chain 12 takes the new flop (858 flops); 95 spare flops off the chains | eco-2, `make scan-flush` |
| reset | no control output unknown after reset | none, on RTL and netlist | eco-2, `make reset-xcheck` |
| SRAM clocks | each rises in exactly the cycles with an access (and the reset edges) | 8 of 8 SRAMs, workload and soft reset runs at 833 ps | eco-2, `make sram-gates` |
| pixel read register and queue clocks | each rises at every load and at no other edge but a reset's | 5 of 5 gates, workload, soft reset, ring and reset_core runs at 833 ps | eco-2, `make register-gates` |
| testbench | every run passes at 833 ps | 12 of 12, on the RTL and both netlists | eco-2 |
| `events` run at other clocks | passes at any ratio of `clk` to `pclk` | 17 of 17 runs at 943, 833, 909, 1,000, 830 and 875 ps | eco-2, `make events-periods` |
| coverage | 90% of lines and branches | 99.8% and 99.5% at 833 ps | eco-2 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 (18 of 20 by the own bench) at 833 ps; 22 of 22 in the lines that version 3 adds | eco-2, `make eco-mutants` |
| Liberty models, SS, TT, FF | every port arc within 10 ps of the routed block | worst 1.4 ps | eco-2, `make check-views` |
| two-high stack across the ring joint | setup at SS, hold at FF | +201.4 ps, +131.0 ps | eco-2, `make check-stack` |
| ring joint clock tolerance | none | southern clock may lag by 124 ps, lead by 191 ps | eco-2, `make stack-tolerance` |

Figures on SRAM paths rest on the typical-only SRAM views and are
estimates, and so do power and drop, which take the macro power from the
limits file. Release 1.3's figures are in its record, `runs/power-7.rst`.

## Known weaknesses

- The tree step chooses the SRAM clock leads on placement estimates, 15 to
  30 ps above the routed ones, and the routed trim corrects them in steps
  of about 20 ps or a tree level. The trim lifted two gates one level up
  the tree, which loaded the trunk: the SS skew with the SRAM pins counted
  is 64.4 ps (release 1.4.1: 46.5 ps) and the ring registers lie 10.8 ps
  apart (4.6 ps). At FF the leads are 12.3 to 21.8 ps, so the SRAM inputs
  take 159 hold cells (release 1.4.1: 56).
- The spares cannot make the register unit's wide counters (`DROP_COUNT`,
  `PAIR_COUNT`) saturate at 833 ps: synthesis folded their enable into 26
  pins and the carry comes too late. A new `EVENTS` bit outside the
  captured write data needs a second spare flop and a new crossing in the
  ECO's constraints. Many leaves near the FFT groups are full (40 sinks),
  so a spare flop there takes a leaf 13 um away. The pass sequencer's
  control flops are nearer the peak unit's groups than its own
  (specification, section 15; design review rows 37 to 41).
- Version 3's flag is checked against a full queue in the cycle of a
  clearing write, and a read in the cycle it sets, only by the register
  unit bench (`make apb-unit`, also in `make eco-mutants`), which
  sign-off does not run: the top bench cannot place a full queue on an
  exact cycle, and clears the flag for real once a run, since the queue
  fills once. Two of the 22 mutants of the new lines are caught by the
  unit bench alone.
- The ECO's close picture boxes the used spares, but OpenROAD's picture at
  that scale shows the cells and not the new wires.
- The tree step's estimate reads a late leaf about 20 ps early: the result
  queue's and the peak unit's registers came out 18 ps behind the mean.
  The route ECO's round at SS mends the port and scan paths into them.
- Hold slack at FF is +4.0 ps. The route ECO repairs to 4 ps on an
  extraction made as sign-off makes it.
- The ring joint tolerates less clock drift than in release 1.1 (lag 124
  ps, lead 191 ps, against 330 ps then), since `ring_in_valid` also
  enables the 64 data flops of the ring input (integration notes, Clocks).
- The static drop is computed over every M9 strap; the chip's bumps are not
  known.
- The timing models leave out the bounds on `rst_n` and `presetn`; the
  integration notes give the reason and how the chip constrains the pins.
- Two mutants survive that change no port (FFT stage-2 direction, window
  tag bit 1); the equivalence checker gave no answer for either
  (`runs/mutants-3.rst`). The clock gate checks, which catch the mutants
  that only hold a gate open, run in a second bench, since the own bench
  may not bind into the block; a second bench does not count at a release.
  Sign-off runs that bench only for coverage and mutants, so the SRAM and
  register gate monitors also run alone in `make sram-gates` and `make
  register-gates`. The register gate monitor binds into the pixel store
  and the result queue, which the mutants' flattened netlist does not
  have, so no mutant is judged by it.
- No run asserts the soft reset in the cycle of a pixel SRAM read, after
  which the read register does not load (design review row 34).
- The bench places resets and an immediate APB drive off the `pclk`
  edges with a time conversion that is a picosecond late, and whole
  nanoseconds in one simulator, so such a reset can land on a `pclk`
  edge; no run was seen to fail on it (design review row 36). The
  `events` run's steady-edge search has its own conversion.
- No mutant of sign-off's draw lands in the `EVENTS` logic; faults plant
  errors there, and `make eco-mutants` runs 22 mutants of the lines that
  version 3 adds. Only the unit bench drops `presetn` during a clearing
  write, which the specification leaves open.
- Sign-off's `rtl` check compares 983 of 39,558 points on 20,000 random
  cycles rather than by proof (the cross-power unit's wide products; 555
  in release 1.4.1).

## Earlier releases

Each earlier release is rebuilt from its own commit. The commits of
releases 1.0 and 1.1 predate the Makefile's default for the flow's folder,
so `FLOW_HOME` must be set in the environment there:

    git checkout b411499 && FLOW_HOME=/opt/orfs/flow make signoff          # release 1.0
    git checkout a985692 && FLOW_HOME=/opt/orfs/flow make signoff-eco1     # release 1.1
    git checkout 77709a1 && make signoff                                   # release 1.2
    git checkout f39d9b4 && make signoff                                   # release 1.3, 943 ps
    git checkout e2a5060 && make signoff                                   # release 1.4, not signed off
    git checkout cdfb5fc && make signoff                                   # release 1.4.1
    git checkout 5e7b032 && make signoff                                   # release 1.5

At the present commit the sources in `rtl/`, `tb/` and `constraints/` are
still release 1.5's, and version 3 lives as patches in `eco/`. `make
signoff` rebuilds release 1.5, signs it off (`make signoff-1.5`), then
makes ECO 2 on its routed database and signs release 1.6 off (`make
signoff-eco2`).

`make eco` at a985692 rebuilds release 1.1's layout alone; run rebuild-1.1
did so from a fresh clone with an empty environment, and both final DEFs
came out byte for byte equal to run eco-1's. ECO 1's own targets and
configuration were retired with version 2's move into `rtl/`; their record
is `runs/eco-1.rst`. The patch generator (`scripts/eco_patch.py`) and the
query-based insertion (`flow/eco_patch.tcl`) are kept for a next ECO.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file (version 2, release 1.5) |
| `eco/` | ECO 2 (version 3, release 1.6): the RTL and testbench patches, the fault patches, the spare connections, the tapped signals and the mutants of the new lines |
| `tb/` | the top-level testbench `gme_tb.sv`, the clock gate monitors of the second bench, unit benches, simulation models of the kit's SRAMs and clock gate |
| `model/` | the bit-exact reference model, the case generator and its self-test |
| `tests/cases/` | generated stimulus and expected messages |
| `tests/faults/` | the bad inputs that the faults of the sign-off configuration plant |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, power grid, scan, spare cell and placement scripts, the SRAM clock trim and the route ECOs for OpenROAD-flow-scripts, the spare rehearsal, and ECO 2 with its pictures |
| `tools/` | the tool settings, synthesis script and equivalence job; see `tools/README.rst` |
| `scripts/` | generators of the ROM tables, the project's own checks, the hold-cell count, the power report, the scan chain file, the pin tables and list, the joint's tolerance search, the setup census, the events run at several clocks, the spare check and map, the ECO patch generator, ECO 2's tapped-net search and mutants, and the comparisons of power grid, GDS layers and Liberty models between two releases |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, Yosys, Python 3, and the tools named
in `tools/README.rst`.

The test command, which CI runs through `.ci/run`:

    signoff run signoff/gme.toml --only lock,design,bench,mutants,coverage

Other targets: `make cases` regenerates the test cases, `make selftest`
runs the model's self-test, `make ci-flow` runs synthesis, floorplan,
placement, equivalence, the early sign-off check and the floorplan check,
`make gds` builds the layout, and `make signoff` builds it and runs the
whole sign-off, the power and hold-cell reports and the project's own
checks. `make power-report` splits a sign-off run's power by group and by
unit, `make power-stage POWER_STAGE=place|cts|grt` estimates a database
before routing with the last run's activity, `make hold-report` counts
the routed design's hold cells by the pin that they pad, `make sram-gates`
and `make register-gates` run the second bench with the SRAM or the
register gate monitor in the simulator, `make events-periods` runs the
bench's `events` run at five clocks with three seeds each,
`make census` lists the placed design's setup endpoints below a slack by
unit and cause, `make check-spares` holds the layout's spare cells to the
plan, `make spare-rehearsal` makes a metal-only change on them in a copy
and runs sign-off's frozen check, and `make views`
writes the hand-off views into `build/views/`. For release 1.6, `make
eco` lays the patched copy and makes the ECO in `build/eco2`, `make
eco-mutants` runs the mutants of version 3's new lines, `make apb-unit`
runs the register unit bench, `make check-grid` and `make gds-layers`
compare the ECO's power grid and GDS with release 1.5's, and `make
eco-picture` draws it; `make signoff-eco2` writes its views into
`build/eco2/views/` and runs all of its checks. The views are:

| file | contents |
|---|---|
| `gme_top.gds` | layout, standard cells merged; the SRAM cells are empty |
| `gme_top.lef` | abstract; M1 to M9 obstructed over the block |
| `gme_top_SS.lib`, `gme_top_TT.lib`, `gme_top_FF.lib` | timing models of the functional mode |
| `gme_top_SS.spef`, `gme_top_TT.spef`, `gme_top_FF.spef` | parasitics of the routed block |
| `gme_top.v` | routed netlist with the scan chains stitched |
| `gme_top_func.sdc`, `gme_top_shift.sdc` | constraints of each mode, with the bounds on the reset pins |
| `gme_top_scan.txt` | the 16 scan chains: ports, clock, length and ordered flops with their polarity |
| `gme_top_spares.csv` | the spare cells: group, master, place, tie nets and state (free, used or tie) |

`make check-views` and `make check-stack` check the models against the
routed block and across the ring joint, `make stack-tolerance` finds how
far the two copies' clocks may drift apart, and `make check-pins`
compares the abstract's pins with release 1.1's list. The integration notes
describe the views for the chip team.

Each of the project's own checks has a fault in the sign-off
configuration, which plants a bad input in a copy of the project and its
build and must make the check fail with its own message: a routed DEF with
half the logic cells swapped to 4.8%, a placed DEF with S1 moved 12 um
north, a netlist whose chains 5 and 9 take each other's tail, an RTL patch
that takes the result queue's count out of reset, a routed DEF with three
buffers in front of S3's clock pin, two Liberty models with one arc made
wrong, an abstract with one ring pin moved by a tenth of the pitch, and
two RTL copies in which one SRAM's gate stays open a cycle after each read
or closes at its write edges, and four in which a pixel read register's or
the queue's gate shuts a cycle early or stays open a cycle past each
load. Two more plant errors in the `EVENTS` logic, which the bench's
`events` run must catch. ECO 2's configuration plants these in its own
folder (two of the six gate faults), and three of its own, each a patch
of the copy: `QUEUE_FULL` cleared by a bit 0 write or never set, which the
`events` run must catch, and a clear that beats a full queue, which the
register unit bench must catch. The whole sign-off runs them; the slow
Liberty fault runs only at a release.

`build/` holds every result and is not committed.
