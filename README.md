# Global motion and zoom estimator

A hard macro for the pre-analysis chip of a broadcast encoder, on ASAP7 at
1.2 GHz (releases 1.7, 1.6, 1.5 and 1.4.1) and 1.06 GHz (release 1.3). It
estimates the translation between a reference and a current 64x64 luma window by phase
correlation, block-matches the four strongest
candidates, and once a frame estimates rotation and scale from log-polar
maps of the two magnitude spectra. One 64-point FFT pipeline does all six
passes of a tile pair at one complex sample a cycle, with four 2048x39
SRAMs for the spectra and four 256x128 SRAMs for the pixel windows. Eight
copies stack north to south on the chip and pass their results along a
64-bit ring.

**Status.** Releases 1.7 and 1.6 are version 3 (`ID` 474D4503). Releases
1.5, 1.4.1 and 1.3 are version 2 (`ID` 474D4502), in two speed grades. All
have the same function and cycle timing at the ports, and the outline,
pins, supply straps and ring x offsets of release 1.1, so each drops in
where the releases before it stood (`make check-pins`).

- Release 1.7, 1.2 GHz (833 ps), version 3: commit 6ae0a76, runs taps-1
  and release-1.7 (`runs/taps-1.rst`, `runs/release-1.7.rst`), signed off
  (SIGNOFF PASS with the release bars, faults 25 of 25, record 17 of 17,
  nothing open; the fresh clone's DEF equals run taps-1's). Version 3 is
  in the RTL and the bench (it was made in metal for release 1.6), and
  the block is laid out anew, every mask new, at release 1.5's outline,
  pins, power grid, SRAM places and spare plan, so it drops in for
  release 1.6. The tree step hangs the SRAM gates through
  tap buffers, which took the clock skew at SS from 64.4 to 52.9 ps, and
  the output port buffers stand at their pins, so that no output switches
  slower than 76.7 ps at SS. The layout draws 50.2 mW and has +29.0 ps of
  setup slack at SS. Every spare is free.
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

![Routed layout, run taps-1 (release 1.7)](runs/taps-1.png)

## The two grades

| figure | release 1.3, 943 ps (power-7) | release 1.4.1, 833 ps (speed-3, bench-1) | release 1.5, 833 ps (spares-1) | release 1.7, 833 ps (taps-1) |
|---|---|---|---|---|
| setup at SS, 28 ps uncertainty, 5% OCV | +33.5 ps | +25.7 ps | +30.7 ps | +29.0 ps |
| hold at FF, at SS | +4.3 ps, +20.2 ps | +4.1 ps, +10.8 ps | +4.0 ps, +23.8 ps | +3.4 ps, +15.4 ps |
| power, workload at TT (at most 55.0 mW) | 46.60 mW | 50.09 mW | 50.02 mW | 50.21 mW |
| cell area (release 1.3 at most 9,140 um2, since 1.4 at most 9,430 um2) | 9,027.8 um2 | 9,068.0 um2 | 9,156.3 um2 | 9,165.9 um2 |
| spare cells | none | none | 24 groups, 696 cells, 91.3 um2 | 24 groups, 696 cells, 91.3 um2 |
| SLVT share (at most 32%) | 4.2% | 8.7% | 7.0% | 6.3% |
| hold cells (at most 600) | 522 | 422 | 472 | 325 |
| clock insertion and skew at SS, SRAM pins counted | 307.4 ps, 64.5 ps | 289.2 ps, 46.5 ps | 301.2 ps, 64.4 ps | 290.1 ps, 52.9 ps |
| SRAM clock leads at SS | 18.2 to 47.7 ps | 10.3 to 27.2 ps | 18.1 to 42.9 ps | 21.4 to 37.6 ps |
| static IR drop, worst rail | 1.24% (8.7 mV) | 1.17% (8.2 mV) | 1.33% (9.3 mV) | 1.21% (8.5 mV) |
| ring joint: southern clock may lag, lead | 145 ps, 173 ps | 129 ps, 181 ps | 124 ps, 191 ps | 119 ps, 176 ps |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (release 1.4: OPEN, the `events` run's watchdog) | SIGNOFF PASS | SIGNOFF PASS |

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

Release 1.7 at 833 ps: figures of run taps-1 (commit fb31f46, `make
signoff SIGNOFF_ARGS=--record`), unless another run is named. Release
1.6's figures are release 1.5's (runs spares-1 and eco-2), and the
comparison with them is in `runs/taps-1.rst`.

| target | specification | measured | run |
|---|---|---|---|
| register version | 3: `ID` 474D4503, `EVENTS.QUEUE_FULL` (specification, section 6) | bench passes, and the register unit bench's 2,445 checks | taps-1, `make apb-unit` |
| throughput | at most 26,000 cycles a pair | 24,704 (20.6 us) | bench `workload`, taps-1 |
| power, workload at TT at 833 ps | at most 55.0 mW | 50.21 mW | taps-1 |
| cell area | at most 9,430 um2 | 9,165.9 um2 | taps-1 |
| setup at 833 ps, SS, 28 ps uncertainty, 5% OCV | slack not negative | +29.0 ps (func) | taps-1 |
| hold at FF and SS, 8 ps uncertainty | slack not negative; at least +3 ps at FF for this grade | +3.4 ps at FF, +15.4 ps at SS | taps-1 |
| port budgets: stream 425 ps, ring 330 ps, APB 5.0 ns | met in both modes | met (sign-off's slack) | taps-1 |
| clock insertion delay, SRAM clock pins counted | at most 350 ps | 290.1 ps at SS | taps-1, `make check-clocks` |
| clock skew, SRAM clock pins counted | at most 80 ps | 52.9 ps at SS | taps-1, `make check-clocks` |
| SRAM clock lead over the mean register | 15 to 50 ps at SS (plan, from release 1.5) | 21.4 to 37.6 ps | taps-1, `make check-clocks` |
| north and south ring registers | within 30 ps | 6.6 ps at SS | taps-1, `make check-clocks` |
| clock-pin slew | at most 60 ps at TT (sign-off) | 37.8 ps at TT, 56.5 ps at SS | taps-1 |
| port register skew | sign-off's clocks check | 14.9 ps | taps-1 |
| hold cells | at most 600 | 325 | taps-1, `make hold-report` |
| static IR drop | at most 2% per rail | 1.21% (8.5 mV), estimate | taps-1 |
| SLVT share | at most 32% | 6.3% | taps-1, `make check-vt` |
| spare cells | groups by the plan; tied, free, off the tree and chains | 24 groups, 696 of 696 cells, every one free | taps-1, `make check-spares` |
| cells | about 50,000 (ceiling 100,000) | 50,740 synthesized | taps-1 |
| outline | at most 51,700 um2, release 1.1's for a drop-in | 51,153 um2, core 204.444 x 245.430 um, 56.9% used | taps-1, `make check-pins` |
| power grid | release 1.5's, for a drop-in | supply wires and vias equal to release 1.5's | taps-1, `make check-grid REF_BUILD=...` |
| macro area | at least 19,165 um2 | 19,166 um2 | taps-1 |
| routing | M2 to M7 for signals | 0 router violations, DRC and LVS pass | taps-1 |
| pins | ring north and south at identical x, others west, east empty; release 1.1's | met, 402 pins and 444 shapes equal | taps-1, `make check-floorplan`, `make check-pins` |
| scan | 16 chains, one clock domain each | 16 chains (15 in clk, 1 in pclk), flushed; 96 spare flops off the chains | taps-1, `make scan-flush` |
| reset | no control output unknown after reset | none, on RTL and netlist | taps-1, `make reset-xcheck` |
| SRAM clocks | each rises in exactly the cycles with an access (and the reset edges) | 8 of 8 SRAMs, workload and soft reset runs at 833 ps | taps-1, `make sram-gates` |
| pixel read register and queue clocks | each rises at every load and at no other edge but a reset's, and not after a read under the job reset | 5 of 5 gates in five runs; the job reset at a read of each pixel SRAM | taps-1, `make register-gates` |
| testbench | every run passes at 833 ps | 12 of 12, on the RTL and both netlists | taps-1 |
| `events` run at other clocks | passes at any ratio of `clk` to `pclk`, with no reset or APB drive on a `pclk` edge | 17 of 17 runs at 943, 833, 909, 1,000, 830 and 875 ps in each simulator, every reset and drive 1 ps or more off the `pclk` edges | taps-1, `make events-periods`, `make events-periods-verilated` |
| coverage | 90% of lines and branches | 99.8% and 99.5% at 833 ps | taps-1 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 (18 of 20 by the own bench); the two survivors proved equivalent at the ports; 22 of 22 in the lines that version 3 added | taps-1, `make mutant-proofs`, `make version3-mutants` |
| Liberty models, SS, TT, FF | every port arc within 10 ps of the routed block | worst 1.4 ps | taps-1, `make check-views` |
| two-high stack across the ring joint | setup at SS, hold at FF | +185.5 ps, +125.5 ps | taps-1, `make check-stack` |
| ring joint clock tolerance | none | southern clock may lag by 119 ps, lead by 176 ps | taps-1, `make stack-tolerance` |
| output transition at the pins | none | every output within 76.7 ps at SS at its own load | taps-1 views |

Figures on SRAM paths rest on the typical-only SRAM views and are
estimates, and so do power and drop, which take the macro power from the
limits file. Release 1.3's figures are in its record, `runs/power-7.rst`.

## Known weaknesses

- The spares cannot make the register unit's wide counters (`DROP_COUNT`,
  `PAIR_COUNT`) saturate at 833 ps: synthesis folded their enable into 26
  pins and the carry comes too late. A new `EVENTS` bit outside the
  captured write data needs a second spare flop and a new crossing in the
  ECO's constraints. Many leaves near the FFT groups are full (40 sinks),
  so a spare flop there takes a leaf 13 um away. The pass sequencer's
  control flops are nearer the peak unit's groups than its own
  (specification, section 15; design review rows 37 to 41).
- A read in the cycle in which `QUEUE_FULL` sets is judged only by the
  register unit bench (`make apb-unit`, in CI and `make signoff`), which
  sign-off's bench check does not run: after a refill the flag can be
  clear before that cycle only with a clearing write in the one cycle at
  7, and an APB read takes 59 to 71 clk cycles, while the cycle of a
  verifier push is not given by the specification. The `events` run times
  clearing writes into the first cycle below 8 and the last at 8 (design
  review rows 50 and 51).
- The `read_reset` run, which begins the job reset at a read of each pixel
  SRAM, needs the register gate monitor, which binds into the pixel
  store. It runs in `make register-gates` (in CI and `make signoff`), not
  among sign-off's second-bench runs, whose mutants are judged on a
  flattened netlist, and a second bench does not count at a release.
  Offsets +1 and +2 after a read are aimed at P0 and P1 only (design
  review row 48).
- The clock gate checks run in a second bench, since the own bench may not
  bind into the block, so the SRAM and register gate monitors also run
  alone in `make sram-gates` and `make register-gates`. No mutant is judged
  by the register gate monitor.
- The two mutants that change no port (FFT stage-2 direction, window tag
  bit 1) are proved equivalent at the block's ports on a harness of the
  units that hold their cones, not on `gme_top` whole; a cone check of
  `gme_top` shows that the cones stay in those units. The check on a bad
  input finds a port-level difference for the window tag, and for the FFT
  a broken invariant rather than a port difference (`runs/mutants-4.rst`).
- The tree step's estimate with placement parasitics still misses the
  routed tree by -5 to +8 ps a unit (the leaf wires); the queue's
  registers are the latest unit, 13.8 ps behind the mean at SS, and the
  routed SRAM leads lie up to 11 ps below the step's (`runs/taps-1.rst`).
  The trim's path for a lead above its ceiling has not run on a layout.
- Hold slack at FF is +3.4 ps. The route ECO repairs to 4 ps on its own
  extraction, which read a stream input path 1.3 ps above sign-off in
  trial t1.
- The ring joint tolerates less clock drift than in release 1.1 (lag 119
  ps, lead 176 ps, against 330 ps then), since `ring_in_valid` also
  enables the 64 data flops of the ring input (integration notes, Clocks).
- The static drop is computed over every M9 strap; the chip's bumps are not
  known.
- The timing models leave out the bounds on `rst_n` and `presetn`; the
  integration notes give the reason and how the chip constrains the pins.
- Sign-off's `rtl` check compares 986 of 39,561 points on 20,000 random
  cycles rather than by proof (the cross-power unit's wide products).
- Release 1.6's close picture (`runs/eco-2-close.png`) boxes the used
  spares, but OpenROAD's picture at that scale shows the cells and not the
  new wires.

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
    git checkout 435bcca && make signoff                                   # releases 1.5 and 1.6

At commit 435bcca the sources were still release 1.5's and version 3 lived
as patches in `eco/`; `make signoff` there rebuilds release 1.5, signs it
off, then makes ECO 2 on its routed database and signs release 1.6 off.
Release 1.7 took version 3 into `rtl/` and `tb/` (the comparison with
that commit's patched copy is `runs/version3-sources.txt`), and ECO 2's
targets, configuration and scripts left with it; their record is
`runs/eco-2.rst`.

`make eco` at a985692 rebuilds release 1.1's layout alone; run rebuild-1.1
did so from a fresh clone with an empty environment, and both final DEFs
came out byte for byte equal to run eco-1's. ECO 1's own targets and
configuration were retired with version 2's move into `rtl/`; their record
is `runs/eco-1.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file (version 3, release 1.7) |
| `tb/` | the top-level testbench `gme_tb.sv`, the clock gate monitors of the second bench, unit benches, simulation models of the kit's SRAMs and clock gate |
| `model/` | the bit-exact reference model, the case generator and its self-test |
| `tests/cases/` | generated stimulus and expected messages |
| `tests/faults/` | the bad inputs that the faults of the sign-off configuration plant |
| `tests/mutants/` | the mutants of the lines that version 3 added |
| `formal/` | the proofs that sign-off's two surviving mutants are equivalent at the ports, and their checks on a mutant that differs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, power grid, scan, spare cell and placement scripts, the SRAM clock trim and the route ECOs for OpenROAD-flow-scripts, and the spare rehearsal |
| `tools/` | the tool settings, synthesis script and equivalence job; see `tools/README.rst` |
| `scripts/` | generators of the ROM tables, the project's own checks, the hold-cell count, the power report, the scan chain file, the pin tables and list, the joint's tolerance search, the setup census, the events run at several clocks, the spare check and map, the mutants of given lines, and the comparisons of power grid and views between two releases |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, Yosys with SymbiYosys and Yices (for
the mutant proofs), Python 3, and the tools named in `tools/README.rst`.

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
writes the hand-off views into `build/views/`. `make apb-unit` runs the
register unit bench, `make version3-mutants` the mutants of version 3's
lines, `make mutant-proofs` the proofs of the two surviving mutants (and
`make mutant-proofs-check` the same on a mutant that differs), and `make
events-periods-verilated` the `events` runs of `make events-periods`
verilated, both with the edge probe. `make check-grid REF_BUILD=DIR` and
`make views-diff REF_VIEWS=DIR` compare the power grid and the views with
an earlier release's build (release 1.6's from commit 435bcca). The views
are:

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
load. Two in which a pixel read register loads after a read under the
job reset (P0 and P2) must fail the register gate check's `read_reset`
run. Five plant errors in the `EVENTS` logic, four of which the bench's
`events` run must catch (`QUEUE_FULL` cleared by a bit 0 write, never
set, or cleared over a full queue, and two of `DROPPED`), and the last
of which, the clear over a full queue again, the register unit bench
must catch. A bench patch that brings back the old time conversion must
fail the verilated `events` run's edge probe. The whole sign-off runs them; the slow
Liberty fault runs only at a release.

`build/` holds every result and is not committed.
