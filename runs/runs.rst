Runs
####

RTL freeze: commit 5b361ad. The RTL has not changed since. A later RTL change
needs a reason from a report, a review or a failing test, written in its
commit and in a record here. Coverage runs in CI from the freeze on.
Version 2 was asked for after release 1.0 and is made as ECO 1 (record
eco-1): its RTL change stands as ``eco/rtl.patch``, applied to a copy, and
``rtl/`` keeps version 1.

One row a run that decided something. Timing is at SS with 5% derates and
28 ps setup uncertainty; before the clock tree it uses ideal clocks and
placement parasitics. Figures that rest on the SRAM views are estimates,
since those views are typical only. ``signoff.csv`` is written by
``signoff run --record`` (``make signoff SIGNOFF_ARGS=--record``) and holds
the figures of the last recorded run. Area is the standard-cell area; the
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
