mutants-4: the two survivors that no port shows, proved equivalent
####################################################################

Sign-off's mutant check leaves two survivors that the equivalence checker
could not decide (mutants-3):

- 15, ``rtl/hann_window.sv:138``: bit 1 of ``tag[4]`` stuck at 0 where it
  is copied into ``tag[5]``, so the window passes 010 as 000.
- 11, ``rtl/fft64.sv:167``: bit 1 of ``next_stage2_bf2ii`` inverted in the
  capture of ``stage2_bf2ii_inverse``, so the stage-2 direction is taken
  at position 2 instead of 0.

Neither is equivalent at the port of its own unit. Mutant 15 changes the
window's ``sample_tag``. Mutant 11 changes ``out_inverse``, which the block
leaves open, and from some start states it changes ``out_re`` and
``out_im`` while ``out_valid`` is low. We therefore proved both at the
block's ports. ``make mutant-proofs`` runs the proofs, and
``make mutant-proofs-check`` runs the same setup on a nearby mutant that
does differ.

Method
======

Each proof has four parts, all in ``formal/``.

- The mutated copy is a patch of the unit (``window_tag.patch``,
  ``fft_direction.patch``) that makes exactly the change that sign-off
  describes, and renames the module.
- A cone check reads the whole of ``gme_top``. It follows the forward cone
  of the mutated flop bit, bit by bit through flops and through every input
  of other cells, SRAMs and gating cells included, and stops at a list of
  frontier flops. The check fails if the cone reaches an output port or any
  net outside the units of the harness.
- The harness (``window_tag.sv``, ``fft_direction.sv``) wires the original
  and the mutated copies of those units as ``gme_top`` does. Every other
  input is free and shared by both copies. The FFT and the peak unit run
  behind their clock gates, which become clock enables on their flops.
- ``formal/miter.py`` builds the miter from the flattened harness. A flop
  of the mutated copy outside the cone of the mutated bit is replaced by
  its twin, every other flop starts at its twin's value, reset is asserted
  in the first cycle, and the frontier flops must be equal in every cycle.
  SRAM read data is free, and the twins read the same value.

Equal frontier flops in every cycle give equal values everywhere outside the
cone, and so at every port, because the cone leaves the units only through
the frontier. Shared SRAM read data is sound for the same reason, since
every SRAM input is either outside the cone or a frontier flop.

.. list-table::
   :header-rows: 1

   * - mutant
     - harness units
     - frontier
     - engine
     - time
   * - 15
     - window, spectrum store, FFT
     - ``u_fft.input_inverse``, and ``wr_valid``, ``peak_valid``,
       ``wr_cur``, ``wr_bank``, ``wr_addr``, ``peak_maps`` of the store
     - abc pdr
     - 5 s
   * - 11
     - spectrum store, FFT, peak unit, sequencer (phase only)
     - ``pin_wdata`` of the four spectrum banks, and ``index`` and
       ``value`` of the peak unit's four candidates
     - smtbmc yices, induction depth 3
     - 7 s

Times are SBY's elapsed times. The whole target, which also reads the
block and the harness for each proof, takes 37 s, with one solver thread
for the first proof and two for the second.

.. code-block:: text

   mutant 15 rtl/hann_window.sv:138 window tag bit 1 stuck at 0: equivalent at the block ports, proved in 6 s
   mutant 11 rtl/fft64.sv:167 stage-2 direction taken at position 2: equivalent at the block ports, proved in 8 s

Mutant 15 needs no help. The window tags only carry codes 001 and 010, and
every decode after the FFT treats 010 as 000, so the frontier flops agree.

Mutant 11 is proved by induction with stated invariants, which are proved
along with the frontier.

- The FFT index counts by one at every tick while a sample is in flight,
  because ``fft_in_index`` is ``phase`` less 31 and only the chip reset
  clears the phase.
- A sample in ``valid_line[j]`` entered ``j + 1`` ticks ago. Once the index
  run since then holds 10 and then 12, both copies hold the same flag,
  except at indices 11 and 12, where the original already holds the next
  one. The butterfly reads the flag only in cycles whose index is 2 modulo
  4, so it never reads a difference for a valid sample.
- Stage-2 outputs, feedback and padding, the store's ``out_re``,
  ``out_im``, ``wr_data`` and ``peak_value``, and the peak unit's
  ``next_value``, ``sample_value``, ``sample_ahead`` and
  ``sample_over_last`` agree whenever the sample that they carry is valid.
  The candidate list and its ``held``, ``stayed``, ``placed`` and
  ``placed_first`` always agree.

Assumptions
===========

- Both copies start in the same state, arbitrary flop by flop, and reset is
  asserted in the first cycle. Reset and soft reset are free afterwards.
- Every input of the harness is free in every cycle, scan enable included.
  This covers all that the rest of the block can drive. For mutant 15 the
  phase is free as well.
- For mutant 11 the FFT data entering stage 2 (``stage2_bf2i_re``,
  ``stage2_bf2i_im``) is free and shared by both copies. It lies outside the
  cone, so the copies compute the same value there.

Check on a bad input
====================

``make mutant-proofs-check`` runs the same scripts, harness and invariants on
a nearby mutant that is not equivalent, and passes only if the proof fails
with a counterexample.

- ``window_tag_bit0.patch`` sticks bit 0 of the tag instead, so pass 1
  (001) reads as 000. The store then writes a pass-1 result to the current
  spectrum's banks.
- ``fft_direction_bit2.patch`` inverts bit 2 instead, so the mutant takes
  the direction at position 4, after the butterfly has read it at
  position 3. The check runs bounded model checking to 60 cycles.

.. code-block:: text

   check window_tag_bit0: difference found as expected, window_tag.equal_u_spectrum_wr_cur at  step 47, after 5 s
   check fft_direction_bit2: difference found as expected, fft_direction._witness_.assert_5726 at formal/fft_direction.sv:351.11-351.43 step 46, after 40 s

The FFT check fails on the invariant that both copies hold the same flag
while a sample is in flight (line 351), not at the frontier. A difference
at the frontier needs a frame of new direction to start at index 0, which
the phase allows 32 cycles after reset at the earliest, and then the FFT's
88 cycles and the store's three, so about 126 cycles. Bounded model
checking of the frontier alone had reached cycle 109 after 19 min, and with
the stream held to one pass-5 tag it had not finished cycle 122 after
17 min, so both were stopped. A directed simulation of the harness with the
same check mutant, one forward frame and then pass-5 frames, shows
``pin_wdata[2]`` differing 321 cycles after the start, and none in 1,200
cycles with mutant 11. That simulation is not part of the target.

What failed on the way
======================

- The equivalence checker ended inconclusive on both (mutants-3), since
  neither relation is an equality of registers.
- A miter with two whole copies and equal start values given as an
  assumption ran 10 min without an answer on mutant 15. Replacing each
  flop outside the cone by its twin brought it to 12 s, and showing the
  twin's value in the first cycle, instead of assuming it, to 5 s.
- Synthesis optimization of the flattened harness took the freedom of an
  undefined start value and turned the mutated flop of mutant 15 into a
  constant, which emptied its cone. The harness is now flattened with no
  optimization beyond removing unused wires.
- Mutant 11 without invariants: property-directed reachability proved the
  whole miter in 15 min 21 s, and the bank half alone in 4 min 51 s. The
  candidate half ran past 6 min and was stopped. Induction to depth 20
  with the flag invariants but without the data invariants did not finish
  in 9 min.
- A first set of invariants was enabled by a flag set after the first
  cycle. Induction started from a state with the flag low and failed, so
  the invariants are now enabled while reset is low.

Not checked: scan shift itself, since the chains exist only in the netlist.
The proofs cover the RTL, and the gate netlist is held to it by the
equivalence check.
