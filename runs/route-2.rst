route-2: the denser M5 grid, and the first SIGNOFF PASS
########################################################

The route-1 design was rebuilt with the core's M5 straps at a 2.7 um
pitch instead of 10.8 um, and with the 32 unread APB inputs listed under
``[[allow]]`` with the specification's reason (see :doc:`route-1`). The
RTL is that of commit 5b361ad. ``make signoff SIGNOFF_ARGS=--record`` ran
the flow to GDS, the whole sign-off and the project's own checks.

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS gme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Clock check: SS func pass clk insertion 304.0 ps (limit 350) over 12842 registers
   Clock check: SS func pass clk skew 24.9 ps (limit 80), arrivals 254.0 to 278.9 ps
   Clock check: SS func pass ring registers within 4.2 ps (limit 30), north mean 265.5, south mean 265.0 ps
   Vt check: PASS, SLVT share 4.3% within 32%
   SCAN FLUSH PASS: build/gme/results/asap7/gme/base/6_final.v, 16 chains
   RESET X CHECK PASS: rtl, netlist

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - static drop, worst rail
     - 2.68%
     - 1.18% (8.3 mV)
   * - setup slack, SS
     - +44.7 ps
     - +40.2 ps
   * - hold slack, FF
     - +5.7 ps
     - +8.4 ps
   * - clk insertion, SS
     - 286.8 ps
     - 304.0 ps
   * - clk skew, SS
     - 25.9 ps
     - 24.9 ps
   * - ring registers, north against south, SS
     - 8.7 ps
     - 4.2 ps
   * - power (workload, TT)
     - 69.0 mW
     - 69.1 mW
   * - utilization
     - 57.2%
     - 57.3%

The clock figures hold in both modes at SS, TT and FF (TT 226.9 ps and
23.5 ps, FF 185.0 ps and 23.4 ps). The drop is computed over the default
feed, every M9 strap of the block; the chip's bumps are not known, and in a
stack the chip grid's own drop adds to the block's, which is why the block
is budgeted at about half of the 2%. The drop figure rests on the macro
power of the limits file and on Liberty, and is an estimate.

Not covered by this run: the Liberty models and the two-high stack
timing, which are built and checked by separate targets, and the 4,286
hold cells against the 760 budgeted (:doc:`route-1`).

Clean rebuild
=============

``make signoff`` was then run in a fresh clone of commit e6fc187 with an
empty build folder. It rebuilt synthesis, layout and GDS and gave
``SIGNOFF PASS gme: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with the record check holding the figures within 2% of
``runs/signoff.csv``, and the project's own checks passed (exit 0).
