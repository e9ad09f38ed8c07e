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

**Status: not signed off.** The design is placed (run place-2), and the
clock tree, routing and a whole sign-off run are under way. The open items
are in `signoff/pending` and the run records in `runs/`.

![Placed layout, run place-2](runs/place-2.png)

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 26,000 cycles a pair | 24,704 | bench `workload`, 676a446 |
| clock | 943 ps at SS, setup uncertainty 28 ps, 5% OCV | WNS 0.0 ps after placement (worst path +16.4 ps) | place-3, 5b361ad |
| cells | about 50,000 (ceiling 100,000) | 51,059 at LANES = 5 | synth-1, 676a446 |
| utilization | 56% | 56.3% | place-2, a64a9ae |
| outline | about 1.2 times as tall as wide | 203.8 x 244.6 um core (1.20) | place-2, a64a9ae |
| SLVT share | at most 32% | 3.3% (placed) | place-2, a64a9ae |
| macro area | at least 19,165 um2 | 19,166 um2 | place-2, a64a9ae |
| pins | ring north and south at identical x, others west, east empty | met | check-floorplan, place-2 |
| scan | 16 chains, one clock domain each | 16 chains (15 in clk, 1 in pclk) | check-floorplan, place-2 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | sign-off function run func2, 676a446 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20; four survivors change no port | mutants-2, f0325c9 |
| clock insertion, skew, ring joint | 350 ps, 80 ps, 30 ps | not measured yet (no tree) | |
| hold at FF, IR drop, DRC, LVS | as locked | not run yet | |

Figures on SRAM paths rest on the typical-only SRAM views and are
estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench `gme_tb.sv`, unit benches, simulation models of the kit's SRAMs and clock gate |
| `model/` | the bit-exact reference model, the case generator and its self-test |
| `tests/cases/` | generated stimulus and expected messages |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, power grid, scan and placement scripts for OpenROAD-flow-scripts |
| `tools/` | the tool settings, synthesis script and equivalence job; see `tools/README.rst` |
| `scripts/` | generators of the ROM tables and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, Yosys, Python 3, and the tools named
in `tools/README.rst`.

The test command, which CI runs through `.ci/run`:

    signoff run signoff/gme.toml --only lock,design,bench,mutants

Other targets: `make cases` regenerates the test cases, `make selftest`
runs the model's self-test, `make ci-flow` runs synthesis, floorplan,
placement, equivalence, the early sign-off check and the floorplan check,
and `make signoff` rebuilds the layout and runs the whole sign-off.

`build/` holds every result and is not committed.
