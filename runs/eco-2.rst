eco-2: version 3 in metal on the spares of release 1.5
######################################################

Version 3 adds ``EVENTS.QUEUE_FULL`` (bit 8) and reads 474D4503 from
``ID`` (specification, section 6). It was asked for after release 1.5, so
it is made as release 1.6 by a metal-only ECO: release 1.5's RTL, bench,
constraints and scripts stay as they are, ``make gds`` still rebuilds its
database byte for byte (DEF SHA-256 54b5b122f813bdf6…), and the change
uses only spare cells that release 1.5 placed. Run eco-2 is
``make signoff SIGNOFF_ARGS=--record`` at commit 2d6bcb9, which rebuilt
release 1.5 (every stage kept by its inputs' hashes), signed it off again,
then made the ECO and signed it off with ``signoff/gme_eco2.toml``. Both
gave SIGNOFF PASS, release 1.5 with 29 checks and the ECO with 30, and
every own check of both passed. The run took 50 minutes, with CI's run on
a fresh clone beside it for nine and a half.

How the change is made
======================

- ``eco/rtl.patch`` adds the flag to ``apb_regs`` with a synchronous
  reset (a spare flop has no reset pin) and the new ``ID``; ``eco/tb.patch``
  adds the bench's checks. ``make eco-src`` applies both to a copy in
  ``build/eco2/src``, and ``make eco-synth`` synthesizes the copy for
  sign-off's equivalence check.
- ``scripts/eco_nets.py`` proves five signals that the change taps equal
  to nets of release 1.5 (random values on every net, then every input
  combination of the nearest candidates): ``accept`` (``_031057_``), its
  inverse (``net3587``), the index 0 decode (``_029353_``),
  ``!(index[0] & index[1])`` (``_014882_``) and the core reset
  (``net2768``).
- ``flow/eco2.tcl`` reads the 43 connections of ``eco/spares.csv``,
  resolves every one before it changes anything, checks that each spare
  is still tied, connects them, and routes only the touched nets. The
  flow's final report and GDS steps then run in ``build/eco2``.

::

   ECO: 11 spares, 11 new nets, 43 connections
   ECO: 29 nets touched, 0 more nets changed by the router, +93.08 um of wire
   ECO: 0 router violations, detailed routing 0.9 s
   ECO: 0 nets break an antenna rule
   ECO: spare_apb_north_sdfh_1 joins scan chain 12 (clk), now 858 flops

The 29 nets are the 11 new ones, 15 that the change taps or whose pin
moved, and the three tie nets of ``apb_north``, which lost loads. By
layer, sign-off counts +12.0 um on M2, +13.0 on M3, +38.8 on M4, +11.5 on
M5 and +17.1 on M6 (+92.4 um in all), and 145 more vias. The
longest new wire is the queue count's ``QN`` net, 5.44 um before and
34.24 um after. The whole stage, with two extractions and the timing
reports, takes 9 s.

.. figure:: eco-2-spares.png

   The block, with the box round the 11 spares of ``apb_north`` that the
   ECO used (``make eco-picture``, 0.5 um a pixel).

.. figure:: eco-2-close.png

   The used spares boxed among the APB registers, 10 um by 9 um.

What sign-off's frozen check saw
================================

::

   PASS  frozen       7 of 7 items passed
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29 ...
   PASS  goals        9 of 9 items passed
   Power grid check: PASS, the supply nets' wires and vias (185560 lines) equal the start's
   GDS layers: 10 of 46 differ: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0)

The frozen items are the base layers (every cell, fill included, with its
master, place and orientation), the pins, the outline, and V7, M8, V8 and
M9. ``make gds-layers`` compares the two GDS files layer by layer: only
M2 to M6 and V1 to V5 differ, and the only cell instances that differ are
vias (272 removed, 417 added). These are the masks that release 1.6
changes.

New paths
=========

From the ECO stage's own extraction, functional mode. The block's worst
setup and hold are unchanged, and so are sign-off's (+30.7 ps at SS,
+4.0 ps at FF).

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS (ps)
     - hold at FF (ps)
   * - new flop ``D``
     - +276.8
     - +46.7
   * - new flop ``SI`` (from ``events_dropped``)
     - +666.7
     - +28.4
   * - ``pair_count[9]`` ``SI`` (from the new flop; +656.4 and +30.2 before)
     - +656.4
     - +30.2
   * - ``read_hold[8]`` ``D`` (+276.7 and +43.4 before)
     - +219.9
     - +44.9
   * - ``read_hold[0]`` ``D`` (+256.8 and +48.4 before)
     - +213.0
     - +57.0

The taps load paths that release 1.5 had. Through the queue count's
``QN`` the worst setup at SS went from +222.9 to +177.5 ps; through the
other 12 timed nets it fell by at most 59.8 ps (``access_error``'s ``QN``,
+489.1 to +429.3 ps) and stays at +213.0 ps or more. The worst hold at FF
through any tapped net is +26.7 ps. No hold
fix was needed, so no spare buffer went into a path.

Sign-off
========

::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
           pass registers: 12903 of 12903 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  faults       16 of 16 items passed
   SIGNOFF PASS gme_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks of ``make signoff-eco2`` on the changed layout and the
patched copy:

::

   Spare check: 11 spares in use by eco/spares.csv, inputs connected 29/29, outputs driving 11/11; the counts below are of the others
   Spare check: inputs tied 1459/1459
   Spare check: PASS
   Clock check: SS func pass clk insertion 301.2 ps (limit 350) over 12852 sinks
   Clock check: SS func pass clk skew 64.4 ps (limit 80), arrivals 211.7 to 276.1 ps
   Clock check: SS func pass ring registers within 10.8 ps (limit 30)
   Hold cells: 472 in all
   Vt check: PASS, SLVT share 7.0% within 32%
   check-floorplan: all checks passed
   SCAN FLUSH PASS: build/eco2/results/asap7/gme/base/6_final.v, 16 chains (3 s)
   RESET X CHECK PASS: rtl, netlist (1 s)
   SRAM gates: PASS
   Register gates: PASS
   APB unit: 2445 passed, 0 failed
   ECO mutants: 22 of 22 caught
   Events periods: PASS, 17 runs with a watchdog of 150000 cycles
   Views check: SS, TT, FF PASS
   Stack check: SS PASS, FF PASS
   Pin check: PASS, 402 pins and 444 shapes equal to release 1.1
   Power grid check: PASS
   GDS layers: 10 of 46 differ (M2 to M6, V1 to V5)

The reset run takes the changed layout's netlist, which holds the new
flop. Sign-off's crossing check counts 255 crossing register pairs
against release 1.5's 247: the eight new ones run from the held access
fields into the new flop and are qualified under the existing entry for
``u_apb.access_*``, so no new crossing needed a constraint or an entry. The LEF and both modes' SDC files of the views are byte for byte
release 1.5's. ``make eco-lib-diff`` compares the Liberty models with
release 1.5's: 498 of 1,471 tables change at SS, the largest by +1.29 ps
(``apb_prdata[0]`` from ``pclk``; +0.76 ps at TT, +0.52 ps at FF), from
coupling to the new wires beside the APB registers.

``make stack-tolerance`` on the ECO's models gives the same joint as
release 1.5: the southern clock may lag by 124 ps and lead by 191 ps.

Faults
======

Release 1.5's faults are planted in the ECO's folder (the layout, views
and patched copy), with two of its six SRAM and register gate faults.
Three faults of the ECO are each a further patch of the copy:
``queue_full_cleared_by_bit0`` (a clearing write of bit 0 also clears the
flag) and ``queue_full_never_set`` fail the bench's ``events`` run with a
line that names ``QUEUE_FULL``; ``queue_full_clear_wins`` (a clearing
write beats a full queue in the same cycle) fails only the register unit
bench, which places a full-queue cycle at each distance from the access::

   APB unit: 91900755 ERROR EVENTS read 00000000 after a clearing write with a full queue at distance 0, expected 00000100 (QUEUE_FULL 0, expected 1)

Mutants
=======

Sign-off's 50 drawn mutants of the patched RTL caught 28 of 30 and 20 of
20, with the two old survivors, but none landed in the new lines.
``make eco-mutants`` runs 22 one-line mutants of those lines
(``eco/mutants.csv``) against the ``events``, ``ring`` and ``apb`` runs
and the register unit bench. The first run caught 21: a clear that any
writable address performs (``access_index == 7`` stuck at 1) survived,
since no test wrote bit 8 of another register with the flag set. The unit
bench now writes bit 8 of ``CONTROL`` and ``SOFT_RESET`` with the flag set,
and the check catches 22 of 22. Two of them (the clear without ``accept``
and a set that loses to the clear) are caught only by the unit bench.

Against release 1.5
===================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (spares-1)
     - release 1.6 (eco-2)
   * - setup at SS, hold at FF, hold at SS
     - +30.7, +4.0, +23.8 ps
     - +30.7, +4.0, +23.8 ps
   * - power, workload at TT
     - 50.02 mW
     - 50.02 mW
   * - cell area
     - 9,156.3 um2
     - 9,156.3 um2
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted, wire
     -
     - 29, +93 um (356,319 um)
   * - timed endpoints, excepted endpoints
     - 53,304, 320
     - 53,308, 324
   * - hold cells, SLVT
     - 472, 7.0%
     - 472, 7.0%
   * - insertion, skew at SS; SRAM leads; ring registers
     - 301.2 ps, 64.4 ps; 18.1 to 42.9 ps; 10.8 ps
     - the same
   * - static drop
     - 1.33%
     - 1.33%
   * - models, stack
     - 1.4 ps; +201.4 and +131.0 ps
     - 1.4 ps; +201.4 and +131.0 ps
   * - spares used, scan chain 12
     - 0, 857 flops
     - 11, 858 flops

What failed on the way
======================

- The first ECO stage found no register by its netlist name: the
  database holds the DEF's escaped names (``u_apb.read_hold\[8\]``). The
  lookup now compares names without the escapes.
- The chain walk stopped at a flop whose ``QN`` passes a repair buffer
  before the next ``SI``; it now follows buffers and inverters as the scan
  checks do.
- The antenna report of the router is empty when nothing breaks a rule,
  which the first parse read as zero without knowing; the count now comes
  from the command's return value and must be an integer.
- The trial sign-off of the ECO (commit b95a99a) passed every check but
  ``record``, which had no row for the new configuration yet.
- A fresh review of the plan (design review rows 42 to 47) found the
  tapped nets' own paths unreported, the reset tap misnamed, V7 unguarded
  and the supply nets on M1 to M7 compared by no check. Each is fixed or
  answered by a run above.

Not run or not checked
======================

- The new flop's clear-versus-full-queue race and a read in the cycle the
  flag sets are checked only by the register unit bench, which sign-off
  does not run; ``make apb-unit`` and ``make eco-mutants`` run it.
- The top bench clears ``QUEUE_FULL`` for real once a run, since the
  queue fills once; the other clearing cases are in the unit bench.
- The close picture of the ECO boxes the used spares; OpenROAD's picture
  at that scale shows the cells but not the new wires.
