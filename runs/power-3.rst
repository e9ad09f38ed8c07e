Power-3: switching priced in synthesis, SRAM leads set within a level
######################################################################

Second attempt at the power goal, on power-2's RTL and tree, built with
``make gds`` and measured by ``signoff run --only power``.

What changed and why
====================

- Synthesis prices switching at twice its share in area
  (``synthesize -power 2``, with clock gating off so that the block keeps
  its five unit gates). Power-1 found 4.6 mW in combinational logic, most
  of it in the FFT; a trial on the delay-line RTL alone (run synp) gave
  67.35 mW against 68.16 mW without the price, 0.34 mW of it in the
  combinational logic.
- The tree step tries each SRAM clock buffer size (BUFx16f, BUFx8, BUFx4,
  BUFx2) on each of the two levels above the pin registers' leaf, and
  keeps the one nearest the designed lead, now 40 ps. Power-2's leads of
  up to 60 ps broke the clock check.

Result
======

.. list-table:: mW on the workload at TT (``make power-report``)
   :header-rows: 1

   * - group
     - power-2
     - power-3
   * - SRAM macros
     - 43.86
     - 43.86
   * - register clock pins
     - 10.46
     - 10.47
   * - clock tree
     - 4.06
     - 4.08
   * - combinational logic
     - 3.81
     - 3.66
   * - other sequential
     - 3.41
     - 3.42
   * - timing repair buffers
     - 0.45
     - 0.42
   * - hold cells
     - 0.03 (256)
     - 0.06 (664)
   * - all (sign-off ``power_mw``)
     - 66.08
     - 65.96

``make check-clocks`` passed: skew 71.8 ps at SS, SRAM leads 21.9 to
46.6 ps. Worst paths: setup at SS +24.5 ps
(``u_fft.u_stage0_twiddle.cosine[1]`` to ``k1_low[24]``), hold at FF
+3.8 ps (between two bits of ``u_pixel.pin_wdata[3]`` on the scan chain).

What failed
===========

- The price on switching bought 0.15 mW of combinational power for
  208 um2 of cells: 9,133.0 um2 against the locked 9,140 um2, with nothing
  left for repair. It was taken out again.
- The smaller leads put 177 hold cells back on the SRAM inputs (664 in
  all, over the 600 aimed at), and BUFx2 and BUFx4 at an SRAM clock pin
  gave 65 ps of slew at SS.
- Power stayed 0.96 mW above the goal.

.. image:: power-3.png
   :width: 450
