Speed-2: late gated branches, the lead aim and hold at SS
#########################################################

Three trials of the 833 ps layout, each from the one before, with the
RTL of release 1.3.

- s2 (commit a817876 without its hold round at SS): the tree step lifts
  late gated branches. Whole sign-off and the own checks.
- s3: as s2 with an SRAM lead aim of 45 ps in place of 40 ps. Own clock
  check only.
- s4 (commit a817876): as s2 with a third hold ECO round at SS.
  ``signoff run --only slack`` and the own clock and hold-cell checks.

Late gated branches (s2)
========================

In trial s1 the gate of P0's read registers hung on a leaf that arrived
22 ps late, and the gated branch below it put the registers 40 ps behind
the mean register (record speed-1). The tree step now measures each unit
or bank gate's registers against the mean with placement parasitics, and
a gate whose registers trail by more than 10 ps is tried on the net one
level up, with none, one or two BUFx4 before it. The step logged:

::

    Clock tree: gate u_pixel.u_gate_read0.u_icg moved from clknet_leaf_6_clk to clknet_leaf_3_clk with 0 delay buffers, its 128 registers from +17.0 to -13.5 ps against the mean at SS
    Clock tree: gate u_pixel.u_gate_read2.u_icg moved from clknet_leaf_5_clk to clknet_2_0__f_clk with 0 delay buffers, its 128 registers from +14.7 to -4.5 ps against the mean at SS
    Clock tree: gate u_pixel.u_gate_read3.u_icg moved from clknet_leaf_4_clk to clknet_2_0__f_clk with 1 delay buffers, its 128 registers from +15.2 to +12.8 ps against the mean at SS

The skew with the SRAM pins counted fell from 93.5 to 46.5 ps at SS, and
sign-off's port skew from 39.6 to 18.3 ps. The latest register is now in
the result queue, 19 ps behind the mean. Its gate and the peak unit's read
-5.0 and -2.3 ps at the estimate and about +18 ps after routing, so the
estimate still misses a late leaf by about 20 ps.

.. list-table:: SRAM leads at SS, ps (aim 40 at the estimate)
   :header-rows: 1

   * - SRAM
     - estimate
     - routed (own check)
   * - P0
     - 44.5
     - 21.6
   * - P1
     - 40.3
     - 26.6
   * - P2
     - 47.8
     - 19.2
   * - P3
     - 33.3
     - 23.5
   * - S0
     - 38.9
     - 10.3
   * - S1
     - 33.4
     - 21.4
   * - S2
     - 33.5
     - 27.2
   * - S3
     - 22.5
     - 26.7

Sign-off of s2 (``make signoff``, build s2) passed every check that does
not rest on the bench, with 50.09 mW of power, 9,068 um2 of cells and
+25.7 ps of setup at SS. It failed the bench, gatesim, coverage and
mutants on the events run's watchdog (specification, section 14), and
the slack check on one hold path at SS:

::

    fail hold/func/SS: -0.001079 ns (at least 0), scan_in[5] to u_peak.sample_value[10]$_DFF_P_/SI; 1 of 26528 endpoints miss, by 0.001079 ns in all

The capture register sits in the peak unit's branch, which came out about
18 ps late. The hold ECO repaired FF alone, where the same path had
margin, since the whole tree is faster there.

The lead aim (s3)
=================

The routed leads of s2 lay 4 ps above to 29 ps below their estimates, 15
ps below on average, and S0 ended at 10.3 ps against the check's lower
bound of 10 ps. Trial s3 raised the aim to 45 ps to centre the routed
leads. The tree step's choices move in steps of a delay buffer (about
20 ps) or a level, so S3's choice went from 22.5 to 53.1 ps at the
estimate, and after routing:

::

    Clock check: SS func FAIL SRAM u_spectrum.u_s3.u_ram at 188.9 ps, leads the mean register by 57.8 ps (designed 10 to 55)

The aim stays at 40 ps.

Hold at SS (s4)
===============

The hold ECO on the routed design now runs one round a corner as
``flow/config.mk`` lists them: FF, FF, then SS. In s4 the third round
added one delay cell. ``signoff run --only slack`` on s4 passed all 42
items: setup +25.7 ps at SS, hold +4.1 ps at FF. The own clock check
passed with 46.5 ps of skew, and 422 hold cells stand in the layout
(``make hold-report``). The layout of s4 is that of the record run
speed-3.
