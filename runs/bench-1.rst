Bench-1: the events run at any clock ratio, and the register gate monitor
#########################################################################

Release 1.4 (commit e2a5060) met every target at 833 ps but was not
signed off. The bench, gatesim, coverage and mutants failed on the
testbench's ``events`` run alone. This run changes the testbench and
nothing else, and signs off release 1.4's layout, unchanged, as release
1.4.1.

Cause
=====

The ``events`` run sweeps a dropped frame across each ``clk`` cycle of an
APB transfer, three timed accesses for each offset. The access is
performed a fixed number of ``clk`` edges after the first ``clk`` edge
that follows the transfer's second ``pclk`` edge, so all timed accesses
must see ``clk`` at a known phase. Release 1.4's bench chose one phase of
the next ``clk`` edge at a ``pclk`` edge and waited for it within a
sixteenth of a period. At 833 ps, 12 ``clk`` periods are 9,996 ps, so the
phase moves by 4 ps a ``pclk`` cycle and each access waited up to 183
``pclk`` cycles. The run needed 410,657 cycles, and its watchdog of
150,000 ended it. At 909 ps (11 periods are 9,999 ps) it needed 372,857.
At 1,000 ps the phase never moves, so the wait either succeeded at once
or gave up after 1,000 ``pclk`` cycles, by the seed's phase alone.

Fix
===

The bench now judges the ``pclk`` edge that it has (specification,
section 14):

- An edge is steady when no ``clk`` edge comes within 2 ps of it or of
  the transfer's next ``pclk`` edges (its length in ``pclk`` cycles and
  one more). Their distances to ``clk`` follow from the present one and
  the two periods. RTL and netlists are simulated without cell delay, so
  2 ps keeps every ``clk`` edge clear of a race between a netlist's clock
  trees and of the bench's sample 1 ps after a ``pclk`` edge.
- Where the phase puts one more ``clk`` edge before the access phase than
  a start just after a ``clk`` edge would, the timed drop moves one edge
  later. An offset thus has one meaning at every phase. Release 1.4's
  chosen phase at 943 ps and 875 ps had that extra edge, which is why the
  crossing moved from offset 23 to 22 and from 24 to 23 there.
- Where no steady edge comes in 16 ``pclk`` cycles, one low phase of
  ``pclk`` is made 5 ps longer. Seed 340 at 1,000 ps puts every ``pclk``
  edge on a ``clk`` edge, and seed 149 at 875 ps one edge in seven within
  1 ps of one, which every transfer spans.

The watchdog stays at 150,000 cycles. ``make events-periods`` replaces
``make events-long`` and its copy of the bench, and the two ``EVENTS``
faults are judged by the sign-off bench's ``events`` run again.

The ``events`` run on the RTL, before (release 1.4's bench with its
watchdog raised to 2,000,000, ``make events-periods
EVENTS_BENCH=<e2a5060's tb/gme_tb.sv> EVENTS_WATCHDOG=2000000``) and after:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - seed
     - before, cycles
     - after, cycles
     - longest wait after (``pclk`` cycles)
   * - 943 ps
     - 9, 21, 47
     - 99,499, 99,567, 100,494
     - 84,069, 84,137, 84,969
     - 4, 7, 7
   * - 833 ps
     - 9, 21, 47
     - 410,657, 410,782, 405,817
     - 98,160, 98,285, 97,438
     - 7, 7, 7
   * - 909 ps
     - 9, 21, 47
     - 372,857, 377,515, 381,007
     - 87,511, 88,340, 88,257
     - 9, 8, 10
   * - 1,000 ps
     - 9, 21, 47
     - fail: no edge with the chosen phase
     - 79,007, 79,011, 79,006
     - 0, 0, 0
   * - 830 ps
     - 9, 21, 47
     - 112,021, 112,038, 112,043
     - 98,021, 98,026, 98,031
     - 0, 0, 0
   * - 1,000 ps
     - 340
     - fail: no edge with the chosen phase
     - 79,898
     - 16, one slip
   * - 875 ps
     - 149
     - 93,669
     - 91,863
     - 16, one slip

Every run after the fix passed within its watchdog and saw the crossing.
The drop lands in or after the cycle of the access from offset 22 at
943 ps, 25 at 833 and 830 ps, 23 at 909 and 875 ps, and 21 at 1,000 ps.
No failure was the design's.

Register gate monitor
=====================

``tb/register_gate_monitor.sv`` checks the gated clocks of the four pixel
read data registers and of the result queue at every ``clk`` edge, in the
way of the SRAM gate monitor. A read data register must load at the edge
after its SRAM's read edge (chip enable high, write enable low), except
after a read under the job reset, which clears the read. The queue must
load when it takes or gives a message. Each gated clock must rise at
every such edge and at the reset edges, and at no other. The monitor
binds into the pixel store and the result queue, so it belongs to the
second bench, which sign-off runs only for coverage and mutants and not
at a release. ``make register-gates`` runs it on the RTL in the workload,
soft reset, ``ring`` and ``reset_core`` runs, and passes only with the
bench's own verdict and loads judged by every check in the workload. In
the workload each read register loads at 4,848 edges and the queue at 44.
The mutants' netlist is flattened, so no mutant is judged by it.

Four faults in the sign-off configuration plant a bad gate, and each made
the check fail with the gate named (sign-off faults check, run bench-1):

.. list-table::
   :header-rows: 1

   * - fault
     - gate
     - the check says
   * - ``read_gate_shut_early``
     - ``u_pixel.u_gate_read1`` shuts a cycle early, so the last load of each run of reads gets no edge
     - no clock edge where the registers load
   * - ``read_gate_held_open``
     - ``u_pixel.u_gate_read2`` stays open a cycle past each load
     - clock rose with no load and no reset
   * - ``queue_gate_shut_early``
     - ``u_gate_queue`` misses the pop that empties the queue
     - no clock edge where the registers load
   * - ``queue_gate_held_open``
     - ``u_gate_queue`` stays open a cycle past each load
     - clock rose with no load and no reset

A missed edge also changes the results, so the bench fails with both
early faults as well; only the read register held open is caught by the
monitor alone. The review of the change (design review rows 31 and 32)
showed that a queue gate without ``push_ready`` passed the workload and
soft reset runs, so the target now runs ``ring`` too, where it fails.

Coverage and mutants
====================

.. list-table::
   :header-rows: 1

   * - figure
     - power-7, 943 ps, release 1.3's bench
     - bench-1, 833 ps, release 1.4.1's bench
   * - lines
     - 99.8%
     - 99.8% (1,895 of 1,898)
   * - branches
     - 99.5%
     - 99.5% (1,058 of 1,063)
   * - mutants, all
     - 28 of 30
     - 28 of 30
   * - mutants, control
     - 18 of 20 by the own bench, 20 of 20 with the second
     - 18 of 20 by the own bench, 20 of 20 with the second

The two survivors are the old ones (FFT stage-2 direction, window tag
bit 1). No new survivor appeared.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` at commit cdfb5fc, on release
1.4's build folder (every layout stage kept, since none of its inputs
changed), took 22 minutes 19 seconds at 8 threads. The final DEF's SHA-256
is 09ebb8c6a327d125c282a803c15af2786b26fc5e5a575568241c82ce765792cf,
run speed-3's. The pending list is empty.

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       15 of 15 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=9068 ... power_mw=50.093 period_ns=0.833 setup_slack_ns=0.025729 hold_slack_ns=0.004114 ...
   SIGNOFF PASS gme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   Power report: sum of the groups 50.09 mW, sign-off power_mw 50.09 mW (build/signoff/full)
   Hold cells: 422 in all
   Vt check: PASS, SLVT share 8.7% within 32%
   SCAN FLUSH PASS: build/gme/results/asap7/gme/base/6_final.v, 16 chains (5 s)
   RESET X CHECK PASS: rtl, netlist (1 s)
   SRAM gates: PASS
   Register gates: PASS
   Events periods: PASS, 17 runs with a watchdog of 150000 cycles
   Stack check: SS PASS
   Stack check: FF PASS
   Pin check: PASS, 402 pins and 444 shapes equal to release 1.1

The recorded figures equal run speed-3's, so ``runs/signoff.csv`` did not
change. The gatesim check ran the ``events`` run on the synthesized and
the final netlist from three random starts and from all ones.

What was not checked
====================

- No run asserts the soft reset in the cycle of a pixel SRAM read, so the
  monitor's exception for it is not reached (design review row 34).
- The bench's placement of resets off the ``pclk`` edges converts the
  time a picosecond late, and in one simulator to whole nanoseconds
  (design review row 36). It is not part of this change and stays.
- A first sign-off of commit 0bf0bd3, before the review's fixes to the
  register gate target, the queue's early fault and the bench's
  comments, also gave SIGNOFF PASS with 15 of 15 faults.
