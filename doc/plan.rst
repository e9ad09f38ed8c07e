Global motion and zoom estimator: specification
################################################

The block estimates the translation between a reference and a current 64x64
window of 8-bit luma by phase correlation, checks the four strongest
candidates by block matching, and once per frame estimates rotation and scale
from log-polar maps of the two magnitude spectra. It is one hard macro on
ASAP7, clocked at 1.2 GHz (833 ps), and eight copies are stacked north to
south on the chip, one per 2160p60 channel analysed at half resolution.

This document is the specification. Everything that the testbench and the
reference model need is given here once. The interface as seen from the
ports, with the outcome wherever requests meet, is in the document
*Global motion and zoom estimator: interface*. The numbers that verification
checks are in sections 3 to 6.

.. contents::
   :depth: 2

1. Data flow
============

A tile pair arrives on the AXI4-Stream port and is written into a free pixel
slot. One FFT pipeline then makes six passes of 4,096 samples over the pair,
one complex sample a cycle:

.. list-table::
   :header-rows: 1

   * - pass
     - reads
     - through
     - writes
   * - 1 row, reference
     - pixel slot, reference window
     - Hann window, forward FFT
     - spectrum pair R
   * - 2 row, current
     - pixel slot, current window
     - Hann window, forward FFT
     - spectrum pair C
   * - 3 column, reference
     - R, column by column
     - forward FFT
     - R in place
   * - 4 column, current
     - C, column by column
     - forward FFT
     - C in place
   * - 5 inverse column
     - R and C, column by column
     - cross-power, inverse FFT
     - C in place
   * - 6 inverse row
     - C, row by row
     - inverse FFT
     - nothing; the real part goes to the peak unit

At the end of pass 6 the four strongest correlation samples and the pair's
tag are copied into the verifier. The verifier block-matches each candidate
on the pair's pixel slot while the next pair runs its passes 1 and 2, and
its four result messages go to the result queue and from there onto the
ring.

For a selected pair, the log-polar unit runs between passes 4 and 5. It
resamples both magnitude spectra into two 64x64 maps of 8-bit log2
magnitude, written into the other pixel slot. The maps then run through
passes 1 to 6 like a tile pair, and the strongest peak gives rotation and
scale in one message.

2. Ports
========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 833 ps (943 ps up to release 1.3)
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset of the core, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - 16 pixels, pixel 0 in bits 7:0
   * - ``s_axis_tuser``
     - in
     - 17
     - clk
     - on beat 0: tag in 15:0, rotation job select in 16
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - marks beat 511
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     -
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - registered, and low while ``rst_n`` is low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 64
     - clk
     - ring slot from the northern neighbour
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 64
     - clk
     - ring slot to the southern neighbour, registered
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     -
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - pclk
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - ``apb_pready`` is low while either reset is low
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     - scan chains; ``scan_out`` is tied low in the RTL and driven once the
       chains are stitched

The parameter ``LANES`` sets the number of verifier lanes, 3 to 9. APB4
``PPROT`` is not implemented.

3. Tile stream
==============

A pair is 512 beats. Beats 0 to 255 carry the reference window and beats
256 to 511 the current window, four beats a row from row 0, so beat ``k``
of a window holds row ``k/4``, pixels ``16*(k%4)`` to ``16*(k%4)+15``,
pixel ``16*(k%4)+i`` in bits ``8i+7:8i``. ``s_axis_tuser`` is read on beat
0 only: bits 15:0 are the tag echoed in every result of the pair, and bit
16 selects the pair for the rotation and scale job.

Beat 511 must carry ``s_axis_tlast``. A beat with ``s_axis_tlast`` before
beat 511 ends the pair early, and a beat 511 without ``s_axis_tlast``
starts a discard that ends with the next beat that has ``s_axis_tlast``. In
both cases the pair is dropped, ``DROP_COUNT`` increments once, at the
early ``s_axis_tlast`` or at beat 511, and the next beat after the
``s_axis_tlast`` is beat 0 of a new pair. A dropped pair
leaves no result, and its slot stays free.

``s_axis_tready`` is high exactly when all of these hold: ``rst_n`` is high
and the core is out of reset, ``CONTROL.ENABLE`` is 1, no soft reset is
requested or running, a pixel slot is free or the ingest is discarding, and
no rotation job blocks the ingest (section 8). It is launched from a
register and only the core reset gates it after that register.

4. Arithmetic
=============

All values are two's complement integers. ``x >> n`` is an arithmetic shift
(floor division by 2^n). ``round(v)`` means ``floor(v + 0.5)``. A complex
sample is a pair (re, im) of 18-bit values.

4.1 Window
----------

The Hann coefficients are, for ``n`` = 0 to 63,
``w[n] = min(65535, round(65536 * 0.5 * (1 - cos(2*pi*n/64))))``, so
``w[0] = 0`` and ``w[32] = 65535``. The window unit gives each pixel ``p``
at column ``x`` and row ``y`` the real sample

``wxy = (w[x]*w[y] + 32768) >> 16``

``s = (p*wxy + 64) >> 7``

with an imaginary part of 0. The largest sample is 130,556, so every sample
fits 18 bits, and every spectrum sample stays below 2^17 in magnitude.

4.2 FFT
-------

The FFT is a 64-point radix-2² decimation-in-frequency transform, made of
three radix-2² stages and, between them, two twiddle multipliers. Each
radix-2 butterfly halves and rounds half up:
``half(v) = (v + 1) >> 1`` on the real and the imaginary part.

The twiddles are 18-bit with 16 fraction bits:
``c[e] = round(65536*cos(2*pi*e/64))``, ``d[e] = round(-65536*sin(2*pi*e/64))``,
``W[e] = c[e] + j*d[e]``. A twiddle product ``(a + jb)(c + jd)`` is
``re = (a*c - b*d + 32768) >> 16``, ``im = (a*d + b*c + 32768) >> 16``.
For the inverse transform ``d[e]`` is negated and ``-j`` becomes ``+j``.
The reference algorithm, on an array ``x`` of 64 samples in natural order:

.. code-block:: text

   for s in 0, 1, 2:
       L = 64 >> (2*s)                      # 64, 16, 4
       for each block starting at b = 0, L, 2L, ...:
           for i in 0 .. L/2-1:             # BF2I
               u, v = x[b+i], x[b+i+L/2]
               x[b+i], x[b+i+L/2] = half(u + v), half(u - v)
           for h in 0, 1:                   # BF2II
               for i in 0 .. L/4-1:
                   p = b + h*L/2 + i ; q = p + L/4
                   u, v = x[p], x[q]
                   if h == 1: v = v * (-j)   # (+j) for the inverse
                   x[p], x[q] = half(u + v), half(u - v)
           if s < 2:                        # twiddle
               for h, k, i with h, k in 0, 1 and i in 0 .. L/4-1:
                   m = b + h*L/2 + k*L/4 + i
                   x[m] = x[m] * W[(64/L) * i * (h + 2*k)]

``v * (-j)`` is (v.im, -v.re) and ``v * (+j)`` is (-v.im, v.re), exact.
After the three stages, position ``p`` holds frequency ``bitrev6(p)``. The
pipeline delivers the samples in that position order (bit-reversed output),
and the stores write each to its natural frequency index. The pipeline is a
single-path delay feedback design that computes exactly these values.

The inverse transform also halves at every stage, so both the 2D forward and
the 2D inverse transform divide by 4,096.

4.3 Cross-power
---------------

For the current sample ``(a, b)`` and the reference sample ``(c, d)`` at one
frequency:

1. ``Qr = a*c + b*d`` and ``Qi = b*c - a*d`` (37-bit).
2. If ``Qr = Qi = 0`` the result is (0, 0).
3. ``n`` is the bit length of ``max(|Qr|, |Qi|)`` and ``s = n - 15``.
   ``qr = Qr >> s`` and ``qi = Qi >> s`` when ``s >= 0``, else both are
   shifted left by ``-s``. Both then fit 16 bits and the larger magnitude is
   at least 2^14.
4. ``m = qr^2 + qi^2``, in [2^28, 2^31]. If ``m < 2^30`` then
   ``m2 = m << 2`` and ``e = 1``, else ``m2 = m`` and ``e = 0``.
5. The table index is ``64 + m2[30:25]`` when ``m2[31]`` is set, else
   ``m2[29:24]``. Entry ``k`` of the 128-entry, 16-bit table is
   ``round(32768 / sqrt(y))`` at the centre of its bin,
   ``y = 1 + (k + 0.5)/64`` for ``k < 64`` and
   ``y = 2 + (2*(k - 64) + 1)/64`` for ``k >= 64``.
6. ``Pr = (qr*T + 2^(13-e)) >> (14-e)`` and likewise ``Pi`` from ``qi``.

The result has a magnitude of 65,536 within 0.5%, so an ideal correlation
peak is 65,536 after the 2D inverse transform.

4.4 Peak
--------

Pass 6 delivers the real part of the inverse transform for the spatial
index ``y*64 + x``: row ``y`` is the pass's row and ``x = bitrev6(p)`` for
stream position ``p`` within the row. The peak unit keeps the four largest
values with their index. A sample ranks above another if its value is
larger, or equal with a lower index. It takes one sample a cycle.
Candidate 0 is the largest.

The shift of a candidate is ``dx = x`` for ``x < 32``, else ``x - 64``, and
``dy`` likewise from ``y``, each in -32 to 31. A current window that shows
the reference content moved by (dx, dy), ``cur(x, y) = ref(x - dx, y - dy)``
with the indices taken modulo 64, peaks at that shift. For windows cut from
a larger picture this holds while the two windows share most of their
content.

4.5 Verifier
------------

A candidate with ``|dx| > 14`` or ``|dy| > 14`` is not verified. For the
others the verifier computes, for each offset (ox, oy) with
``ox = dx + i`` and ``oy = dy + j``, ``i`` and ``j`` in -2 to 2,

``SAD(ox, oy) = sum over x, y in 16..47 of |cur(x, y) - ref(x - ox, y - oy)|``

on the raw pixels of the pair's slot. The result is the smallest SAD and its
offset. Of equal SADs the first in the order ``j`` from -2 to 2, then ``i``
from -2 to 2, wins. A SAD fits 18 bits (at most 261,120).

Each lane adds eight absolute differences a cycle. One candidate has
25 x 1,024 differences, so a tile with four verified candidates takes
102,400/(8 x ``LANES``) cycles of lane work, 2,560 at five lanes. Lanes
share the row reads: one row group (one candidate, one ``oy``, one row)
has 20 eight-pixel segments and takes ``ceil(20/LANES)`` cycles, so a
verified candidate takes ``160 x ceil(20/LANES)`` cycles and a tile of four
``640 x ceil(20/LANES)``, plus at most 64 cycles of start-up. That equals
the lane-work figure at ``LANES`` = 4 and 5, and exceeds it by 5% at 3 and
7, 20% at 6 and 8, and 35% at 9. Every size ends within 8,192 cycles, the
time of the next pair's passes 1 and 2.

4.6 Log-polar maps
------------------

Each map has 64 rows of log-radius ``r`` and 64 columns of angle ``a``.
The bin (r, a) samples the spectrum at the frequency (u, v) with
``rho = 2^(1 + r/16)`` (2 to 30.6) and ``theta = pi*a/64`` (0 to 177.2
degrees):

``RHO[r] = round(1024 * 2^(1 + r/16))``,
``COS[a] = round(16384*cos(pi*a/64))``, ``SIN[a] = round(16384*sin(pi*a/64))``

``uq = (RHO[r]*COS[a] + 2^19) >> 20``, ``vq = (RHO[r]*SIN[a] + 2^19) >> 20``

``iu = uq >> 4``, ``fu = uq & 15``, and ``iv``, ``fv`` likewise.

The four neighbours are the frequencies (iu, iv), (iu+1, iv), (iu, iv+1)
and (iu+1, iv+1), stored at row ``v mod 64`` and column ``u mod 64``. Each
neighbour's level is ``L = 0`` when ``m = re^2 + im^2`` is 0, else
``L = min(255, 8*E + F)``, with ``E`` the position of the leading one of
``m`` and ``F`` the three bits below it, padded with zeros below bit 0
where ``E < 3`` (``m = 3`` gives ``F = 4``). The map
value is

``((16-fu)(16-fv)*L00 + fu(16-fv)*L10 + (16-fu)fv*L01 + fu*fv*L11 + 128) >> 8``

with ``L10`` at (iu+1, iv) and ``L01`` at (iu, iv+1). The reference map is
made from R and the current map from C. A map is stored like a window, row
``r`` in words ``4r`` to ``4r+3`` and angle ``a`` as pixel ``a``.

The maps then run as a pair. Their peak shift (dx, dy) is the angle and
log-radius shift of the current map against the reference. A positive
angle turns the content from +x towards +y (clockwise on a screen whose rows
run downwards). A current window rotated by ``alpha`` against the reference
gives
``dx = alpha/(180/64 degrees)`` modulo 64 bins, and one scaled by ``k``
(content enlarged) gives ``dy = -16*log2(k)``. One bin is 2.8125 degrees
and 1/16 octave.

5. Results
==========

Every message is 64 bits. The channel is ``CONTROL.CHANNEL`` as it stands
when the message is formed. A translation message takes the channel when
the verifier unit forms it, which can be one message before the queue
takes it. A rotation message takes it when its maps' pass 6 ends.

Translation, one a candidate, in rank order 0 to 3:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 01
   * - 61:59
     - channel
   * - 58:43
     - tag
   * - 42:41
     - rank (0 is the strongest peak)
   * - 40
     - verified
   * - 39:34
     - dx, 6-bit two's complement: the best offset ``ox`` if verified, else
       the peak's shift
   * - 33:28
     - dy, likewise
   * - 27:18
     - peak value, bits 17:8
   * - 17:0
     - best SAD if verified, else 3FFFF

Rotation and scale, one a selected pair, from map candidate 0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 10
   * - 61:59
     - channel
   * - 58:43
     - tag of the selected pair
   * - 42:37
     - angle shift ``dx`` in bins
   * - 36:31
     - log-radius shift ``dy`` in bins
   * - 30:13
     - peak value
   * - 12:0
     - 0

Messages leave in the order in which they are made. A pair's four
translation messages come before the rotation message of the same selected
pair, and pairs leave in arrival order.

6. Registers
============

The registers exist once, in the ``clk`` domain. The APB side reaches them
through a four-phase handshake (section 9). Addresses are byte addresses;
``apb_paddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 000
     - ID
     - RO
     - 474D4503
     - block identifier and version (version 3)
   * - 004
     - CONTROL
     - RW
     - 0
     - 0 ENABLE (accept pairs); 10:8 CHANNEL
   * - 008
     - SOFT_RESET
     - WO
     -
     - writing 1 to bit 0 (with ``apb_pstrb[0]``) starts a soft reset;
       reads 0
   * - 00C
     - STATUS
     - RO
     -
     - 0 slot 0 full; 1 slot 1 full; 2 FFT passes running; 3 verifier
       busy; 4 rotation job pending; 8:5 queue count (0 to 8). A slot bit
       is 1 from the second cycle after the last beat of the pair that
       fills the slot, or from the start of the log-polar job that writes
       the maps into it, until the slot is free again (its verification
       ends, or the maps' pass 2 ends); a slot being received reads 0.
       Bit 4 is 1 from the second cycle after a selected pair's last beat
       until its rotation message enters the result queue
   * - 010
     - PAIR_COUNT
     - RO
     - 0
     - pairs accepted whole, 32-bit, wraps
   * - 014
     - DROP_COUNT
     - RO
     - 0
     - pairs dropped for framing, 32-bit, wraps
   * - 018
     - PARAMS
     - RO
     -
     - 3:0 ``LANES``
   * - 01C
     - EVENTS
     - RW1C
     - 0
     - 0 DROPPED (a pair was dropped since the flag was last cleared);
       8 QUEUE_FULL (the result queue held 8 messages since the flag was
       last cleared)

A write applies each byte whose ``apb_pstrb`` bit is set; bits that the
table does not name are 0 on read and ignored on write. A write to a
read-only register and any access to another address complete with
``apb_pslverr`` high and change nothing; such a read returns 0. The
counters are cleared by ``rst_n`` only.

``EVENTS.DROPPED`` is set in the ``clk`` cycle in which ``DROP_COUNT``
increments. A write of 1 to bit 0 with ``apb_pstrb[0]`` clears it, and a
write of 0 leaves it. A drop in the cycle that performs the clearing write
leaves the flag set, so no drop is lost between a read and the clear. Like
the counters, the flag is cleared by ``rst_n`` only, and soft reset and
``presetn`` leave it.

``EVENTS.QUEUE_FULL`` is set in every ``clk`` cycle in which the result
queue holds 8 messages (``STATUS`` queue count 8), so firmware can tell
that a congested ring held the verifier and the FFT passes back. A write of
1 to bit 8 with ``apb_pstrb[1]`` clears it, and a write of 0 or without
that strobe leaves it. A queue that is full in the cycle that performs the
clearing write leaves the flag set. Like ``DROPPED`` it is cleared by
``rst_n`` only, and soft reset and ``presetn`` leave it, although soft
reset empties the queue. A write clears each of the two flags whose bit
and strobe it has set, and leaves the other. The flag is a register, so a
read in the cycle in which it sets returns it as it was, while ``STATUS``
read in that cycle already shows the count of 8.

6.1 History
-----------

Version 1 (``ID`` 474D4501, release 1.0) had no ``EVENTS`` register, and
an access to 01C completed with ``apb_pslverr`` high. Version 2 adds
``EVENTS`` at 01C and reads 474D4502 from ``ID``. Every other register,
address, port and timing is unchanged. Release 1.1 made version 2 as an
ECO on the routed layout of release 1.0 (record of run eco-1). Release
1.2 is a new layout of version 2 for lower power, whose RTL changes keep
the function and cycle timing at the ports (section 13).

Version 3 (``ID`` 474D4503, release 1.6) adds ``EVENTS.QUEUE_FULL`` at
bit 8. Every other register, field, address, port, pin and timing is
version 2's. Release 1.6 makes it in metal alone, on the spare cells of
release 1.5's routed layout (section 16). Releases 1.1 to 1.5 are
version 2.

7. Memories
===========

The pixel store has four ``sram_256x128`` (P0 to P3), one window each, word
``row*4 + column/16``. Slot 0 is P0 (reference) and P1 (current), slot 1 is
P2 and P3. The spectrum store has four ``sram_2048x39`` (S0 to S3), one
complex sample a word, real part in bits 35:18 and imaginary part in 17:0,
bits 38:36 written 0. Pair R = {S0, S1} holds the reference spectrum and
pair C = {S2, S3} the current spectrum and later the cross-power. Within a
pair, sample (row, col) lies in bank ``row[2] ^ row[3]`` at address
``{row[5:3], row[1:0], col[5:0]}``. Row is the first index in every pass:
the spatial row after passes 1 and 2, the frequency row after passes 3 and
4, and the spatial row again after pass 5.

Every SRAM input and output has a pin register beside its pin, and bank
steering has a whole cycle for the 167 um strip.

8. Schedule
===========

The FFT latency is 88 cycles. The spectrum loop around it (read pin
registers, SRAM, data pin register, steering, a 16-cycle stage that is the
cross-power unit in pass 5 and a plain delay in the other passes, the feed
into the FFT and the write pin registers) adds 32, so every pass that reads
and writes one bank pair issues the write of stream position ``t`` in cycle
``t + D`` with ``D = 120``. That is 8 modulo 16, which puts the read and
the write of every cycle in different banks. The same D in every pass keeps
the FFT's frame index counting without a jump from pass 4 to pass 5. Every
pass starts on a multiple of 64 cycles of one free-running counter, so any
gap is a multiple of 64.

- Pass 1 starts when a pair is in a full slot and the pipeline is free.
- Passes 2, 3 and 4 follow without a gap. Pass 5 follows pass 4 without a
  gap, unless the pair is selected.
- For a selected pair, the log-polar unit starts once pass 4's last write
  is done and the other slot is free (its verification done). It reads
  four neighbours a bin from R and C together, one read a cycle, 16,384
  cycles for both maps. Pass 5 starts after it.
- Pass 6 starts once pass 5's last write is done, the verifier is idle,
  and no earlier rotation result waits in the peak unit. A pair whose
  candidates cannot go anywhere is held before pass 6, so no result is
  overwritten.
- At the end of a tile pair's pass 6, its candidates and tag are copied
  into the verifier, which starts at once on the pair's slot. The slot is
  free when the verification ends.
- For the maps, candidate 0 of pass 6 makes the rotation message. The
  maps' slot is free at the end of their pass 2.
- From the acceptance of a selected pair's beat 0 until its maps' pass 2
  ends, or until the pair is dropped, the ingest accepts no new pair. That
  keeps the other slot for the maps.
- A full result queue holds the verifier. A busy verifier holds pass 6,
  which holds the next pair's pass 1, the slots and so the ingest.

With an empty ring and a ready stream a pair takes
``5*4096 + 128 + 4096 = 24,704`` cycles: pass 6 starts on the first
multiple of 64 after pass 5's last write. A selected pair adds the
log-polar job (about 16,500 cycles) and one pair time for the maps,
about 41,200 cycles once a frame.

9. Clocks and resets
====================

``clk`` and ``pclk`` are asynchronous. The configuration registers live in
the ``clk`` domain. An APB access raises a request level in ``pclk``, which
``sync_2ff`` carries to ``clk``. The ``clk`` side performs the access,
captures the read data, and raises an acknowledge level, which is carried
back. The APB side then completes the transfer (``apb_pready`` high for
one cycle) and lowers the request, and the ``clk`` side lowers the
acknowledge. A new request waits until the acknowledge is seen low.

Clock gates stop ``fft64``, ``cross_power``, ``verifier``, ``log_polar``
and ``peak_top4`` while they are idle. Each of these unit gates has the
unit's activity OR its reset as its enable, so a synchronous reset always
reaches the unit's flops.

Since release 1.3, thirteen more gates stop each SRAM in every cycle
without an access and the register banks that load in few cycles, so the
block has 18 instances of ``clock_gate``: six at the top (the five unit
gates and ``u_gate_queue``), eight in ``u_pixel`` and four in
``u_spectrum``. Every enable includes a reset: the reset of the flops
behind the gate where they have one, else the core reset (the output of
``reset_sync``), so that every gated clock rises after each chip reset.

.. list-table:: Clock gates
   :header-rows: 1

   * - gate
     - clocks
     - enable
     - open in the workload
   * - ``u_gate_fft``, ``u_gate_cross``, ``u_gate_verifier``,
       ``u_gate_logpolar``, ``u_gate_peak``
     - the units
     - ``in_valid`` or ``busy`` (FFT, cross-power), ``start`` or
       ``busy`` (verifier, log-polar), ``peak_valid`` or ``busy`` (peak
       unit), each OR its reset
     - 96% (FFT) to under 10%
   * - ``u_pixel.u_gate_p0`` to ``p3``
     - SRAM P0 to P3
     - its chip-enable pin register, or the core reset
     - 3.6% each
   * - ``u_spectrum.u_gate_s0`` to ``s3``
     - bank S0 to S3
     - its chip-enable pin register, or the core reset
     - 32% (S0, S1), 48% (S2, S3)
   * - ``u_pixel.u_gate_read0`` to ``read3``
     - the read data pin register of P0 to P3 (128 flops each)
     - a read data load (the cycle after a read of that SRAM), or the
       core reset
     - 3.1% each
   * - ``u_gate_queue``
     - ``result_queue`` (522 flops)
     - ``push_valid`` with ``push_ready``, or ``pop``, or the job reset
     - under 2%

An SRAM samples its pins at the rising edges of its clock. Its chip-enable
pin register is high in exactly the cycle before each edge at which the
SRAM is read or written, so with that register as the gate's enable the
SRAM's clock rises at exactly its access edges. The chip reset adds the
edges from the fall of ``rst_n`` up to and including the second rising
edge of ``clk`` after ``rst_n`` rises, while ``reset_sync`` still holds
the core in reset. In those edges the chip enable is low from the first
edge on, so they neither read nor write. The soft reset does not open the
SRAM gates. The macro's output holds its last read word while its clock
is stopped. No reader depends on that, because every data pin register
loads only in the cycle after a read of its SRAM.

The other gates follow the same rule: a gated register bank gets a clock
edge in each cycle in which one of its registers loads, and the gate
opens for no other reason but a reset. The read data pin register of a
pixel SRAM loads in the cycle after the SRAM's read edge, except after a
read at an edge at which the job reset is asserted, since that reset
clears the read strobe. The result queue changes only when it takes or
gives a message. The write data pin
registers of the pixel SRAMs load as seldom but stay on the free clock:
behind a gate their clock came early against the SRAM's, and 470 hold
cells stood on the SRAMs' write data inputs (trial p8).

The banks were chosen from the activity of release 1.1 (section 13).
The spectrum banks' own pin registers (288 flops) load in 32 to 48% of
the cycles, and the spectrum store's pad and feed and the window run in
half or more of a pair's passes, so gates there would save under
0.3 mW each and were not added.

With ``scan_en`` high every gate is open (its test enable), so every flop
shifts and every SRAM is clocked in every shift cycle with whatever its
pin registers hold. The SRAM contents are therefore not kept across a
scan test. In capture (``scan_en`` low, ``rst_n`` held high) each gate follows
its enable, which comes from scanned registers, so a capture cycle clocks
exactly the SRAMs and banks whose enable the loaded state asserts.

A gate's enable falls a fixed number of cycles after the unit's last work.
The gating cell latches the enable while ``clk`` is low, so the last edge
that a unit receives is the one that starts the first cycle with its
enable low. A cycle count of ``n`` below means that for work in cycle
``t`` the enable is low from cycle ``t + n`` on.

.. list-table::
   :header-rows: 1

   * - unit
     - last work
     - enable low after
   * - ``fft64``
     - last input sample
     - 89 cycles, the cycle after the last output sample
   * - ``cross_power``
     - last input sample
     - 17 cycles, the cycle after the last output sample
   * - ``peak_top4``, tile pair
     - last sample of pass 6
     - 4 cycles
   * - ``peak_top4``, maps
     - the result queue takes the rotation message
     - 1 cycle
   * - ``verifier``
     - the result queue takes the fourth message
     - 1 cycle
   * - ``log_polar``
     - last map write
     - 1 cycle

Every enable, the thirteen gates of release 1.3 included, is low in each
cycle in which all ``STATUS`` fields are 0, no pair is being received, and
neither the core reset nor a soft reset is asserted. With ``scan_en`` low
the gates therefore stay closed while the block is idle. ``STATUS`` is 0
from the cycle in which the block's last result is on ``ring_out_valid``,
so no gated clock rises after the start of that cycle until the next pair
arrives or a reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves
     - minimum length
   * - ``rst_n``
     - the whole ``clk`` domain, the registers, counters and ring node
       included, and the APB side's half of the crossing
     - nothing
     - 128 ``clk`` cycles and 4 ``pclk`` cycles
   * - ``presetn``
     - the APB side's half of the crossing
     - the core, its registers and its traffic
     - 4 ``pclk`` cycles
   * - soft reset
     - the job state, the slots, the ingest and its framing, the result
       queue, the verifier, the log-polar unit and the peak unit
     - the registers, the counters, the ``clk`` half of the crossing and
       the ring node
     - a pulse of 128 ``clk`` cycles made inside

Both pins assert asynchronously and release through ``reset_sync``. Every
other flop has a synchronous reset or none (datapath registers).
``s_axis_tready`` is low while the core reset is asserted, and
``apb_pready`` while either reset is asserted, because the APB side is held
in reset by ``presetn`` and also by ``rst_n``. After ``rst_n`` alone, an APB
access that was waiting is issued again once both sides are out of reset,
and a write that had been acknowledged before ``rst_n`` fell but not yet
completed on APB is performed again on the cleared registers. After
``presetn`` alone, the APB side waits until it sees the acknowledge low
before it issues a new request.

The soft reset is requested by a write of 1 to ``SOFT_RESET``. From the
cycle after the ``clk`` side takes that request, ``s_axis_tready`` is low,
well before the APB transfer completes. The ``clk`` side acknowledges, and once the APB side has lowered its
request and the handshake is complete, a counted pulse of 128 cycles
clears the units in the table. The pulse is longer than D, so every sample
still in the FFT and cross-power pipelines (which only the chip reset
clears) has left them into cleared units before it ends.
``s_axis_tready`` may rise again in the cycle after the pulse ends. A pair being received is lost, and every pair
in the slots and their results not yet in the ring are lost. One write
gives exactly one pulse.

10. Test
========

Full scan with 16 chains, each in one clock domain, shifted at 100 MHz with
``scan_en`` high. ``scan_en`` alone sets the test mode: it is the clock
gates' test enable, so every gated flop is clocked while shifting. The
reset synchronizers are not scanned and no chain ends on a synchronizer's
first stage. The SDC has two modes: ``func`` and ``shift``, with both clocks
at 10 ns in ``shift``.

11. Units
=========

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_ingest``
     - ``axis_ingest``
     - framing, slot fill, ``s_axis_tready``
   * - ``u_pixel``
     - ``pixel_store``
     - ``u_p0`` to ``u_p3`` (``sram_256x128``), pin registers, port steering
   * - ``u_window``
     - ``hann_window``
     - one word of 16 pixels every 16 cycles, one real sample a cycle
   * - ``u_fft``
     - ``fft64``
     - the FFT pipeline, 88 cycles
   * - ``u_spectrum``
     - ``spectrum_store``
     - ``u_s0`` to ``u_s3`` (``sram_2048x39``), address generation, bank
       steering, pin registers, the one-access-a-bank assertion
   * - ``u_cross``
     - ``cross_power``
     - 16 cycles
   * - ``u_peak``
     - ``peak_top4``
     - four largest samples, one a cycle
   * - ``u_verifier``
     - ``verifier``
     - ``LANES`` instances of ``sad_lane``
   * - ``u_logpolar``
     - ``log_polar``
     - map generation
   * - ``u_sequencer``
     - ``pass_sequencer``
     - pass and job control, slot and spectrum ownership
   * - ``u_queue``
     - ``result_queue``
     - eight messages
   * - ``u_ring``
     - ``ring_node``
     - ring registers and slot insertion
   * - ``u_apb``
     - ``apb_regs``
     - APB slave, crossing, registers, soft reset pulse
   * - ``u_gate_*``
     - ``clock_gate``
     - one a gated unit, and ``u_gate_queue`` for the result queue; the
       stores hold the gates of their SRAMs and pin registers
   * - ``u_rst_core``
     - ``reset_sync``
     - ``rst_n`` in ``clk``

The wrappers are ``sram_2048x39`` and ``sram_256x128`` (the kit's
``fakeram7_2048x39`` and ``fakeram_256x128`` as ``u_ram``), ``clock_gate``
(``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``), ``sync_2ff`` and
``reset_sync``.

11.1 Unit interfaces
--------------------

The interfaces between units that are written apart are fixed here. All
signals are in ``clk`` unless named otherwise, active high, and ``rst`` is
a synchronous reset.

``fft64``: ``clk``, ``rst``; in ``in_valid``, ``in_index[5:0]``,
``in_inverse``, ``in_re[17:0]``, ``in_im[17:0]``, ``in_tag[3:0]``; out
``out_valid``, ``out_index[5:0]``, ``out_inverse``, ``out_re[17:0]``,
``out_im[17:0]``, ``out_tag[3:0]``, ``busy``. ``in_index`` is the position
in the 64-sample frame and must count up by one a cycle while valid samples
are in flight, including the cycles without valid input; frames start at
index 0. The output of input position ``p`` appears exactly 88 cycles later
with ``out_index = p`` and holds frequency ``bitrev6(p)``. ``in_tag`` and
``in_inverse`` are taken at index 0 and hold for the whole frame. ``busy`` is high while any valid
sample is inside.

``cross_power``: ``clk``, ``rst``; in ``in_valid``, ``cur_re``,
``cur_im``, ``ref_re``, ``ref_im`` (18-bit), ``in_index[5:0]``,
``in_tag[3:0]``; out ``out_valid``, ``out_re``, ``out_im``,
``out_index``, ``out_tag``, ``busy``; exactly 16 cycles.

``verifier`` (parameter ``LANES``): ``clk``, ``rst``; in ``start``,
``start_slot``, ``start_tag[15:0]``, ``cand_index[47:0]`` and
``cand_value[71:0]`` (candidate ``k`` in bits ``12k+11:12k`` and
``18k+17:18k``, held from ``start`` until ``busy`` falls),
``channel[2:0]``; out ``busy``. Pixel reads: out ``rd_en``, ``rd_slot``,
``rd_addr[7:0]``; in ``ref_data[127:0]``, ``cur_data[127:0]``, the words at
``rd_addr`` of the slot's two SRAMs, valid exactly 3 cycles after ``rd_en``.
Messages: out ``msg_valid``, ``msg_data[63:0]``; in ``msg_ready``.

``log_polar``: ``clk``, ``rst``; in ``start``, ``slot``; out ``busy``.
Spectrum reads: out ``rd_en``, ``rd_row[5:0]``, ``rd_col[5:0]``; in
``ref_re``, ``ref_im``, ``cur_re``, ``cur_im`` (18-bit) from R and C at
that row and column, valid exactly 6 cycles after ``rd_en``. Map writes:
out ``wr_en``, ``wr_slot``, ``wr_addr[7:0]``, ``wr_ref[127:0]``,
``wr_cur[127:0]``.

``result_queue``: ``clk``, ``rst``; in ``push_valid``,
``push_data[63:0]``; out ``push_ready``, ``count[3:0]``; out
``head_valid``, ``head_data[63:0]``; in ``pop``.

``ring_node``: ``clk``, ``rst``; the ring ports; in ``head_valid``,
``head_data``; out ``pop``. An occupied slot passes unchanged; an empty
slot takes the queue's head.

``apb_regs``: ``pclk``, ``presetn``, ``rst_n`` (the pins), the APB ports;
``clk``, ``rst`` (core); out ``cfg_enable``, ``cfg_channel[2:0]``,
``soft_reset`` (the pulse), ``soft_reset_busy`` (from the request to the
end of the pulse); in ``status[8:0]``, ``pair_done``, ``pair_drop``.

12. Floorplan
=============

The core is about 200 um wide and 240 um tall, set at the first placement
from the cell area at 56% utilization (cells and macros over the core).
From west to east:

.. list-table::
   :header-rows: 1

   * - x band
     - contents
   * - P0 above P1, pins east
     - pixel slot 0, with the stream port buffers between it and the west
       edge
   * - pixel channel, two fifths of the free width
     - ``axis_ingest``, ``hann_window``, ``verifier``, map writes, the ring
       column
   * - P2 above P3, pins west
     - pixel slot 1
   * - S0, pins east
     - spectrum bank
   * - FFT channel, two fifths
     - ``fft64``, address generation, pin registers and steering of S0
       and S1
   * - S1, pins west, S2 back to back, pins east
     - spectrum banks
   * - cross-power channel, one fifth
     - pin registers and steering of S2 and S3
   * - S3, pins west
     - spectrum bank

The free width is the core's width less the macros and a 5.4 um margin on
the west edge, about 84 um, so the pixel and FFT channels are about 34 um
wide and the cross-power channel 17 um.

The strips run north to south and are centred in y, which leaves a band of
about 35 um at each end. The placer puts the ring node with its slot
registers, ``result_queue``, ``peak_top4``, ``pass_sequencer`` and
``apb_regs`` with the crossings at its west end in the north band (their
registers' median lies 214 to 228 um up in run taps-1), ``log_polar``
about mid-height, and ``cross_power`` in the south band below the FFT
channel. Up to release 1.6 this section placed the ring output stage,
the queue and the peak unit in the south band, which neither the layout
of release 1.6 nor that of release 1.7 matches. The stream pins face the pixel channel and cross P0 and
P1 on M6. The ring pins lie over the pixel channel, north and south at the
same x offsets. The ``clk`` pin is at mid-height of the west edge, so the
clock trunk reaches the north and south ring registers alike (within
30 ps). Signals use M2 to M7, power M8 and M9 over the lower grid, and the
macros get a grid on M5 over their M4 supply pins.

The ring's slot registers sit in the north band, next to the ring input
pins, so each ring output crosses the block to its south pin. From
release 1.7 each output's port buffer is moved beside its pin after
global placement and the repair buffers the wire behind it, so that the
wire does not hang on the port: the slowest output then switches in
77 ps at its own load at SS, where 54 ring outputs had been slower than
100 ps (record taps-1).

``cross_power`` takes a reference sample (S0 and S1) and a current sample
(S2 and S3) from the steering registers every cycle and returns the product
to the FFT. Two of its three neighbours are therefore at the FFT channel,
and the placer puts it in the south band below that channel rather than
between S2 and S3. With three equal channels (run route-3) the 28 um
channel between S2 and S3 held 391 um2 of cells, 8% of its area, against
50% in the pixel channel. The paths from the steering registers into
``cross_power`` have over 500 ps of slack at SS, and its worst paths (about
+30 ps) lie inside its multipliers, so its place does not set the clock.
The channel between S2 and S3 now holds only what S2 and S3 need, and its
width goes to the two busy channels.

Every SRAM pin has its register beside it. After global placement the
flow moves each pin's register, with the one gate between them (the
inverter after ``QN`` on an input, the enable mux before ``D`` on an
output), to the row of the pin just outside the macro's 2 um halo, and the
detailed placement legalizes them there. Left to the placer, many of them
sat tens of um along the strip, towards the logic that feeds them (run
route-3: S3's pin nets 17.4 um long on average and up to 40 um).

SRAM clocks
-----------

Every SRAM input needs 50 ps of hold at FF in the typical-only views. A pin
register reaches the pin about 58 ps after its clock at FF (43 ps clock to
``QN``, 15 ps for the inverter), while the check needs the 50 ps, the 8 ps
of hold uncertainty, about 7 ps of derate between the two clock paths and
the repair's 10 ps margin. An SRAM clocked with its pin registers
therefore needs a hold cell on nearly every input, about 750 in all. Each
SRAM is clocked ahead of its pin registers instead. A lead of 17 ps at FF,
about 35 ps at SS, covers its inputs. The lead costs setup only on the
paths into the SRAM, which have over 500 ps of slack at SS, and the read
paths gain it. The 80 ps clock skew, in which the SRAM clock pins count,
bounds it from above, since the registers alone spread over about 55 ps at
SS.

Since release 1.3 each SRAM's clock passes through its gate. The gate
is placed beside the SRAM's clock pin, and the SRAM's own clock buffer
sits after the gate and drives the pin. Only the gate's clock pin and
the wire from the tap to it then switch in the cycles without an
access. The tree step takes the gate and its SRAM off the tree before
the tree is built and hangs the gate on the branch one to three levels
above the leaf buffers of the SRAM's pin registers, since the gate adds
about one level's delay. From release 1.7 the gate hangs through a tap
buffer (BUFx12f) placed beside the driver of the tap net, so that the
tree net carries one short branch. Hung directly, the gates added 55 to
194 um of wire each to the trunk nets, which put the registers below them
up to 22 ps later (record taps-1). One level of the tree is 45 to 80 ps
at SS, so the tap alone sets the lead only to within a level. At each
level the step tries the tap buffer alone or with one delay buffer
(BUFx4, about 20 ps) at the gate, and a BUFx16f, BUFx12f or BUFx8 as the
SRAM's buffer, reads the mean register again for each tap, and keeps the
choice that brings the SRAM nearest 40 ps ahead of the mean register at
SS with placement parasitics, a lead above the aim counting twice. It keeps the lowest level that comes within 10 ps of that aim.
Weaker buffers read up to 23 ps slower into the SRAM's clock pin after
routing than in the estimate (BUFx4), or left the pin at 77 ps of slew at
TT (BUFx3, BUFx2). The routed leads have
differed from that estimate by up to 19 ps either way. The clock check
requires 15 to 50 ps at SS, and an SRAM input needs a lead of about
17 ps at FF, some 30 ps at SS, to go without hold cells, so the aim
lies above the middle of the check's window and a lead above it is
avoided.
The gate stays an ``ICGx1``, since its load is only the buffer's input.

The gate latches its enable while ``clk`` is low, so the enable must
settle before the rising edge at the gate. The gate is clocked ahead of
the registers by the SRAM's lead plus the gate's and the buffer's own
delays, about 34 + 45 ps at SS, and the chip-enable pin register launches
at the mean register arrival. Its path to the gate (clock to ``QN``, the
inverter, the OR with the core reset and a few um of wire) is about
100 ps, so the enable needs no decode a cycle ahead. The core reset,
which reaches the OR through its buffer tree in under 400 ps, sets the
margin. Hold at the gate gains the same 79 ps, since the enable changes
only after the registers' edge. At 943 ps (run power-7) the SRAM gates'
enables had 248 to 518 ps of setup slack and 228 ps or more of hold
slack at SS; at 833 ps (trial s5) they have 297.6 ps or more and 214 ps
or more (section 14).

Hold repair
-----------

The ring and stream ports have a minimum input and output delay of 0
against the mean clock arrival in both modes, so each instance holds its
own side of the abutted joint. The input budget is counted from a
register's early arrival, while the capture register's late arrival
carries the other derate, so the 5% derates of about 150 ps of tree at FF
(15 ps), the 8 ps uncertainty, the register's 7 ps hold and the repair
margin exceed the 12 ps of the input buffer. Every stream and ring input
therefore takes one or two delay cells. Neighbours on a scan chain and
registers under different clock gates, whose branches the tree builder
balances only coarsely, take the rest.

Hold is repaired once after the tree, from placement parasitics, with
the kit's delay cells (HB1xp67 to HB4xp67, up to 34 ps at FF in the area
of a BUFx4) allowed. Global-route parasitics read the hold paths far worse
than the extracted layout does: in run route-3 that stage added 585 cells,
and without it a trial layout missed hold at only two endpoints, by up to
7 ps (run route-4). The global-route stage therefore repairs setup
only, and an ECO on the routed design repairs the few misses that remain,
from the extracted layout, with only the new cells placed and routed. It
runs two rounds at FF and, since release 1.4, one at SS, each with one
corner loaded as sign-off times it. The round at SS mends scan and port
inputs into a gated branch that came out late after routing (trial s2:
``scan_in[5]`` into the peak unit, -1.1 ps at SS with +4.1 ps at FF).

.. list-table:: Hold cells by the pin that they pad
   :header-rows: 1

   * - pins
     - route-3
     - route-4
   * - SRAM inputs
     - 1,243
     - 513
   * - D pins after the stream and ring inputs
     - 864
     - 311
   * - other D pins and gate inputs
     - 222
     - 71
   * - scan inputs
     - 132
     - 82
   * - all
     - 2,461
     - 977

Figures that rest on the SRAM views are estimates.

13. Power
=========

Power is judged as sign-off computes it: the bench's workload runs on the
routed netlist, and its activity drives the timer's power model at TT
(0.70 V) at the clock period (833 ps since release 1.4, 943 ps before),
with extracted parasitics. Each SRAM counts
with the power of its view plus the 3.0 mW (2048x39) or 2.0 mW (256x128)
that the limits add to every instance. The goal is at most 55.0 mW with at
most 9,140 um2 of standard cells and at most 600 hold cells (65.0 mW up to
release 1.2). Release 1.1 drew 68.2 mW on 9,053.5 um2, release 1.2
66.1 mW.
``make power-report`` splits a sign-off run's figure by group and by unit,
and ``make power-stage`` estimates a placed or clocked database with the
activity of the last sign-off run, to judge a change before routing.

Where the power goes
--------------------

.. list-table:: Release 1.1 (run eco-1), by group
   :header-rows: 1

   * - group
     - mW
     - cause
   * - SRAM macros
     - 43.9
     - 20.0 mW from the limits, 22.8 mW on the clock pins (1.345 pJ an
       edge, whatever the chip enable does), the rest leakage
   * - register clock pins
     - 10.5
     - 12,894 scan flops at about 0.6 fJ a clock edge; the FFT's 3,800
       registers are clocked in 96% of the workload's cycles
   * - clock tree
     - 4.6
     - 434 buffers, most of them BUFx12f and BUFx16f driving the sink
       clusters at about 40 ps of slew
   * - combinational logic
     - 4.6
     - the FFT's butterflies and multipliers (3.0 mW), and an inverter
       behind every stage of the delay lines, since the scan flop has only
       an inverted output (3,240 such inverters)
   * - other sequential
     - 3.7
     - data toggles in registers, most of them in the FFT's delay lines
   * - timing repair buffers
     - 0.6
     -
   * - hold cells
     - 0.2
     - 977 cells

The SRAM enables are already asserted only in the cycles that read or
write a word (the pixel SRAMs in 3.6% of the workload's cycles, S0 and S1
in 32%, S2 and S3 in 48%), and their views give the enable pins no energy
to speak of. Only a stopped clock would lower the SRAMs' share.

Measures
--------

In order of the expected saving, each at its cause:

- Clock tree. The sink clusters are driven by BUFx6f (about half the
  energy of a BUFx12f a cycle) with up to 40 sinks and 55 ps of slew at
  SS, so every clock pin stays under sign-off's 60 ps at every corner, and
  the flop's clock-pin energy rises by under 1% between 40 and 80 ps. The
  trunk takes only BUFx12f and BUFx16f, since a weak trunk buffer left one
  branch 40 ps behind the mean after routing. Expected: about 0.5 mW,
  estimated on the tree stage.
- Delay lines. In the FFT's feedback, the FFT's output padding and the
  spectrum store's pad and feed, odd stages hold the sample (and its tag)
  inverted, so that a stage's ``QN`` drives the next stage's ``D``
  directly. A line whose last stage is odd keeps one inverter at its
  output. The RTL writes the inversion, so registers still pair with the
  source one to one. Valid bits and everything with a reset keep their
  polarity. Expected: about 3,000 inverters fewer, 0.3 to 0.5 mW and
  130 um2.
- Operand isolation. The write data of each pixel SRAM and each bank
  loads only for that SRAM's own writes, the ingest's data register only
  with a beat, the ring's input register only with a valid slot, the
  spectrum store's pad only with the samples that take it (so it rests in
  pass 5), and the window's pixel index stops with the last pixel of a
  word, so its coefficient tables and multipliers rest outside passes 1
  and 2. A word's load has priority over the stop, so back-to-back words
  (also across the boundary of passes 1 and 2) keep their timing, and the
  output valid still comes from the word's own flag. Function and cycle
  timing at the ports stay as they are. Expected: 0.3 to 0.5 mW, for
  about 700 enable multiplexers.
- Hold cells at their cause, and sizing on paths with slack. Expected:
  0.1 to 0.3 mW.

Taken in release 1.3, with the gates of section 9:

- A clock gate for each SRAM, open in its access cycles. By the duties
  above it saves 2.75 mW at each pixel SRAM, 1.94 mW at S0 and S1 and
  1.48 mW at S2 and S3: 17.8 mW in all, less the gates' own clock pins.
- Gates for the pixel SRAMs' read data pin registers and the result
  queue, whose 1,034 flops load in 3.1% and under 2% of the cycles. About
  1.3 mW, from their clock pins in the release 1.1 report.

Up to release 1.2 these gates were not taken, since the block then had
exactly the five unit gates and the testbench counted them.

Not taken:

- Negative-edge scan flops (SDFL, about 11% less clock-pin energy in the
  view, averaged over the states) on an inverted last level of the tree.
  A trial (run power-4) saved 0.58 mW, most of it in the leaf inverters
  rather than the flops, for 1,279 hold cells, and the scan chain file and
  the clock check would have to follow the clock's inversions first.
- A shorter spectrum loop. With D = 104 the 16-cycle pad of the passes
  other than 5 could go (576 registers), but the pass schedule and result
  timing would change.

Results
-------

.. list-table:: Workload power at TT, mW (runs v2-base to power-5)
   :header-rows: 1

   * - run
     - change
     - power
     - notes
   * - v2-base
     - version 2 laid out anew with release 1.1's settings
     - 68.40
     - the reference for the measures
   * - power-2
     - delay lines, operand isolation, the lighter tree
     - 66.08
     - clock check failed (SRAM leads up to 60 ps)
   * - power-3
     - as power-2, with switching priced in synthesis and the SRAM
       buffer size chosen with its level
     - 65.96
     - 208 um2 more cells for 0.15 mW; taken out again
   * - power-4
     - negative-edge flops on inverted leaves (trial)
     - 65.54
     - 1,279 hold cells; not taken
   * - power-5
     - power-2's measures, ring and pad at rest, the stronger trunk,
       released outline
     - 66.13
     - every target but power met

Power-5 is release 1.2. The goal of 65.0 mW was not reached within the
five unit gates: what remained lay in the SRAM and register clock pins,
which the gates of release 1.3 take.

.. list-table:: Workload power at TT, mW (release 1.3)
   :header-rows: 1

   * - run
     - change
     - power
     - notes
   * - power-6
     - the 13 gates of section 9, the SRAM branch beside its pin
     - 45.77
     - 762 hold cells (write data registers behind the pixel gates); the
       pixel registers read as a memory in sign-off's RTL check
   * - power-7
     - read data registers alone behind the pixel gates, BUFx8 or stronger
       SRAM buffers, aim of 40 ps
     - 46.60
     - every target met; release 1.3

By group, power-7 against power-5: SRAM macros 26.03 mW (43.86), register
clock pins 9.23 mW (10.47), clock tree 3.77 mW (4.26), combinational logic
3.75 mW (3.81), other sequential 3.19 mW (3.19), timing repair buffers
0.60 mW (0.52), hold cells 0.03 mW (0.02). Of the SRAMs' 26.0 mW, 20.0 mW
is the figure that the limits add and 1.0 mW leakage.

14. The 1.2 GHz grade
=====================

Release 1.4 runs ``clk`` at 833 ps (1.2 GHz) and drops in where releases
1.1 to 1.3 stand. Function, registers, ``ID`` and the cycle timing at
every port are version 2's, so the model and the testbench hold unchanged
and the interface note changes only in the clock rate. Release 1.3
(commit f39d9b4) stays the 943 ps grade and is rebuilt from its commit.
The figures of this section are from the runs named, at SS with 5%
derates and 28 ps of setup uncertainty, with ideal clocks and placement
parasitics before the tree.

Paths at 833 ps
---------------

Release 1.3's placed netlist, synthesized for 943 ps, misses 833 ps at
576 endpoints, by up to 101.3 ps (``make census``, record speed-1). Every
miss lies in arithmetic. The multipliers' partial products are the
deepest, then the sums and compares behind them. No SRAM read path, bank
steering path or clock gate enable fails, and control misses by at most
14.3 ps.

.. list-table:: Endpoints below 0 ps at 833 ps, release 1.3's netlist
   :header-rows: 1

   * - unit
     - cause
     - endpoints
     - worst (ps)
   * - ``fft64``
     - twiddle multipliers' partial products, butterfly sums
     - 155
     - -96.8
   * - ``cross_power``
     - the four products and the squares, partial sums, normalize
     - 192
     - -78.9
   * - ``log_polar``
     - position product, byte products, level search
     - 80
     - -101.3
   * - ``hann_window``
     - coefficient and pixel products
     - 46
     - -81.0
   * - ``verifier``
     - SAD compression and carry adders, best-value compare
     - 89
     - -66.8
   * - ``pixel_store``, ``pass_sequencer``, ``peak_top4``, ``axis_ingest``
     - write data steering, pass control, sample compare
     - 14
     - -17.8

The same RTL synthesized for 833 ps (trial s1) meets it at placement,
with a worst slack of +4.7 ps and 39 endpoints within 20 ps, all in the
same multipliers and SAD adders. Synthesis maps the products for the
shorter period with faster adder structures and more LVT and SLVT cells.
After the tree, routing and the ECO the trial had +32.1 ps of setup slack
at SS in sign-off, against +33.5 ps for release 1.3 at 943 ps.

Pipeline, latency and throughput
--------------------------------

Sizing and Vt are enough for every group, so no pipeline register is
added and every unit keeps its stages:

- ``fft64``: 88 cycles. Each twiddle multiplier has four stages (pre-add,
  partial products, partial sums, rounded result) and the output padding
  ten plain registers.
- ``cross_power``: exactly 16 cycles, with two plain registers at the end.
- ``hann_window``: six stages. ``log_polar``: seven stages for the levels.
  ``sad_lane``: two stages.

The spectrum loop keeps D = 120, so every pass keeps its bank map and a
pair takes 24,704 cycles (at most 26,000), 20.6 us at 833 ps. If a later
grade needs a stage in a multiplier, the FFT's padding and the
cross-power unit's two plain registers can take it without a change of
latency.

No timing exception is added. The bounds on the crossings and the reset
pins are one period of the clock that they reach, so they are 833 ps to
``clk`` now. The worst crossing path in trial s2 had 169.9 ps to spare.

Budgets and Vt
--------------

- Area: at most 9,430 um2 of standard cells, the specification's bar for
  this grade (release 1.1's core at 57%, less the SRAMs). Synthesis for
  833 ps and the repairs add about 0.4% to release 1.3's 9,028 um2 (trial
  s2: 9,068 um2). Hold cells stay within 600.
- Power: at most 55.0 mW on the workload at TT at 833 ps. Of release
  1.3's 46.6 mW, the SRAMs' 20.0 mW from the limits and their 1.0 mW of
  leakage do not follow the clock. The other 25.6 mW scale with the
  clock to about 29.0 mW, so about 50.0 mW is expected before the faster
  cells' own share. Trial s2 drew 50.09 mW.
- Vt: synthesis maps with RVT first, then LVT and SLVT where a path needs
  them. The flops and clock buffers keep their release 1.3 flavours. The
  SLVT share may reach 32% of the cells. Trial s1 used 11.0%.

The layout of release 1.4 (run speed-3) has 9,068 um2 of cells, 422 hold
cells and 8.7% SLVT cells, draws 50.09 mW, and has +25.7 ps of setup
slack at SS and +4.1 ps of hold slack at FF.

SRAM clocks at 833 ps
---------------------

The lead of each SRAM clock is set as in section 12, and the shorter
period does not move its bounds. From below, an SRAM input needs about
17 ps of lead at FF to go without hold cells. From above, the lead is
bounded by the clock check's 55 ps and by the skew limit of 80 ps less
the latest register's lag behind the mean after routing (about 19 ps in
trial s2, so 55 ps binds). The paths that the lead costs keep ample
margin at 833 ps. In trial s5, whose layout is that of release 1.4, the
worst SRAM input had +427.8 ps of setup slack at SS (P0's write data),
the SRAM gates' enables +297.6 ps or more, and the other gates' enables
+191.4 ps or more (``u_gate_fft``), each with over 210 ps of hold slack.
The core reset's buffer tree, which reaches every enable through its OR,
sets the unit gates' margin.

The aim stays at 40 ps with placement parasitics. The routed leads of
trial s2 came out 4 ps above to 29 ps below that estimate, 10.3 to 27.2 ps
in all, within the check's 10 to 55 ps of that time (15 to 50 ps since
the trim of release 1.5). The step's choices move by a
delay buffer (about 20 ps) or a level, so an aim of 45 ps only moved S3
over the ceiling (trial s3, 57.8 ps), and the aim cannot centre the
routed leads (design review, row 26).

The tree builder hangs a unit or bank gate on a leaf like a register and
builds the gated branch below it, which can put the gated registers a
whole gate delay behind the mean. In trial s1 the 128 read registers of
P0 trailed the mean by 40 ps, and with S3 leading by 54.7 ps the skew
with the SRAM pins counted was 93.5 ps. The tree step therefore tries
every gate whose registers trail the mean by more than 10 ps at its
estimate one level further up the tree, with none, one or two delay
buffers before it, and keeps the choice nearest the mean. After a pass
that moved a gate, the gates not yet moved are judged again against the
new mean, up to three passes. In trial s2 the step moved three of the
pixel read gates, and the skew fell to 46.5 ps. The queue's and peak
unit's registers, at -3.0 and -0.2 ps at the step, still came out about
18 ps late, and the peak unit's scan input missed hold at SS by 1.1 ps
until the route ECO gained its round at SS (section 12).

That lag was not the estimate's. The step judged the gated branches
before it hung the SRAM gates, and each of those gates, hung directly on
a trunk net, added tens of um of wire to it. On release 1.5's tree the
estimate reads the queue's and peak unit's registers at +24.3 and +17.4
ps with the SRAM gates hung and at +9.6 and +2.6 ps without them (record
taps-1). From release 1.7 the SRAM gates and a lifted gate hang through
a tap buffer beside the tap net's driver, and the gated branches are
judged after the SRAM gates hang, behind the tap buffer alone or with one
delay buffer. The units then moved by -7.4 to +7.9 ps from the step to
the routed tree, which is what the placement estimate of the leaf wires
misses, and the skew at SS with the SRAM pins counted is 53.7 ps.

From release 1.5 the routed layout is trimmed. Release 1.4.1's S0 led by
only 10.3 ps at SS, just over the floor, and its inputs took most of the
56 hold cells on SRAM inputs. A step between the slew ECO and the hold
ECO extracts the routed layout and reads each SRAM's lead at SS as the
clock check reads it. An SRAM that leads by less than 17 ps tries, in
this order, a buffer one size stronger, one or two delay buffers fewer
before its gate, and its gate one level further up the tree behind two,
one or no delay buffers (from release 1.7 the tap buffer stays, so one
delay buffer fewer, and the level up behind the tap buffer with or
without the delay buffer). One that leads by more than 45 ps tries one
more delay buffer, then a buffer one size weaker. Each choice is routed,
extracted and read, and the first that lands within 17 to 45 ps is kept,
else the one that comes nearest. A change on a tree net also moves the registers below it and so
the mean, by up to 3 ps, so an SRAM that falls below 17 ps through
another's change is trimmed in a second pass. The margins of 2 and 5 ps
inside the clock check's bounds cover that and the hold ECO. The clock
check now holds every SRAM to 15 to 50 ps at SS.

A stronger buffer gained under 1 ps (its larger input loads the gate),
so the trim mostly takes out a delay buffer or lifts the gate. The tree
step no longer repairs hold on the SRAM inputs, since its leads are 15 to
30 ps above the routed ones and the trim then changes them. Those inputs
are padded by the hold ECO on the routed design, which sees the trimmed
clock. In trial sp3, with hold repaired at the tree step, every SRAM took
24 to 52 hold cells (307 in all). In run spares-1 the trim moved four
SRAMs, the leads lie within 18.1 to 42.9 ps at SS, and the SRAM inputs
take 159 hold cells.

Testbench at 833 ps
-------------------

Every bench run takes ``+period_ns`` from the design description, so the
runs and the workload's activity are at 833 ps. The ``events`` run sweeps
a dropped frame across each ``clk`` cycle of an APB transfer. The slave
first samples the access phase at the transfer's second ``pclk`` edge and
performs the access a fixed number of ``clk`` edges after the first
``clk`` edge that follows, so where ``clk`` falls at the first and the
second ``pclk`` edge sets the edge of the access. Where the phase puts
one more ``clk`` edge before the access phase than a start just after a
``clk`` edge would, the drop moves one edge later with it, so each offset
keeps one meaning at every phase. A timed access begins at a steady
``pclk`` edge, at which no ``clk`` edge comes within 2 ps of it or of any
of the next ``pclk`` edges that the transfer spans (its length in ``pclk``
cycles and one more), so the whole transfer runs at one known phase.
Those edges lie whole ``pclk`` periods ahead, so the bench computes their
distance to ``clk`` from the present one and the two periods. RTL and
netlists are simulated with no cell delay, and the margin keeps every
``clk`` edge clear of a race between a netlist's two clock trees and of
the bench's own sample 1 ps after a ``pclk`` edge.

Where the phase of the two clocks repeats within a few ``pclk`` cycles
(at an exact ratio it never moves), every edge can stay within the
margin. After 16 ``pclk`` cycles without a steady edge, one low phase of
``pclk`` is made 5 ps longer, which moves the phase off the margin for
good. Seed 340 at 1,000 ps puts every ``pclk`` edge on a ``clk`` edge,
and seed 149 at 875 ps one edge in seven within 1 ps of one, which every
transfer spans, so both need it.

Release 1.4's bench waited instead for one chosen phase, which at 833 ps
moves by 4 ps a ``pclk`` cycle. Each access then waited up to 183
``pclk`` cycles, the run needed 410,657 cycles against its watchdog of
150,000, and at 1,000 ps it never came. ``make events-periods`` runs the
``events`` run on the RTL at five clocks with three seeds each and the
two seeds above. Cycles of seed 9, with the watchdog raised for the old
bench (record bench-1):

.. list-table::
   :header-rows: 1

   * - ``clk``
     - release 1.4 bench
     - release 1.4.1 bench
     - longest wait
   * - 943 ps
     - 99,499
     - 84,069
     - 7 ``pclk`` cycles
   * - 833 ps
     - 410,657
     - 98,160
     - 7 ``pclk`` cycles
   * - 909 ps (1 ps drift a ``pclk`` cycle)
     - 372,857
     - 87,511
     - 10 ``pclk`` cycles
   * - 1,000 ps (exact ratio)
     - fails, no edge with the chosen phase
     - 79,007
     - 0
   * - 830 ps
     - 112,021
     - 98,021
     - 0

The longest wait is over all three seeds.

15. Spare cells
===============

Release 1.5 adds groups of spare cells to the layout, so that a functional
fix after release can be made in metal alone. The RTL, the constraints,
the registers and the cycle timing at every port are release 1.4.1's. The
groups are added after global placement and the scan stitch, before
legalization. Each group stands at the median location of the registers
that it serves. The spares take no part in the function until an ECO
connects them.

Mix of a group
--------------

A group has 26 cells and three ties. We chose the mix for the fixes that
this block is likely to take:

- a status or event bit like ``EVENTS.DROPPED`` (section 6), which needs a
  flop, its set and clear logic and a select into the read data,
- a counter that must saturate or wrap differently, which needs a compare
  of the count bits that gates the increment,
- a changed compare or select in a control unit, where an XOR2 compares
  a bit and an AO22 with a spare inverter on its select makes a 2:1 mux
  (the kit has no mux cell),
- an enable that must be held a cycle longer or inverted, which takes a
  flop or an inverter.

.. list-table:: Cells of one group
   :header-rows: 1

   * - cell
     - count
     - um2 each
     - um2
     - used for
   * - ``SDFHx1_ASAP7_75t_R``
     - 4
     - 0.3645
     - 1.4580
     - a status or event bit, a held enable, one more stage of a bit
   * - ``NAND2x1_ASAP7_75t_L``
     - 4
     - 0.0875
     - 0.3500
     - a set term, a compare of count bits, a decode, a reset to 0
   * - ``NOR2x1_ASAP7_75t_L``
     - 4
     - 0.0875
     - 0.3500
     - a clear term, a compare of count bits, a reset to 1
   * - ``INVx2_ASAP7_75t_L``
     - 4
     - 0.0583
     - 0.2332
     - an inverted enable, the select of an AO22 mux, a reset's polarity
   * - ``AO22x1_ASAP7_75t_L``
     - 2
     - 0.1312
     - 0.2624
     - a 2:1 select, a new field in the read data
   * - ``XOR2x1_ASAP7_75t_L``
     - 2
     - 0.1750
     - 0.3500
     - a bit compare, a toggle
   * - ``AOI21x1_ASAP7_75t_L``
     - 2
     - 0.1166
     - 0.2332
     - a hold-or-load next state, a gated increment
   * - ``OAI21x1_ASAP7_75t_L``
     - 2
     - 0.1166
     - 0.2332
     - the same in the other polarity
   * - ``BUFx4_ASAP7_75t_L``
     - 2
     - 0.1021
     - 0.2042
     - a long reach, a hold fix
   * - the 26 cells
     -
     -
     - 3.6742
     -
   * - ``TIELOx1_ASAP7_75t_L``
     - 3
     - 0.0437
     - 0.1311
     - the ties

Every cell is one row (0.27 um) tall, so each area is the cell's LEF
width times 0.27 um. Four flops with their gates let one group take a
field of up to four bits, or two single-bit fixes with a stage each.

The flops are RVT, like 12,035 of the design's 12,888 scan flops in release
1.4.1. A spare flop on a leaf therefore has the clock-to-output delay and
the hold of its neighbours, and the hold margins of section 12 apply to it
unchanged. The gates are LVT, because a fix can land on a path with little
slack at 833 ps (release 1.4.1's worst setup slack is +25.7 ps at SS) and
a Vt swap changes the implant layers, which are base layers. An LVT
NAND2x1 is about 6 ps faster than the RVT one at SS (27.9 against 34.5 ps
rising, from 20 ps of input slew into 2.9 fF). No spare is SLVT.

The flop is the design's scan flop, which has no reset pin (its pins are
``CLK``, ``D``, ``SE``, ``SI`` and ``QN``). The design resets synchronously
through logic on ``D``. In release 1.4.1's netlist the only flops with an
asynchronous reset are the six ``DFFASRHQNx1`` of the three reset
synchronizers (``u_rst_core``, and ``u_rst_apb`` and ``u_rst_core_pclk``
in ``u_apb``), and ``reset_sync`` is the only RTL with an asynchronous
edge. A spare flop's reset is therefore built from a spare gate on ``D``
(see Using a spare).

Groups and their places
-----------------------

We place 24 groups. Fixes are most likely in the control registers, so
the units that hold them get two or three groups each. The four regions
that hold only datapath (spectrum store, log-polar unit, window and pixel
store) get one each. A change to a wide datapath needs more cells than a
group holds, so what is left to fix there is an enable or a select in
their control.

A unit with more than one group is split along its long axis. Its
registers are sorted along that axis and cut into halves or thirds of
equal count, and each part gets a group. Each group stands at the median x
and the median y of its registers' locations after global placement.
Unlike the mean, the median lands among the registers even where a few of
them lie far away. A median on a macro or its halo moves to the nearest
point where the group's rows clear them. The log-polar unit's median falls
on S0, and its group stands just east of it. In release 1.4.1, for example, 90% of the cross-power
unit's registers lie below y = 38 um, but some reach 224 um.

In the table, the registers are counted after global placement in run
spares-1. The spreads give the middle 80% of the unit's registers in x
and in y in release 1.4.1's layout (run speed-3). Along the
split axis every part then spans at most about 50 um (the ingest's
halves), so most registers lie within about 25 um of their group. The
regions with one group are spread much further, and a spare buffer serves
the longer reach there. The step prints each group's place.

.. list-table:: Spare groups, with the registers and places of run spares-1
   :header-rows: 1

   * - group
     - registers
     - part
     - registers in the part
     - spread x, y (um)
     - serves
     - place (um)
   * - ``apb_north``, ``apb_south``
     - ``u_apb.*``
     - y, halves
     - 82, 82
     - 8.6, 15.7
     - APB slave, crossing, registers and ``EVENTS``
     - (4.9, 221.5), (3.7, 213.0)
   * - ``ring``
     - ``u_ring.*``
     - all
     - 130
     - 22.0, 38.9
     - ring stages, slot insertion
     - (41.2, 232.3)
   * - ``queue_west``, ``queue_east``
     - ``u_queue.*``
     - x, halves
     - 261, 261
     - 25.6, 12.7
     - result queue
     - (30.6, 233.3), (46.1, 234.1)
   * - ``sequencer_west``, ``sequencer_east``
     - ``u_sequencer.*``
     - x, halves
     - 54, 55
     - 44.7, 5.4
     - pass and job control, slot and spectrum ownership
     - (23.3, 215.2), (41.9, 214.2)
   * - ``ingest_north``, ``ingest_south``
     - ``u_ingest.*``
     - y, halves
     - 86, 86
     - 28.6, 100.2
     - framing, slot fill, ``s_axis_tready``
     - (27.4, 192.3), (27.7, 120.1)
   * - ``peak_west``, ``peak_east``
     - ``u_peak.*``
     - x, halves
     - 136, 137
     - 39.7, 14.8
     - candidate list
     - (57.1, 225.2), (68.1, 224.2)
   * - ``verifier_north``, ``verifier_middle``, ``verifier_south``
     - ``u_verifier.*``
     - y, thirds
     - 751, 751, 750
     - 19.9, 125.3
     - lane control, best-value compare, messages
     - (39.1, 206.9), (43.6, 166.4), (36.7, 107.1)
   * - ``cross_west``, ``cross_middle``, ``cross_east``
     - ``u_cross.*``
     - x, thirds
     - 463, 463, 463
     - 64.7, 31.9
     - normalize, table index
     - (79.4, 23.5), (100.2, 15.8), (133.1, 14.9)
   * - ``fft_north``, ``fft_middle``, ``fft_south``
     - ``u_fft.*``
     - y, thirds
     - 1,267, 1,267, 1,266
     - 37.0, 136.9
     - frame index, stage control
     - (126.3, 217.5), (113.4, 146.3), (114.0, 95.1)
   * - ``spectrum``
     - ``u_spectrum.*``
     - all
     - 1,698
     - 74.2, 164.2
     - address generation, bank steering
     - (108.4, 70.0)
   * - ``logpolar``
     - ``u_logpolar.*``
     - all
     - 982
     - 129.7, 191.7
     - bin count, map writes
     - (98.3, 56.3), moved off S0
   * - ``window``
     - ``u_window.*``
     - all
     - 322
     - 28.3, 147.7
     - pixel index
     - (48.6, 78.6)
   * - ``pixel``
     - ``u_pixel.*``
     - all
     - 1,079
     - 27.5, 132.8
     - port steering, pin register loads
     - (45.9, 126.0)

A group's cells are set down in the order of the mix, in rows of 4.5 um
centred in x on its point. The 13.6 um of cell width fills four rows
(1.08 um), and legalization then moves the cells into free sites nearby.

Area and power
--------------

The spares add 24 x 3.674 = 88.2 um2 of cells and 72 ties of 0.0437 um2
(3.1 um2), so 91.3 um2 in all, about 1.0% of release 1.4.1's 9,068.0 um2.
The core keeps release 1.1's size, 204.444 by 245.430 um (50,176.7 um2),
so the spares raise the utilization of section 12 by 91.3/50,176.7 = 0.18
points. The floorplan check counts cells, taps and SRAMs over the core and
allows 56% within a point. Release 1.4.1 read 56.70% (run speed-3), so release 1.5
should read about 56.88%, which leaves about 60 um2 below 57%.

The spares never switch. Ties hold every input and the flops' clocks are
tied low, so they add leakage only. From the kit's state-dependent leakage
at TT with every input low, a group leaks 24.3 nW: 23.2 nW in the LVT
gates, 1.10 to 1.22 nW in the four flops (their state is unknown) and
6 pW in the ties. The 24 groups leak 0.58 uW, 0.05% of release 1.4.1's
1.09 mW of leakage. On the tree, the 96 flops would have drawn about
0.81 uW each in clock-pin energy (release 1.4.1's 10.46 mW over 12,888
flops), 0.078 mW in all, and would have added 96 sinks.

.. list-table:: Budgets with the spares
   :header-rows: 1

   * - figure
     - release 1.4.1 (run speed-3)
     - expected for release 1.5
     - bar
     - release 1.5 (run spares-1)
   * - standard cell area
     - 9,068.0 um2
     - 9,159.3 um2
     - 9,430 um2 (section 14)
     - 9,156.3 um2
   * - utilization, cells and SRAMs over the core
     - 56.70%
     - 56.88%
     - 57%
     - 56.87%
   * - logic cells, fill, decap and taps left out
     - 55,007
     - 55,703
     -
     - 55,643
   * - SLVT share
     - 8.7%
     - 8.6%
     - 32%
     - 7.0%
   * - workload power at TT, 833 ps
     - 50.09 mW
     - 50.09 mW
     - 55.0 mW
     - 50.02 mW

Tied inputs and held cells
--------------------------

- Every signal input is tied low through a ``TIELOx1`` of its own group,
  the flops' ``CLK``, ``SE`` and ``SI`` included. The tie nets take the
  inputs in the order of the mix, at most 24 each. A group's 62 inputs
  thus take three ties: the flops and NAND2s (24 inputs), the NOR2s,
  inverters, AO22s and XOR2s (24), and the AOI21s, OAI21s and buffers
  (14). Each tie net stays within one or two rows of its group.
- With its clock low a spare flop is no clock sink, and with ``SE`` and
  ``SI`` low it is on no scan chain. Its state is unknown and nothing
  reads it.
- Every output is left unconnected.
- The gates, the ties and the tie nets are held (``dont_touch``) from the
  step that adds them, so that no later stage sizes, removes or buffers
  them. The flops are held only once the tree is built, because the tree
  builder stops on a held flop.
- The placement check accepts exactly the clock pins of spare flops whose
  clock is on a tie as unclocked, and the chain check counts those flops
  apart from the chains. A spare flop that an ECO puts on the tree is
  checked as any other register.

Using a spare
-------------

An ECO takes its spares from the group nearest the logic that it changes
and only connects them. No cell is added, removed or moved. Unused spares
stay tied, and a tie whose loads have all been taken stays in place,
because removing it would change the base layers.

- A gate. Its inputs are cut from the tie net, and the inputs and the
  output are connected to the logic.
- A flop's clock. ``CLK`` goes to the leaf net of the registers that the
  flop joins, on the same gated branch where they are behind a clock gate
  (``u_gate_fft``, for example), so that it is clocked exactly when they
  are. The leaves are driven by ``BUFx6f`` with up to 40 sinks. One more
  clock pin (0.45 fF at SS) is a few per cent of a leaf's load and moves
  its slew by about a ps. Release 1.4.1's worst clock pin was at 54.1 ps at
  SS against sign-off's 60 ps.
- A flop's scan. One chain link between two flops of the spare's clock
  domain near it is cut (chains 0 to 14 for ``clk``, chain 15 for
  ``pclk``). ``SI`` takes the earlier flop's ``QN``, the spare's ``QN``
  drives the later flop's ``SI``, and ``SE`` moves from its tie to the scan
  enable net. The chain grows by one flop. Each flop inverts, so every
  flop after the spare sees one more inversion. The scan chain file is
  written again from the routed netlist, and the test program must take
  the new file.
- A flop's hold. The new paths into ``D``, from ``QN`` and along the chain
  are checked at FF. A path that is too short takes a spare buffer or a
  detour of its route, since no delay cell can be added.
- A flop's reset. The reset goes onto ``D`` with the synchronous reset of
  the unit that the flop joins: the core reset for a register like
  ``EVENTS``, the job reset for a unit that soft reset clears (section 9).
  The logic reads ``QN``. For a bit that resets to 1, ``D`` is the NOR2 of
  the reset and the next state. For a bit that resets to 0, ``D`` is the
  NAND2 of the next state and the inverted reset, with a spare inverter
  where no inverted reset runs nearby.

Metal-only changes
------------------

A change that uses the spares alters the metal and via layers only. Every
cell, its place and orientation, and the filler cells stay as they are, so
the base layers (wells, diffusion, gate, Vt implants, ``V0`` and the cells'
own ``M1``) equal release 1.5's. Signal routing may change on M2 to M7 with
vias V1 to V6. The power grid (the M1 and M2 rails and the M5, M6 and M7
straps), the M8 and M9 straps with V7 and V8, and the pins stay unchanged.

Sign-off checks this with its frozen check, in a configuration of the ECO's
own with the same limits, as for ECO 1 (section 6.1). Its start is release
1.5's routed design. It keeps ``base_layers`` with the pins and the
outline, and it lists M8, V8 and M9 as layers that must not change, so
that any wire of M2 to M7 may. Its own goals allow no added, removed,
moved or resized cell. A change that puts a spare flop on the tree adds a
sink to it, so only a change made of gates alone also keeps the clock
tree.

``make spare-rehearsal`` makes such a change on a copy of the routed
design (run spares-1). A spare NAND2 of ``apb_north`` takes the ``QN`` of
two APB registers and drives ``D`` of a spare flop of the same group,
which joins the ``clk`` leaf and the scan chain of the nearest APB
register. Seven nets are routed again, with no router violation, and the
frozen check passes with no change to a cell, a pin, the outline or the
M8 and M9 straps.

What the spares cannot do
-------------------------

A fresh review worked three fixes through this section on trial sp1's
layout (design review, rows 37 to 41).

- Saturation of the wide counters of the register unit (``DROP_COUNT``,
  ``PAIR_COUNT``) is out of reach. Synthesis folded the increment's
  enable into 26 of the counter's pins, so no single enable can be gated,
  and the carry that would show the count full arrives at 888.7 ps at SS.
  Gating every bit takes more than the 22 gates of a group. A counter
  whose enable reaches one pin, as in the control units, can still be
  made to saturate.
- A new bit of ``EVENTS`` outside the captured write data (bit 0 and
  bits 10 to 8) needs a second spare flop on ``pclk`` to capture the
  write, and its path into ``clk`` is a new crossing. The ECO must then
  add it to the constraints and to the crossing list of its sign-off
  configuration. A bit at 8 to 10 needs neither.
- Many leaves near the FFT groups hold 40 sinks already. A spare flop
  goes on the nearest leaf of its branch with fewer than 40, which near
  ``fft_south`` is 13 um away, within 2 ps of the full leaves' arrival.
- The datapath groups lie far from a reset net (the cross-power groups
  80 to 143 um, ``spectrum`` and ``fft_south`` 62 to 96 um). A spare flop
  that needs a reset there reaches it through the group's spare buffers,
  and the reset paths have over 300 ps of slack.
- The groups are a pool. ``sequencer_east`` stands among the sequencer's
  tag registers, and its pass control flops lie nearer the peak unit's
  groups, so a fix there takes those.

16. Version 3 in spare cells
============================

Release 1.6 is release 1.5 with register version 3 (section 6), made in
metal and vias alone. ``EVENTS.QUEUE_FULL`` and the new ``ID`` are built
from 11 spare cells of the ``apb_north`` group, which stands beside the
APB register unit. No cell is added, removed, moved or resized, and the
fill stays. The RTL change is a patch to ``apb_regs`` that the ECO's build
applies to a copy. It gives the flag a synchronous reset, as every flop of
the unit has, because a spare flop has no reset pin.

This section records how release 1.6 was made. The files and targets that
it names (``eco/``, ``make eco``, ``make gds-layers``, ``make
eco-mutants``) are those of commit 435bcca. From release 1.7 the patch is
part of ``rtl/apb_regs.sv`` and the bench, the mutants of its lines are
``tests/mutants/version3.csv`` (``make version3-mutants``), and the block
is laid out anew.

Logic
-----

In the terms of ``apb_regs``, with ``F`` the flag:

- the clearing write is ``clear8 = accept & (access_index == 7) &
  access_byte_write[1] & access_write_bits[1]``, where
  ``access_write_bits[1]`` is bit 8 of the write data, captured in
  ``pclk`` with ``CHANNEL[0]``,
- ``F`` takes ``!rst & (full | F & !clear8)`` at each ``clk`` edge, where
  ``full`` is bit 3 of the queue's count (the count never exceeds 8),
- read data bit 8 takes ``F & !access_error`` for index 7, ORed into the
  next state of ``read_hold[8]``, which already selects ``accept``,
- read data bit 0 takes 1 for index 0 (``ID``), ORed into the next state
  of ``read_hold[0]`` in the same way.

The spare flop stores ``F`` inverted (``D`` is ``!F`` next, so ``QN`` is
``F``), since the SDFH cell has only ``QN``.

.. list-table:: Spares used (from the spare map of release 1.5)
   :header-rows: 1

   * - cell
     - inputs
     - output
   * - ``spare_apb_north_nor2_0``
     - ``access_byte_write[1]``, ``access_write_bits[1]`` (both ``QN``)
     - bit 8 write, ``bw1 & wb1``
   * - ``spare_apb_north_nor2_1``
     - ``!(index[0] & index[1])`` (a net of the read decode),
       ``access_index[2]`` ``QN``
     - index 7
   * - ``spare_apb_north_nand2_0``
     - index 7, bit 8 write
     - ``!(index 7 & bit 8 write)``
   * - ``spare_apb_north_oai21_0``
     - the NAND2 above, ``!accept``, ``F``
     - ``!(F & !clear8)``
   * - ``spare_apb_north_ao22_0``
     - ``count[3]`` ``QN`` with the OAI21, the core reset twice
     - ``!F`` next
   * - ``spare_apb_north_sdfh_1``
     - ``D`` from the AO22, ``CLK`` ``clknet_leaf_37_clk``, ``SE`` and
       ``SI`` from the chain
     - ``QN`` is ``F``
   * - ``spare_apb_north_nand2_1``
     - index 7, ``access_error`` ``QN``
     - ``!(index 7 & !access_error)``
   * - ``spare_apb_north_nor2_2``
     - the NAND2 above, ``!accept``
     - EVENTS read this cycle
   * - ``spare_apb_north_ao22_1``
     - the NOR2 above with ``F``, the old next state of ``read_hold[8]``
       twice
     - new next state of ``read_hold[8]``
   * - ``spare_apb_north_aoi21_0``
     - ``accept``, index 0, the old next state of ``read_hold[0]``
     - its inverse
   * - ``spare_apb_north_inv_0``
     - the AOI21
     - new next state of ``read_hold[0]``

``eco/spares.csv`` lists every connection. Five signals are taken from
nets that release 1.5 already has: ``accept`` and its inverse, the index 0
decode, ``!(index[0] & index[1])`` and the core reset. ``scripts/eco_nets.py``
finds each by simulating every net of the routed netlist on random register
values, and proves the nearest candidates equal on every combination of
the registers that they read. The group keeps 2 NAND2, 1 NOR2, 3 INV, the
XOR2s, 1 AOI21, 1 OAI21, the BUFs and 3 flops.

Flop, scan and hold
-------------------

- Clock. ``CLK`` joins ``clknet_leaf_37_clk``, the ungated leaf of
  ``events_dropped`` and ``read_hold``, which has 29 sinks and gets 30
  (fewer than 40, design review row 39).
- Scan. The flop goes into chain 12 between ``events_dropped`` and
  ``pair_count[9]``, both on the same leaf, and takes their scan enable.
  The chain grows from 857 to 858 flops. The scan chain file of the ECO
  and the hand-off scan description include it.
- Reset. The active-high core reset ``rst`` (a buffer of the inverse of
  ``u_rst_core``'s output, proved so) enters the AO22 twice, so ``rst``
  forces ``D`` to 1 and ``F`` to 0 at the next edge, as for
  ``events_dropped``. Soft reset does not reach the flag.
- Hold. The shortest new paths are along the chain and from the queue's
  count. No hold fix was needed. Had one been, a spare BUFx4 of the group
  would have been put into the path, since no delay cell can be added.
- Crossing. Bit 8 of the write data and the other access fields cross from
  ``pclk`` as they do for ``DROPPED``. The clearing term is qualified by
  ``accept``, which follows from the request's synchronizer, so there is
  no new crossing. The constraints' bound from ``u_apb.access_*`` to
  ``clk`` covers the new paths.

Routes and slack
----------------

The ECO routes the 29 nets whose pins it changed, on M2 to M7. The
longest new wire is the queue count's ``QN`` net, from ``u_queue`` at
x = 31 um to the AO22 at x = 3 um, which grows from 5.4 um to 34.2 um.
Every other touched net is under 50 um, and the router moves no other
net. The expected slack comes from the ECO stage's own extraction
(run eco-2).

.. list-table:: New and changed paths, functional mode
   :header-rows: 1

   * - endpoint
     - setup at SS (ps)
     - hold at FF (ps)
     - worst start
   * - new flop ``D``
     - +276.8
     - +46.7
     - ``access_index[1]`` (setup), ``count[3]`` (hold)
   * - new flop ``SI``
     - +666.7
     - +28.4
     - ``events_dropped``
   * - ``pair_count[9]`` ``SI``
     - +656.4
     - +30.2
     - the new flop
   * - ``read_hold[8]`` ``D``
     - +219.9
     - +44.9
     - ``access_index[1]`` (setup), the new flop (hold)
   * - ``read_hold[0]`` ``D``
     - +213.0
     - +57.0
     - ``access_index[1]`` (setup)

The taps also load paths that release 1.5 already had. Through the 13
tapped signal nets that carry timed paths (the scan enable has none in the
functional mode) the worst setup at SS fell by at most 59.8 ps (through
``access_error``'s ``QN``, to +429.3 ps). The lowest is +177.5 ps, through
the queue count's ``QN`` (+222.9 ps before), and the worst hold at FF
through them is +26.7 ps. The block's worst setup (+25.3 ps at SS) and
hold (+2.9 ps at FF, in the flow's extraction) are unchanged.

Build and checks
----------------

``make eco`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy,
synthesizes it for sign-off's equivalence check, finds the tapped nets,
and runs ``flow/eco2.tcl`` on release 1.5's routed database. That script
resolves every connection before it changes anything, checks that each
spare is still free, connects, routes the touched nets, stops on a router
or antenna violation, and writes the scan chain file. The flow's final
report and GDS steps then run in the ECO's own build folder.

``signoff/gme_eco2.toml`` signs the copy and the changed layout off with
the same limits. Its frozen check compares the layout with release 1.5's
final DEF and keeps the base layers, the pins, the outline and the V7,
M8, V8 and M9 shapes, and its goals allow no added, removed, moved or
resized cell. ``make check-grid`` holds the supply nets' wires and vias on
M1 to M7 to release 1.5's, and ``make gds-layers`` lists the GDS layers
that differ, which may only be M2 to M7 and V1 to V6. The spare check
reads ``eco/spares.csv``: the listed spares must be connected, and the
others stay tied as in section 15.

Sign-off's drawn mutants need not land in the few new lines, so ``make
eco-mutants`` runs 22 mutants of them (``eco/mutants.csv``) against the
bench's ``events``, ``ring`` and ``apb`` runs and the register unit
bench, and every one must be caught. The unit bench (``make apb-unit``)
is the only one that places a full queue or a drop in each cycle around a
read or a clearing write.

17. The compact outline
=======================

The block is placed eight times on the chip, so its die area sets much of
the chip's cost. At the standard outline of section 12 the cells and
SRAMs fill 56.9% of the core (run taps-1), and the standard cells fill
only about 30% of the area that the SRAMs leave free. From release 1.8
the same block, with the same RTL, bench, registers and ``ID``, is also
laid out at a compact outline of about 65% utilization, with a die of at
most 45,000 um2 (standard: 51,153 um2). The standard outline stays, built
and signed off as before, and the compact one is a second configuration
of the same flow (``flow/compact.mk``, ``signoff/gme_compact.toml``).
A chip may use either, but not both in one stack, since the outlines and
ring x offsets differ. The requirements set the utilization at 56%, and
the standard outline is the one that meets them. The compact outline
departs from that figure on purpose and is delivered beside the standard
one, not instead of it.

Outline
-------

The core is sized as in section 12, from the synthesized cell area at
scan size (8,712 um2), a 3% allowance for taps and repair and the SRAMs
(19,166 um2), now at 65% instead of 56%, with the height 1.2 times the
width and the spectrum SRAMs running north to south:

.. list-table::
   :header-rows: 1

   * - figure
     - standard (section 12)
     - compact
   * - core, width by height
     - 204.444 by 245.430 um
     - 189.918 by 227.880 um
   * - die (1.08 um pin margin on each side)
     - 206.604 by 247.590 um, 51,153 um2
     - 192.078 by 230.040 um, 44,186 um2
   * - utilization at sizing, cells and SRAMs over the core
     - 56.0%
     - 65.0%
   * - pixel, FFT and cross-power channels
     - 33.7, 33.7 and 16.7 um
     - 27.9, 27.8 and 13.8 um
   * - band south of the spectrum strips, north of them
     - 40.0 and 38.9 um
     - 31.3 and 30.0 um

The placed and routed block carries the tree, the hold and repair cells,
the taps and the spares on top of the allowance. In run taps-1 they took
the standard outline from 56.0% at sizing to 56.9%, so the compact one is
expected at about 66%, and the floorplan check accepts 64 to 67%. Sized
from the netlist, the width lies only 0.010 um below the next rounding
step, so 3 um2 more cells would move the outline and every pin. The core
is therefore held at 189.918 by 227.880 um from release 1.8 on
(``GME_CORE_SIZE`` in ``flow/compact.mk``), as the standard one is held
at release 1.1's.

SRAM places
-----------

The order of the strips is section 12's, since the data flow is the same.
The pixel slots stand at the west, P0 above P1 with their pins east and
P2 above P3 with their pins west, so both face the pixel channel, where
``axis_ingest`` writes them and the ``verifier`` and ``hann_window`` read
them. S0 stands back to back with P2, its pins east, and S1 faces it
across the FFT channel, which holds ``fft64`` and the address generation
and pin registers of S0 and S1. These two banks are the transpose strips
of one spectrum. S2 stands back to back with S1, pins east, and S3 at the
east edge with its pins west, so that the narrow cross-power channel
holds the pin registers and steering of S2 and S3. ``cross_power`` with
its multipliers and the normalizer reads a sample from each of the four
banks' steering and returns its product to the FFT, and the placer puts
it in the south band below the FFT channel, as in the standard outline.
The strips are centred in y. The same scripts place them from the core
box and the macro sizes (``flow/bands.tcl``, ``flow/macro_place.tcl``),
so no coordinate is written down.

The channels lose 5.8, 5.8 and 2.9 um of width, and the end bands 8.7
and 8.9 um of height. The free area falls from 31,011 to 24,112 um2, so
the cells, about 9,400 um2 after routing, fill about 39% of it rather
than 30%.

Pins
----

The pins follow section 12 and the architecture's rules, placed by
``flow/pins.tcl`` from the bands of the compact core. The ring pins sit
on M5 over the pixel channel, input bit k on the north edge at exactly
the x of output bit k on the south edge, so that copies abut with no
channel. The step is the widest whole number of M5 tracks (0.048 um)
that fits 65 pins into the channel less 1 um at each side, which gives
8 tracks:

.. list-table::
   :header-rows: 1

   * - pins
     - standard
     - compact
   * - ``ring_in_valid``, ``ring_out_valid``
     - x 24.204
     - x 24.204
   * - ``ring_in_data[k]``, ``ring_out_data[k]``
     - x 24.684 + 0.480 k
     - x 24.588 + 0.384 k (last 48.780)

Every other pin is on the west edge and the east edge is empty. The APB
pins, ``pclk``, the resets and the ``pclk`` scan chain stand on M4 in the
north band, 90 pins spread from 1 um below the core's top down to the top
of the pixel strips before it is snapped to the pin grid (y 227.96 to
199.02), so they lie 0.288 or 0.336 um apart (six or seven M4 tracks),
against about 0.42 um in the standard outline. The lowest five stand
beside the top of P0, which the snapping raised to y 200.64. The stream
stands on M6 across P0 and P1, split around ``clk`` at mid-height, at the
standard pitch of 1.108 um, since the pixel strips have the same height.
The ``clk`` scan chains spread on M4 from the south edge of the core to
the top of P0.
The compact pin check (``make check-pins-compact``) holds the abstract to
this plan: the ring pins at the offsets above, north and south at the
same x, every other pin on the west edge, and the east edge empty.

Power grid
----------

The grid is section 12's, with the same straps from M1 to M9 at the same
pitches counted from the core's corner, so that it follows the outline.
M8 and M9 carry the block's supply pins. The compact block has 11 M8
straps and 9 M9 straps for each of ``VDD`` and ``VSS`` (standard: 12 and
10). The block draws about the same 50 mW from a 13.6% smaller area, on
one strap in ten fewer, so static IR drop is expected to rise from 1.21%
(run taps-1) to about 1.4%. The 2% of the specification is the block's
share. The chip's own drop down to the M9 straps comes on top, so the
compact block leaves the chip grid about 0.2 points less than the
standard one does, and the integration notes say so. Sign-off feeds the
grid over every M9 strap, as for the standard outline.

Clock tree
----------

The tree is built as in sections 12 and 14. ``clk`` enters at mid-height
of the west edge, and the trunk is 14.5 um shorter east to west and
17.6 um shorter north to south, but the placer moves logic out of the
narrower channels into the end bands, so insertion is expected about the
standard's 290.1 ps at SS (285 to 305 ps). Each SRAM's gate hangs through
a tap buffer beside the tap net's driver, aimed at 40 ps ahead of the mean
register, and the SRAM clock trim on the routed layout aims at 17 to
45 ps at SS. Where no choice lands there, the trim keeps the nearest one,
and the clock check holds every lead to 15 to 50 ps. The north and south
ring registers must arrive
within 30 ps, and the ring input's hold rests on that and on the delay
cells that the hold repair adds, as in section 12.

Spares
------

The 24 spare groups of section 15 stand at the median of their units'
registers, found after global placement, so they move with the placement
and the outline. They add 91.3 um2, 0.2 points of utilization.

Expected figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - standard, run taps-1
     - compact, expected
   * - utilization after routing
     - 56.9%
     - about 66%
   * - die
     - 51,153 um2
     - 44,186 um2
   * - wire length
     - as routed
     - about equal, since logic moves from the channels to the end bands
   * - setup at SS, hold at FF
     - +29.0 ps, +3.4 ps
     - within the run-to-run spread of about 10 ps
   * - power, workload at TT
     - 50.21 mW
     - within 1 mW
   * - hold cells
     - 325
     - 300 to 500
   * - clock insertion, skew at SS
     - 290.1 ps, 52.9 ps
     - 285 to 305 ps, under 65 ps
   * - static IR drop
     - 1.21%
     - about 1.4%

Every target of section 14 applies unchanged, and sign-off adds a goal of
at most 45,000 um2 of die area. The compact outline has its own build
folder, views and sign-off (``make gds-compact``, ``make views-compact``,
``make signoff-compact``).
