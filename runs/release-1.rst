release-1: release 1.0
######################

Release 1.0 is commit b411499. Its layout is that of route-4 and its RTL
that of the freeze, 5b361ad.

We cloned the commit afresh next to the project, with no ``build/``
folder, and ran ``make signoff SIGNOFF_ARGS=--release`` and then
``make views`` there. The flow rebuilt everything from synthesis; the
routed DEF came out byte for byte equal to route-4's. ``make signoff``
wrote the views, ran the whole sign-off with the release bars, without
``--record``, so the record check compared the figures with
``runs/signoff.csv``, and then the project's own checks. It took 25 min
30 s on eight threads.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  mutants      2 of 2 items passed, 619 s
           note: survivor 9 (all): rtl/fft64.sv:167: ...
           note: survivor 13 (all): rtl/hann_window.sv:136: ...
           note: survivor 101 (control): rtl/peak_top4.sv:182: ...
           note: survivor 109 (control): rtl/fft64.sv:131: u_fft.busy stuck at 1
   PASS  faults       7 of 7 items passed, 482 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   Clock check: SS func pass clk insertion 290.4 ps (limit 350) over 12850 sinks
   Clock check: SS func pass clk skew 74.1 ps (limit 80), arrivals 193.7 to 267.9 ps
   Vt check: PASS, SLVT share 4.3% within 32%
   SCAN FLUSH PASS: build/gme/results/asap7/gme/base/6_final.v, 16 chains (3 s)
   RESET X CHECK PASS: rtl, netlist (1 s)
   Views check: SS 4365 arc readings at 3 points, worst difference +1.4 ps (ring_out_data[6] late_rise on clk at 90 ps, 30 fF), tolerance 10 ps
   Stack check: SS pass setup slack +347.2 ps from u_north/ring_out_data[3] to u_south/ring_in_data[3]
   Stack check: FF pass hold slack +141.3 ps from u_north/ring_out_valid to u_south/ring_in_valid
   Scan chains: 16 chains, 12887 flops, lengths 47 to 857, written to build/views/gme_top_scan.txt

At a release the second bench does not count, so mutants 101 and 109,
which only its clock gate check catches, are listed as survivors; the own
bench still meets the bars (28 of 30, 18 of 20). The release fault of the
views check (``late_ring_arc``) ran here for the first time in a whole
release run and was caught.

Every figure of the release equals route-4's: setup +35.4 ps at SS, hold
+3.5 ps at FF, 977 hold cells, 68.2 mW, 1.22% static drop, 56.7%
utilization, 51,153 um2 of outline.

Earlier attempts
================

- A first attempt from a clone in a scratch folder was stopped after ten
  minutes. There the lock check had no locked files to compare with, so it
  would not have been a release run of this project.
- A second attempt from commit e9acc25 gave SIGNOFF FAIL: faults 5 of 7.
  The faults of the views and stack checks damage copies of
  ``build/views``, and in a fresh clone the views did not exist yet when the
  sign-off ran, so both commands failed on the clean copy. Commit b411499
  has ``make signoff`` write the views first.

Not checked
===========

- The chip-level items listed in the integration notes (DRC, LVS and
  routing across the ring joint, the chip's bumps for the drop).
- The SRAM figures rest on the typical-only views.
