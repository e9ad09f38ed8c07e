place-3: the log-polar unit pipelined
#####################################

The placed runs before this one missed 943 ps in ``u_logpolar``
(:doc:`place-1`). Re-run with the flow's two corners on the RTL of
c85ba11 and 676a446, the miss was -88.4 ps with TNS -1,108 ps. Commit
5b361ad changed three units, with every result bit unchanged:

- ``log_polar``: the phase selects are decoded a cycle early into one
  register for each group of consumers, the four bilinear factors shift
  out of one register, the energy and the leading-one search are split
  over two stages each, and weight times level is a stage of its own. The
  job takes one cycle more (16,405 cycles).
- ``hann_window``: the coefficient and pixel products are built from
  nibble products, using a padding stage that was already there, so the
  sample timing is unchanged.
- ``cross_power``: one of the three padding registers at the end moved
  into the result product, which keeps exactly 16 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - cells
     - registers
   * - before (c85ba11 and 676a446, re-run)
     - -88.4
     - -1,108
     - 51,174
     - 12,532
   * - place-3 (5b361ad)
     - 0.0 (worst path +16.4)
     - 0
     - 51,931
     - 12,893

The worst paths are now in the cross-power squares (+16.4 ps) and input
products (+19.9 ps), the FFT twiddle multipliers (+21.9 to +24.4 ps) and
the log-polar magnitudes (+22.4 to +24.3 ps). These move by 15 to 30 ps
from one placement to the next, since synthesis builds the slowest adders
that its estimate allows.

The unit benches, the top-level bench (all runs, 24,704 cycles a pair) and
the equivalence check of the placed netlist against the RTL passed. Hold
at placement was -10.9 ps, from ``scan_in[3]`` into the first scan flop of
``u_ingest``, with ideal clocks; hold is repaired after the clock tree.
