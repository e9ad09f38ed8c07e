Power-6: clock gates for the SRAMs, first whole sign-off
#########################################################

``make signoff SIGNOFF_ARGS=--record`` on the layout of commit fae278a
(build p6): SIGNOFF FAIL, 27 checks passed, with ``rtl`` and ``goals``
failed. Power came to 45.77 mW against the goal of 55.0 mW, and the own
checks passed except the hold-cell count (762, at most 600). This run
decided the RTL and tree changes of power-7.

What changed since power-5
==========================

- RTL: 13 more clock gates (specification, section 9). Each SRAM's clock
  opens only when its chip-enable pin register is high or the core reset
  is asserted. The pixel SRAMs' write and read data pin registers and the
  result queue run on gated clocks too. The bench counts 18 gated clocks.
- Tree: each SRAM's gate is taken off the tree before it is built, then
  placed beside the SRAM's clock pin with the SRAM's buffer after it, and
  hung one to three levels above the pin registers' leaf. Up to two BUFx4
  delay buffers may stand before the gate.
- Route ECO: the slew repair runs alone at both corners, then two hold
  rounds at the fast corner alone, on parasitics that OpenROAD extracts
  from the DEF with the database's via resistances (the router's own
  extraction read hold 2.3 ps kinder than sign-off on release 1.2).

Before routing, ``make power-stage`` on p6's clocked database (placement
parasitics, with the activity of trial g1's sign-off power run, which has
the new gates' names) estimated 27.43 mW without the 20.0 mW that the
limits add for the SRAMs, so 47.4 mW in all, against power-1's estimate of
up to 18 mW off release 1.2's 66.1 mW. By the timer's groups: sequential
11.91 mW, combinational 5.74 mW, clock 3.75 mW, macros 6.03 mW (release
1.2's SRAM clock pins alone were 22.8 mW). The routed figure came within
1.7 mW of it.

Trial g1 (the first RTL, gates at the pin, one buffer after each) came to
45.79 mW in sign-off's power check, and its FF hold read +4.4 ps in
sign-off against the ECO's own +4.8 ps. A trial whose gate and buffer
stood at the tap instead of at the pin (p7) left a long wire on the
SRAM's clock net: one SRAM clock pin saw 139 ps of slew at SS, two leads
missed the clock check, and 1,412 hold cells were added.

Result
======

.. list-table:: mW on the workload at TT (``make power-report``)
   :header-rows: 1

   * - group
     - power-5 (release 1.2)
     - power-6
   * - SRAM macros
     - 43.86
     - 26.03
   * - register clock pins
     - 10.47
     - 8.63
   * - clock tree
     - 4.26
     - 3.52
   * - combinational logic
     - 3.81
     - 3.79
   * - other sequential
     - 3.19
     - 3.18
   * - timing repair buffers
     - 0.52
     - 0.60
   * - hold cells
     - 0.02 (533)
     - 0.03 (762)
   * - all (sign-off ``power_mw``)
     - 66.13
     - 45.77

The SRAM macros lose 17.8 mW, as the duties of power-1 predicted, and the
result queue and the pixel store's pin registers 1.8 mW of clock pins
(``u_queue`` 0.64 mW to 0.001 mW). The tree draws 0.74 mW less, since the
SRAM buffers now switch only in access cycles.

::

   SIGNOFF FAIL gme (not signed off): 27 passed; failed: rtl, goals
   ERROR rtl          0 of 1 items passed
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   FAIL  goals        5 of 6 items passed
           fail pending/power_mw: nothing fails under the pending row gme:goals:power_mw: remove the row
   figures: ... cell_area_um2=9034.8 ... power_mw=45.774 ... setup_slack_ns=0.040846 hold_slack_ns=0.003512
   Hold cells: 762 in all (D pin 267, SRAM input 447, gate input 8, scan input 40)
   Clock check: SS func pass clk skew 67.8 ps (limit 80), arrivals 212.3 to 280.1 ps

Causes and fixes
================

- ``rtl``: the pixel store's write and read data registers stood in two
  arrays whose words ran on four gated clocks, and sign-off's reading of
  the RTL kept each array as a memory with four write clocks, which no
  library maps. The read data registers now stand in a block each, and the
  write data registers are back on the free clock (below).
- Hold cells: 447 sat on SRAM inputs. The SRAM leads at FF were 5.8 to
  31.6 ps, and a trial with BUFx8 or stronger SRAM buffers (p8) showed
  where the cells went: 470 on the pixel SRAMs' ``wd_in`` pins and only
  11 on their ``addr_in``. The write data registers behind the gate were
  clocked early against the SRAM. Taking them off the gate (trial p9) left
  626 cells. The weakest SRAM buffer, BUFx4, also read up to 23 ps slower
  into the SRAM's clock pin after routing than in the tree step's
  estimate, so it was dropped. With the aim raised from 34 to 40 ps and a
  lead above the aim counted twice (trial p10), 522 cells remained and
  every lead stayed within 10 to 55 ps.
- ``goals``: the power row of the pending list had nothing left to cover
  and was removed.

What was not checked
====================

The faults, the views and the stack ran on this layout and passed, but
they are superseded by power-7. No picture was kept of this layout.
