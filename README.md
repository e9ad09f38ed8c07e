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

**Status.** The whole sign-off run gives SIGNOFF PASS on the routed design
in both modes at SS, TT and FF, and the project's own checks pass (run
route-3). RTL freeze is at commit 5b361ad. The hand-off Liberty models and
the two-high stack timing that the acceptance also asks for pass too
(`make check-views`, `make check-stack`, runs views-1 and route-3). The run records are
in `runs/`; what is still weak is listed there and below.

![Routed layout, run route-3](runs/route-3.png)

## Targets and measured results

Figures of run route-3 are from the routed and extracted design; the RTL is
that of 5b361ad and the layout scripts those of 6e39c64.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 26,000 cycles a pair | 24,704 | bench `workload`, route-2 |
| setup at 943 ps, SS, 28 ps uncertainty, 5% OCV | slack not negative | +33.4 ps (func), +4.52 ns (shift) | route-3 |
| hold at FF and SS, 8 ps uncertainty | slack not negative | +7.3 ps (both modes) | route-3 |
| clock insertion delay | at most 350 ps | 282.8 ps at SS | route-3, `make check-clocks` |
| clock skew | at most 80 ps | 25.1 ps at SS | route-3, `make check-clocks` |
| north and south ring registers | within 30 ps | 5.1 ps at SS | route-3, `make check-clocks` |
| port register skew | sign-off's clocks check | 13.3 ps | route-3 |
| static IR drop | at most 2% per rail | 1.16% (8.2 mV), estimate | route-3 |
| SLVT share | at most 32% | 4.2% | route-3, `make check-vt` |
| cells | about 50,000 (ceiling 100,000) | 51,923 synthesized at LANES = 5 | route-3 |
| utilization | 56% | 56.9% routed | route-3 |
| outline | about 1.2 times as tall as wide | core 204.4 x 245.4 um (1.20) | route-3 |
| macro area | at least 19,165 um2 | 19,166 um2 | route-3 |
| routing | M2 to M7 for signals | 0 router violations, DRC and LVS pass | route-3 |
| pins | ring north and south at identical x, others west, east empty | met | `make check-floorplan`, place-3 |
| scan | 16 chains, one clock domain each | 16 chains (15 in clk, 1 in pclk), flushed | route-3, `make scan-flush` |
| reset | no control output unknown after reset | none, on RTL and netlist | route-3, `make reset-xcheck` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | route-3 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 | route-3 |
| Liberty models, SS, TT, FF | every port arc within 10 ps of the routed block | worst 1.1 ps | route-3, `make check-views` |
| two-high stack across the ring joint | setup at SS, hold at FF | +323.7 ps, +152.1 ps | route-3, `make check-stack` |
| power (workload, TT) | none | 68.7 mW, estimate | route-3 |

Figures on SRAM paths rest on the typical-only SRAM views and are
estimates, and so do power and drop, which take the macro power from the
limits file.

## Known weaknesses

- Hold repair adds 2,461 cells against the 760 planned, most of them on
  SRAM inputs and D pins (run route-3).
- The cross-power channel holds little logic; the placer moved the unit
  towards the south band. Timing is met, but the floorplan differs from the
  plan there.
- The static drop is computed over every M9 strap; the chip's bumps are not
  known.
- The timing models leave out the bounds on `rst_n` and `presetn`.
- Four mutants survive that change no port (see `runs/mutants-1.rst`).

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

    signoff run signoff/gme.toml --only lock,design,bench,mutants,coverage

Other targets: `make cases` regenerates the test cases, `make selftest`
runs the model's self-test, `make ci-flow` runs synthesis, floorplan,
placement, equivalence, the early sign-off check and the floorplan check,
`make signoff` rebuilds the layout and runs the whole sign-off and the
project's own checks, and `make views` writes the hand-off views into
`build/views/`.

`build/` holds every result and is not committed.
