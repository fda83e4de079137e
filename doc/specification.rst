Murnau-CSW specification
========================

Murnau-CSW (top level ``murnau_csw``) is the channelizer and subchannel switch of
a transparent payload processor. It takes four beams of complex samples on one
interleaved input bus, splits each beam into 32 subchannels with a 2x
oversampled polyphase filter bank, moves subchannels between beams and
frequencies through a frame switch under a routing table, rebuilds four beams
with the dual synthesis bank and sends them out on one interleaved output bus.
A 72-bit pass-through bus from the command and telemetry block crosses the block
from west to east. The block is implemented flat in sky130hd at 90 MHz
(ss, 1.60 V, 100 C).

The reference model in ``model/`` is the executable form of the arithmetic
below. Where the two disagree, the disagreement is a defect in one of them and
is resolved here first.

Data flow
---------

Input samples arrive on ``clk_rx`` in round-robin beam order (0, 1, 2, 3), one
sample per ``clk_rx`` cycle, 20 MS/s in total and 5 MS/s per beam. They cross
into ``clk_core`` through the receive FIFO. The commutator writes each sample
into its beam's ring in the delay-line macros (``dly0`` holds even samples,
``dly1`` odd samples). Once 16 new samples of a beam have arrived, a block of
that beam is complete and a slot is scheduled for it.

A slot does the following for one beam ``b`` and one block ``m``:

1. Analysis. Two MAC lanes compute the 32 branch sums from the 128 newest
   samples of the beam, reading one sample a cycle from each delay-line macro
   for 64 cycles.
2. Forward FFT of the branch sums, then the analysis rotation, then a write of
   the 32 subchannels into the switch half of the current frame.
3. Synthesis input. The switch reads the previous frame's block ``m mod 4``
   through the active routing table for output beam ``b``, the synthesis
   rotation is applied and the FFT runs inverse.
4. Overlap-add of the inverse output, windowed by the prototype, into beam
   ``b``'s accumulator ring in ``acc0`` (even positions) and ``acc1`` (odd
   positions). The 16 oldest positions complete and go to beam ``b``'s transmit
   FIFO as eight even and odd sample pairs.

The transmit side sends samples on ``clk_tx`` in the same round-robin order as
the input.

Sample numbering and alignment
------------------------------

After every core reset the core clears its memories and then aligns at the next
input frame marker (``rx_frame`` with ``rx_valid``). The marker sample is input
sample ``i = 0``. Input sample ``i`` belongs to beam ``i mod 4`` and is sample
``s = i div 4`` of that beam, whatever ``rx_beam`` says. ``rx_beam`` and later
markers are checked against this count: a sample whose ``rx_beam`` differs sets
the sticky flag ``RX_ORDER``, a marker where ``i mod 256`` is not 0, or a missing
marker where it is 0, sets ``RX_MARKER``. Either way the sample is used in the
position that the count gives. Samples that arrive before alignment are
discarded.

An input frame is 256 input samples (64 of each beam, 12.8 us). Beam ``b``'s
block ``m`` (``m = 0, 1, ...``) ends with its sample ``t = 16m + 4b + 15``, so
the four beams' blocks end 76.5, 76.5, 76.5 and 58.5 core cycles apart instead
of together. Block ``m`` belongs to frame ``F = m div 4`` and has index
``j = m mod 4`` within it. Samples of beam ``b`` before its first block
boundary (``s < 4b``) are history of block 0.

At alignment every delay-line sample, accumulator position and switch entry is
zero: ``x_b[s] = 0`` for ``s < 0``, and the switch contents for frame ``-1`` are
zero.

Word formats
------------

============================  ===============================================
item                          format
============================  ===============================================
input and output sample       I in bits 23:12, Q in bits 11:0, signed 12-bit
delay-line word               I in bits 23:12, Q in bits 11:0, bits 31:24 zero
coefficient ``h[n]``          signed 16-bit, ``n = 0 .. 127``
switch and accumulator word   I in bits 31:16, Q in bits 15:0, signed 16-bit
FFT word                      signed 16-bit I and Q
============================  ===============================================

In the formulas below every operation acts on I and Q separately unless it is
a complex product. ``>>`` is an arithmetic shift right (rounding towards minus
infinity). ``satW(v)`` clamps ``v`` to the signed ``W``-bit range
``[-2^(W-1), 2^(W-1) - 1]``. ``neg(v) = sat16(-v)``, so that ``-(-32768)`` gives
32767.

Analysis filter
---------------

For beam ``b``, block ``m`` and newest sample ``t = 16m + 4b + 15``, each branch
``p = 0 .. 31`` sums four taps exactly and then rounds::

    acc(p) = sum over r = 0..3 of h[p + 32r] * x_b[t - p - 32r]
    u[p]   = sat16((acc(p) + 2^11) >> 12)

The 32 branch sums go to the forward FFT oldest first: FFT input ``q`` is
``u[31 - q]``. Subchannel ``k`` is then centred on ``+k/32`` of the beam rate in
both directions (``k >= 16`` are negative frequencies), and the symmetric
prototype lines up the phases of neighbouring subchannels.

The prototype ``h`` is a Kaiser-windowed sinc (beta 7) whose -3 dB point lies
at 1/64 of the beam rate, half the subchannel spacing, because the same taps
serve as analysis filter and synthesis window and the bank's response is their
square. Its largest tap is 32439. The model gives it, and with the identity
table a beam comes back delayed by 176 - 4b beam samples at a gain of 0.645.

FFT
---

One 32-point FFT serves both directions. It is a radix-2\ :sup:`2` decimation
in frequency with five butterfly stages of spans 16, 8, 4, 2 and 1. The
transform below acts on an array ``a[0..31]`` of complex 16-bit words, loaded
with the input in natural order. After the last stage position ``q`` holds the
output with index ``k = bitrev5(q)``.

Butterfly. In a stage of span ``S`` every position ``q`` whose bit ``S`` is zero
pairs with ``q + S``::

    a[q]     = sat16((a[q] + a[q + S] + 1) >> 1)
    a[q + S] = sat16((a[q] - a[q + S] + 1) >> 1)

Every stage therefore halves, and a whole transform scales by 1/32 in both
directions.

Rotations and twiddles, applied to the positions ``q = 16 q4 + 8 q3 + 4 q2 +
2 q1 + q0`` after the stage named:

=========  ==========================================================================
after      operation
=========  ==========================================================================
stage 1    ``q4 = 1`` and ``q3 = 1``: multiply by ``-j`` (forward) or ``+j`` (inverse)
stage 2    multiply by ``W32^e`` with ``e = (4 q2 + 2 q1 + q0) * (q4 + 2 q3)``
stage 3    ``q2 = 1`` and ``q1 = 1``: multiply by ``-j`` (forward) or ``+j`` (inverse)
stage 4    multiply by ``W8^e`` with ``e = q0 * (q2 + 2 q1)``
stage 5    none
=========  ==========================================================================

Multiplying by ``-j`` maps ``(I, Q)`` to ``(Q, neg(I))``, and by ``+j`` to
``(neg(Q), I)``.

The twiddle ``WN^e`` is ``exp(-j 2 pi e / N)`` forward and its conjugate
inverse. Its constants are in units of 2^-14::

    c = floor(16384 * cos(2 pi e / N) + 0.5)
    s = floor(-16384 * sin(2 pi e / N) + 0.5)     (forward; inverse uses -s)

and the product of ``(I, Q)`` with ``(c, s)`` is::

    I' = sat16((I * c - Q * s + 2^13) >> 14)
    Q' = sat16((I * s + Q * c + 2^13) >> 14)

With ``e = 0`` the product is exact, and ``W8^2`` gives the same result as the
``-j`` rotation, so hardware may treat those cases as trivial.

Rotator
-------

Because a block advances the commutator by 16 samples, half the FFT length,
odd subchannels of odd blocks come out negated. The analysis rotator corrects
it on the forward output::

    X_b,m[k] = neg(Z[k])   if k and m are both odd
             = Z[k]        otherwise

where ``Z`` is the forward FFT of ``u``. The synthesis rotator applies the same
rule to the inverse input, with ``k`` the destination subchannel and ``m`` the
output beam's block.

Switch and routing table
------------------------

The switch writes frame ``F`` into half ``F mod 2`` at address
``{j, b, k}`` (block in frame, beam, subchannel; 9 bits). Half 0 is ``sw0`` and
half 1 is ``sw1``. Each half is marked empty by a core reset. A read of an empty
half returns zero.

The active table holds one entry for each output beam and subchannel: source
subchannel (5 bits), source beam (2 bits) and enable. For output beam ``b``,
block ``m`` of frame ``F`` and subchannel ``k`` the synthesis input is::

    S = X_src_beam,4(F-1)+j [src_sub]   if enabled and F >= 1
      = 0                               otherwise
    Y[k] = S with the synthesis rotation applied

and ``T_F``, the table used for every block of synthesis frame ``F``, is fixed
for the whole frame.

Table copies. At the alignment marker after a core reset the core copies the
shadow table into the active table, so ``T_0`` is the shadow table at that
time. A swap request copies the shadow table into the active table in one
cycle, ahead of the first switch read of the next slot of beam 0, block 0. A
request made while input samples 96 to 191 of frame ``F`` arrive therefore
gives ``T_F+1``.

Synthesis filter
----------------

``v`` is the inverse FFT of ``Y``. Beam ``b``'s accumulator ``A_b`` holds 128
complex positions, position 0 being the oldest. For block ``m``::

    A[n] = sat16(A[n] + ((h[n] * v[n mod 32] + 2^11) >> 12))    n = 0 .. 127
    y_b[16m + n] = sat12((A[n] + 2) >> 2)                       n = 0 .. 15
    A[n] = A[n + 16] for n < 112, and A[n] = 0 for n >= 112

Output frame ``F`` of beam ``b`` is ``y_b[64F .. 64F + 63]``.

Output stream
-------------

Each beam has a transmit FIFO of 16 entries. An entry is one even and odd sample
pair and a frame-start bit, set on the pair ``y_b[64F], y_b[64F + 1]``.

The transmit side sends one sample per ``clk_tx`` cycle in rounds of four
cycles, beam 0 first. Beam ``b``'s output lags beam 0's by ``4b`` samples, the
same stagger as the input: in round ``R`` after the start, beam ``b`` sends
``y_b[64F0 + R - 4b]``, where ``F0`` is the first output frame sent. Slots of a
beam that has not started yet are idle. ``tx_frame`` is high with beam 0's
sample ``y_0[64F]``. ``tx_data``, ``tx_beam`` and ``tx_frame`` are zero while
``tx_valid`` is low.

Start. After its reset, after a core reset, and after any slip, the transmit
side discards entries until beam 0's head entry carries the frame-start bit. It
then discards the other beams' entries until each one's head carries the
frame-start bit, and sends beam 0's first sample exactly 32 ``clk_tx`` cycles
after it found beam 0's frame-start entry. From the first cycles of a frame the
four FIFO levels then stay between about 4 and 12 pairs.

Slip. If a beam's FIFO is empty when its sample is due, or the frame-start bit
of a popped entry disagrees with the sample count (set away from sample 0 of a
frame, or clear at sample 0), the transmit side sets ``TX_SLIP`` and goes back
to the start. After a slip, beam 0's FIFO must have run empty once before a
frame-start entry counts as found, because a frame start that was already
queued would otherwise raise every level by the queued pairs and leave no
margin. Transmission then restarts one frame later. A lost pair in mid-frame
shows only at the next frame start, so up to one frame of that beam is sent
two samples early before the slip. A write into a full FIFO is dropped and sets ``TX_OVERFLOW``. The
lost pair then shows as a slip. No rate converter is built: ``clk_tx`` must be
frequency-locked to ``clk_rx`` (integration requirement).

Slot schedule
-------------

A completed block starts its slot at the later of its completion and 64 cycles
after the previous slot's start, so at most one slot is pending. One slot is 72
core cycles on average. The FFT takes the 32 forward inputs of a slot in 32
consecutive cycles, and then the 32 inverse inputs in the next 32, so its input
is busy 64 of every 72 cycles. Every word carries its direction, beam, block and
switch half through the FFT, and the FFT advances every cycle, so a transform
leaves it whether or not another one follows.

A new sample of beam ``b`` replaces that beam's oldest ring position, so while
beam ``b``'s block is read it may be written only once the MAC has read the
position it replaces. Until then it waits in a four-entry hold queue in the
commutator, so the receive FIFO keeps flowing for the other beams. The MAC reads
the oldest taps first, so at the nominal input rate every such sample finds its
position already read and the queue stays empty (``HOLD_HIGH`` reads 0). It
fills only when input arrives faster than 20 MS/s or in bursts. A write and a
read of one macro address never fall in the same cycle.

Memories
--------

=========  ==================================  ===========================  ===================
instance   macro                               port 0 (read-write)          port 1 (read)
=========  ==================================  ===========================  ===================
``dly0``   sky130_sram_1kbyte_1rw1r_32x256_8   even samples, clear          tap reads
``dly1``   sky130_sram_1kbyte_1rw1r_32x256_8   odd samples, clear           tap reads
``sw0``    sky130_sram_2kbyte_1rw1r_32x512_8   frame writes (even frames)   reads (odd frames)
``sw1``    sky130_sram_2kbyte_1rw1r_32x512_8   frame writes (odd frames)    reads (even frames)
``acc0``   sky130_sram_1kbyte_1rw1r_32x256_8   write-back, clear            reads
``acc1``   sky130_sram_1kbyte_1rw1r_32x256_8   write-back, clear            reads
=========  ==================================  ===========================  ===================

Delay-line address: beam ``b``'s sample ``s`` is stored at ring position
``s mod 128``, in ``dly0`` when ``s`` is even and ``dly1`` when odd, at address
``{b, (s mod 128) >> 1}``. Accumulator address: position ``n`` of beam ``b`` is
at ring position ``(base_b + n) mod 128``, where ``base_b`` advances by 16 each
block, in ``acc0`` when ``n`` is even and ``acc1`` when odd, at address
``{b, ring position >> 1}``.

The macros register address, data and controls on the rising edge and give
read data after the falling edge. Each macro's read data goes straight into its
own capture flops on the next rising edge, and any select between macros comes
after capture. The kit has only typical Liberty for these macros, so every
timing figure that rests on them is an estimate.

After a core reset the core writes zero to all 256 addresses of ``dly0``,
``dly1``, ``acc0`` and ``acc1`` (256 cycles, 2.8 us), marks both switch halves
empty, discards receive FIFO words, and then waits for the marker.

Clocks
------

=============  =========  ==============================  ==========================================
clock          period     source                          domain
=============  =========  ==============================  ==========================================
``clk_core``   11.111 ns  chip clock unit                 everything between the FIFOs, gated at the root
``clk_rx``     50 ns      forwarded with the samples      input capture, receive FIFO write side
``clk_tx``     50 ns      DAC interface                   transmit FIFO read side, output registers
``hclk``       20 ns      fabric                          AHB-Lite slave, registers, clock control
``clk_pt``     25 ns      telemetry block                 pass-through stages
=============  =========  ==============================  ==========================================

All five are mutually asynchronous. ``clk_tx`` must be frequency-locked to
``clk_rx``, at any phase.

Resets
------

``rst_core_n``, ``rst_rx_n``, ``rst_tx_n``, ``hresetn`` and ``rst_pt_n`` are
active low, asserted asynchronously and released through a two-stage
synchronizer in their own domain. In ``test_mode`` each domain's reset comes
from its pin alone, after the synchronizer, and the software reset, the stop
hold and the far-side FIFO resets are gated off.

The core reset (internal) is asserted by any of: ``rst_core_n``, the software
reset bit, the stop hold, and the receive side's reset. It clears the whole
core datapath, cancels a pending swap, and restarts processing: memory clear,
then alignment at the next marker, then the table copy.

Each side of a crossing FIFO is cleared by its own domain's reset or by the far
side's. In the far domain, which may keep running, the far reset is taken
through a synchronizer and applied as a synchronous clear of that FIFO side and
its control, so no asynchronous clear lands in a running domain.

================  =======================================================================
reset alone       effect
================  =======================================================================
``rst_core_n``    core restart; receive FIFO write side and transmit FIFO read side
                  cleared, transmit side back to its start
``rst_rx_n``      receive FIFO cleared on both sides; core restart as above
``rst_tx_n``      transmit FIFOs cleared on both sides; transmission restarts at the next
                  output frame; the core keeps running
``hresetn``       AHB slave, control and status registers and sticky flags cleared;
                  coefficients and shadow table keep their values (no reset), the core
                  keeps running with its active table
``rst_pt_n``      pass-through stages cleared
================  =======================================================================

Every core reset, whatever its source, lasts at least 32 cycles of the
free-running ``clk_core`` after its last source ends, so that each far side
(up to four of its own cycles at 50 ns) captures and applies its synchronized
clear. The software reset and the stop hold therefore need no length of their
own.

Each reset pin must be held low for at least 250 ns. The binding needs are
``rst_rx_n`` and ``rst_tx_n``, which must outlast the return of an error
handshake's acknowledge (three ``hclk`` cycles, 60 ns), and the far sides'
synchronized clears (two cycles of the far clock plus the capture). The other
pins need only a clean pulse, so 250 ns leaves a margin of four for every
reset.

Clock stop
----------

The core stop is requested and acknowledged on ``hclk``. The request is
synchronized on the free-running ``clk_core``, which asserts the core reset and
then drops the enable of the integrated clock gate at the root, so the stop is
glitch-free. The acknowledge returns to ``hclk`` once the clock is stopped. A
stop always ends in a restart: from the acknowledge until the release, the core
reset and both far-side FIFO clears are held. On release the clock gate opens
first and the core reset is released after it, through the core's synchronizer.
``STOP_ACK`` falls only once the core has left that reset, 48 cycles of the
free-running ``clk_core`` after the hold ends, so ``CORE_RESET`` always falls
first. While ``SOFT_RESET`` still holds the core in reset, ``STOP_ACK`` stays
set after ``STOP`` is cleared, and coefficient writes stay refused until it
falls.

The sequence after an upset or for a new beam plan is: set ``STOP``, wait for
``STOP_ACK``, load coefficients and the shadow table, clear ``STOP``. The core
comes out of reset, clears its memories, aligns at the next marker and copies
the shadow table. Output is bit-exact with the model started at that marker.

Crossings
---------

==============  ============  =============================================  ==========================
from            to            signals                                        scheme
==============  ============  =============================================  ==========================
rx              core          receive FIFO Gray pointer, words               synchronizer, qualified
core            tx            transmit FIFO Gray pointers, words             synchronizer, qualified
hclk            core (free)   stop request                                   synchronizer
hclk            core          software reset into the core reset             reset
hclk            core          swap request, shadow table copied in a cycle   synchronizer, qualified
hclk            core          coefficients, written only while held          static
core            hclk          stop acknowledge, core reset status, swap
                              acknowledge, aligned status                    synchronizer
core, rx, tx    hclk          error events                                   level handshake
rx, core, tx    far side      FIFO resets                                    synchronizer, clear
==============  ============  =============================================  ==========================

An error event is a level that the source holds until the ``hclk`` side has
seen it and returned an acknowledge, so that neither a short pulse nor a reset
of one side can make or lose a flag. The sticky flag is set on the level's
rising edge as seen in ``hclk``, and both sides reset to zero.

Every crossing has a data-path ``set_max_delay`` of at most 10 ns that ignores
clock latency, with its hold check removed. There is no blanket false path or
clock group.
