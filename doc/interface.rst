Global motion and zoom estimator: interface
############################################

This note describes what an integrator and a testbench see at the ports and
registers of ``gme_top``. The arithmetic behind the results, the register
map and the reset table are in the specification; this note does not repeat
them. Where two requests can meet on one port, register or resource, the
outcome is stated, or it is stated that the order is free.

Tile stream
===========

The stream is an AXI4-Stream slave in the ``clk`` domain. A beat transfers
in a cycle where ``s_axis_tvalid`` and ``s_axis_tready`` are both high at
the rising edge. ``s_axis_tready`` comes from a register, which only the
core reset gates after it, and does not depend on ``s_axis_tvalid`` in the
same cycle.

.. list-table::
   :header-rows: 1

   * - condition
     - ``s_axis_tready``
   * - ``rst_n`` low, or the core's reset synchronizer not yet released
     - low, from the cycle ``rst_n`` falls (asynchronous)
   * - ``CONTROL.ENABLE`` = 0
     - low
   * - a soft reset requested or running
     - low, from the cycle after the core takes the request to the end of
       the pulse
   * - a rotation job holds the ingest (from beat 0 of a selected pair to
       the end of its maps' pass 2, or until the pair is dropped)
     - low between pairs; the selected pair itself is received whole
   * - no pixel slot free
     - low between pairs
   * - otherwise
     - high

Once beat 0 of a pair has been accepted, the ingest owns a slot, so the
slot and rotation-job conditions no longer hold ``s_axis_tready`` low until
the pair ends (beat 511, an early ``s_axis_tlast`` or the end of a
discard). ``CONTROL.ENABLE`` and the resets act at once, also within a
pair. The master may insert any number of idle cycles between beats.

Framing outcomes:

.. list-table::
   :header-rows: 1

   * - what arrives
     - outcome
   * - 512 beats, ``s_axis_tlast`` on beat 511 only
     - pair accepted, ``PAIR_COUNT`` + 1, four translation messages (and a
       rotation message if selected)
   * - ``s_axis_tlast`` on beat ``k`` < 511
     - pair dropped at beat ``k``, ``DROP_COUNT`` + 1; the next beat is
       beat 0
   * - beat 511 without ``s_axis_tlast``
     - pair dropped at beat 511, ``DROP_COUNT`` + 1; beats are accepted
       and discarded up to and including the next beat with
       ``s_axis_tlast``; the beat after it is beat 0
   * - ``rst_n`` or soft reset during a pair
     - the partial pair is lost without a count; the first beat accepted
       after the reset is beat 0

Result ring
===========

The ring moves one 64-bit slot a cycle from north to south.
``ring_in_valid`` and ``ring_in_data`` are registered at the north edge and
``ring_out_valid`` and ``ring_out_data`` leave from registers at the south
edge, so every slot passes through in exactly two cycles. An occupied slot
(``ring_in_valid`` high) leaves unchanged. An empty slot leaves occupied
with the head of the result queue if the queue holds a message, else empty.
``ring_out_data`` of an empty slot is not defined for the receiver.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - an occupied incoming slot and a waiting message
     - the incoming slot wins; the message waits for the next empty slot
   * - the ring occupied in every cycle
     - no message leaves; the queue fills (eight messages), then the
       verifier stops, then pass 6 of the next pair waits, then the FFT
       passes and the ingest stop, and ``s_axis_tready`` falls; no message
       or pair is dropped; once empty slots come, the messages leave in
       their original order
   * - a selected pair while the verifier is held by a full queue
     - the log-polar job waits until the other slot is free (its
       verification done), and pass 5 waits for the log-polar job; the
       maps never overwrite a slot that is still being verified
   * - a rotation result while the queue is full
     - it waits in the peak unit, and the next pair's pass 6 waits for it
   * - ``rst_n`` low
     - the ring registers clear at the first ``clk`` edge after ``rst_n``
       falls; slots in flight through this instance, and slots that
       arrive before the third ``clk`` edge after ``rst_n`` rises, are
       lost
   * - soft reset
     - the ring node keeps forwarding; the queue is cleared, so messages
       not yet on the ring are lost

Messages of one instance leave in this order: the four translation messages
of a pair in rank order 0 to 3, pairs in arrival order, and a selected
pair's rotation message after that pair's four translation messages and
before the next pair's.

APB
===

The APB4 slave is in the ``pclk`` domain. Every transfer has wait states:
``apb_pready`` rises only after the access has been performed on the
registers in the ``clk`` domain and its acknowledge has returned, about
four ``pclk`` cycles plus four ``clk`` cycles after the access phase
begins. ``apb_pslverr`` is valid with ``apb_pready``. ``apb_prdata``
changes only as ``apb_pready`` rises. It is valid in a read, and is not
defined after reset or after a write.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two writes back to back
     - APB allows one transfer at a time; the second waits in its access
       phase until the first has completed and the acknowledge is low, so
       the writes reach the registers in order, and a read after a write
       returns the written value
   * - a write to ``CONTROL`` while a pair is being received
     - ``ENABLE`` = 0 lowers ``s_axis_tready`` a few ``clk`` cycles after the
       write reaches the core, also within a pair; the pair continues when
       ``ENABLE`` returns to 1. ``CHANNEL`` goes into each message formed
       after the write (specification, section 5); a translation message
       can be formed one message before the queue takes it
   * - a read of ``STATUS`` or a counter while it changes
     - the value sampled in the ``clk`` cycle that performs the access
   * - a write to ``SOFT_RESET`` during a pair
     - ``s_axis_tready`` is low from the cycle after the core takes the
       request; the transfer completes; then the core runs a pulse of 128
       cycles that clears the job state, both slots, the queue and the
       ingest; the pair being received and all pairs not yet reported are
       lost; one write gives one pulse
   * - a write to ``SOFT_RESET`` while a soft reset runs
     - a second pulse follows the first
   * - ``rst_n`` falls during a transfer
     - ``apb_pready`` stays low; after both resets have ended the APB side
       issues the held access again, so it is performed on the cleared
       registers and then completes
   * - ``presetn`` falls during a transfer
     - the transfer is abandoned; a write whose request had already reached
       the core may or may not have been performed (the master cannot tell
       and must write again); the core keeps running
   * - an access in the first ``pclk`` cycle after ``presetn`` rises
     - it is held with ``apb_pready`` low until the APB side has seen the
       core's acknowledge low, then performed
   * - a drop in the ``clk`` cycle that performs a write of 1 to
       ``EVENTS``
     - ``DROPPED`` stays set, and ``DROP_COUNT`` increments
   * - a read of ``EVENTS`` in the ``clk`` cycle in which a drop sets
       ``DROPPED``
     - the read returns the flag as it was before that drop (0 if it was
       clear), as a read of ``DROP_COUNT`` in that cycle returns the old
       count; the next read returns 1
   * - ``rst_n`` falls during an access to ``EVENTS``
     - ``DROPPED`` clears; the held access is issued again after both
       resets have ended, so a read returns 0 unless a pair has been
       dropped since, and a clearing write finds the flag clear
   * - ``presetn`` falls during an access to ``EVENTS``
     - the transfer is abandoned and ``DROPPED`` is not changed by the
       reset; a clearing write whose request had reached the core may or
       may not have been performed, so the master reads or clears again
   * - a soft reset during an access to ``EVENTS``
     - the access is performed as usual; the soft reset neither sets nor
       clears ``DROPPED``, since the pair that it discards is not counted
       as a drop
   * - a write of 1 to bit 8 of ``EVENTS`` (with ``apb_pstrb[1]``) in a
       ``clk`` cycle in which the result queue holds 8 messages
     - ``QUEUE_FULL`` stays set
   * - a read of ``EVENTS`` in the ``clk`` cycle in which a full queue
       sets ``QUEUE_FULL``
     - the read returns the flag as it was before (0 in bit 8 if it was
       clear), while a read of ``STATUS`` in that cycle returns the
       queue count 8; the next read returns bit 8 set
   * - a write to ``EVENTS`` with bits 8 and 0 and both strobes
       (``apb_pstrb[1:0]`` = 11)
     - both flags clear, each unless its own set condition holds in that
       cycle; with one of the two bits or one of the two strobes, only
       that flag clears and the other is unchanged
   * - ``rst_n`` falls during an access to ``EVENTS``, for ``QUEUE_FULL``
     - the flag clears and so does the queue; the held access is issued
       again after both resets, so a read returns 0 in bit 8 unless the
       queue has held 8 messages since
   * - ``presetn`` falls during an access to ``EVENTS``, for
       ``QUEUE_FULL``
     - as for ``DROPPED``: the flag is not changed by the reset, and a
       clearing write whose request had reached the core may or may not
       have been performed
   * - a soft reset during an access to ``EVENTS``, for ``QUEUE_FULL``
     - the access is performed as usual; the soft reset empties the queue
       but neither sets nor clears the flag

Resets
======

The minimum lengths and what each reset clears are in the specification,
section 9. At the ports:

.. list-table::
   :header-rows: 1

   * - reset
     - ``s_axis_tready``
     - ``apb_pready``
     - ring
     - registers read after it
   * - ``rst_n`` alone
     - low at once, until the core is out of reset
     - low at once, until the APB side is out of reset
     - cleared
     - reset values, counters 0
   * - ``presetn`` alone
     - unchanged
     - low at once
     - unchanged
     - unchanged
   * - soft reset
     - low for the request and the pulse
     - unchanged
     - unchanged
     - unchanged, ``STATUS`` idle

Clocks and test
===============

``clk`` runs at up to 1.2 GHz in release 1.4 (1.06 GHz in release 1.3)
and ``pclk`` at up to 100 MHz, with no relation between them. In the ``shift`` mode both run at 100 MHz with
``scan_en`` high. ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]``
leaves it; the chains, their lengths and their clock domains are listed by
the layout flow. ``scan_en`` must be low in functional operation.
