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

**Status.** Release 1.1 is version 2 of the block (`ID` 474D4502, with the
new register `EVENTS` at 01C), made by ECO 1 on the routed release 1.0:
commit a985692, run release-1.1. From a fresh clone,
`make signoff-eco1 SIGNOFF_ARGS=--release` rebuilds release 1.0, applies
the ECO to its routed database and gives SIGNOFF PASS for the changed
layout with the release bars, and the project's own checks pass on it. The
ECO added 24 cells, removed 15, moved none and routed 85 nets again; the
block's timing, power and drop equal those of release 1.0 (table below,
run eco-1).

Release 1.0 is commit b411499 (run release-1). Its RTL, bench, constraints
and scripts are unchanged: `make gds` rebuilds its layout byte for byte,
and `make signoff-1.0` signs it off against its record. RTL freeze is at
commit 5b361ad, and version 2 stands as the patches in `eco/`. The run
records are in `runs/`, and the known weaknesses are listed below.

![Routed layout, run route-4](runs/route-4.png)

## Release 1.1: ECO 1 against release 1.0

| figure | release 1.0 (route-4, release-1) | release 1.1 (ECO 1) | run |
|---|---|---|---|
| cells added, removed, moved, resized | | 24, 15, 0, 0 (goals 24, 15, 0, 0) | eco-1 |
| nets routed again | | 85 (goal 85) | eco-1 |
| ports, pins, pin order, outline, placement, clock tree | | unchanged, except the removed gates and the new flop's clock pin | eco-1 |
| equivalence with the synthesis of the patched RTL | | 12,894 of 12,894 registers proved | eco-1 |
| setup, SS | +35.4 ps | +35.4 ps | eco-1 |
| hold, FF | +3.5 ps | +3.5 ps | eco-1 |
| worst touched path, setup and hold | | +321.6 ps (crossing's maximum delay), +14.6 ps before and +17.0 ps after (`pclk`) | eco-1 |
| cell area | 9,052 um2 | 9,054 um2 | eco-1 |
| power (workload, TT) | 68.2 mW | 68.2 mW | eco-1 |
| static IR drop | 1.22% | 1.22% | eco-1 |
| scan | 16 chains, chain 11 857 flops | chain 11 858 flops, flushed | eco-1 |
| mutants | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 by the own bench (20 of 20 with the second bench) | eco-1 |
| coverage | 99.8% lines, 99.5% branches | 99.8% lines, 99.5% branches | eco-1 |

![ECO 1 cells, highlighted, among the APB registers](runs/eco-1.png)

## Targets and measured results

Figures of run route-4 (equal in release-1) are from the routed and extracted design; the RTL is
that of 5b361ad.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 26,000 cycles a pair | 24,704 | bench `workload`, route-4 |
| setup at 943 ps, SS, 28 ps uncertainty, 5% OCV | slack not negative | +35.4 ps (func), +4.56 ns (shift) | route-4 |
| hold at FF and SS, 8 ps uncertainty | slack not negative | +3.5 ps (both modes) | route-4 |
| clock insertion delay, SRAM clock pins counted | at most 350 ps | 290.4 ps at SS | route-4, `make check-clocks` |
| clock skew, SRAM clock pins counted | at most 80 ps | 74.1 ps at SS | route-4, `make check-clocks` |
| SRAM clock lead over the mean register | 10 to 55 ps at SS (plan) | 15.9 to 54.8 ps | route-4, `make check-clocks` |
| north and south ring registers | within 30 ps | 3.8 ps at SS | route-4, `make check-clocks` |
| port register skew | sign-off's clocks check | 16.1 ps | route-4 |
| hold cells | about 760 (plan, route-3 figure 2,461) | 977 | route-4, `make hold-report` |
| static IR drop | at most 2% per rail | 1.22% (8.5 mV), estimate | route-4 |
| SLVT share | at most 32% | 4.3% | route-4, `make check-vt` |
| cells | about 50,000 (ceiling 100,000) | 51,923 synthesized at LANES = 5 | route-4 |
| utilization | 56% | 56.7% routed | route-4 |
| outline | at most 51,700 um2, about 1.2 times as tall as wide | 51,153 um2, core 204.4 x 245.4 um (1.20) | route-4 |
| macro area | at least 19,165 um2 | 19,166 um2 | route-4 |
| routing | M2 to M7 for signals | 0 router violations, DRC and LVS pass | route-4 |
| pins | ring north and south at identical x, others west, east empty | met | `make check-floorplan`, route-4 |
| scan | 16 chains, one clock domain each | 16 chains (15 in clk, 1 in pclk), flushed | route-4, `make scan-flush` |
| reset | no control output unknown after reset | none, on RTL and netlist | route-4, `make reset-xcheck` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | route-4 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 by the own bench, 20 of 20 in control with the second bench's clock gate check | route-4, mutants-3 |
| Liberty models, SS, TT, FF | every port arc within 10 ps of the routed block | worst 1.4 ps | route-4, `make check-views` |
| two-high stack across the ring joint | setup at SS, hold at FF | +347.2 ps, +141.3 ps | route-4, `make check-stack` |
| ring joint clock tolerance | none | southern clock may lag by 134 ps, lead by 330 ps | route-4, `make stack-tolerance` |
| power (workload, TT) | none | 68.2 mW, estimate | route-4 |

Figures on SRAM paths rest on the typical-only SRAM views and are
estimates, and so do power and drop, which take the macro power from the
limits file.

## Known weaknesses

- ECO 1: none of the drawn mutants lands in the new `EVENTS` logic; two
  faults of `signoff/gme_eco1.toml` plant errors there instead, and the
  bench catches both. No test drops `presetn` during a clearing write,
  which the specification leaves open (`runs/eco-1.rst`).

- Hold repair adds 977 cells against the 760 that the plan first counted
  (route-4). 513 sit on the inputs of the pixel SRAMs and S0, which lead
  their pin registers by only 2 to 13 ps at FF; the clock tree step picks
  the lead from placement parasitics, which differ from the routed lead by
  up to 16 ps, and the 80 ps skew limit leaves no room for a larger target.
- Hold slack at FF is +3.5 ps, since the ECO repairs to a 3 ps margin.
- The static drop is computed over every M9 strap; the chip's bumps are not
  known.
- The timing models leave out the bounds on `rst_n` and `presetn`; the
  integration notes give the reason and how the chip constrains the pins.
- Two mutants survive that change no port (FFT stage-2 direction, window
  tag bit 1); the equivalence checker gave no answer for either
  (`runs/mutants-3.rst`). The clock gate check, which catches the two that
  only hold a gate open, runs in a second bench, since the own bench may not
  bind into the block; a second bench does not count at a release.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file (version 1, release 1.0) |
| `eco/` | ECO 1: the RTL and bench patches of version 2 and the registers whose next state they change |
| `tb/` | the top-level testbench `gme_tb.sv`, unit benches, simulation models of the kit's SRAMs and clock gate |
| `model/` | the bit-exact reference model, the case generator and its self-test |
| `tests/cases/` | generated stimulus and expected messages |
| `tests/faults/` | the bad inputs that the faults of the sign-off configuration plant |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, power grid, scan and placement scripts for OpenROAD-flow-scripts |
| `tools/` | the tool settings, synthesis script and equivalence job; see `tools/README.rst` |
| `scripts/` | generators of the ROM tables, the project's own checks, the hold-cell count, the scan chain file, the pin tables and the joint's tolerance search |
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
`make signoff` rebuilds the layout of release 1.0 and runs its whole
sign-off and the project's own checks, then does the same for ECO 1
(`make signoff-1.0` and `make signoff-eco1` run one of them), `make hold-report` counts the routed design's hold
cells by the pin that they pad, and `make views` writes the hand-off views
into `build/views/`:

| file | contents |
|---|---|
| `gme_top.gds` | layout, standard cells merged; the SRAM cells are empty |
| `gme_top.lef` | abstract; M1 to M9 obstructed over the block |
| `gme_top_SS.lib`, `gme_top_TT.lib`, `gme_top_FF.lib` | timing models of the functional mode |
| `gme_top_SS.spef`, `gme_top_TT.spef`, `gme_top_FF.spef` | parasitics of the routed block |
| `gme_top.v` | routed netlist with the scan chains stitched |
| `gme_top_func.sdc`, `gme_top_shift.sdc` | constraints of each mode, with the bounds on the reset pins |
| `gme_top_scan.txt` | the 16 scan chains: ports, clock, length and ordered flops with their polarity |

For version 2, `make eco-src` lays the patched copy in `build/eco1/src`,
`make eco` synthesizes it and changes the routed 1.0 database into
`build/eco1`, `make eco-picture` draws the new cells, and
`make signoff-eco1` writes the views of the changed layout into
`build/eco1/views` before its sign-off. The ECO's sign-off configuration
is `signoff/gme_eco1.toml`.

`make check-views` and `make check-stack` check the models against the
routed block and across the ring joint, and `make stack-tolerance` finds
how far the two copies' clocks may drift apart. The integration notes
describe the views for the chip team.

Each of the project's own checks has a fault in the sign-off
configuration, which plants a bad input in a copy of the project and its
build and must make the check fail with its own message: a routed DEF with
half the logic cells swapped to SLVT, a placed DEF with S1 moved 12 um
north, a netlist whose chains 5 and 9 take each other's tail, an RTL patch
that takes the result queue's count out of reset, a routed DEF with three
buffers in front of S3's clock pin, and two Liberty models with one arc
made wrong. The whole sign-off runs them; the slow Liberty fault runs only
at a release. The ECO configuration runs the same faults on the changed
layout, and two more that plant errors in the `EVENTS` logic of the patched
RTL copy, which the bench must catch.

`build/` holds every result and is not committed.
