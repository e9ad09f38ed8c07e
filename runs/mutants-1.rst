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
