Compact-1: the compact outline at 65% utilization
#################################################

Release 1.8 lays the block out a second time, at the compact outline of
specification section 17: core 189.918 by 227.880 um, die 192.078 by
230.040 um (44,186 um2, against 51,153 um2), with the RTL, bench, flow
scripts and limits of release 1.7. Only the outline differs
(``flow/compact.mk``). The bands, pins, SRAM places, grid and spare groups
follow from the core by the same scripts.

Two trials were built, and they have the same layout. Trial r0 ran in a
scratch clone of commit 8179071 during the review of section 17, with the
core sized from the netlist at 65%. Trial c1 (commit ab18fec, ``make
gds-compact`` at 8 threads) has the core held at the same size. Both
final DEFs have SHA-256 8df1d28fae9c3f5b…. ``make signoff-compact
SIGNOFF_ARGS=--record`` at commit 6c4e0b1 rebuilt nothing and gave
SIGNOFF PASS, 29 checks, faults 9 of 9, nothing pending, and every own
check passing (19 min):

::

    PASS  slack        42 of 42 items passed, 148 s
    PASS  ir           2 of 2 items passed, 642 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 155 s
    figures: bench_pair_cycles=24704 bench_cycles=1.5404e+05 synth_cells=50740 die_area_um2=44186 core_area_um2=43279 cell_area_um2=9205.7 wire_length_um=3.519e+05 power_mw=50.546 period_ns=0.833 setup_slack_ns=0.026009 hold_slack_ns=0.003527 timed_endpoints=53308 exceptions=9 excepted_endpoints=324 max_delays_ns=10.833
    SIGNOFF PASS gme_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    Clock check: SS func pass clk skew 48.5 ps (limit 80), arrivals 226.4 to 274.9 ps
    Clock check: SS func pass ring registers within 6.7 ps (limit 30), north mean 267.9, south mean 268.1 ps
    Spare check: PASS
    Stack check: SS pass setup slack +239.9 ps from u_north/ring_out_data[6] to u_south/ring_in_data[6]
    Stack check: FF pass hold slack +134.5 ps from u_north/ring_out_data[56] to u_south/ring_in_data[56]
    Pin check: PASS, outline and 400 signal pins as planned, 65 ring bits north and south at the same x, the others west, east empty

The compact configuration's faults are those of the layout and its views.
The pin check against the plan (``make check-pins-compact``) failed on the
abstract with one ring input moved one M5 track east, with ``Pin check:
FAIL, ring_in_data[5] M5 at x 26.556, planned x 26.508``. The checks that
read the RTL alone run once, in the standard outline's sign-off.

The standard outline is unchanged. With the outline made a setting (commit
ee41f60), ``make gds`` in a new build folder gave the final DEF of run
taps-1 (SHA-256 cc99134997074518…).

Placement and global route
==========================

The placed design fills 65% of the core by the flow's own count (56% in
taps-1), and 66.0% by the specification's measure once routed. The
picture of the placement shows what the review of section 17 had measured
in trial r0: the placer moves logic out of the narrower channels into the
end bands. The south band holds 2,098 um2 of cells against 1,593 um2, and
the cross-power channel 516 um2 against 148 um2, while the pixel and FFT
channels hold 2,364 and 2,048 um2 against 2,739 and 2,415 um2.

.. list-table:: At global route, trial c1 against taps-1's flow (the same DEF as taps-1)
   :header-rows: 1

   * - figure
     - standard
     - compact
   * - overflow of the first routes
     - 6,535 tracks on 2,814 gcell edges
     - 5,079 tracks on 3,242 gcell edges
   * - overflow after the router's rounds
     - 0
     - 0
   * - use of the routing tracks, M2 to M7
     - 10.9%
     - 13.6%
   * - tightest area
     - (28.5, 127.7) um, 100%
     - (28.5, 115.1) um, 101%
   * - wire length
     - 452,163 um
     - 461,585 um
   * - setup WNS at SS after the tree's repair, at global route
     - 0, 0
     - 0, 0
   * - hold WNS at FF after the tree's repair, at global route
     - -7.1 ps, -13.9 ps
     - -6.9 ps, -7.8 ps

The tightest area lies in both outlines 5 um east of P0 and P1, where
the stream nets, which cross the pixel slot on M6, come down into the
pixel channel; the congestion picture (``make congestion-picture-compact``,
``compact-1-congestion.png``) shows the same column and no hot spot in
the narrower channels. The global-route stage repairs setup only, and the
routed design's hold ECO mends the hold misses, as in the standard flow.
With no overflow and timing met at global route, the trial went on to
detailed routing, which ended with no violation.

.. image:: compact-1.png

Figures against run taps-1
==========================

.. list-table::
   :header-rows: 1

   * - figure (target)
     - taps-1, standard
     - compact-1
   * - setup at SS (at least 0)
     - +29.0 ps
     - +26.0 ps
   * - hold at FF, at SS (at least 0)
     - +3.4 ps, +15.4 ps
     - +3.5 ps, +9.4 ps
   * - power, workload at TT (at most 55.0 mW)
     - 50.21 mW
     - 50.55 mW
   * - of which clock tree, switching
     - 4.48 mW, 7.41 mW
     - 4.67 mW, 7.61 mW
   * - cell area (at most 9,430 um2)
     - 9,165.9 um2
     - 9,205.7 um2
   * - hold cells (at most 600): D, SRAM, gate, scan inputs
     - 325: 176, 68, 10, 71
     - 409: 188, 74, 59, 88
   * - SLVT share (at most 32%)
     - 6.3%
     - 6.1%
   * - clock insertion and skew at SS (350 ps, 80 ps)
     - 290.1 ps, 52.9 ps
     - 296.6 ps, 48.5 ps
   * - SRAM leads at SS (15 to 50 ps)
     - 21.4 to 37.6 ps
     - 17.8 to 34.1 ps
   * - ring registers at SS (within 30 ps)
     - 6.6 ps
     - 6.7 ps
   * - static IR drop, worst rail (at most 2%)
     - 1.21% (8.5 mV)
     - 1.26% (8.8 mV)
   * - models against the routed block (within 10 ps)
     - 1.4 ps
     - 1.1 ps
   * - two-high stack, setup at SS and hold at FF
     - +185.5 ps, +125.5 ps
     - +239.9 ps, +134.5 ps
   * - ring joint: the southern clock may lag, lead
     - 119 ps, 176 ps
     - 128 ps, 228 ps
   * - utilization, cells and SRAMs over the core
     - 56.9%
     - 66.0%
   * - die (compact: at most 45,000 um2)
     - 51,153 um2
     - 44,186 um2
   * - wire length
     - 343,665 um
     - 351,896 um
   * - cycles a pair (at most 26,000)
     - 24,704
     - 24,704
   * - DRC, LVS
     - pass
     - pass
   * - spares free, spare check
     - 696 of 696, pass
     - 696 of 696, pass

Four trials of release 1.5 at one RTL read 18.3 to 25.3 ps of setup slack
in the flow and 472 to 659 hold cells (record spares-1), and the routed
wire of the standard outline's last three layouts lay between 343,665 and
356,227 um, their insertion between 290.1 and 307.8 ps and their drop
between 1.21% and 1.33% (record taps-1). Setup, hold, the SLVT share, the
skew, the SRAM leads and the insertion (+6.5 ps) lie within that spread.
The changes read here are these.

- Wire length rose by 2.4% where section 17 first expected it to fall.
  The placer moves logic from the narrower channels into the end bands
  (above), so more nets run along the strips. Power rose by 0.33 mW with
  it: the tree by 0.19 mW and switching by 0.21 mW, while the SRAMs'
  26.69 mW and leakage stayed.
- Hold cells rose by 84. Those fed from stream inputs rose from 10 to 57
  (``s_axis_tuser`` 2 to 29, ``s_axis_tdata`` 7 to 25), and 56 of them pad
  the AO32 gates before the ingest's write data, pair tag and pair select
  registers. The ingest's registers other than the write data (the tag
  and control) arrive 8.9 ps after the mean register at SS, against
  4.6 ps in taps-1, and its write data registers 11.9 ps in both. The
  other 37 lie within the trials' spread. Cell area rose with them, by
  39.8 um2.
- The static drop rose by 0.05 points, within the spread but less than
  the 0.2 points that section 17 estimated from the strap count. In both layouts the worst
  point is a clock buffer of the third level (``clkbuf_3_3`` at x 125,
  y 185 in taps-1, ``clkbuf_3_5`` at x 160, y 177 here), so the drop is
  set by the local current between two M9 straps more than by the block's
  total current.
- The joint's lead tolerance rose from 176 to 228 ps. The setup
  constraint of ``ring_in_valid``, which enables the 64 data registers of
  the ring input, fell from 201.6 to 95.7 ps at SS at the model's largest
  table point, so the joint's worst setup path moved from the valid bit
  to data bit 6 (+185.5 to +239.9 ps). The lag tolerance rose by 9 ps with
  the hold at FF across the joint (+125.5 to +134.5 ps).

The hold slack at FF stays the thinnest margin, at +3.5 ps on S2's write
data (``wd_in[33]``), against the route ECO's aim of 4 ps.

Not run or not checked
======================

- No third trial: the first one met every target, so no other floorplan
  was tried at 65%.
- The compact block was not timed in a column with standard copies, which
  cannot abut it (the ring pins do not meet).
