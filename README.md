# Global motion and zoom estimator

A hard macro for the pre-analysis chip of a broadcast encoder, on ASAP7 at
1.06 GHz. It estimates the translation between a reference and a current
64x64 luma window by phase correlation, block-matches the four strongest
candidates, and once a frame estimates rotation and scale from log-polar
maps of the two magnitude spectra. One 64-point FFT pipeline does all six
passes of a tile pair at one complex sample a cycle, with four 2048x39
SRAMs for the spectra and four 256x128 SRAMs for the pixel windows. Eight
copies stack north to south on the chip and pass their results along a
64-bit ring.

**Status.** Release 1.3 is signed off: commit f39d9b4, run release-1.3
(`runs/release-1.3.rst`). From a fresh clone, `make signoff
SIGNOFF_ARGS=--release` gives SIGNOFF PASS (30 checks, nothing open) and
every own check passes; the layout is run power-7's. It is version 2 (`ID`
474D4502) with clock gates for the eight SRAMs, the pixel SRAMs' read
registers and the result queue, and draws 46.6 mW on the workload against
the goal of 55.0 mW. Function, registers and cycle timing at the ports are
version 2's, and the block drops in where releases 1.1 and 1.2 stood:
outline, pins, supply straps and ring x offsets are release 1.1's (`make
check-pins`).

Release 1.2 (commit 77709a1, run release-1.2) was not signed off: it drew
66.1 mW against the goal of 65.0 mW then in force, since the SRAM clock
pins draw their energy at every clock edge whatever the chip enable does,
and version 2 had gates only for five units. Releases 1.0 (commit
b411499), 1.1 (commit a985692) and 1.2 are rebuilt from their commits
(see Earlier releases). The run records are in `runs/`.

![Routed layout, run power-7](runs/power-7.png)

## Releases 1.1, 1.2 and 1.3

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
ECO now repairs hold against an extraction made as sign-off makes it, so
the FF hold margin is +4.3 ps (release 1.2: +0.7 ps).

## Targets and measured results

Figures of run power-7 (the routed and extracted design of commit
a7a13bd) unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 26,000 cycles a pair | 24,704 | bench `workload`, power-7 |
| power, workload at TT | at most 55.0 mW | 46.60 mW | power-7 |
| cell area | at most 9,140 um2 | 9,027.8 um2 | power-7 |
| setup at 943 ps, SS, 28 ps uncertainty, 5% OCV | slack not negative | +33.5 ps (func) | power-7 |
| hold at FF and SS, 8 ps uncertainty | slack not negative | +4.3 ps at FF, +20.2 ps at SS | power-7 |
| clock insertion delay, SRAM clock pins counted | at most 350 ps | 307.4 ps at SS | power-7, `make check-clocks` |
| clock skew, SRAM clock pins counted | at most 80 ps | 64.5 ps at SS | power-7, `make check-clocks` |
| SRAM clock lead over the mean register | 10 to 55 ps at SS (plan) | 18.2 to 47.7 ps | power-7, `make check-clocks` |
| north and south ring registers | within 30 ps | 5.2 ps at SS | power-7, `make check-clocks` |
| clock-pin slew | at most 60 ps at TT (sign-off) | 37.4 ps at TT, 55.2 ps at SS | power-7 |
| port register skew | sign-off's clocks check | 17.3 ps | power-7 |
| hold cells | at most 600 | 522 | power-7, `make hold-report` |
| static IR drop | at most 2% per rail | 1.24% (8.7 mV), estimate | power-7 |
| SLVT share | at most 32% | 4.2% | power-7, `make check-vt` |
| cells | about 50,000 (ceiling 100,000) | 50,313 synthesized | power-7 |
| outline | at most 51,700 um2, release 1.1's for a drop-in | 51,153 um2, core 204.444 x 245.430 um | power-7, `make check-pins` |
| macro area | at least 19,165 um2 | 19,166 um2 | power-7 |
| routing | M2 to M7 for signals | 0 router violations, DRC and LVS pass | power-7 |
| pins | ring north and south at identical x, others west, east empty; release 1.1's | met, 402 pins and 444 shapes equal | power-7, `make check-floorplan`, `make check-pins` |
| scan | 16 chains, one clock domain each | 16 chains (15 in clk, 1 in pclk), flushed | power-7, `make scan-flush` |
| reset | no control output unknown after reset | none, on RTL and netlist | power-7, `make reset-xcheck` |
| SRAM clocks | each rises in exactly the cycles with an access (and the reset edges) | 8 of 8 SRAMs, workload and soft reset runs | power-7, `make sram-gates` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | power-7 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 by the own bench (20 of 20 with the second bench) | power-7 |
| Liberty models, SS, TT, FF | every port arc within 10 ps of the routed block | worst 1.2 ps | power-7, `make check-views` |
| two-high stack across the ring joint | setup at SS, hold at FF | +182.3 ps, +152.4 ps | power-7, `make check-stack` |
| ring joint clock tolerance | none | southern clock may lag by 145 ps, lead by 173 ps | power-7, `make stack-tolerance` |

Figures on SRAM paths rest on the typical-only SRAM views and are
estimates, and so do power and drop, which take the macro power from the
limits file.

## Known weaknesses

- Hold slack at FF is +4.3 ps. The route ECO repairs to 4 ps on an
  extraction made as sign-off makes it, and its own reading came within
  0.5 ps of sign-off's on run power-7.
- The SRAM clock leads are chosen on placement estimates, which have
  missed the routed lead by up to 19 ps either way; the clock check holds
  them within 10 to 55 ps and the hold cells of an SRAM that lands low are
  counted (design review row 19).
- The ring joint tolerates less clock drift than in release 1.1 (lead 330
  to 173 ps), since `ring_in_valid` also enables the 64 data flops of the
  ring input (integration notes, Clocks).
- The static drop is computed over every M9 strap; the chip's bumps are not
  known.
- The timing models leave out the bounds on `rst_n` and `presetn`; the
  integration notes give the reason and how the chip constrains the pins.
- Two mutants survive that change no port (FFT stage-2 direction, window
  tag bit 1); the equivalence checker gave no answer for either
  (`runs/mutants-3.rst`). The clock gate checks, which catch the mutants
  that only hold a gate open, run in a second bench, since the own bench
  may not bind into the block; a second bench does not count at a release.
  Sign-off runs that bench only for coverage and mutants, so the SRAM gate
  monitor also runs alone in `make sram-gates`.
- No monitor checks the edges of the pixel read gates and the queue gate
  cycle by cycle; the bench's idle check and the results cover them.
- No drawn mutant lands in the `EVENTS` logic; two faults plant errors
  there instead, and the bench catches both. No test drops `presetn`
  during a clearing write, which the specification leaves open.
- Sign-off's `rtl` check compares 982 of 39,558 points on 20,000 random
  cycles rather than by proof (the cross-power unit's wide products).

## Earlier releases

Each earlier release is rebuilt from its own commit. The commits of
releases 1.0 and 1.1 predate the Makefile's default for the flow's folder,
so `FLOW_HOME` must be set in the environment there:

    git checkout b411499 && FLOW_HOME=/opt/orfs/flow make signoff          # release 1.0
    git checkout a985692 && FLOW_HOME=/opt/orfs/flow make signoff-eco1     # release 1.1
    git checkout 77709a1 && make signoff                                   # release 1.2

`make eco` at a985692 rebuilds release 1.1's layout alone; run rebuild-1.1
did so from a fresh clone with an empty environment, and both final DEFs
came out byte for byte equal to run eco-1's. ECO 1's own targets and
configuration were retired with version 2's move into `rtl/`; their record
is `runs/eco-1.rst`. The patch generator (`scripts/eco_patch.py`) and the
query-based insertion (`flow/eco_patch.tcl`) are kept for a next ECO.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file (version 2) |
| `tb/` | the top-level testbench `gme_tb.sv`, the clock gate monitors of the second bench, unit benches, simulation models of the kit's SRAMs and clock gate |
| `model/` | the bit-exact reference model, the case generator and its self-test |
| `tests/cases/` | generated stimulus and expected messages |
| `tests/faults/` | the bad inputs that the faults of the sign-off configuration plant |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, power grid, scan and placement scripts for OpenROAD-flow-scripts |
| `tools/` | the tool settings, synthesis script and equivalence job; see `tools/README.rst` |
| `scripts/` | generators of the ROM tables, the project's own checks, the hold-cell count, the power report, the scan chain file, the pin tables and list, the joint's tolerance search and the ECO patch generator |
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
runs the second bench with the SRAM gate monitor in the simulator, and
`make views`
writes the hand-off views into `build/views/`:

| file | contents |
|---|---|
| `gme_top.gds` | layout, standard cells merged; the SRAM cells are empty |
| `gme_top.lef` | abstract; M1 to M9 obstructed over the block |
| `gme_top_SS.lib`, `gme_top_TT.lib`, `gme_top_FF.lib` | timing models of the functional mode |
| `gme_top_SS.spef`, `gme_top_TT.spef`, `gme_top_FF.spef` | parasitics of the routed block |
| `gme_top.v` | routed netlist with the scan chains stitched |
| `gme_top_func.sdc`, `gme_top_shift.sdc` | constraints of each mode, with the bounds on the reset pins |
| `gme_top_scan.txt` | the 16 scan chains: ports, clock, length and ordered flops with their polarity |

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
or closes at its write edges. Two more plant errors in the `EVENTS`
logic, which the bench must catch.
The whole sign-off runs them; the slow Liberty fault runs only at a
release.

`build/` holds every result and is not committed.
