Integration notes
#################

These notes are for the team that places eight copies of ``gme_top`` on
the pre-analysis chip. The ports and their behaviour are in the interface
note, the function and the registers in the specification.

Stacking
========

The copies stack north to south with no channel between them. Each
instance's ``ring_out_valid`` and ``ring_out_data`` pins on the south edge
lie at the same x offsets as its ``ring_in_valid`` and ``ring_in_data``
pins on the north edge, so the pins of abutted instances meet directly.
The northernmost instance's ring input is tied to an empty slot
(``ring_in_valid`` low), and the southernmost instance's ring output goes
to the result collector. A message passes every instance south of its own
in two cycles, so in a stack of eight the northernmost channel's messages
reach the collector 14 cycles after they leave their own instance.

The ring ports are timed with a maximum delay of 330 ps and a minimum of 0
against the mean clock arrival at the block's registers, in both modes.
Each instance therefore holds its own side of the joint for hold, and the
joint needs no repair at the top, provided the chip's clock reaches every
instance's ``clk`` pin with the same latency. The block's Liberty models
carry the port arcs for a two-high check at SS and FF.

Clocks and resets
=================

``clk`` enters at mid-height on the west edge and must run at 943 ps or
slower; ``pclk`` at 10 ns or slower, with no phase relation to ``clk``.
Both resets may be asserted at any time and must be held for the lengths
in the specification, section 9. Software must write ``CONTROL.ENABLE``
after ``rst_n`` before pairs are accepted, and should give each instance
its own ``CONTROL.CHANNEL`` so that messages on the shared ring can be
told apart.

Test
====

``scan_en`` high selects shift mode for the whole block, with both clocks
at 100 MHz. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``;
chain 15 is clocked by ``pclk`` and the others by ``clk``. The chain
lengths are written by the layout flow with the hand-off views.

Power
=====

The supplies ``VDD`` and ``VSS`` are pins on M8 and M9. The chip grid
connects to them from above. The block's own static drop is budgeted at
half of the 2% per rail, so that the chip grid keeps the other half.
Signals use M2 to M7 only.
