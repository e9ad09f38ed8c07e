Spares-1: spare cell groups and the SRAM clock trim at 833 ps
#############################################################

``make signoff SIGNOFF_ARGS=--record`` at commit d95190e, on the layout
that ``make gds`` built at that commit's layout inputs (final DEF SHA-256
54b5b122f813bdf6…): SIGNOFF PASS, 29 checks passed, nothing pending, and
every own check passing, the spare check included. The RTL and constraints
are release 1.4.1's (``git diff cdfb5fc -- rtl constraints`` is empty), and
so is every testbench file (``signoff lock`` passes). The figures are in
``runs/signoff.csv``.

A first record run on the same layout, at commit 04a1723, gave SIGNOFF
FAIL on the faults check alone: the clean copy of the ``crossed_scan_chains``
fault failed, since the scan trace counted the 96 spare flops as flops on
no chain, and ``make views`` stopped on the same trace. Commit d95190e sets
aside a spare flop whose clock is on a tie cell; any other flop off the
chains still fails (seen with a spare flop's clock moved onto a leaf).

Spare groups
============

The step after global placement (``flow/spares.tcl``) adds 24 groups of
26 cells and three ties each (specification, section 15). The picture
marks each group with a box 3 um clear of its cells.

.. image:: spares-1-groups.png

::

    Spare check: 24 groups, 696 of 696 planned spares present (624 cells and 72 ties)
    Spare check: cells by master SDFHx1_ASAP7_75t_R 96/96, NAND2x1_ASAP7_75t_L 96/96, NOR2x1_ASAP7_75t_L 96/96, INVx2_ASAP7_75t_L 96/96, AO22x1_ASAP7_75t_L 48/48, XOR2x1_ASAP7_75t_L 48/48, AOI21x1_ASAP7_75t_L 48/48, OAI21x1_ASAP7_75t_L 48/48, BUFx4_ASAP7_75t_L 48/48
    Spare check: ties 72/72 TIELOx1_ASAP7_75t_L, 3 a group for 62 inputs, up to 24 inputs on one tie (fanout 24)
    Spare check: inputs tied 1488/1488
    Spare check: outputs free 624/624
    Spare check: flops with CLK, SE, SI tied and outputs free 96/96
    Spare check: worst distance to the anchor 4.37 um (spare_ingest_south_buf_0 of group ingest_south), Manhattan from the cell centre, reach 10 um
    Spare check: PASS

The two planted faults fail the check with their own lines
(``spare_cell_removed``: ``Spare check: FAIL spare_apb_north_nand2_0 is
missing``; ``spare_input_floating``: ``Spare check: FAIL
spare_fft_middle_xor2_1/A is on no net``), and sign-off's faults check
passed 17 of 17. CI checks the placed groups with the same script.

The trials found three faults of the step before this run, each fixed:

- The flops' ``CLK`` stayed on no net, since the kit marks it a clock pin
  and the step tied signal pins only (trial sp1, 96 pins).
- The log-polar unit's median fell on S0, and legalization put the group
  13 to 16 um from it (sp1). An anchor on a macro or its halo now moves to
  the nearest point clear of them.
- Each tie net took its cell's name, which a Verilog netlist cannot hold:
  sign-off's Yosys stopped on the rehearsal's netlist. The nets now end
  in ``_net``.

Rehearsal
=========

``make spare-rehearsal`` on a copy of this layout wired
``spare_apb_north_nand2_0`` (inputs on the ``QN`` of two APB registers)
into ``D`` of ``spare_apb_north_sdfh_0``, which took the ``clk`` leaf and
the scan chain of the nearest APB register, in 13.6 s:

::

    Rehearsal: spare_apb_north_sdfh_0 on clk, after u_apb.read_hold\[5\]$_DFFE_PP_ and before u_apb.read_hold\[9\]$_DFFE_PP_
    Rehearsal: 7 nets touched, 0 more nets changed by the router, +5.79 um of wire
    Rehearsal: 0 router violations, detailed routing 1.2 s
    Rehearsal: after, functional mode spare_apb_north_sdfh_0/D fast setup +725.9 ps, hold +31.4 ps
    Rehearsal: after, shift mode u_apb.read_hold\[9\]$_DFFE_PP_/SI fast setup +9915.3 ps, hold +20.8 ps
    Rehearsal: after block fast worst setup +201.5 ps, worst hold +2.9 ps
    PASS  frozen       6 of 6 items passed, 88 s

The frozen check kept ``base_layers``, pins, outline and M8, V8 and M9
with no change. The timing lines are from the router's own extraction.
On trial sp1 the check was seen to fail on a spare moved by 1 um, a
filler removed and an M8 strap shortened. Every spare NAND2 of the group
and a flop on ``pclk`` also routed clean there, so no spare proved hard to
reach. Not done in the rehearsal: the scan chain file, the scan flush,
DRC, LVS and sign-off's own timing of the changed copy.

SRAM clock trim
===============

The trim (``flow/clock_trim.tcl``) runs after the slew ECO. In this
layout the spares had moved the tree, so S1, not S0, led least. The
columns give release 1.4.1 (run speed-3), this layout with the trim left
out (trial notrim, the same flow with ``GME_SRAM_LEAD_FLOOR=0``), and
this run. Leads are over the mean register, from ``make check-clocks``.

.. list-table:: SRAM leads in ps, SS then FF
   :header-rows: 1

   * - SRAM
     - speed-3
     - notrim
     - spares-1
     - trim
   * - P0
     - 21.6, 11.6
     - 18.7, 11.3
     - 22.4, 13.0
     - gate one level up, one delay buffer
   * - P1
     - 26.6, 21.3
     - 17.7, 10.0
     - 18.1, 12.3
     - none
   * - P2
     - 19.2, 12.7
     - 16.9, 8.6
     - 33.1, 19.9
     - gate one level up, one delay buffer
   * - P3
     - 23.5, 18.0
     - 24.0, 15.8
     - 25.2, 18.8
     - none
   * - S0
     - 10.3, 4.7
     - 17.8, 7.2
     - 42.9, 21.8
     - one delay buffer fewer
   * - S1
     - 21.4, 12.0
     - 11.8, 1.8
     - 36.1, 16.2
     - one delay buffer fewer
   * - S2
     - 27.2, 12.7
     - 38.4, 17.0
     - 33.3, 12.8
     - none
   * - S3
     - 26.7, 12.5
     - 37.7, 16.7
     - 32.7, 12.5
     - none

P0 and S0 rose above 17 ps at the start but fell below it once the
changes of P2 and S1 moved the mean, and were trimmed in the second pass.
A stronger buffer gained under 1 ps every time it was tried. Every lead
lies within the clock check's 15 to 50 ps at SS, and the SS skew with the
SRAM pins counted is 64.4 ps (notrim 58.7 ps).

.. list-table:: Hold cells (``make hold-report``)
   :header-rows: 1

   * - class
     - speed-3
     - sp3
     - notrim
     - spares-1
   * - D pin
     - 299
     - 239
     - 220
     - 214
   * - SRAM input
     - 56
     - 307
     - 204
     - 159
   * - gate input
     - 16
     - 13
     - 12
     - 12
   * - scan input
     - 51
     - 89
     - 90
     - 87
   * - all
     - 422
     - 648
     - 526
     - 472

Trial sp3 repaired the SRAM inputs' hold at the tree step, from placement
parasitics that read every lead 15 to 30 ps high, and went over the 600
cells of the target. The tree step now leaves those inputs to the routed
hold ECO, which added 144 cells in its first round at FF. The rest of
the rise against speed-3 follows the FF leads: speed-3's S0 led by 4.7 ps
at FF with 40 hold cells, while every SRAM here took some.

Targets against speed-3
=======================

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - speed-3
     - spares-1
   * - setup at SS (func), 28 ps uncertainty, 5% OCV
     - at least 0
     - +25.7 ps
     - +30.7 ps
   * - hold at FF, at SS
     - at least 0
     - +4.1 ps, +10.8 ps
     - +4.0 ps, +23.8 ps
   * - power, workload at TT
     - at most 55.0 mW
     - 50.09 mW
     - 50.02 mW
   * - cell area
     - at most 9,430 um2
     - 9,068.0 um2
     - 9,156.3 um2
   * - utilization (check-floorplan, final)
     - 56% within a point
     - 56.70%
     - 56.87%
   * - hold cells
     - at most 600
     - 422
     - 472
   * - SLVT share
     - at most 32%
     - 8.7%
     - 7.0%
   * - clock insertion, skew at SS, SRAM pins counted
     - 350 ps, 80 ps
     - 289.2 ps, 46.5 ps
     - 301.2 ps, 64.4 ps
   * - SRAM leads at SS
     - 15 to 50 ps
     - 10.3 to 27.2 ps
     - 18.1 to 42.9 ps
   * - ring registers at SS
     - within 30 ps
     - 4.6 ps
     - 10.8 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 38.3 ps
     - 38.5 ps
   * - port register skew at SS
     - 41.65 ps
     - 18.3 ps
     - 18.0 ps
   * - static IR drop, worst rail
     - at most 2%
     - 1.17%
     - 1.33% (9.3 mV, VDD)
   * - models against the routed block
     - within 10 ps
     - 1.7 ps
     - 1.4 ps
   * - two-high stack, setup at SS, hold at FF
     - met
     - +190.4 ps, +135.5 ps
     - +201.4 ps, +131.0 ps
   * - ring joint clock tolerance (``make stack-tolerance``)
     - none
     - lag 129 ps, lead 181 ps
     - lag 124 ps, lead 191 ps
   * - DRC, LVS, router violations
     - clean
     - pass, pass, 0
     - pass, pass, 0
   * - coverage, lines and branches
     - 90%
     - 99.8%, 99.5% (bench-1)
     - 99.8%, 99.5%
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 20 of 20 (bench-1)
     - 28 of 30, 20 of 20

The run-to-run spread of this flow is wide: trials sp1, sp3 and notrim
and this run, which differ only in the spare step or the trim, read 18.3
to 25.3 ps of setup slack in the flow's report and 472 to 659 hold cells,
so the changes in setup slack, SS hold and IR drop are within it. The cell area
rose by 88.3 um2, the spares' 91.3 um2 less a smaller repair. The skew
and the ring spread rose with the trim, which lifted two gates one level
up the tree and so loaded the trunk. Sign-off's ``rtl`` check left 983
of 39,558 points to random cycles (555 in speed-3), all in the
cross-power unit's wide products.

The sign-off report
===================

::

    PASS  slack        42 of 42 items passed, 155 s
    PASS  clocks       16 of 16 items passed, 471 s
    PASS  power        4 of 4 items passed, 532 s
    PASS  drc          3 of 3 items passed, 620 s
    PASS  mutants      2 of 2 items passed, 659 s
    PASS  ir           2 of 2 items passed, 669 s
    PASS  routing      5 of 5 items passed, 672 s
    PASS  rtl          7 of 7 items passed, 729 s
    PASS  faults       17 of 17 items passed, 148 s
    figures: ... cell_area_um2=9156.3 ... power_mw=50.016 period_ns=0.833 setup_slack_ns=0.030718 hold_slack_ns=0.004039 ...
    SIGNOFF PASS gme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The whole ``make signoff`` took 18 min 54 s on the kept layout; the flow
from synthesis to GDS takes about 4 minutes at 8 threads.
