mutants-1: the mutation baseline failed on the synthesized RTL form
###################################################################

The first run of ``signoff run signoff/gme.toml --only
lock,design,bench,mutants,coverage`` (commit f2cc94d) passed the bench on
the RTL but failed the mutation check before any mutant, because the bench
failed on the RTL as the synthesis front end reads it:

.. code-block:: text

   ERROR mutants      0 of 1 items passed
     error run: with no mutant on, run test=workload of gme_tb does not pass
     on the RTL as Yosys reads it: ... expected translation ch 3 tag 0100
     rank 0 verified d=(3,-2) peak 0ed sad 00000, seen ... verified
     d=(2,-2) peak 000 sad 04ee9

Every peak value was 0, so the correlation surface was all zero. Replacing
one module at a time by its synthesized form located the fault in
``cross_power``: its leading-bit word had 36 bits, and group 4 of the
five 8-bit groups read bits 39:32. The simulator read the missing bits as
0, synthesis as X, which selected group 4 for every product and gave
``q = 0``. The word is now padded to 40 bits (commit 676a446). The cross-power
unit bench then passed on both forms, 47,172 outputs bit-exact.

After the fix, the same run (``--out build/signoff/func2``) passed lock,
design, bench, coverage and mutants. Seven mutants survived; each needs a
better test, and they are listed here until it exists (line numbers as of
commit 676a446):

.. list-table::
   :header-rows: 1

   * - draw
     - place
     - change
   * - 4
     - ``rtl/log_polar.sv:202``
     - bit 12 of a partial square of the current map's magnitude stuck at 0
   * - 9
     - ``rtl/fft64.sv:167``
     - one bit of the stage-2 direction decode inverted
   * - 13
     - ``rtl/hann_window.sv:140``
     - bit 1 of the window's pass tag stuck at 0
   * - 98
     - ``rtl/apb_regs.sv:206``
     - ``DROP_COUNT`` bit 18 stuck at 0 (2^18 drops are beyond a short run)
   * - 100
     - ``rtl/verifier.sv:181``
     - a constant of the first-row select inverted
   * - 101
     - ``rtl/peak_top4.sv:182``
     - the clear of ``collecting`` inverted
   * - 108
     - ``rtl/fft64.sv:131``
     - the FFT's ``busy`` stuck at 1, which only keeps its clock gate open

mutants-2: better tests for the survivors
=========================================

Three survivors are now caught by new tests, and four change nothing at
the ports:

- 4 (log-polar square term) shows only on large spectrum values. A selected
  flat pair of 182 in the ``edges`` case drops eight bins next to DC by one
  level, which changes the rotation message's peak field.
- 100 (first verified rank) shows when ranks 0 and 1 lie beyond 14 pixels
  and rank 2 is the first verified candidate. The ``edges`` case has such
  a pair (shift (16, 5)), and one where only rank 3 is verified.
- 98 (``DROP_COUNT`` bit 18) is reached by a flood of 2^18 one-beat frames
  at the start of the ``stream`` run (262,165 cycles). Bits 19 to 31 stay
  beyond the bench.
- 9 (FFT stage-2 direction) moves the capture of a flag from position 0
  of a frame to position 2; both copy a register that changes only at
  position 57, and the flag acts only on positions 3 modulo 4.
- 13 (window tag bit 1) turns the pass-2 code 010 into 000, and every use of
  the code gives the same answer for both.
- 101 (peak unit's ``collecting``) and 109 (the FFT's ``busy``) feed only
  their clock gate's enable, so the unit is never gated; every register that
  the extra edges change is overwritten before an output uses it.

For the last four, a private copy of the bench compared every port output
on every ``clk`` edge with and without each mutant over all runs and found
no difference (the same comparison does show mutant 4). They stay listed
as survivors that no port shows. The run passed 28 of 30 mutants over all
modules and 18 of 20 in control logic, with the bench at about 3 s for all
runs.
