# Global motion and zoom estimator

A hard macro for the pre-analysis chip of a broadcast encoder, on ASAP7.
It estimates the translation between a reference and a current 64x64 luma
window by phase correlation, block-matches the four strongest candidates,
and once a frame estimates rotation and scale from log-polar maps of the
two magnitude spectra. One 64-point FFT pipeline does all six passes of a
tile pair at one complex sample a cycle, with four 2048x39 SRAMs for the
spectra and four 256x128 SRAMs for the pixel windows. Eight copies stack
north to south on the chip and pass their results along a 64-bit ring.

The requirements set the core clock at 1.06 GHz (943 ps), and release 1.3
was signed off at it (run release-1.3, commit f39d9b4). Since release 1.4
the block is closed at 833 ps, a 1.2 GHz grade, with the same uncertainty,
OCV, port delays and clock targets. Against the same arrivals, each setup
check on `clk` and each crossing bound of one `clk` period then has
110 ps less than at 943 ps. Hold, insertion, skew, the ring registers and
the models do not depend on the period, so the grade meets the 943 ps
targets as well, though not release 1.3's tighter cell area goal. No
sign-off run has been made at 943 ps since release 1.3 (Releases, The two
grades).

![Routed layout of release 1.7, run taps-1](runs/taps-1.png)

## Targets and measured results

The standard outline's figures come from run taps-1 (commit fb31f46),
and the compact outline's (specification, section 17) from run compact-1
(commit 6c4e0b1), each by `make signoff` with `--record`.

| target | specification | standard outline (release 1.7 layout, run taps-1) | compact outline (run compact-1) |
|---|---|---|---|
| setup at SS, 28 ps uncertainty, 5% OCV | slack not negative at the requirements' 943 ps, measured at the grade's 833 ps | +29.0 ps at 833 ps (taps-1) | +26.0 ps at 833 ps (compact-1) |
| hold at FF and SS, 8 ps uncertainty | slack not negative, at least +3 ps at FF for this grade | +3.4 ps at FF, +15.4 ps at SS | +3.5 ps at FF, +9.4 ps at SS |
| power, workload at TT at 833 ps | at most 55.0 mW | 50.21 mW, estimate | 50.55 mW, estimate |
| cell area | at most 9,430 um2 | 9,165.9 um2 | 9,205.7 um2 |
| hold cells | at most 600 | 325 | 409 |
| SLVT share | at most 32% | 6.3% | 6.1% |
| clock insertion and skew at SS, SRAM pins counted | at most 350 ps and 80 ps | 290.1 ps, 52.9 ps | 296.6 ps, 48.5 ps |
| SRAM clock lead over the mean register | 15 to 50 ps at SS | 21.4 to 37.6 ps | 17.8 to 34.1 ps |
| north and south ring registers | within 30 ps | 6.6 ps at SS | 6.7 ps at SS |
| static IR drop | at most 2% per rail | 1.21% (8.5 mV), estimate | 1.26% (8.8 mV), estimate |
| Liberty models, SS, TT, FF | every port arc within 10 ps of the routed block | worst 1.4 ps | worst 1.1 ps |
| two-high stack across the ring joint | setup at SS and hold at FF met | +185.5 ps, +125.5 ps | +239.9 ps, +134.5 ps |
| utilization | 56% within a point (compact 64 to 67%) | 56.9% | 66.0% |
| die area | at most 51,700 um2 (compact at most 45,000 um2) | 51,153 um2 | 44,186 um2 |
| throughput | at most 26,000 cycles a pair | 24,704 (20.6 us), bench `workload` | 24,704, bench `workload` |
| DRC, LVS, antenna | clean | DRC and LVS pass, 0 router violations, antenna N/A (no rules in the kit) | DRC and LVS pass, 0 router violations, antenna N/A |
| spare cells | groups by the plan, tied, free, off the tree and the chains | 24 groups, 696 of 696 cells free | 24 groups, 696 of 696 cells free |
| sign-off verdict | SIGNOFF PASS, the only verdict that is signed off | SIGNOFF PASS (29 checks), and again with the release bars in run release-1.7 | SIGNOFF PASS (29 checks, `gme_compact`) |

Figures on SRAM paths, power and drop rest on typical-only SRAM views
and the limits' macro power, and are estimates.

## Status

Release 1.8 (commit 1ceb6b3, version 3, `ID` 474D4503) is signed off in
two outlines, each from a fresh clone with the release bars (run
release-1.8). The standard outline is release 1.7's layout, byte for byte,
and drops in where the earlier releases stood. The compact outline has
the same RTL at 66% utilization, with its own abstract. Only a `signoff`
run that ends in SIGNOFF PASS signs a layout off. Releases, in `doc/`,
gives the history.

## Open items

Releases (Open items) in `doc/` gives the detail of each.

- The spares cannot make every metal-only fix (design review rows 37 to
  41).
- A read in the cycle in which `QUEUE_FULL` sets is judged only by
  `make apb-unit` (design review rows 50 and 51).
- The `read_reset` run is only in `make register-gates`, and aims offsets
  +1 and +2 at P0 and P1 alone (design review row 48).
- The clock gate monitors run in a second bench, and no mutant is judged
  by the register gate monitor.
- Two mutants are proved equivalent on a harness of their units, not on
  `gme_top` whole (record mutants-4).
- The tree step's estimate misses the routed tree by -5 to +8 ps a unit,
  and the trim above a lead's ceiling has never run (record taps-1).
- Hold slack at FF is +3.4 ps (compact +3.5 ps), near the route ECO's
  aim of 4 ps.
- The ring joint tolerates a lag of 119 ps and a lead of 176 ps (compact
  128 and 228 ps), against 330 ps in release 1.1 (integration notes).
- The static drop is fed from every M9 strap (the bumps are unknown).
- The timing models leave out the reset pins' bounds (integration notes,
  Resets).
- Sign-off does not time `scan_en`: it must settle 1,512 ps before a
  `clk` edge at SS and stay 272 ps after it (compact 1,081 and 291 ps;
  integration notes, Test).
- Sign-off's `rtl` check compares 986 (compact 553) of 39,561 points on
  random cycles, not by proof.
- Release 1.6's close picture shows the used spares, not the new wires.
- Compact and standard copies cannot share a column (ring pins differ).

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
with ASAP7, Verilator, Yosys with SymbiYosys and Yices (mutant proofs),
Python 3, and the tools under Tools below.

The test command, which CI runs through `.ci/run` (`make test` runs the
same):

    signoff run signoff/gme.toml --only lock,design,bench,mutants,coverage

- `make signoff` builds the layout (`make gds`) and the hand-off views
  (`make views`), then runs the whole sign-off, the reports and the own
  checks. `-compact` after any target (`make signoff-compact`) runs it
  for the compact outline.
- `make ci-flow` runs the flow through placement, equivalence and the
  early checks. `make cases` regenerates the test cases, and
  `make selftest` runs the model's self-test.
- Own checks: `make check-clocks`, `make check-vt`, `make check-floorplan`,
  `make check-spares`, `make check-pins`, `make check-views`,
  `make check-stack`, `make stack-tolerance`, `make scan-flush`,
  `make reset-xcheck`, `make sram-gates`, `make register-gates`,
  `make apb-unit`, `make events-periods`, `make events-periods-verilated`,
  `make version3-mutants`, `make mutant-proofs` and
  `make mutant-proofs-check`.
- Reports: `make power-report`, `make power-stage`,
  `make hold-report`, `make scan-enable-timing`, `make census`, `make congestion-picture`,
  `make spare-rehearsal`, and
  `make check-grid REF_BUILD=DIR` and `make views-diff REF_VIEWS=DIR`
  against an earlier release's build.

Each own check has a fault in the sign-off configuration that must make
it fail with its own message.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file (version 3) |
| `tb/` | testbench, monitors, unit benches, SRAM and clock gate models |
| `model/` | reference model, case generator and self-test |
| `tests/` | generated cases, the faults' bad inputs, version 3's mutants |
| `formal/` | proofs of the two surviving mutants |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, from floorplan to the route ECO |
| `scripts/` | ROM generators, own checks and reports |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review, releases |
| `runs/` | the table of runs and their records |
| `tools/` | tool settings, synthesis script and equivalence job |

`build/` holds every result and is not committed.

## Tools

`tools/README.rst` gives the tools, their versions and the step that each
runs.
