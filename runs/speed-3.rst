Speed-3: the 1.2 GHz layout, whole sign-off
###########################################

``make signoff SIGNOFF_ARGS=--record`` at commit 9705ce0, from an empty
build folder: SIGNOFF OPEN, 25 checks passed, with only the bench,
gatesim, coverage and mutants open, all on the pending rows of the
``events`` run's watchdog (specification, section 14). Every own check
passed, ``make events-long`` on the RTL and both netlists included. The
final DEF is trial s5's (SHA-256 09ebb8c6…), which differs from trial
s4's only in the names of one delay buffer and its net. The figures are in
``runs/signoff.csv``.

A first record run at commit 16474e6 was stopped and is not recorded: the
tree step was changed while it ran, and its own checks, which start the
flow's stages where their inputs changed, rebuilt the layout under it.

The sign-off report
===================

::

    OPEN  coverage     1 of 2 items passed, 122 s
    OPEN  bench        15 of 16 items passed, 126 s
    OPEN  mutants      0 of 1 items passed, 127 s
    PASS  slack        42 of 42 items passed, 138 s
    PASS  clocks       16 of 16 items passed, 422 s
    PASS  power        4 of 4 items passed, 474 s
    OPEN  gatesim      22 of 24 items passed, 491 s
    PASS  faults       11 of 11 items passed, 41 s
    figures: ... cell_area_um2=9068 ... power_mw=50.093 period_ns=0.833 setup_slack_ns=0.025729 hold_slack_ns=0.004114 ...
    SIGNOFF OPEN gme (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, record

The four open checks fail only on the ``events`` run, each with
``BENCH FAIL: watchdog, after: ERROR cycle 150000``. Coverage and mutants
need every run to pass before they measure, so they measured nothing.
The two ``EVENTS`` faults now run ``make events-long`` and both fail it
with their own messages.

Timing and clocks
=================

.. list-table::
   :header-rows: 1

   * - figure
     - speed-3 (833 ps)
     - power-7 (release 1.3, 943 ps)
   * - setup at SS (func)
     - +25.7 ps
     - +33.5 ps
   * - hold at FF, at SS
     - +4.1 ps, +10.8 ps
     - +4.3 ps, +20.2 ps
   * - clock insertion at SS, SRAM pins counted
     - 289.2 ps
     - 307.4 ps
   * - skew at SS, SRAM pins counted
     - 46.5 ps
     - 64.5 ps
   * - SRAM leads at SS
     - 10.3 to 27.2 ps
     - 18.2 to 47.7 ps
   * - ring registers apart at SS
     - 4.6 ps
     - 5.2 ps
   * - clock-pin slew at TT, at SS
     - 38.3 ps, 54.1 ps
     - 37.4 ps, 55.2 ps
   * - port skew (sign-off)
     - 18.3 ps
     - 17.3 ps
   * - hold cells
     - 422
     - 522
   * - SLVT share
     - 8.7%
     - 4.2%
   * - cell area
     - 9,068.0 um2
     - 9,027.8 um2
   * - static drop
     - 1.17% (8.2 mV)
     - 1.24% (8.7 mV)
   * - models against the routed block
     - within 1.7 ps
     - within 1.2 ps
   * - two-high stack, setup at SS, hold at FF
     - +190.4 ps, +135.5 ps
     - +182.3 ps, +152.4 ps
   * - ring joint: southern clock may lag, lead (``make stack-tolerance``)
     - 129 ps, 181 ps
     - 145 ps, 173 ps

The worst setup path at SS is ``s_axis_tvalid`` into the ingest, through
a hold cell, at +25.7 ps; the multipliers follow. The hold cells by class
(``make hold-report``): 299 on D pins, 56 on SRAM inputs, 16 on gate
inputs, 51 on scan inputs. The SRAM inputs take 56, since S0 leads by
only 10.3 ps at SS (4.7 ps at FF in trial s2).

Power and the clock
===================

.. list-table:: mW on the workload at TT (``make power-report``)
   :header-rows: 1

   * - group
     - power-7 (943 ps)
     - scaled by 943/833
     - speed-3 (833 ps)
   * - SRAM macros
     - 26.03
     - 26.69 (the limits' 20.0 and 1.03 of leakage held)
     - 26.69
   * - register clock pins
     - 9.23
     - 10.45
     - 10.46
   * - clock tree
     - 3.77
     - 4.27
     - 4.34
   * - combinational logic
     - 3.75
     - 4.25
     - 4.36
   * - other sequential
     - 3.19
     - 3.61
     - 3.63
   * - timing repair buffers
     - 0.60
     - 0.68
     - 0.59
   * - hold cells
     - 0.03
     - 0.03
     - 0.03
   * - all (sign-off ``power_mw``)
     - 46.60
     - 49.98
     - 50.09

The workload runs the same cycles at both periods (154,037 against
154,001), so every part that switches with the clock draws its power
943/833 = 1.132 times as often,
and the SRAMs' fixed figure and the leakage stay. The scaled column does
that to power-7's groups. Speed-3 lies 0.11 mW above it in all: the
combinational logic draws 0.11 mW more, from the faster mapping of the
multipliers, the tree 0.07 mW more, and the repair buffers 0.09 mW less. Leakage is 1.09 mW,
1.03 of it in the SRAMs, and SLVT cells leak 0.04 mW.

.. image:: speed-3.png

Not checked in this run
=======================

- Coverage and mutants measured nothing at 833 ps. The same RTL and bench
  gave 99.8% of lines and 99.5% of branches, and 28 of 30 and 18 of 20
  mutants caught by the own bench (20 of 20 with the second bench), at
  943 ps (run power-7).
- The SRAM leads were read from the routed layout only. S0's 10.3 ps lies
  0.3 ps above the clock check's floor.
