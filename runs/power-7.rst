Power-7: release 1.3 layout, whole sign-off
###########################################

``make signoff SIGNOFF_ARGS=--record`` on the layout of commit a7a13bd
(build p10): SIGNOFF PASS, 29 checks passed, and every own check passed.
This is the layout of release 1.3. A first run of the same layout stopped
in the faults check when the disk filled while the project was copied;
the scratch builds were deleted and the whole run was made again.

What changed since power-6
==========================

- RTL: only the read data pin registers of the pixel SRAMs stay behind
  gates (``u_pixel.u_gate_read0`` to ``read3``). The write data registers
  are back on the free clock, because behind a gate they were clocked
  early against the SRAM and drew 470 hold cells on ``wd_in`` (trial p8).
  Each read register stands in a generate block of its own, so sign-off's
  reading of the RTL no longer keeps a memory with four write clocks.
- Tree: the SRAM's buffer after the gate is a BUFx8, BUFx12f or BUFx16f.
  A BUFx4 there read up to 23 ps slower into the 25 fF clock pin after
  routing than in the tree step's estimate. The aim rose from 34 to 40 ps
  and a lead above the aim counts twice, since the clock check's upper
  bound (55 ps) and the skew limit lie nearer the aim than the hold margin
  does. Trial p9 (aim 34) left 626 hold cells and trial p10 (aim 40, no
  penalty) one lead at 56.4 ps.

Result
======

.. list-table:: mW on the workload at TT (``make power-report``)
   :header-rows: 1

   * - group
     - power-5 (release 1.2)
     - power-6
     - power-7
   * - SRAM macros
     - 43.86
     - 26.03
     - 26.03
   * - register clock pins
     - 10.47
     - 8.63
     - 9.23
   * - clock tree
     - 4.26
     - 3.52
     - 3.77
   * - combinational logic
     - 3.81
     - 3.79
     - 3.75
   * - other sequential
     - 3.19
     - 3.18
     - 3.19
   * - timing repair buffers
     - 0.52
     - 0.60
     - 0.60
   * - hold cells
     - 0.02 (533)
     - 0.03 (762)
     - 0.03 (522)
   * - all (sign-off ``power_mw``)
     - 66.13
     - 45.77
     - 46.60

The write data registers on the free clock cost 0.59 mW of clock pins
(``u_pixel`` 0.12 to 0.71 mW), and the stronger SRAM buffers 0.25 mW in
the tree. Cell area 9,027.8 um2, wire length 350,656 um.

::

   SIGNOFF PASS gme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       11 of 11 items passed
   setup/func/SS 0.033487 ns, u_fft.u_stage0_twiddle.difference[12]$_DFF_P_/QN to u_fft.u_stage0_twiddle.k2_high[24]$_DFF_P_/D
   hold/func/FF 0.004316 ns, u_spectrum.pin_wdata[3][4]$_DFFE_PP_/QN to u_spectrum.u_s3.u_ram/wd_in[4]
   hold/func/SS 0.020158 ns, scan_in[14] to u_fft.u_stage0_twiddle.re_high[15]$_DFF_P_/SI
   port_skew/func/SS/clk 0.017302 ns (at most 0.04715)
   slew/func/TT 37.401 ps (at most 60)
   drop/VDD 1.236 % (at most 2), 8.65 mV
   mutants all 28 of 30, control 20 of 20; lines 99.842 %, branches 99.53 %
   Clock check: SS func pass clk insertion 307.4 ps (limit 350) over 12851 sinks
   Clock check: SS func pass clk skew 64.5 ps (limit 80), arrivals 221.2 to 285.7 ps
   Clock check: SS func pass ring registers within 5.2 ps (limit 30)
   Clock check: SS func worst slew 55.2 ps at a register or SRAM clock pin
   Hold cells: 522 in all (D pin 294, SRAM input 159, gate input 11, scan input 58)
   Vt check: PASS, SLVT share 4.2% within 32%
   Views check: worst difference +1.2 ps at SS, -1.1 ps at TT and FF (tolerance 10 ps)
   Stack check: SS pass setup slack +182.3 ps, FF pass hold slack +152.4 ps
   Pin check: PASS, 402 pins and 444 shapes equal to release 1.1
   SRAM gates: PASS (workload and soft_reset, 8 monitors without an error in each)

SRAM leads over the mean register at SS are 18.2 to 47.7 ps (FF: 10.3 to
28.1 ps). ``make stack-tolerance``: the southern clock may lag by 145 ps
and lead by 173 ps (release 1.2: 124 and 201 ps).

The hold at FF is +4.3 ps in sign-off, where the route ECO's own second
round read +4.8 ps on the same kind of parasitics. The two surviving
mutants are the ones of earlier runs (FFT stage-2 direction, window tag
bit 1); none lies in the new gating logic.

``make power-stage`` with this run's own activity, on the same layout's
earlier databases: 24.53 mW at placement (ideal clocks, no tree) and
27.10 mW after the tree, each without the 20.0 mW that the limits add for
the SRAMs, so 44.5 and 47.1 mW against the routed 46.60 mW.

What was not checked
====================

Sign-off's slack check lists no clock-gating item of its own. The gate
enables were therefore timed in an OpenROAD session of our own on
sign-off's database and SS parasitics with the functional constraints:
the 18 enables have 208 to 518 ps of setup slack at SS (the SRAM gates
248 to 518 ps) and 228 ps or more of hold slack at SS. FF was not timed
this way. The SRAM figures rest on typical-only views and are
estimates.

.. image:: power-7.png
   :width: 450
