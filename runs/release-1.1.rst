release-1.1: release 1.1, version 2 by ECO 1
############################################

Release 1.1 is commit a985692. It is version 2 of the block, made by ECO 1
(record eco-1) on the routed database of release 1.0, which the same
commit rebuilds unchanged.

We cloned the commit afresh next to the project, with no ``build/``
folder, and ran ``make signoff-eco1 SIGNOFF_ARGS=--release`` there. It
rebuilt release 1.0 from synthesis to GDS, laid the patched copy,
synthesized it, ran the ECO on the routed 1.0 database, wrote the views of
the changed layout, ran the ECO configuration's whole sign-off with the
release bars and without ``--record`` (so the record check compared the
figures with the ``gme_eco1`` rows of ``runs/signoff.csv``), and then the
project's own checks. It took 36 min 35 s on eight threads. The routed DEF
of release 1.0 and that of the ECO both came out byte for byte equal to
those of run eco-1.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  mutants      2 of 2 items passed, 518 s
           note: survivor 9 (all): build/eco1/src/rtl/fft64.sv:167: ...
           note: survivor 13 (all): build/eco1/src/rtl/hann_window.sv:136: ...
           note: survivor 101 (control): build/eco1/src/rtl/peak_top4.sv:182: ...
           note: survivor 109 (control): build/eco1/src/rtl/fft64.sv:131: u_fft.busy stuck at 1
   PASS  rtl          7 of 7 items passed, 824 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 678 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gme_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   Clock check: SS func pass clk insertion 290.4 ps (limit 350) over 12851 sinks
   Clock check: SS func pass clk skew 74.1 ps (limit 80), arrivals 193.7 to 267.9 ps
   Vt check: PASS, SLVT share 4.3% within 32%
   check-floorplan: all checks passed
   SCAN FLUSH PASS: build/eco1/results/asap7/gme/base/6_final.v, 16 chains (3 s)
   RESET X CHECK PASS: rtl, netlist (1 s)
   Views check: SS 4365 arc readings at 3 points, worst difference +1.4 ps (ring_out_data[6] late_rise on clk at 90 ps, 30 fF), tolerance 10 ps
   Stack check: SS pass setup slack +347.1 ps from u_north/ring_out_data[3] to u_south/ring_in_data[3]
   Stack check: FF pass hold slack +141.3 ps from u_north/ring_out_valid to u_south/ring_in_valid

As at release 1.0, the second bench does not count at a release, so
mutants 101 and 109 are listed as survivors, and the own bench meets the
bars with 28 of 30 and 18 of 20. All seven faults were caught, the views
check's release fault included.

Every figure equals run eco-1's: 24 cells added, 15 removed, none moved
or resized, 85 nets routed again, setup +35.4 ps at SS, hold +3.5 ps at
FF, 68.2 mW, 1.22% static drop, 51,153 um2 of outline.

CI (``.ci/run``) from a fresh clone of the commits after it, with an empty
environment, passed 8 of 8 steps in 7 min 5 s. Its first two attempts
failed in the flow step, because the Makefile took the flow's folder from
the environment; commits 9fd548a and 2590816 give it a default and export
it. Those commits change no built file.

Release 1.0 after the ECO
=========================

At commit d7d000e we ran ``make signoff-1.0`` in the working build
folder, whose release 1.0 stages were all kept, since their inputs had not
changed: SIGNOFF PASS for ``gme`` (30 passed, record 17 of 17 compared,
6 of 6 faults without the release-only one), and the project's own checks
passed, in 18 min 23 s. The ECO's targets and files therefore leave
release 1.0 as it was.
