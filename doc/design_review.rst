Design review
#############

The plan was reviewed before the RTL was written, by readers who had only
the requirements and the plan, and who worked concrete cases through it.
Each row below is a fault that a case showed, its severity, the fix now in
the specification, and the test or run that covers it. Bench runs are named
by their ``+test=`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At power-up the sequencer goes idle on the first edge and the clock
       gates of the FFT, cross-power, verifier, log-polar and peak units
       close, so their synchronous resets never arrive. A result-valid flop
       that powered up high later sends a message, and ``ring_out_valid``
       is X in a four-state simulation.
     - high
     - Each gate's enable is the unit's activity OR its reset. The minimum
       reset length covers the synchronizer, the gate enable and the
       deepest pipeline.
     - bench ``reset_all``; gate-level runs from random starts in sign-off;
       the four-state reset simulation ``make reset-xcheck``, seen to fail
       with the peak gate's reset term removed
   * - 2
     - A soft reset that clears the ``clk`` half of the handshake that
       carried it makes the APB side miss the acknowledge and repeat the
       request, so the channel resets again and again.
     - high
     - The soft reset is a counted pulse made in ``clk`` after the
       handshake has completed. It leaves the registers and the ``clk``
       half of the crossing alone.
     - bench ``soft_reset``
   * - 3
     - With a copy of the configuration on each side, ``rst_n`` alone
       returns the core's copy to defaults while APB still reads the old
       values, and the converse for ``presetn``.
     - medium
     - The registers exist once, in ``clk``, written and read through
       handshakes.
     - bench ``reset_core``, ``reset_apb``
   * - 4
     - ``s_axis_tready`` is still high at the edge where reset asserts, so a
       beat is taken and lost, and after a reset in mid-pair the framing is
       off for every later pair. ``apb_pready`` has the same fault on
       ``presetn``.
     - medium
     - Both ready outputs are gated by their domain's reset, which asserts
       asynchronously. A pair whose ``s_axis_tlast`` is not on beat 511 is
       dropped and counted, and framing restarts after that
       ``s_axis_tlast``.
     - bench ``reset_core``, ``reset_apb``, ``stream``
   * - 5
     - With the ring saturated, the verification of pair k-1 is held by a
       full queue while selected pair k reaches the log-polar job, which
       overwrites pair k-1's slot with the maps.
     - medium
     - The log-polar job starts only when the other slot is free, and pass
       5 waits for it.
     - bench ``ring``
   * - 6
     - At the ring joint of a two-high stack at FF, the south register of
       one instance launches and the north register of the next captures
       30 ps later. Hold fails by 10 to 25 ps, and a block timed with the
       330 ps minimum input delay never repairs it.
     - high
     - The ring ports have a minimum input and output delay of 0 against
       the mean clock arrival in both modes, so each instance holds its own
       side of the joint.
     - block hold at FF in both modes (run route-4, +3.5 ps); the two-high
       stack timing, ``make check-stack``
   * - 7
     - Every SRAM input asks 50 ps of hold at every corner. A pin register
       beside the pin gives 36 to 56 ps at FF, so all 760 inputs fail, and
       the repair cells were in no budget.
     - medium
     - Each SRAM is clocked ahead of its pin registers (specification,
       floorplan), and the rest is repaired. Figures on SRAM paths are
       estimates, since the views are typical only.
     - hold slack at FF in sign-off (run route-4); 513 hold cells go to
       the SRAM inputs, and 977 in all (run route-4, 2,461 in route-3)
   * - 8
     - One padded FFT latency cannot keep passes 3, 4 and 5 apart in the
       banks if the cross-power latency is not a multiple of 16, and a gap
       before pass 5 or an early pass 6 collides too.
     - medium
     - The cross-power path is exactly 16 cycles, every pass starts on a
       multiple of 64 cycles, and pass 6 waits until pass 5's last write.
     - the one-access-a-bank assertion in the spectrum store, on in every
       bench run
   * - 9
     - The verifier was started by the next pair. After a selected pair the
       maps job reloads the peak unit, so the pair is verified against the
       map peaks, and the last pair before a pause waits for a pair that
       does not come.
     - medium
     - The candidates and tag are copied into the verifier at the end of
       each tile pair's pass 6. The maps are never verified, and their
       slot is free after their pass 2.
     - bench ``rotation``, ``idle``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 10
     - Under back pressure, pair N's candidates wait in the verifier behind
       a full queue while pair N+1 runs all six passes, and its candidates
       are copied over N's. A waiting rotation result is overwritten the
       same way.
     - high
     - Pass 6 starts only when the verifier is idle and no earlier
       rotation result waits in the peak unit.
     - bench ``ring``
   * - 11
     - The soft reset starts only after its APB write completes, while the
       stream stays open. The master starts the next pair at once, its
       first beats are taken and then cleared, and the pair is split and
       dropped.
     - medium
     - ``s_axis_tready`` is low from the cycle after the ``clk`` side
       takes the soft-reset request until the pulse has ended.
     - bench ``soft_reset``
   * - 12
     - An APB write is acknowledged by the core, ``rst_n`` then clears the
       registers, and the acknowledge already in the ``pclk`` synchronizer
       completes the transfer while the core is in reset. The master sees a
       write that did not stick.
     - medium
     - ``apb_pready`` is also gated by ``rst_n``: the APB side's half of
       the crossing is held in reset by either reset, an acknowledge from
       before the reset is discarded, and the held access is issued again
       after release.
     - bench ``reset_core``

Power review
============

The power plan of release 1.2 (specification, section 13) was reviewed by
a reader who had only the requirements and the specification. Rows 13 to
18 are the faults that the review showed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - The expected savings add up to 1.2 to 1.8 mW against the 3.2 mW
       that the goal of 65.0 mW needs. Only a clock gate for each SRAM
       saves enough alone (about 11 mW for the four pixel SRAMs, which are
       accessed in 3.6% of the cycles).
     - high
     - None in this release. The block keeps the five unit gates of
       section 9, which the testbench of version 2 counts, so the SRAM
       gates are left out. The measures are taken and measured, a fourth
       (negative-edge flops) is tried, and the power goal stays open with
       its best figure and cause.
     - sign-off ``goals``, listed in ``signoff/pending``; runs power-2 to
       power-5
   * - 14
     - The tree aims at 65 ps of clock slew at SS, while the requirements
       ask for the tree to meet the clock slew limit at the slow corner.
     - high
     - The clusters aim at 55 ps at SS, and ``make check-clocks`` reports
       the worst clock-pin slew at SS, TT and FF in both modes.
     - ``make check-clocks``; sign-off ``clocks`` (60 ps at TT)
   * - 15
     - The 80 ps skew, in which the SRAM clock pins count, and the 10 to
       55 ps lead window are not derived again for the slower tree. A
       slower leaf delays only the registers, so every SRAM lead grows,
       and the spread of the registers grows with the weaker drivers.
     - medium
     - The tree step chooses the size of each SRAM's clock buffer as well
       as its level, so the lead is set within a level. The trunk takes
       only BUFx12f and BUFx16f. ``make check-clocks`` fails on a lead
       outside 10 to 55 ps or a skew over 80 ps at SS.
     - ``make check-clocks``, which failed on run power-2 (leads of 58 to
       60 ps, skew 83.5 ps) and on a trial with a BUFx4 in the trunk
       (skew 87.1 ps)
   * - 16
     - A delay line whose last stage is odd would give its reader the
       inverted sample if every inverter went, and reset or valid bits
       turned inverted would read valid after reset.
     - medium
     - Only samples and their tags are inverted, and a line whose last
       stage is odd keeps one inverter at its output. The RTL writes the
       inversion, so registers still pair with the source.
     - unit bench ``fft64_tb`` (20,684 errors with the output inversion
       taken out of ``fft_bf2``); bench; sign-off ``equiv``
   * - 17
     - The window's pixel index has no stated priority between a new
       word and the stop, and no stated reset. If the stop won, every
       word would slip a cycle.
     - low
     - A word's load has priority over the stop, the index is cleared by
       the reset, and the output valid comes from the word's flag.
     - unit bench ``hann_window_tb``; bench ``workload`` (24,704 cycles
       a pair)
   * - 18
     - The specification did not say which RTL the new layout is built
       from; built from version 1 it would read ``ID`` 474D4501.
     - low
     - Section 6.1 says that version 2 is the design and gives the
       history.
     - bench ``apb`` and ``events``

Clock gating review
===================

The clock gates of release 1.3 (specification, sections 9, 10, 12 and 13)
were reviewed by a reader who had only the requirements and the
specification, and who worked through enable timing at SS with the SRAM's
lead, hold at FF, reads used later, writes as a gate closes, each reset in
mid-pass, idle and restart, scan shift and capture, the tree and the power
estimate. Rows 19 to 24 are the faults that the review showed. The rest was
found sound: the enable setup at SS (570 ps or more to spare even with the
gate up to three levels ahead), hold at every gate, the edges of an access
and of a write as a gate closes, the data pin registers' load cycles, the
soft reset in mid-pass, ``presetn``, restart after idle, scan shift, the
flop counts and the power estimate (about 46 mW).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - The SRAM's lead must be at least 17 ps at FF for its inputs'
       hold, and at most about 52 ps at SS for the 80 ps skew, while the
       routed leads differ from the tree step's estimate by 15 ps either
       way. An SRAM that lands low pads all its inputs with hold cells.
       With the gate in the branch the lead moves by a whole tree level
       (45 to 80 ps) between taps, so the buffer size alone cannot set it.
     - medium
     - The tree step may put up to two delay buffers (BUFx4, about 20 ps
       each) before the gate, besides choosing the tap and the SRAM's
       buffer (BUFx8 or stronger, whose routed delay follows the
       estimate), aims at 40 ps and counts a lead above the aim twice.
       The lead is still measured against the mean register. Hold cells on
       the inputs of an SRAM that lands low are counted against the bar of
       600.
     - ``make check-clocks`` (leads 10 to 55 ps and skew at SS),
       ``make hold-report``, sign-off hold at FF; runs power-6 and power-7
   * - 20
     - The rule that every enable is low when all ``STATUS`` fields are 0
       fails while a pair is being received (the pixel SRAMs and their pin
       gates open with ``STATUS`` 0), for 128 cycles after a soft reset
       written while idle, and for two edges after ``rst_n`` rises, which
       the text called the chip reset.
     - medium
     - Section 9 excludes a pair being received and every reset, and
       names the core reset (the output of ``reset_sync``) wherever the
       gates' reset term is meant, with the exact edges after ``rst_n``
       rises.
     - bench runs ``idle`` and the idle checks of every run of the second
       bench; ``make sram-gates`` (reset edges)
   * - 21
     - With the ring saturated the queue fills, the verifier holds
       ``push_valid`` high, and the queue's gate opened in every cycle
       although no register loads.
     - low
     - The queue's enable is ``push_valid`` with ``push_ready``, or
       ``pop``, or the job reset.
     - bench ``ring`` (function); no monitor checks the queue gate's
       edges cycle by cycle
   * - 22
     - The pixel pin gates open once for every access of their SRAM, 3.6%
       of the cycles, not under 2%.
     - low
     - The table gives the duty. The gates now clock only the read data
       registers (3.1%), since the write data registers behind a gate cost
       470 hold cells (trial p8).
     - ``make power-report``; runs power-6 and power-7
   * - 23
     - The specification did not say how many gates the block has, so a
       count of the ``u_gate_*`` instances at the top (six) matches
       neither the five of release 1.2 nor the eighteen of the RTL.
     - low
     - Section 9 lists the 18 instances and where they sit.
     - the gate count of the second bench (18 in every run)
   * - 24
     - Section 9 gave only when each unit gate's enable falls. Read as the
       unit's ``busy``, the FFT's first sample would meet a closed gate
       and the pass would never start.
     - low
     - The gate table names each opening term (``in_valid``, ``start``,
       ``peak_valid``) with ``busy`` and the reset.
     - every bench run (each pass starts with a closed gate)

1.2 GHz grade review
====================

The plan of the 833 ps grade (specification, section 14) was reviewed by a
reader who had only the requirements and the specification, and who
worked through the pipeline depths against the pass schedule, the gate
counts, each reset in mid-pass, the ring, the SRAM leads, the budgets, the
crossings at the new clock ratio and the bench. Rows 25 to 30 are the
faults that the review showed. The rest was found sound: D = 120 and
24,704 cycles a pair (no stage was added, so every cycle figure holds),
the verifier's 4,544 cycles at three lanes and 1,984 at nine against
8,192, the gates' cycle counts, the reset lengths (128 ``clk`` cycles are
106.6 ns, over 4 ``pclk`` cycles), the level handshake of the crossings,
the ring's two cycles, and the ring registers within 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - At 833 ps, 12 ``clk`` periods are 9,996 ps, so the ``pclk`` phase
       that each timed access of the bench's ``events`` run waits for
       moves by 4 ps a ``pclk`` cycle (worst wait 183 cycles, against 23
       at 943 ps). The run needs 410,657 cycles and its watchdog of
       150,000 ends it, so the bench, gatesim, coverage and mutants fail
       in every sign-off run and in CI's bench check.
     - high
     - Fixed in release 1.4.1, in the bench alone. A timed access begins
       at a ``pclk`` edge at which no ``clk`` edge comes within 2 ps of
       any ``pclk`` edge that the transfer spans, computed from the
       present phase and the two periods, and the drop moves with the
       ``clk`` edges before the access phase. Where the phase repeats
       within the margin, ``pclk`` slips by 5 ps once. The run takes
       98,160 cycles at 833 ps (seed 9), waits at most 10 ``pclk``
       cycles at the five clocks tried (16 where ``pclk`` slips), and
       keeps its watchdog of 150,000 cycles. The ``EVENTS`` faults are judged by the sign-off
       bench again, and ``make events-long`` is retired.
     - sign-off bench and gatesim (``test=events,seed=9``), sign-off
       faults ``events_clear_wins`` and ``events_soft_reset_clears``,
       ``make events-periods``; record bench-1
   * - 26
     - The routed SRAM leads of trial s2 lay 29 ps below to 4 ps above
       the tree step's estimate, and S0 ended at 10.3 ps against the
       check's floor of 10 ps (4.7 ps at FF). The step's choices move in
       steps of a delay buffer (about 20 ps) or a level (45 to 80 ps), so
       a higher aim only moved S3 over the ceiling (trial s3: 57.8 ps).
       Steps and spread need about 53 ps of window, and 45 ps is there.
     - medium
     - Not fixed in release 1.4. The aim stays at 40 ps, and every routed
       lead of the release passes the check. Hold cells on the inputs of
       an SRAM that lands low are counted against the bar of 600. S0
       stands behind two delay buffers and a BUFx8, so a trim on the
       routed layout, from extracted parasitics (a stronger buffer or one
       delay buffer fewer, 12 to 20 ps), is the next measure; it is listed
       in the README.
     - ``make check-clocks``, ``make hold-report``; records speed-2 and
       speed-3
   * - 27
     - The step for late gated branches judged every gate once against
       the mean of the tree before any move. Moving P0's read gate put
       it on the net of the peak and queue gates, which it had already
       judged, and the queue's registers came out 19 ps late after
       routing, where the peak unit's missed hold at SS by 1.1 ps
       (scan_in[5], trial s2).
     - medium
     - The step judges the gates not yet moved again after each pass
       that moved one, with the mean taken anew, up to three passes, and
       logs every gate's lag at the end. The hold ECO on the routed
       layout adds a round at SS after its two at FF (section 12). The
       lead bound is the smaller of 55 ps and the skew limit less the
       latest routed lag.
     - the tree step's log; ``make check-clocks``; sign-off hold at SS;
       records speed-2 and speed-3
   * - 28
     - Sections 12 and 14 gave about 620 ps of margin for a gate's enable
       and 595 ps for an SRAM write path, while trial s2 measured
       +192.8 ps on ``u_gate_fft`` from the core reset, +299.4 ps on the
       SRAM gates and +430.8 ps on P0's write data. The estimate left out
       the core reset's buffer tree.
     - low
     - The sections quote the measured slacks and name the core reset as
       the term that sets them.
     - sign-off slack at SS on the gate enables and SRAM inputs
   * - 29
     - Section 14 gave about 3% more cell area, while trial s2 had 9,068
       um2 against release 1.3's 9,028 um2 (0.4%). Its power estimate
       counted the 1.0 mW of SRAM leakage with the part that follows the
       clock (25.6 mW, not 26.6 mW, which scales to 29.0 mW and about
       50.0 mW in all).
     - low
     - The figures are corrected, and the area bar is named as the
       limits' (release 1.1's core at 57%).
     - sign-off goals ``power_mw`` and ``cell_area_um2``
   * - 30
     - Section 14 said that the crossings' bounds do not depend on the
       period, that the interface note holds unchanged, and named a
       target ``make events-833``. The bounds are one ``clk`` period
       (833 ps), the interface note gives the clock rate, and the target
       is ``make events-long``.
     - low
     - The three statements are corrected.
     - reading of the documents

Testbench review
================

The steady-edge search of the ``events`` run and the register gate
monitor of release 1.4.1 were reviewed by a reader who had the
requirements, sections 9 and 14 of the specification and the interface
note. The reader ran the ``events`` run at 13 clocks with a copy of the
bench that logged the ``clk`` edge of each access, ran the monitor's
bench in both simulators from several start states, and modelled the
search over every phase from 300 to 3,400 ps. Every timed access landed
on the edge that the sweep expects, the search found a steady edge
within 20 ``pclk`` cycles at every period and phase modelled, the slip
leaves the bench's other timing intact, and the monitor raised no false
error. Rows 31 to 35 are the faults that the review showed, and row 36
was found while the bench was open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - ``make register-gates`` ran the workload and soft reset runs
       alone, in which the result queue never fills. A queue gate whose
       enable left out ``push_ready`` passed it and the bench, and only
       the second bench's ``ring`` run, which does not count at a
       release, failed.
     - medium
     - The target runs every second-bench run that moves data: workload,
       soft reset, ``ring`` (seed 8) and ``reset_core`` (seed 3).
     - ``make register-gates``; the same gate fails it in ``ring``
   * - 32
     - The target judged only the monitor's errors. A run whose bench
       failed early (no test cases) passed with every check at 0 loads.
     - medium
     - A run passes only with the bench's own verdict, and in the
       workload every check must have judged loads.
     - ``make register-gates``, seen to fail with the cases removed
   * - 33
     - The queue's early fault left ``pop`` out of the enable, so the
       queue never gave a message. It showed the message but not an
       early shut, and its comment said that no signal shows a pop a
       cycle ahead (``slot_valid`` is ``ring_in_valid`` registered).
     - low
     - The fault misses the pop that empties the queue, and the comment
       is corrected.
     - sign-off fault ``queue_gate_shut_early``
   * - 34
     - The monitor expects no load after a read at an edge at which the
       job reset is asserted, as the RTL does (``read_done`` resets on
       it), while section 9 said that the register loads after every
       read. No run reaches the case.
     - low
     - Section 9 states it. From release 1.7 the bench's ``read_reset``
       run begins the job reset at a read of each pixel SRAM (offset 0,
       the case of the rule), one and two edges after a read of P0 and
       P1, and two and one edges before a read of P0, which the reset
       then takes away (row 49). It fails if a case was not reached, and
       the monitor names a clock edge after a read under the job reset.
       The run needs the monitor, so it runs in ``make register-gates``
       and not among sign-off's second-bench runs.
     - ``make register-gates`` (``test=read_reset,seed=10``); sign-off
       faults ``read_loads_in_reset`` and ``read_loads_in_reset_p2``
   * - 35
     - The bench, the specification and the Makefile said that the
       margin and the span make the sweep correct. The ``clk`` edge of
       the access is set by the first and the second ``pclk`` edge alone,
       through the shift of the drop; with no steady check at all the
       run passed in both simulators, since a ``clk`` flop in the time
       step of a ``pclk`` edge samples the old request.
     - low
     - The texts say what sets the edge, and that the margin keeps
       ``clk`` edges clear of races between a netlist's clock trees and
       of the bench's sample 1 ps after a ``pclk`` edge.
     - reading of the documents
   * - 36
     - The bench's ``on_pclk_edge`` and ``off_pclk_edge``, which place
       resets and an immediate APB drive off the ``pclk`` edges, convert
       the time to picoseconds with ``+ 0.5`` before a rounding cast, one
       picosecond late, and one simulator drops the fraction of
       ``$realtime`` in a direct product, which leaves whole
       nanoseconds. A reset can therefore land on a ``pclk`` edge. No run
       was seen to fail on it.
     - low
     - From release 1.7 one conversion copies ``$realtime`` first and
       rounds once, and the edge checks read the pclk generator's own
       latest and next edges, which also holds during a slipped low
       phase. The APB reset's assertion, both resets' releases and the
       power-on release are placed off the edges too. With
       ``+edge_probe`` the bench times every reset and APB drive against
       the pclk edges and aims 96 placements at edges and a picosecond
       either side. Every ``events`` run at the six clocks keeps at
       least 1 ps from a pclk edge in both simulators.
     - ``make events-periods`` and ``make events-periods-verilated``;
       sign-off fault ``edge_rounding``

Spare cell review
=================

The spare cell plan of release 1.5 (specification, section 15) was
reviewed by a reader who had the requirements and that section, with the
RTL and trial sp1's routed layout to work cases on. The reader worked a
new sticky ``EVENTS`` bit, a saturating counter and an inverted select in
the pass sequencer through the plan, timed each in OpenSTA with the kit's
Liberty, and checked the logic of each patched cone against the RTL. The
area, count and leakage figures recomputed, the inverted select needs no
spare (both polarities of ``next_slot`` exist, so eight pins move), and
the sticky bit fits ``apb_north`` with setup to spare. Two faults of the
trial's spare step, found alongside (the flops' clocks left open and a
tie net named like its cell), were fixed before release and are in the
record of run spares-1.

.. list-table::
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 37
     - Saturating ``DROP_COUNT`` or ``PAIR_COUNT``: synthesis folded the
       increment's enable into 26 counter pins, and the carry that shows
       the count full arrives at 888.7 ps at SS, 60 ps after the latest
       pin needs it even with ideal gates. Gating each bit takes over 32
       gates, a group has 22, and a registered compare wraps when two
       drops come on consecutive cycles, which the ingest allows.
     - high
     - Section 15 states that the wide counters' saturation is out of
       the spares' reach. The RTL is frozen for release 1.5, so no
       compare term is added.
     - the reviewer's timing on trial sp1
   * - 38
     - A new ``EVENTS`` bit at bit 1: only write data bit 0 and bits 10
       to 8 are captured, so the clear needs a second flop on ``pclk``,
       whose path into ``clk`` is not in the crossing constraints. With
       a captured bit dropped from them as a stand-in, its path failed
       hold by 106.5 ps at SS.
     - medium
     - Section 15 states the extra flop, that the ECO adds the new
       crossing to the constraints and to its sign-off configuration,
       and that bits 8 to 10 need neither.
     - none until an ECO uses it
   * - 39
     - A spare flop near ``fft_south``: 40 of the 103 leaves of
       ``u_gate_fft`` hold 40 sinks, among them 92% of the FFT flops
       within 25 um of the group.
     - low
     - Section 15 puts a spare flop on the nearest leaf of its branch
       with fewer than 40 sinks (13.2 um away, within 2 ps).
     - the reviewer's count on trial sp1
   * - 40
     - The cross-power groups lie 80 to 143 um from a reset net, and
       ``spectrum`` and ``fft_south`` 62 to 96 um.
     - low
     - Section 15 gives the reach and takes the group's spare buffers for
       it; the reset paths have over 300 ps of slack.
     - the reviewer's timing on trial sp1
   * - 41
     - ``sequencer_east`` stands among the sequencer's tag registers, and
       its pass control flops are 15 to 28 um from it, nearer the peak
       unit's groups; ``phase`` is 34 um from any group.
     - low
     - The groups are a pool, and a fix takes the nearest. The group
       query is kept.
     - none

Version 3 ECO review
====================

The ECO plan of release 1.6 (specification, sections 6, 9, 15 and 16) was
reviewed by a reader who had the requirements, those sections, release
1.5's spare map and the ECO's connection list, with the RTL of the register
unit and its patch to work cases on. The reader enumerated the gate
equations of the eleven spares against the patched RTL on 933,888 legal
input cases with no mismatch, covering unmapped addresses, read-only
writes, every clearing write by bit and strobe, a full queue in the
clearing cycle and a read in the cycle the flag sets. The resets (``rst_n``
around a clearing write, soft reset, ``presetn``), the crossing (every
``pclk`` input reaches the new logic through a gate that ``accept``
controls), the scan link, the clock leaf (29 to 30 sinks, ungated) and
hold at FF held. The rows below are what the reader reported.

.. list-table::
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 42
     - The spare flop stores the complement of the RTL's flag (``D`` is
       ``!F`` next, ``QN`` is ``F``) under another name, so an
       equivalence check that matches registers by name and polarity
       would fail.
     - high
     - None needed. Sign-off's equivalence and RTL checks match renamed
       and inverted registers, and both passed on the ECO layout with
       12,903 of 12,903 next states proved.
     - run eco-2 (equiv, rtl)
   * - 43
     - Tapping the queue count's ``QN`` adds about 29 um of wire and an
       AO22 pin (about 5 fF) to a SDFHx1 output, 29 to 39 ps on every path
       that it already launched, and section 16 listed only the new
       endpoints.
     - medium
     - The ECO stage now reports the worst setup at SS and hold at FF
       through every tapped net before and after the change. The count's
       paths went from +222.9 to +177.5 ps at SS and the block's worst
       stayed at +25.3 ps, so no buffer was added. Section 16 gives the
       figures.
     - run eco-2 (ECO stage report)
   * - 44
     - Section 16 called the reset tap "a buffer of ``u_rst_core``'s
       output", which is the active-low ``core_rst_n``. Connected to
       that, the flag would be forced to 0 out of reset.
     - medium
     - The tap is the active-high core reset ``rst``, proved equal to the
       inverse of ``u_rst_core``'s output by ``scripts/eco_nets.py``; the
       wording is corrected. The bench's ring run sets and reads the flag
       on the layout's netlist in gate-level simulation.
     - run eco-2 (equiv, gatesim)
   * - 45
     - The frozen check listed M8, V8 and M9 but not V7, which also
       carries only power vias, and the power grid's shapes on M1 to M7
       were compared by no check, since those layers are open to signal
       wires.
     - low
     - V7 joins the layers that must not change, and ``make check-grid``
       compares the supply nets' wires and vias with release 1.5's (seen
       to fail on one strap moved by 1 nm).
     - run eco-2 (frozen, check-grid)
   * - 46
     - Section 15 says that the placement and chain checks set every
       spare flop apart, which would be wrong for the one that the ECO
       puts on the tree and a chain.
     - low
     - None needed in the checks, which set apart only spare flops whose
       clock is on a tie (95 after the ECO, with chain 12 at 858 flops);
       section 15's wording is corrected.
     - run eco-2 (check-floorplan, check-clocks)
   * - 47
     - The seven taps named by cell and pin are taken with the polarity
       that the plan assumes, while only the five signal taps are proved.
     - low
     - None needed. The equivalence check proves the changed netlist
       against the patched RTL, so a wrong polarity fails sign-off.
     - run eco-2 (equiv)

Release 1.7 testbench review
============================

The bench changes of release 1.7 (the ``read_reset`` run, the edge probe
and the time conversion, and the timed clearing writes of ``QUEUE_FULL``
in the ``events`` run) were reviewed by a reader who had the
requirements, sections 6 and 9 of the specification and the changes. The
reader ran the register gate, events and unit targets in both
simulators, ran five more bench runs with the edge probe at six clocks
and five seeds in each simulator, and planted errors in copies of the RTL
and the bench. The time conversion and the edge probe were found sound,
and the edge fault fails in both simulators.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 48
     - The ``read_reset`` run placed the job reset against reads of P0
       alone. The same fault on P1, P2 or P3 (the read data register
       loading after a read under the job reset) passed ``make
       register-gates``.
     - medium
     - The monitor publishes reads for each SRAM. The run aims at P0 and
       P1 in passes 1 and 2 of a pair, and at P2 and P3 in a second pair
       that waits in slot 1, and fails unless a read of each SRAM was
       judged at an edge with the job reset asserted. The run takes
       109,751 cycles (36,917 before). Offsets +1 and +2 are aimed at P0
       and P1 only, since each for P2 or P3 costs a pair's time.
     - ``make register-gates``; faults ``read_loads_in_reset`` and
       ``read_loads_in_reset_p2``, and the same fault on read1 and read3
       by hand (each fails with its gate named)
   * - 49
     - Offsets -1 and -2 were counted against a read that the bench
       predicted, which the job reset then takes away (it clears the
       chip-enable pin register), so they checked only that no clock
       rose without a load.
     - low
     - They are logged as reads taken away by the reset and are not
       counted as reads reached; the run checks that no read happened
       there. Offset 0 is the case of section 9's rule.
     - ``make register-gates``
   * - 50
     - The ``events`` run's case of a clearing write in the one cycle
       below 8 just before a waiting message refills the queue cannot
       fail: the queue is full again in the next cycle, so the flag
       reads 1 whatever the write did.
     - low
     - The case is described as checking that the flag sets again
       after the refill, and the run's condition rests on the cleared
       and the kept case, which each catch a planted fault.
     - ``events`` run
   * - 51
     - The reason given for leaving a read in the cycle in which
       ``QUEUE_FULL`` sets to the unit bench (the verifier sets when the
       queue fills) was wrong: the bench itself fills the queue at a
       cycle it sets, through the refill after a released slot.
     - low
     - The reason is stated as it is: after a refill the flag can be
       clear before the setting cycle only with a clearing write in the
       one cycle at 7, and an APB read takes 59 to 71 clk cycles; the
       cycle of a verifier push is not given by the specification. A
       planted read of the next state fails ``make apb-unit`` and passes
       the ``events`` run.
     - ``make apb-unit``

Compact outline review
======================

Section 17 of the specification (the compact outline of release 1.8) was
reviewed before the first compact layout by a reader who had the
requirements, sections 12, 14, 15 and 17 and the flow scripts. The reader
recomputed the outline, bands, pins and grid, and built a trial layout
of the compact configuration in a scratch clone of commit 8179071 (trial
r0, flow figures and the project's own checks, no sign-off run). The
outline, the channel and band widths, the ring offsets, the M8 and M9
strap counts, the spare groups' places and the west-edge pin pitches were
found as planned. In trial r0, global routing ended with no overflow, its
tightest cell (101%) beside the joint of P0 and P1 where taps-1's is,
detailed routing had no violation, the ring registers arrived within
6.7 ps, and the stack check passed (+239.9 ps setup at SS, +134.5 ps
hold at FF).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 52
     - The compact core followed the synthesized area, and its width lay
       0.010 um below the next rounding step: 2.9 um2 more cells would
       give a die of 192.132 um, fail the pin check's planned size and
       give every placement on the chip a new abstract. The die goal's
       814 um2 of margin is only about 487 um2 of synthesized cells.
     - medium
     - The compact core is held at 189.918 by 227.880 um
       (``GME_CORE_SIZE`` in ``flow/compact.mk``), as the standard core
       is, and section 17 says so.
     - ``make check-pins-compact``, ``make check-floorplan-compact``
   * - 53
     - Section 17 gave the north-band pins as 0.30 um apart, six M4
       tracks, in 27.3 um. The pin script spreads them over 28.94 um to
       the unsnapped top of P0, so they alternate 0.288 and 0.336 um,
       and the lowest five stand beside P0.
     - low
     - The text gives the script's placement. The pitch is wider than
       first stated, so routing is not affected.
     - compact abstract (pin y values)
   * - 54
     - Section 17 expected 5 to 10% shorter wires, slightly lower power
       and a few ps less insertion. Trial r0 routed 2.4% more wire, drew
       0.33 mW more at the stage estimate, and had 296.6 ps of insertion
       at SS, because the placer moved logic from the narrower channels
       into the south band and the cross-power channel (south band 1,593
       to 2,098 um2 of cells, cross-power channel 148 to 516 um2).
     - low
     - The expected figures are restated: wire length about equal, power
       within 1 mW, insertion 285 to 305 ps.
     - ``make signoff-compact`` figures, runs table
   * - 55
     - Section 17 said the trim holds every lead to 17 to 45 ps, but the
       trim keeps the nearest choice when none lands there, and its path
       above the ceiling has never run. Section 12 and a flow comment
       still gave the clock check's old window of 10 to 55 ps (trial r0:
       leads 17.8 to 34.1 ps, P0 and S0 2.8 ps above the check's floor).
     - low
     - The text says that the trim aims at 17 to 45 ps and the clock
       check holds every lead to 15 to 50 ps; section 12 and the comment
       are corrected.
     - ``make check-clocks-compact``
   * - 56
     - The requirements set the utilization at 56%, and section 17 did
       not say that the compact outline departs from it.
     - low
     - Section 17 says that the standard outline meets the requirement
       and the compact one is delivered beside it, not instead of it.
       The standard floorplan check still holds 56% within a point.
     - ``make check-floorplan``
   * - 57
     - The 2% drop limit is shared between the block and the chip. At an
       expected 1.4% (trial r0's grid analysis: 48.3 mV against 43.0 mV
       for taps-1, 1.12 times) the compact block leaves the chip about
       0.2 points less than the standard one.
     - low
     - Section 17 and the integration notes state the block's drop and
       that the chip's drop to the M9 straps comes on top of it.
     - ``make signoff-compact`` (ir)
