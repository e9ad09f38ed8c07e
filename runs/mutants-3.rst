mutants-3: a bench test of the clock gates, and the two survivors that no port shows
######################################################################################

Survivors 101 (``peak_top4.sv:182``, ``collecting`` never cleared) and 109
(``fft64.sv:131``, ``busy`` stuck at 1) only hold a clock gate open, so no
port shows them. Clock gating is a stated function of the block, and the
specification (section 9) now gives the cycle after a unit's last work from
which its gate's enable is low, and that every gate stays closed while the
block is idle.

The design's own bench may not reach into the block, and sign-off's design
check refused a ``bind`` in it. The gate check therefore sits in
``tb/gme_tb.sv`` behind ``+gates``, and a second bench
(``[[extra_bench]]`` in ``signoff/gme.toml``) adds ``tb/gate_monitor.sv``,
which binds a monitor to the kit's gating cell. The cell keeps its name in
the RTL and in the flattened mutants. The monitor time-stamps each gated
clock's rising edges. At the idle checks of every run, and after the long
idle spell of ``idle``, all five gates must have been seen, and none may
rise after the start of the cycle in which the last result was on
``ring_out``. Without ``+gates`` the own bench prints a note that the gates
were not checked.

The check is within one cycle of the specification for the unit that makes
the last result. For the others it shows only that the gate closes and stays
closed through the idle spell, since no port event shows when the FFT or
the cross-power unit goes idle. It was seen to fail on hand-made copies:
with 101 or 109 every run failed, for example ``clock edge at
gme_tb.dut.u_gate_fft.u_icg.u_gate_monitor 2294 cycles after the block went
idle``, and a verifier enable held two cycles late failed ``workload`` and
``rotation``.

.. code-block:: text

   101,control,caught,"gme_tb.gates,test=soft_reset,seed=6","rtl/peak_top4.sv:182: ... 'collecting <= 1'b0;' ..."
   109,control,caught,"gme_tb.gates,test=soft_reset,seed=6",rtl/fft64.sv:131: u_fft.busy stuck at 1

Control mutants are now caught 20 of 20 with the second bench and 18 of 20
by the own bench alone, which is what counts at a release. All mutants stay
at 28 of 30. The six ``+gates`` runs add about 2.5 s to the bench's 2.6 s.

Survivors 9 (``fft64.sv:167``, stage-2 direction) and 13
(``hann_window.sv:136``, window tag bit 1) were run through the equivalence
checker with the project's hook, the mutated RTL against the placed
netlist, with and without the reset named, and for 13 also the other way
round. Every run ended inconclusive (exit 2), so neither is proved and both
stay survivors. Mutant 9's register differs from the original at two
positions of every 64, and agrees at the ports only because the FFT's index
counts up by one and the flag is read at positions 3 modulo 4. Mutant 13's
tag bit is wrong along a chain of registers, and the designs agree only
because the window passes carry codes 001 and 010, and every decode treats
010 like 000. Neither relation is an equality of registers, which is what
the checker looks for.

Not checked: the gate check on a gate netlist, since sign-off's gate
simulation inlines the cells and leaves no gating cell for the bind.
