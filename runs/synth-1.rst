synth-1: first synthesis and the choice of LANES
################################################

The whole design was synthesized at the slow corner with LVT, RVT and SLVT
cells, registers kept, clock gates kept and the SRAMs as macros (commit
c85ba11 with the cross-power fix of 676a446, ``make synth``).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
   * - 3
     - 51,695
   * - 4
     - 51,929
   * - 5
     - 51,059
   * - 6
     - 52,633
   * - 7
     - 52,733
   * - 8
     - 53,601
   * - 9
     - 53,611

The first synthesis, before the last RTL changes, gave 50,899 cells and
12,427 registers at five lanes. Five lanes come nearest the planned 50,000
cells, so ``LANES`` stays at 5. The verifier does not shrink below five
lanes: with fewer lanes each row group takes more cycles, and the
verifier then keeps more partial sums and row words in registers.

The verifier is the largest miss against the unit plan (about 8,600 cells
against 5,000). The pixel store gives one address a cycle, so each
reference row is reused for all five vertical offsets, which needs 25
running sums, double-buffered rows and a pixel aligner. The total still
lies within 3% of the plan.
