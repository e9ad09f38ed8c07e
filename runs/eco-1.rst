eco-1: version 2 by ECO on the routed release 1.0
#################################################

Version 2 adds the register ``EVENTS`` at 01C, whose bit 0 ``DROPPED`` is
set with each increment of ``DROP_COUNT`` and cleared by writing 1, and
reads 474D4502 from ``ID`` (specification, section 6.1). The change was
asked for after release 1.0, so it was made as an ECO: the RTL, bench,
constraints and scripts of release 1.0 stay as they are, and ``make gds``
still rebuilds its database byte for byte.

How the change is made
======================

- ``eco/rtl.patch`` changes ``apb_regs`` (mapped and writable decode of
  01C, the ``events_dropped`` flop, two read data bits, the ``ID``
  constant), and ``eco/tb.patch`` adds the bench test ``events`` and the
  unit bench's model of the flag. ``make eco-src`` applies both to a copy
  in ``build/eco1/src``, and ``make eco-synth`` synthesizes the copy with
  the release's synthesis script.
- ``scripts/eco_patch.py`` compares the new netlist with the routed one.
  Registers and ports keep their names, so both netlists are simulated on
  the same 16,384 random values of every register and input. For each
  register in ``eco/registers.txt`` it copies the new next-state cone
  into the routed design, but stops at every net that the routed design
  already has: a candidate found by random values is taken only after
  both cones have been evaluated on every combination of their inputs (up
  to 22), so no match rests on chance. Routed gates that drive nothing
  afterwards are removed.
- ``flow/eco1.tcl`` runs on the routed 1.0 database. It makes the edits,
  puts the new flop into the ``clk`` chain of the nearest flop on an
  ungated leaf (after ``u_apb.drop_count[11]`` on chain 11) and on that
  flop's leaf buffer and scan enable, removes only the fill within 4 um
  and two rows of each new cell, legalizes the new cells with every 1.0
  cell locked, and routes the touched nets again. It then extracts the
  layout, reports the touched paths at both corners, and lets repair work
  with every 1.0 cell held (``dont_touch``); repair found nothing to mend.
  The flow's final report and GDS steps then run in ``build/eco1``, which
  is laid out like the release's build folder, so every check of the
  project runs there unchanged.

Cells and nets
==============

.. list-table:: Frozen figures of ``signoff/gme_eco1.toml``, run eco-1
   :header-rows: 1

   * - figure
     - value
     - goal
   * - cells_added
     - 24 (23 gates, one scan flop)
     - at most 24
   * - cells_removed
     - 15 (the old next-state gates of ``read_hold[1:0]``,
       ``access_error`` and ``access_byte_write[1:0]``)
     - at most 15
   * - cells_moved, cells_resized
     - 0, 0
     - 0, 0
   * - nets_rerouted
     - 85 (68 whose pins changed, 17 neighbours moved by the router)
     - at most 85

Ports, pins, pin order, outline, placement and the clock tree are held
by ``[frozen]``. The 15 removed gates and the new flop (a new sink of
``clknet_leaf_41_clk``) are named under ``except``. 319 fill cells gave
way and the gaps were filled again; sign-off's placement item does not
count fill.

Timing of the touched paths
===========================

From the flow's extracted layout, worst of SS and FF, before the change
(release 1.0) and after it. The ``clk`` group is the register-to-register
check, and the endpoints fed from the APB side's access fields also meet
the crossing's maximum delay in the ``path delay`` group.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - ``read_hold[0]``
     - +416.4 (max delay +379.6)
     - +371.5 (max delay +321.6)
     - +45.7
     - +64.1
   * - ``read_hold[1]``
     - +429.6 (max delay +392.6)
     - +413.8 (max delay +363.6)
     - +44.2
     - +53.2
   * - ``events_dropped`` (new)
     -
     - +452.4 (max delay +413.6)
     -
     - +58.7
   * - ``drop_count[10]`` scan input (after the new flop)
     -
     - +754.7
     -
     - +27.8
   * - ``access_error`` (``pclk``)
     - +4635.0
     - +4632.0
     - +38.8
     - +34.4
   * - ``access_byte_write[0]`` (``pclk``)
     - +4586.1
     - +4574.9
     - +14.6
     - +17.3
   * - ``access_byte_write[1]`` (``pclk``)
     - +4585.3
     - +4574.7
     - +14.7
     - +17.0

The block's worst paths are elsewhere and did not change.

.. list-table:: The block before and after, sign-off figures (release-1 and eco-1)
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup slack, SS
     - +35.4 ps
     - +35.4 ps
   * - hold slack, FF
     - +3.5 ps
     - +3.5 ps
   * - timed endpoints
     - 53,274
     - 53,278
   * - cell area
     - 9,052.4 um2
     - 9,053.5 um2
   * - wire length
     - 324,701 um
     - 324,866 um
   * - power (workload, TT)
     - 68.21 mW
     - 68.21 mW
   * - static drop, VDD
     - 1.22%
     - 1.22%
   * - clk insertion and skew, SS
     - 290.4 ps, 74.1 ps
     - 290.4 ps, 74.1 ps

Checks
======

Run eco-1 is ``make signoff-eco1 SIGNOFF_ARGS=--record`` at commit
fc8baa9, which wrote the ``gme_eco1`` rows of ``runs/signoff.csv``. It took
20 min 30 s on eight threads, the rebuild of release 1.0 aside.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 256 s
           note: placement: frozen.except allows 15 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 269 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  mutants      2 of 2 items passed, 758 s
           note: survivor 9 (all): .../eco1/src/rtl/fft64.sv:167: ...
           note: survivor 13 (all): .../eco1/src/rtl/hann_window.sv:136: ...
   PASS  rtl          7 of 7 items passed, 868 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 78 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gme_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   Clock check: SS func pass clk insertion 290.4 ps (limit 350) over 12851 sinks
   Vt check: PASS, SLVT share 4.3% within 32%
   check-floorplan: all checks passed
   SCAN FLUSH PASS: build/eco1/results/asap7/gme/base/6_final.v, 16 chains (3 s)
   RESET X CHECK PASS: rtl, netlist (1 s)
   Views check: SS 4365 arc readings at 3 points, worst difference +1.4 ps (ring_out_data[6] late_rise on clk at 90 ps, 30 fF), tolerance 10 ps
   Stack check: SS pass setup slack +347.1 ps from u_north/ring_out_data[3] to u_south/ring_in_data[3]
   Stack check: FF pass hold slack +141.3 ps from u_north/ring_out_valid to u_south/ring_in_valid

Mutants: 28 of 30 and 20 of 20 in control with the second bench (the
same draw and survivors as release 1.0); coverage 99.8% of lines and 99.5%
of branches, with every line and branch of the patched ``apb_regs``
reached. The fault of the views check runs only at a release.

The equivalence check proves each of the 12,894 registers of the changed
layout equal to the synthesis of the patched RTL, and the RTL check
compares it with the patched RTL itself, both with no point left
undecided beyond those that release 1.0's RTL check also leaves to random
runs. ``make scan-flush`` shifts chain 11 with its 858 flops, and the scan
chain file of the views lists the new flop at position 474 of chain 11.

Picture
=======

The new cells (highlighted) among the APB registers at the west edge, from
``make eco-picture``:

.. image:: eco-1.png

What went wrong on the way
==========================

- The first patch reported ``access_byte_write[0]`` as unchanged. Its new
  function differs only for a write to 01C issued with ``apb_psel``,
  ``apb_penable`` and ``apb_pstrb[0]`` high and the handshake idle, about
  one input combination in 65,536, and none of the 16,384 random values
  hit it. Since then every candidate is proved on all input combinations
  before it is taken, and the generator rejected that match and copied the
  new logic. The equivalence check of sign-off would also have failed on
  it.
- The walk from the new flop to its chain's ``scan_out`` port stopped at
  the chain's end, where the port buffer drives a second buffer. The walk
  now follows any chain of buffers.
- The repair round routed the 65 patch nets a second time although repair
  had changed nothing. It now routes only what repair added or resized.

Not checked, and weaknesses
===========================

- The mutant draw of the patched RTL equals release 1.0's, and none of its
  mutants lands in the new logic. After this run and the release, two
  faults of the configuration plant errors in the patched copy of the RTL
  (a clearing write that wins over a drop in the same cycle, and a soft
  reset that clears the flag), and the bench's ``events`` run fails on
  each (``signoff run signoff/gme_eco1.toml --only faults``: 8 of 8 caught,
  the release-only fault aside). The unit bench of ``apb_regs`` was seen to
  fail on nine such hand-made faults, outside the sign-off.
- ``presetn`` falling during a clearing write is left open by the
  specification (the write may or may not be performed), and no test
  drives it.
- The patch generator proves each shared net on at most 22 inputs; a
  candidate with a wider cone is not taken, and the logic is copied.
