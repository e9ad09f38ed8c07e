Power-2: delay lines, operand isolation and a lighter clock tree
#################################################################

First attempt at the power goal. Built with ``make gds`` from the RTL of
commit ee4788b and the tree settings below (an earlier form of the
settings that power-5 committed), then ``signoff run --only power``.
Power of version 2 rebuilt with release 1.1's settings (run v2-base, same
flow, same day) is the reference, since a new layout of the same RTL does
not land exactly on release 1.1's figure (68.40 against 68.21 mW).

What changed and why
====================

- RTL: the delay lines hold odd stages inverted, so each stage's ``QN``
  drives the next ``D`` without the inverter that the QN-only scan flop
  needed (synthesis: 2,023 cells and 2,878 inverters fewer). With this
  alone, run pol measured 68.16 mW.
- RTL: each pixel SRAM's and each bank's write register loads only for its
  own writes, the ingest's data register only with a beat, and the
  window's pixel index stops after the last pixel of a word (power-1:
  data that nobody reads).
- Tree: the sink clusters are driven by BUFx6f (1.45 fJ a cycle against
  2.9 fJ for a BUFx12f), up to 40 sinks and 65 ps of slew at SS
  (``-sink_clustering_buffer``, ``-sink_clustering_size 40``,
  ``-max_slew 65``). At the tree stage, ``make power-stage`` read
  48.65 mW for the old tree and 48.10 mW for this one, the best of ten
  settings tried there whose slew stayed near 60 ps.

Result
======

.. list-table:: mW on the workload at TT (``make power-report``)
   :header-rows: 1

   * - group
     - v2-base
     - power-2
   * - SRAM macros
     - 43.86
     - 43.86
   * - register clock pins
     - 10.52
     - 10.46
   * - clock tree
     - 4.84
     - 4.06
   * - combinational logic
     - 4.66
     - 3.81
   * - other sequential
     - 3.77
     - 3.41
   * - timing repair buffers
     - 0.58
     - 0.45
   * - hold cells
     - 0.17 (698)
     - 0.03 (256)
   * - all (sign-off ``power_mw``)
     - 68.40
     - 66.08

By unit, the pixel store's logic fell from 0.44 to 0.02 mW, the window
from 0.95 to 0.63 mW and the stream inputs' cells from 0.30 to 0.03 mW.
Cell area 8,924.6 um2 (v2-base 9,040.7 um2).

Worst paths of the final report: setup at SS +27.9 ps
(``u_logpolar.g_map[1].magnitude_re[3]`` to ``square_cross[0][15]``),
hold at FF +2.6 ps (``s_axis_tdata[33]`` to ``u_ingest.wr_data[33]``).

What failed
===========

``make check-clocks`` failed at SS: the skew, with the SRAM clock pins
counted, was 83.5 ps against 80, and P2, S0 and S1 led the mean register
by 59.9, 59.4 and 58.4 ps against at most 55. The slower leaves delay only
the registers, while each SRAM's own BUFx16f hangs one level up, so one
level of the tree now gives 50 to 70 ps of lead, and the tree step had no
finer choice. The same lead removed nearly every SRAM hold cell. TT slew
at the clock pins was 44.3 ps (sign-off allows 60). Power stayed 1.08 mW
above the goal.

.. image:: power-2.png
   :width: 450
