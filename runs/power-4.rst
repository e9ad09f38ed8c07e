Power-4: negative-edge flops on inverted leaves (trial, not taken)
###################################################################

Third attempt at the power goal, aimed at the register clock pins (10.5 mW,
power-1), which no change within the five unit gates had touched. The kit's
negative-edge scan flop (SDFLx1) is given 0.505 fJ a clock cycle in the
view against 0.567 fJ for the positive-edge SDFHx1, averaged over the
states. After the tree was built, every leaf buffer that drove only
positive-edge scan flops became an inverter of about the same drive
(BUFx6f to INVx5, and so on), and its flops took the negative-edge cell of
the same size and Vt, so that they still capture at the rising edge of
``clk``. 428 leaves and 12,815 of the 12,894 flops changed. The step ran
in a trial copy of the tree step's hook, on the placement of trial run m3
(power-5's RTL with a weaker trunk), and the flow then ran to the final
report as usual.

``signoff run --only equiv,rtl,gatesim,clocks,power,slack`` passed all six:
the netlist was proved equal to the RTL, the gate-level runs passed, the
clock check held, and setup was +31.3 ps at SS and hold +0.6 ps at FF.

.. list-table:: mW on the workload at TT (``make power-report``)
   :header-rows: 1

   * - group
     - m3 (same placement)
     - power-4
   * - SRAM macros
     - 43.86
     - 43.86
   * - register clock pins
     - 10.47
     - 10.37
   * - clock tree
     - 4.19
     - 3.80
   * - combinational logic
     - 3.88
     - 3.78
   * - other sequential
     - 3.20
     - 3.11
   * - timing repair buffers
     - 0.49
     - 0.52
   * - hold cells
     - 0.02 (510)
     - 0.10 (1,279)
   * - all (sign-off ``power_mw``)
     - 66.12
     - 65.54

Why it was not taken
====================

- The register clock pins fell by only 0.10 mW, not the 1.1 mW that the
  averaged view figures promised: the timer charges the negative-edge cell
  nearly as much in the states that the workload holds. Most of the
  0.58 mW came from the inverters at the leaves, which draw less than
  buffers.
- Hold cells rose from 510 to 1,279 (538 of them on scan inputs, where
  chains now join flops of both cells), against at most 600.
- The own checks assume positive-edge registers: ``make check-clocks``
  reads the rising arrival at each clock pin, and the scan chain file
  refuses a chain that mixes cell types. Both would have to follow the
  clock's inversions first, and the scan chain file's edges would change
  for the test program.
- With it the block would still draw 65.54 mW, over the goal.

A tree of inverters without the flop change was tried at the tree stage as
well (``make power-stage``): 47.0 and 47.2 mW against 46.6 mW for the
buffer tree, since the builder needed 775 to 799 cells instead of 472.

.. image:: power-4.png
   :width: 450
