Power-5: release 1.2 layout, whole sign-off
###########################################

``make signoff SIGNOFF_ARGS=--record`` on the layout of commit 03528e5
(RTL of 791676d, flow of 03528e5): SIGNOFF OPEN, 28 checks passed, the
power goal open in ``signoff/pending``, every own check passing. This is
the layout of release 1.2.

What changed since power-2
==========================

- RTL: the ring's input register loads only with a valid slot, and the
  spectrum store's pad only with the samples that take it (power-1: the
  bench drives ``ring_in_data`` while the ring is empty, and the pad
  shifted in pass 5 for nothing). Trial m3 measured the ring node at
  0.19 mW against 0.28 mW and the store's data toggles at 0.47 mW against
  0.60 mW.
- Tree: 55 ps of slew at SS instead of 65, so every clock pin stays under
  60 ps at every corner (design review row 14), and a trunk of BUFx12f
  and BUFx16f only: in trial m3 a BUFx4 in the trunk left one branch of
  ``u_spectrum`` 40 ps behind the mean register after routing, and the skew
  reached 87.1 ps.
- SRAM clocks: each SRAM's buffer is a BUFx16f, BUFx12f or BUFx8 on the
  first or second level above its pin registers' leaf, the first level kept
  within 10 ps of the aim, which is 34 ps. Taps two levels up came out up to
  22 ps further ahead after routing than the estimate (trials m5 to m7,
  where S3 led by 55.3 to 56.0 ps and failed the clock check).
- Floorplan: the core is release 1.1's (204.444 x 245.430 um). Sized from
  its own cell area it had shrunk by 96 um2 of die, and the pin check of a
  first whole run failed on the clean copy.
- Route ECO: the scan enable's tree is repaired for slew with the case on
  ``scan_en`` lifted. A second whole run failed sign-off's electrical check
  on an INVx1 of that tree driving ten INVx4 at 380 ps at SS, which no
  repair had seen because the functional constraints hold ``scan_en`` at 0.
  The ECO now swaps it to SLVT within its footprint.

Result
======

.. list-table:: mW on the workload at TT (``make power-report``)
   :header-rows: 1

   * - group
     - release 1.1 (eco-1)
     - power-2
     - power-5
   * - SRAM macros
     - 43.86
     - 43.86
     - 43.86
   * - register clock pins
     - 10.52
     - 10.46
     - 10.47
   * - clock tree
     - 4.62
     - 4.06
     - 4.26
   * - combinational logic
     - 4.62
     - 3.81
     - 3.81
   * - other sequential
     - 3.74
     - 3.41
     - 3.19
   * - timing repair buffers
     - 0.62
     - 0.45
     - 0.52
   * - hold cells
     - 0.23 (977)
     - 0.03 (256)
     - 0.02 (533)
   * - all (sign-off ``power_mw``)
     - 68.21
     - 66.08
     - 66.13

The clock tree draws 0.20 mW more than in power-2 for its sharper edges
and stronger trunk, which the clock check needed; the ring and pad measures
won it back. Cell area 8,969.6 um2, wire length 348,753 um (release 1.1:
324,701 um; the BUFx6f clusters and the stronger trunk route longer clock
wires).

::

   SIGNOFF OPEN gme (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   OPEN  goals        4 of 5 items passed
           fail power_mw: 66.132 (at most 65) [open: ...]
   PASS  faults       9 of 9 items passed
   setup/func/SS 0.035302 ns, u_cross.c[0]$_DFF_P_/QN to u_cross.bc_low[16]$_DFF_P_/D
   hold/func/FF 0.000741 ns, scan_in[1] to u_spectrum.pad_data[10][2]$_DFF_P_/SI
   Clock check: SS func pass clk skew 50.4 ps (limit 80), arrivals 205.2 to 255.7 ps
   Clock check: SS func worst slew 56.5 ps at a register or SRAM clock pin
   Clock check: TT func worst slew 39.7 ps at a register or SRAM clock pin
   Hold cells: 533 in all (D pin 220, SRAM input 247, gate input 30, scan input 36)
   Vt check: PASS, SLVT share 4.8% within 32%
   Views check: SS ... worst difference +1.2 ps (ring_out_data[4] late_fall on clk at 90 ps, 30 fF)
   Stack check: SS pass setup slack +211.3 ps from u_north/ring_out_valid to u_south/ring_in_valid
   Stack check: FF pass hold slack +130.7 ps from u_north/ring_out_data[62] to u_south/ring_in_data[62]
   Pin check: PASS, 402 pins and 444 shapes equal to release 1.1

SRAM leads at SS are 21.9 to 31.3 ps, so 247 hold cells sit on the SRAM
inputs again (power-2, with leads of 44 to 60 ps, had none), within the 600
aimed at. ``make stack-tolerance``: the southern clock may lag by 124 ps
and lead by 201 ps (release 1.1: 134 and 330 ps); ``ring_in_valid`` now
also enables the 64 data registers of the ring input.

What is open
============

- Power: 66.13 mW against 65.0 mW. The goal stays in ``signoff/pending``.
- Hold at FF is +0.7 ps, on the scan input path of chain 1; the route ECO
  repairs to 3 ps on its own extraction, which reads this path 2.3 ps more
  kindly than sign-off.

.. image:: power-5.png
   :width: 450
