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

Every clamp of the output saturation is flagged. When ``sat12`` clamps I or Q
of any output sample of beam ``b``, that is when ``(A[n] + 2) >> 2`` lies
outside ``[-2048, 2047]`` for some ``n < 16``, the sticky flag of that beam is
set (``CLIP0`` to ``CLIP3``, bit ``6 + b`` of ``ERROR``). The clamp is taken
from the value that ``sat12`` saturates, in the cycle in which the output pair
is loaded for the transmit FIFO, and crosses into ``hclk`` as an error event
(section Crossings). It is flagged whether or not the FIFO takes the pair and
the transmit side sends it. The clip flags came with ECO 1 in release 1.4, and
release 1.3 has none.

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

Coefficient and table storage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficients and both routing tables are flip-flops, kept in two units
that each hold their storage together with its read multiplexers. The register
block decides every access and its refusal, registers an accepted write at the
end of its data phase, and passes it to both units one ``hclk`` cycle later
(``storage_pending``, ``storage_word``, ``storage_data``). Each unit decodes its
own words. For an AHB read the register block sends the transfer's word and
takes back the selected word, ahead of its own forwarding of the write in its
data phase and of the pending storage write.

=================  ========  ==========================================  =========================================
unit, storage      clock     contents                                    read ports
=================  ========  ==========================================  =========================================
``coef_store``     ``hclk``  128 words of 16 bits, word ``w`` holds      AHB (``hclk``): 128:1 of 16 bits;
``storage``                  ``h[w]``, no reset                          two core ports (``clk_core``), one for
                                                                         each MAC, 64:1 of 32 bits into a read
                                                                         register
``table_store``    ``hclk``  128 entries of 8 bits, no reset             AHB (``hclk``): 128:1 of 8 bits
``shadow``
``table_store``    core      128 entries of 8 bits, no reset, loaded     core (``clk_core``): 128:1 of 8 bits into
``active``                   from the shadow table in one cycle           a read register
                             under ``copy``
=================  ========  ==========================================  =========================================

A core read port of ``coef_store`` takes a read enable and the 6-bit index
``{r, i}`` and registers the pair ``{h[32r + 2i + 1], h[32r + 2i]}``. Each MAC
issues its index one cycle ahead of the tap that uses it and loads its own
coefficient register beside its multipliers from the store's read register, so
every wire between the store and a MAC runs from a register to a register and
the coefficient reaches the multipliers in the same cycle as an in-place read
would. The synthesis MAC knows a pass one cycle before ``pass_start`` from the
synthesis buffer's last write, and runs a second pass counter that far ahead
for its reads. The switch's table read port takes the read enable and
``{beam, subchannel}`` and registers the entry, with the latency of the entry
register that it replaces.

``copy`` is made in ``frame_switch``, as given under Switch and routing table,
and is the only signal that the table copy needs besides the clock; the 1,024
copy wires stay inside ``table_store``. The swap handshake (request
synchronizer and acknowledge) stays in ``frame_switch``.

Storage beside its readers
~~~~~~~~~~~~~~~~~~~~~~~~~~

In every layout up to d4 the 2,048 coefficient bits and the 1,024 shadow-table
bits lay in the register block and reached the central band as parallel wires:
every coefficient bit ran to the 64:1 coefficient multiplexers of both MACs, and
every shadow-table bit to the active table inside the switch. These 3,072 wires
filled the band. Global routing of run r20 ended 44 tracks over the adjusted
capacity with a peak of 99%, and the outline grew to 2182 x 1654 um against the
2142 x 1434 um that the first synthesis sized. With the multiplexers in the
stores only the selected words cross: 2 x 7 enable and index wires and 2 x 32
read bits for the coefficients, and 9 wires (copy, read enable and index) and 8
entry bits for the table. Function at the ports, the latency of every output
and the register map are unchanged.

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

Figures that follow the core clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 100 MHz grade runs ``clk_core`` at 10.0 ns. The other four clocks, the beam
rate, the port budgets and every limit given as a time stay as they are. A
count of core cycles keeps its value and takes less time, and the core has more
idle cycles per block, since the input still completes a block every 800 ns.

=================================================  ==========  ==========
figure                                             90 MHz      100 MHz
=================================================  ==========  ==========
core period                                        11.111 ns   10.0 ns
input word at 20 MS/s                              4.5 cycles  5 cycles
slot, on average                                   72 cycles   80 cycles
FFT transform, on average                          36 cycles   40 cycles
core reset after its last source ends, 32 cycles   355.6 ns    320.0 ns
memory clear, 256 cycles                           2.84 us     2.56 us
``STOP_ACK`` fall after the hold ends, 48 cycles   533.3 ns    480.0 ns
event of the core to its flag, at most             82.2 ns     80.0 ns
coefficients stable before a core read, at least   2.7 us      2.4 us
worst restart of the bench's restart run           18.4 us     19.9 us
=================================================  ==========  ==========

In a restart the reset stretch, the memory clear and the count to the fall of
``STOP_ACK`` are counted on the free-running ``clk_core``, as are the
synchronizers that bring the reset sources and the stop request into the
core. The 250 ns minimum of a reset pin, the far sides' synchronized clears,
the ``hclk`` synchronizers of ``STATUS`` and the wait for the next input marker
and for the transmit start are fixed times. At 100 MHz the 32 cycles still
cover four cycles of a 50 ns far side. The core's own part of a restart is
about 3 us, so the limit of 90 us from the release to bit-exact output is the
same at both grades. The worst restart in the table is that of the bench's
restart run, a sample of where its five releases fell in the input frame. The
wait for the next input marker adds up to one frame (12.8 us) to the release,
the memory clear, beam 0's first block, a block for its slot and the
transmit start, so a restart ends within 24.4 us at 90 MHz and 24.1 us at
100 MHz. The bench run ``restart_sweep`` moves the release across one input
frame in 20 steps of 0.64 us and holds every restart to that bound, which it
derives from the core period. Its worst restart is 22.2 us at 90 MHz and
22.0 us at 100 MHz (bench run restart_sweep at each grade), both with the
release 10.24 us into the frame, and a release between two steps can take up
to 0.64 us longer.

At the nominal input rate ``LEVELS`` reads the same at both grades:
``RX_HIGH`` 1, ``HOLD_HIGH`` 0, ``TX_HIGH`` 12 or 13, by the phase of
``clk_tx`` against the core at the start, and ``TX_LOW`` 4 (bench run workload
at each grade). The core takes each receive word within a few cycles,
and the transmit FIFOs follow ``clk_rx`` and ``clk_tx``. The hold queue takes a
sample when the sample arrives before its beam's slot has read the four oldest
taps. Beam 0's block completes 13 input words after beam 3's, which is 58.5
core cycles at 90 MHz and 65 at 100 MHz. At 90 MHz beam 0's slot therefore
waits until 64 cycles after the start of beam 3's, and at 100 MHz it starts at
once, so the queue starts to fill at a higher input rate. Input at 45 ns a word
(11% fast) fills the queue at 90 MHz and leaves it empty at 100 MHz, and input
at one word every 4.05 core cycles (45 ns and 40.5 ns) fills it at both, with
``HOLD_HIGH`` at 1 (bench run levels at each grade).

The crossing bounds (section "Crossings and ports") are the same at both
grades: 10 ns into ``clk_core``, where at 100 MHz it equals the core period,
and 8.0 ns on the words that ``clk_core`` launches, which step once a core
cycle.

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
                  cleared, transmit side back to its start; a stop in force stays in force
``rst_rx_n``      receive FIFO cleared on both sides; core restart as above
``rst_tx_n``      transmit FIFOs cleared on both sides; transmission restarts at the next
                  output frame; the core keeps running
``hresetn``       AHB slave, ``CTRL``, ``SWAP`` and sticky flags cleared, so a stop or
                  software reset in force ends; coefficients and shadow table keep their
                  values (no reset), a running core keeps running with its active table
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
first. A core reset from another source that starts before ``STOP_ACK`` falls
starts the 48 cycles again once it ends. While ``SOFT_RESET`` still holds the
core in reset, ``STOP_ACK`` stays set after ``STOP`` is cleared, and
coefficient writes stay refused until it falls or ``STOP`` is set again.

The stop sequence (the request's synchronizer, the hold, the gate enable and
the acknowledge) is reset only while ``rst_core_n`` and ``hresetn`` are both
low. A core reset from any single source (``rst_core_n``, ``rst_rx_n`` or
``SOFT_RESET``) leaves a stop in force and ``STOP_ACK`` set, and a stop
requested while ``rst_core_n`` is low runs on the free-running clock and
completes as at any other time. ``hresetn`` alone clears ``CTRL`` and so ends a
stop in force through its request, and ``STOP_ACK`` then falls 48 cycles after
the hold ends, after ``CORE_RESET``.

``rst_core_n`` and ``hresetn`` low together are the power-on reset of the stop
sequence. They end a stop at once, so ``STOP_ACK`` can read 0 while
``CORE_RESET`` still reads 1 if ``rst_core_n`` is held longer than ``hresetn``.
At power-up both must be low together at least once, for 250 ns with
``clk_core`` running. Otherwise the stop sequence starts from an unknown state,
and ``STOP_ACK`` can read 1 until 48 cycles after the last source of the core
reset ends.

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
hclk            core (free)   ``hresetn`` with ``rst_core_n`` into the stop  reset
                              sequence's reset
hclk            core          software reset into the core reset             reset
hclk            core          swap request; shadow table (``table_store``)   synchronizer, qualified
                              copied into the active table beside it in
                              one cycle
hclk            core          coefficients (``coef_store``) into the two     static
                              MAC read registers of the store
core            hclk          stop acknowledge, core reset status, swap
                              acknowledge, aligned status                    synchronizer
core, rx, tx    hclk          error event levels, one for each flag of       level handshake,
                              ``ERROR``                                      synchronizer
hclk            core, rx, tx  error event acknowledges                       synchronizer
rx, core, tx    far side      FIFO resets                                    synchronizer, clear
==============  ============  =============================================  ==========================

The shadow table is stable when copied. Shadow writes are refused from the
data phase of a swap request until its acknowledge has crossed back, and from
the release of a core reset until the core is aligned, the copy at the marker
included (Murnau-CSW interface, "AHB-Lite slave"). An accepted write then
needs two more ``hclk`` cycles to reach storage.

The coefficients are static for the core. ``CORE_RESET`` is the core reset seen
through two ``hclk`` flops, so a write decided in the last cycle in which it
reads 1 is stored up to five ``hclk`` cycles (about 100 ns) after the core reset
has been released. No read register loads and no copy is made until the memory
clear of 256 core cycles (2.84 us) and the alignment that follow every core
reset, so every word read has been stable for more than 2.7 us. While the core
is stopped its clock is off at the root gate, and in reset the MACs' read
sequencers are held, so the read registers load nothing while coefficients are
written.

An error event is a level that the source holds until the ``hclk`` side has
seen it and returned an acknowledge, so that an event of a single source cycle
is never missed. The sticky flag is set on the level's rising edge as seen in
``hclk``. An event that comes while a handshake runs is kept and raises the
level again once the acknowledge has fallen, so a flag cleared in between is
set again. Each handshake has two crossings, both into synchronizers and both
under the bound below: the level into ``hclk``, and the synchronized level back
into the source clock as the acknowledge.

====================  ==============  ==================================
source clock          source reset    flags
====================  ==============  ==================================
``clk_rx``            receive reset   ``RX_OVERFLOW``
``clk_core``, gated   core reset      ``RX_ORDER``, ``RX_MARKER``,
                                      ``HOLD_OVERFLOW``, ``TX_OVERFLOW``
``clk_tx``            transmit reset  ``TX_SLIP``
``clk_core``, gated   core reset      ``CLIP0`` to ``CLIP3``
====================  ==============  ==================================

An event sets its flag within two source cycles and three ``hclk`` cycles,
82.2 ns for an event of the core, and a read shows it from 62.2 ns after the
event on.

The source reset clears the source side (the level, a kept event and the
acknowledge synchronizer) to zero. ``hresetn`` clears the flags to zero and the
``hclk`` side's level synchronizer and edge register to one, as if the level
had been seen, so that a level held across ``hresetn`` sets no flag. A source
reset never sets a flag, but it clears a level that ``hclk`` has not yet taken
and an event kept behind a running handshake, so those events are lost.
``hresetn`` clears the flags and ignores a level that is still held. An event
kept behind that level on the source side is not cleared by ``hresetn``: it
raises the level once the acknowledge has fallen and sets its flag, up to six
``hclk`` cycles (120 ns) after the internal AHB reset ends. The start-up
sequence clears ``ERROR`` after the coefficient and table writes, far later
than that.

Every crossing has a data-path ``set_max_delay`` of at most 10 ns that ignores
clock latency, with its hold check removed. A reset pin keeps its removal check
where it reaches a register without a synchronizer (section "Crossings and
ports"). There is no blanket false path or clock group.

Floorplan
---------

The outline is a die of 2120 x 1381 um (2,927,720 um²) with a core of 2100 x
1361 um and 10 um between the core and the die edge. Coordinates below are in
um from the lower left corner of the die, and north is up. Every figure names
the run that produced it (run record "The outline at 2120 x 1381 um"). The
outline of releases 1.0 and 1.1, 2142 x 1434 um, was sized from the first
synthesis (run s3); it stays buildable (``OUTLINE=2142x1434``) and its record
is "The outline at 2142 x 1434 um".

The outline is sized from the frozen netlist (run s4) at 45% utilization of
the area that the macros and their halos leave free, and counts the scan
twins of all 15,607 flops in:

=================================================  ==========
item                                               area (um²)
=================================================  ==========
standard cells after synthesis (run s4)            535,441
scan twins of 15,607 flops, over the plain ones    97,666
cells at placement, before repair                  633,107
free core area at 45%                              1,406,904
six macros                                         1,331,927
10 um halos                                        116,568
core                                               2,855,399
=================================================  ==========

The width along the bus, 2100 um, is set by the columns, the gaps and the
margins below, counted from the band's congested areas first: the transmit
FIFO beams in the east margin, the receive region and the table store in the
west margin, and the first gap. The height, 1361 um, is the smallest that
holds the core area at that width in whole rows (500 rows of 2.72 um). The
die's aspect is 1.54:1.

Inside the core every channel, column gap and margin is sized from the wires
that must pass it, and the band between the macro rows takes what is left. An
earlier floorplan of this core failed because the 2,048 coefficient bits and
the 1,024 shadow-table bits ran as parallel wires from the register file to
their readers in the band. The coefficient and table stores now keep their
read multiplexers, so only the selected words cross.

Routing capacity
~~~~~~~~~~~~~~~~

The technology LEF gives the pitches. Global routing keeps back part of each
layer for the cells' pins and the detailed router, and the met4 straps of the
grid take about 6 of every 59 met4 tracks besides.

=====  ===========  ==========  =============  =========  =============
layer  direction    pitch (um)  tracks per um  kept back  usable per um
=====  ===========  ==========  =============  =========  =============
met1   east-west    0.34        2.94           45%        1.62
met2   north-south  0.46        2.17           35%        1.41
met3   east-west    0.68        1.47           10%        1.32
met4   north-south  0.92        1.09           10%        0.88
=====  ===========  ==========  =============  =========  =============

A column gap therefore carries 2.3 wires per um of its width on met2 and met4,
and a channel 1.3 wires per um of its height over the registers of a pin
strip (met3), and 2.9 beyond them (met1 and met3).

Wires at the macro edges
~~~~~~~~~~~~~~~~~~~~~~~~

Driven signal pins of one macro, by the edge where they lie. The port-0 edge
faces a channel, the read-data edge faces the band, and the side pins lie in
the gap or margin beside the macro, at the given distance from the port-0
edge. The write masks and ``web0`` are tied (30 pins over the six macros).

==========================  ==========================  ==========================  ========================
edge                        1 kbyte (``dly``, ``acc``)  2 kbyte (``sw``)            where the driver sits
==========================  ==========================  ==========================  ========================
port-0 edge                 37: ``din0`` 32,            36: ``din0`` 32,            channel pin strips
                            ``addr0`` 1, ``addr1`` 4    ``addr0`` 2, ``addr1`` 2
west side, 28 to 185 um     8: ``addr0`` 7, ``csb0``    8: ``addr0`` 7, ``csb0``    gap or margin strips
east side, 68 to 97 um      3: ``addr1``                5: ``addr1``                gap or margin strips
read-data edge              ``dout1`` 32 (capture),     ``dout1`` 32 (capture),     band pin strips
                            ``addr1`` 1, ``csb1``       ``addr1`` 2, ``csb1``
==========================  ==========================  ==========================  ========================

Each driver's inputs come from the band. The counts below are the nets that
global routing took across each space (run f4), which exceed the pins alone:
the write-back data of the accumulators is driven through logic with several
inputs, and the placer puts datapath cells beside the macro rows.

Channels, gaps and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ==================================================  ==========  =========  =======  ===========================
space              wires that pass it                                  nets (f4)   needs      setting  as placed
=================  ==================================================  ==========  =========  =======  ===========================
north channel      one macro's port-0 wiring along the row             79          38         30.5     30.6 over ``sw0``, 51.3
                                                                                                       over ``dly0``, ``acc0``
south channel      as north                                            34          30         31       29.7 under ``sw1``, 48.7
                                                                                                       under ``dly1``, ``acc1``
gap 1              ``sw`` port-0 and west side, ``dly`` east side,     107, 152    66         70       70.4
(``dly``-``sw``)   AHB interface (north)
gap 2              ``acc`` port-0 and west side, ``sw`` east side,     156, 187    81         80       80.0
(``sw``-``acc``)   clocks, resets and test (north)
west margin        ``dly`` port-0 and west side beside the rows,       231, 316    114        114      114.2
                   receive region in the band's height
east margin        transmit FIFO, ``acc`` east side, transmit port     331, 316    rest       rest     192.6
band               datapath                                            536         rest       rest     465.0 (445.0 free of the
                                                                                                       halos)
=================  ==================================================  ==========  =========  =======  ===========================

Widths and heights are in um. A channel holds its 10 um halo and 20 um pin
strip, and its wires run on met1 and met3 over the halo and beyond the strip
and on met3 alone over the strip: height ``h`` with
``2.94 x 10 + 1.32 x 20 + 2.94 (h - 30) >= nets``, counted where the channel
carries the most nets. A gap needs ``nets / 2.3`` um and at least the two pin strips and
halos facing each other, 60 um. The west margin holds the receive region,
84.1 um wide at this band's height, besides the halo and the pin strip of the
delay-line macros. The east margin and the band take the rest: the east
margin's width follows from the transmit FIFO, below, and the band keeps 465
um between the rows. Gaps and margins are counted north and south of the
band, and the larger count sets the width.

The channels hold their halo and pin strip alone, below the need that f4's
counts give the north channel, because the band at the channels' former
heights held 60.2% of its rows in cells, over its bound (run f9). Global
routing of the adopted floorplan (f12, and the routed design d19) has no tile
of either channel over capacity: the port-0 wiring also runs on met4 over the
macros. The first gap is 70 um, over the 66 um that f4's count gives, because
at 60 um its south half took 405 nets in f7. The tracks over capacity that
remain lie where the table store spreads along the west margin, at the band's
south corner, and in the first gap's south half.

Macro rows
~~~~~~~~~~

The macros stand in two rows of three in data-flow order: delay line, switch,
accumulator. Both rows turn their read-data edge (port 1) to the central band,
where the datapath and the read-data capture flops sit, and their port-0 edge
to a channel along the north or south side. The north row is mirrored about x
(``MX``, DEF ``FS``) and the south row is placed as drawn (``R0``). Each column
starts on the 0.46 um site grid, and each macro's top edge lies 0.8 um above a
multiple of 6.9 um, so that its pins lie on the routing tracks. The macros are
fixed, with a halo of 10 um on every side, and the rows of standard cells are
cut round the halos.

==========  ===================  ==================  ===========  ================
instance    lower left           upper right         orientation  read-data edge
==========  ===================  ==================  ===========  ================
``dly0``    124.20, 921.20       603.98, 1318.70     ``MX``       south
``sw0``     674.36, 922.86       1357.46, 1339.40    ``MX``       south
``acc0``    1437.50, 921.20      1917.28, 1318.70    ``MX``       south
``dly1``    124.20, 58.70        603.98, 456.20      ``R0``       north
``sw1``     674.36, 39.66        1357.46, 456.20     ``R0``       north
``acc1``    1437.50, 58.70       1917.28, 456.20     ``R0``       north
==========  ===================  ==================  ===========  ================

Regions and blockages
~~~~~~~~~~~~~~~~~~~~~

Two regions fix the units at the sample edges, each along its core edge over
the band's height, as wide as its cells need at 55% density and at least 40
um, stopping short of the pin strips beside the macros. The receive FIFO's
storage joins the west region together with its read multiplexer and head
register, so that the multiplexer gathers its words within the region and
only the selected word crosses into the band.

=============  ===================================================  ======  =======
region         units                                                cells   width
=============  ===================================================  ======  =======
west margin    ``rx_port``, receive FIFO storage with its reader,   960     84.1 um
               pass-through west stage
east margin    ``tx_port``, pass-through east stage                 130     40.0 um
=============  ===================================================  ======  =======

Each transmit beam's storage is held in a region of its own in the east
margin, with its read multiplexer and head register. The cells are found by
query: the storage flops by name, then every cell that their outputs reach
through logic, up to the first registers (the head word). Beams 0 and 1 fill
the margin from the north edge down, beams 2 and 3 from the south edge up,
each taking the area that its cells need at 55% or an equal share of the
margin beside its row. The spans reach into the band's height only as far as
they must, because all that leaves the band for the east edge crosses there,
and they stop short of the transmit port's region. At this outline the east
margin is 192.6 um, so the spans fill it but for 13.6 um at the band's
height (run f12); the wires to the east edge cross the spans, and global
routing has no tile of the east margin over capacity.

=========  ======  ========================  ===========
region     cells   span (y, um)              fill (f12)
=========  ======  ========================  ===========
beam 0     1,403   1060.8 to 1370.9          55%
beam 1     1,409   699.0 to 1060.8           55%
beam 2     1,405   321.0 to 685.4            55%
beam 3     1,404   10.9 to 321.0             55%
=========  ======  ========================  ===========

Each beam's storage once spread over 1.4 mm of the east edge, and its read
multiplexers gathered 16 words from all of it. The pass-through stages sit at
their pins in the margin regions, so only the 73 wires between the stages
cross the block, and they have a whole ``clk_pt`` period for the 2 mm.

The input pins of each macro side get pin strips 20 um deep just outside the
halo, one for each port's data, one for address, mask and select, and one for
each run of pins without a gap over 40 um, and the register (or other cell)
that drives each pin is placed in its strip. The read-data edge gets strips of
the same shape for the capture flops. Timing repair puts buffers in front of
some of these pins, and each such buffer is moved beside its pin and into that
pin's strip before detailed placement. The placed-design check holds every
driver of an SRAM input to a Manhattan distance from its pin.

=============================  ======  =============================
SRAM input pins                bound   placed (f12)
=============================  ======  =============================
address, mask and select       80 um   112 pins, worst 52.3 um
write data                     250 um  192 pins, worst 122.5 um
=============================  ======  =============================

The address and mask pins carry a 0.04 ns transition limit in the macros'
Liberty that no sky130hd cell meets, so they are held to the design's 0.75 ns
limit instead, and the short distance keeps their transition near the
driver's own. The write masks and ``web0`` (30 pins) are tied.

Soft blockages keep cells out of the column gaps over their rows' height, but
for the pin strips beside the macros, and out of the channels beyond the pin
strips, so that the gaps stay open for the routes from the north and south
pins to the band and the channels keep room for the macros' registers.

Pins
~~~~

Pins lie on the edge that the data flow gives them, on met2 along the north
edge and met3 along the west and east edges, and none lies above met4. The
band's height for the side pins runs from 467.5 to 913.0 um. The north pins
stand over the column gaps, so that their wires go straight down the gaps to
the band and leave the north channel to the macros' registers.

=======  ============================================  ==================================
edge     ports                                         span
=======  ============================================  ==================================
west     ``rx_*`` (28), ``pt_in_*`` (73)               y = 467.5 to 913.0 um
east     ``tx_*`` (28), ``pt_out_*`` (73)              y = 467.5 to 913.0 um
north    ``ahb_*`` (94)                                x = 578.8 to 698.8 um, over gap 1
north    clocks, resets, ``test_mode``, ``scan_en``,   x = 1366.9 to 1426.9 um, over gap 2
         ``scan_in``, ``scan_out`` (28)
=======  ============================================  ==================================

Utilization
~~~~~~~~~~~

Utilization is the cell area over the row area inside a box. The band lies
between the two macro rows, from the west edge of the first column to the east
edge of the last. Each channel lies between the core edge and the outermost
macro edge of its row, over the whole width, and each margin between its core
edge and the macro columns, over the height of the rows.

==============  ========  ============
area            bound     placed (f12)
==============  ========  ============
whole core      55%       53.0%
central band    60%       59.7%
north channel   70%       30.7%
south channel   70%       32.3%
west margin     70%       55.3%
east margin     70%       54.2%
==============  ========  ============

Placement asks for a density of 0.50, which the placed-design check allows up
to 0.60; at this outline the placer raises it to the cells' own 0.53 of the
free rows. It swells cells where routes crowd, aiming at 85% of the tracks. A
target of 0.56 packed the first gap's south mouth at the released outline
(run f6).

Power grid
----------

The grid has two layers, met1 rails and met4 straps, joined by via stacks at
every crossing. Met5 belongs to the chip's grid, and the block has no shape on
it.

============================  ======  =======================================================
shapes                        width   position
============================  ======  =======================================================
met1 rails                    0.48    on every row edge, VDD and VSS alternating, 2.72 apart
met4 straps                   1.6     VSS every 54.28 (59 met4 tracks) from 24.60 inside the
                                      rows' west end, VDD 5.0 east of each, stopped at the
                                      macro outlines
met4 straps over macro rails  1.74    one over each of the macros' own met4 rails, over the
                                      whole core height and across the macro on the rail
============================  ======  =======================================================

Widths and positions are in um. The straps' offset is the first from 13.57 um
on at which every strap keeps 2 um from every macro rail (13.57 um at the
released outline, 24.60 um here): a strap within 1 um of a macro rail left
met4 shorts at the macro corners (run d10). Each macro brings two VDD and two VSS rails on
met4 along its west and east edges. A strap lies over each of them (twelve x
positions, since the north and south macros of a column share them) and is
carried across the macro on the rail itself, so that the macro joins the grid
on met4 and through the met1 rails of the band and the channels. The block's
supply pins ``VDD`` and ``VSS`` are its met4 straps, every segment outside the
macros.

IR drop
~~~~~~~

Static drop is at most 3% of the supply on each rail, 54 mV at the typical
1.80 V, measured from the feed points where the chip's met5 straps cross the block's met4 straps.
The chip's straps are assumed to run east to west every 180 um, here at
y = 90 + 180k um (k = 0 to 7), and each macro draws 4 mW. The block is one
level, so the 3% is not shared further inside it.

Sign-off's ir check of the routed design d22 (run so12) measured 0.284% (5.1 mV) from
the feed points of each net (d9 at the released outline: 0.20% on VDD and
0.21% on VSS, so8). The earlier layout d4 measured 0.093% with 134.3 mW for the workload at the
typical corner (so2). The figures below are the estimate made before routing.
Its current comes from the cells and registers of run s3, split by clock as the
chains of run p4 are, and from the typical Liberty at 1.80 V.

===============================  ==========================================================  ==========
part                             basis                                                       power (mW)
===============================  ==========================================================  ==========
register clocks                  15,429 flops at their own clocks (11,194 on ``clk_core``),  48
                                 0.046 pJ a cycle each (``sdfxtp_1``, internal and pin)
register clock gates             385 gates on ``hclk``                                       0.8
clock tree                       not built yet, an allowance                                 5
logic and register outputs       52,383 cell outputs of 15 fF toggling in 10% of the cycles  23
                                 at 90 MHz, internal energy taken equal to the switching
macros                           six at 4 mW                                                 24
total                                                                                        about 100
===============================  ==========================================================  ==========

From run s4 on, 1,219 gates below the root gate hold every datapath bank while
it does not load, so the register clock power of the core falls with the
banks' activity. The estimate above is of run s3 and was not made again.

That is 56 mA, of which 42 mA flows through the standard-cell rows, 27 mA/mm²
over their 1.55 mm² on average. The estimate takes twice that, 55 mA/mm²,
everywhere, to cover the datapath's dense areas.

================================================================  ========  =========
path                                                              length    drop (mV)
================================================================  ========  =========
met4 strap between two feed points                                180 um    0.4
met4 strap end in the band beyond its last feed point             146 um    0.9
met1 rail between two straps                                      54.28 um  0.03
channel rails over ``sw0``, where no feed point falls, out to     672 um    4.2
the straps over ``sw0``'s rails
macro rail, 1.1 mA each, between two feed points                  180 um    0.3
================================================================  ========  =========

The worst drop is expected in the channels, about 4 mV or 0.25%, less than a
tenth of the budget. A chip grid of another phase can leave up to 278 um of a
band strap beyond its last feed point, which gives 3.4 mV there.

Clock trees and timing budgets
------------------------------

Setup is timed at ss (1.60 V, 100 C) and hold at ss and ff (1.95 V, -40 C),
with 5% derates on cells and nets, early and late, and 10% on the macros, whose
only view is typical. Every clock has a setup uncertainty of 3% of its period
and a hold uncertainty of 50 ps.

=============  =========  ==========  ==================  ================  ==============
clock          period     setup (ns)  tree skew (ns)      insertion (ns)    flops (run p4)
=============  =========  ==========  ==================  ================  ==============
``clk_core``   11.111 ns  0.334       0.6                 3.5               11,194
``clk_rx``     50 ns      1.5         0.8                                   494
``clk_tx``     50 ns      1.5         0.8                                   362
``hclk``       20 ns      0.6         0.8                                   3,231
``clk_pt``     25 ns      0.75        0.8, and 0.5        3.0               148
                                      between the stages
=============  =========  ==========  ==================  ================  ==============

The ``clk_core`` targets include the twelve clock pins of the macros. The
``clk_pt`` insertion is set to match the telemetry block's, and its tree must
reach both pass-through stages, 2 mm apart at the west and east edges, from one
trunk. Below the core clock gate, ``clk_core`` has a tree of its own: the
clock gates stay beside their registers, with a copy of a gate for each group
of its registers beyond 150 um, under levels of inverters that the trunk at
the core clock gate drives. The first level groups leaf buffers, gates and
the nodes of each macro's channel apart, and delay cells in front of the
earliest whole branches even out the arrivals, before timing repair and once
more, at the gates and leaf buffers, on the routed design (run record "Clock
trees", section "A tree balanced by its structure"). On the routed design d22
at ss, with the parasitics of its sign-off run so12, ``clk_core`` reaches its
registers and macro pins from 2.884 to 3.399 ns after the pin (skew 0.515 ns), within
both of its targets. ``clk_pt`` reaches its stages from 2.414 to 2.515 ns, and the other
clocks have skews of 0.401, 0.064, 0.446 ns, within their targets (``make clock-tree-check``).

Core clock gate
~~~~~~~~~~~~~~~

The core clock is stopped by one integrated clock gate (``sdlclkp_4``) in the
clock control, right behind the ``clk_core`` pin. Every register of the core
domain and the six macros are clocked through it, and sixteen flops of the
clock control (the stop synchronizer, the free-running reset synchronizers,
the gate enable and the restart count) stay on the free-running clock. The tree
is built from the gate's output, and the insertion is counted from the pin
through the gate.

Below it synthesis puts a clock gate (``sdlclkp_1``) in front of every
register bank of the datapath whose RTL has a load enable: 1,219 gates for
11,597 bits in run s4, 11 of them keeping a multiplexer. Every gate's test
enable is ``scan_en``, and no gate's enable comes from another clock domain.
The insertion target of the core clock counts from the pin through both gate
levels.

Synthesis gates no register whose enable comes from a flop with an
asynchronous clear that it can neither time nor take for a reset pin, and the
core reset is such a clear, since it is made from the pin, the software reset
on ``hclk``, the receive reset and the stop hold. Every load enable of a bank
is therefore a flop without reset that takes the same next-state value as the
control flop it stands for (the ``*_gate`` flops). The two agree from the first
clock edge of a reset on, which assertions check, and a bank that loads once
more at the edge where a reset arrives holds nothing that is read before it is
written again. The FIFO storage is written under such copies of the write
pointer and of the pointers that decide full, which take the same samples as
their originals. These banks keep their enable multiplexers:

==================================  =====  ===================================================
registers                           bits   reason
==================================  =====  ===================================================
``commutator`` hold queue and       216    enables decided in the same cycle by the interlock
delay-line write registers                 from the receive word and the beam locks
``tx_fifo`` head registers,         223    loads qualified by the synchronized write pointer,
``rx_fifo.rx_word``                        which are left as they are
``ahb_regs`` port and write         68     hclk port registers whose enables come from the
registers                                  transfer hold on ``hresetn``
control registers of up to 9 bits   311    control state, whose enables come from flops with a
                                           reset; a gate on so few bits saves little
==================================  =====  ===================================================

Core stage
~~~~~~~~~~

===========================================================  ==========
item                                                         ns
===========================================================  ==========
period                                                       11.111
setup uncertainty                                            -0.334
tree skew                                                    -0.6
derates on the clock paths below their common point          about -0.2
clock to Q and setup of ``sdfxtp_1`` at ss, late derate      about -1.2
left for logic and wire, late derate                         8.78
left at the Liberty's delays (divided by 1.05)               8.36
===========================================================  ==========

The clock paths of launch and capture share the tree down to a common point,
about 1.2 ns from the pin, and below it the late derate on the launch clock and
the early one on the capture clock differ by 5% of each branch. Two registers
at the full insertion pay about 0.05 x 2.3 x 2 = 0.23 ns, and the worst
routed paths paid 0.155 and 0.160 ns (h2, n1).

The RTL takes this as about 8 ns of logic per stage, and every multiplier is
split over at least two stages. Placed with ideal clocks, the core clock has
+0.540 ns on the coefficient register into the analysis MAC's partial product
(run p4). That is less than the skew target, so the tree must keep these pairs
close, or repair must find the rest. Routed, the core clock has +0.795 ns at ss
in the sign-off run so2.

SRAM read
~~~~~~~~~

The macros register address, data and controls on the rising edge and give
read data after the falling edge, so the capture flop at the next rising edge
has about half a cycle. This budget rests on the macros' typical Liberty and is
an estimate.

===========================================================  ==========
item                                                         ns
===========================================================  ==========
period                                                       11.111
falling edge, half the period                                -5.556
clock to ``dout1``, 0.529 typical (2 kbyte), 10% derate      -0.58
capture flop setup at ss                                     about -0.5
setup uncertainty                                            -0.334
left for the wire and the skew between macro and flop        about 4.1
===========================================================  ==========

The 1 kbyte macros give ``dout1`` at most 0.484 ns typical. The read-data
pins drive at most 27.56 fF, which limits the wire more than the time does,
so the capture flops sit in the strips at their pins. Inputs need
0.103 ns of setup (typical, before the derate) and come from registers in the
pin strips.

Crossings and ports
~~~~~~~~~~~~~~~~~~~

The crossing bound of 10 ns is not above the shortest period of any clock that
launches a synchronized word, so the bits of a Gray pointer cannot reach the
far side two steps apart. It applies at the first stage of every data
synchronizer, at the clears of the core reset synchronizers from ``clk_rx``
and ``hclk``, to the FIFO words read on the far clock, to the coefficient and
shadow-table words read by the stores' core registers on ``clk_core``, and to
every path from a reset pin. The bound ignores clock latency, so the launch
and capture skew (up to 0.6 and 0.8 ns) come on top of it. The pointers and
levels that ``clk_core`` launches into a synchronizer (the transmit write
pointers, the receive read pointer, the FIFO levels and the event and status
bits) can step in every core cycle, and their bound is 8.0 ns: 8.0 ns less
the fastest clock to Q (0.3 ns) plus both skews spreads a word's bits over at
most 9.1 ns, within the 10.0 ns core period of the 100 MHz grade.

Every port is driven by a ``buf_2`` and loaded with 20 fF. Port budgets count
either from the clock's edge at its block pin, for the sample buses of the
converter and DAC interfaces, or from the mean arrival of the clock at the
port's registers (the ideal edge before the tree). The time left to the block is the
period less the external delay and the setup uncertainty.

====================  =====  ========  ===============  ============  ==========
ports                 edge   clock     delay min, max   counted from  left (ns)
====================  =====  ========  ===============  ============  ==========
``rx_*``              west   clk_rx    in 1.0, 22.5     clock pin     26.0
``pt_in_*``           west   clk_pt    in 0, 10         mean arrival  14.25
``tx_*``              east   clk_tx    out 0, 20        clock pin     28.5
``pt_out_*``          east   clk_pt    out 0, 10        mean arrival  14.25
``ahb_*`` inputs      north  hclk      in 0, 11         mean arrival  8.4
``ahb_*`` outputs     north  hclk      out 0, 10        mean arrival  9.4
``scan_in``,          north  chain     in, out 0, 2.0   chain clock   only
``scan_out``                 clock                                    ``scan_out``
                                                                      has paths
====================  =====  ========  ===============  ============  ==========

For the pin-timed ports the block's own clock insertion lies inside the time
left. It delays the ``rx_*`` capture clock, which helps setup and costs hold
against the 1.0 ns minimum, and it delays the ``tx_*`` launch. The tightest port
path is the AHB read from ``ahb_addr`` through the read multiplexer into
``ahb_rdata``, with +0.875 ns of its 8.4 ns unused in run p4. The
pass-through has one whole period less the uncertainty and the 0.5 ns stage
skew, 23.75 ns, between its two stages.

Each reset pin is timed as an input of its own domain, released no earlier
than the clock's mean arrival (0.0 ns, as the hold budget of the ``ahb_*``
inputs), and bounded to 10 ns on the data path. Recovery and removal are timed
where a pin reaches a register without a synchronizer: in func at the two
registers of the AHB-Lite slave that take ``hresetn`` itself (the held
transfer and ``ahb_readyout``), and in shift at every register, since each
then takes its reset from its pin. Only the flops of the reset synchronizers
lose the removal check, because their second stage takes the release from the
first.

Shift mode
~~~~~~~~~~

In shift every clock pin runs at 25 MHz (40 ns, setup uncertainty 1.2 ns, hold
50 ps), with ``test_mode`` and ``scan_en`` held at 1. Every clock gate is then
open and every domain takes its reset from its pin alone. The port budgets
stay as in func and all count from the mean arrival, and ``scan_in`` and
``scan_out`` get 10 ns each way. Eight chains carry one clock each, four on
``clk_core`` and one on each other clock, so no chain needs a lockup latch, and
no chain ends on a synchronizer's first stage.

The chains are stitched twice. The first stitch follows the flops' places after
the first global placement, so that placement and repair see the scan nets.
Once the clock trees stand, every chain is ordered again by clock leaf: the
flops of one leaf (the net on their ``CLK`` pins, behind the last tree buffer
or clock gate) stand together, and the leaves of a chain follow each other in
a short path. A shift hop then joins two flops of one leaf, whose clock edges
arrive together, or two neighbouring leaves, and the hold repair after routing
has few hops to mend. A chain keeps its clock, and the chains of one clock take
equal shares of its flops, the last chain the rest. Each chain still ends on a flop reset
by a synchronizer of its own domain, because ``scan_out`` is read in func mode
too.

The 100 MHz grade
~~~~~~~~~~~~~~~~~

The next base-layer release adds a grade in which ``clk_core`` runs at 10.0 ns
at ss, with a setup uncertainty of 0.300 ns (3%) and the same hold
uncertainty, derates, tree targets and port budgets. The other four clocks
and the beam rate stay as they are, so only the core domain's budgets move.
Both grades are timed on one layout, which is built for the faster one
(plan "The 100 MHz grade").

===========================================================  ==========  ==========
core stage                                                   90 MHz      100 MHz
===========================================================  ==========  ==========
period                                                       11.111      10.0
setup uncertainty                                            -0.334      -0.300
tree skew                                                    -0.6        -0.6
derates on the clock paths below their common point          about -0.2  about -0.2
clock to Q and setup of ``sdfxtp_1`` at ss, late derate      about -1.2  about -1.2
left for logic and wire, late derate                         8.78        7.70
left at the Liberty's delays (divided by 1.05)               8.36        7.33
===========================================================  ==========  ==========

A stage therefore loses about 1.0 ns of logic at the Liberty's delays. The
RTL was written for about 8 ns of logic per stage, more than the 7.33 ns left,
so the grade rests on synthesis and placement at 10.0 ns, which choose faster
adders and place the stages tighter. The trial h1 did that without a change of the RTL
and kept +0.504 ns on the core stages at global route, where the 90 MHz
layout judged at 10.0 ns missed by 0.236 ns (run record "The 100 MHz grade on
the present floorplan").

===========================================================  ==========  ==========
SRAM read, half a cycle                                      90 MHz      100 MHz
===========================================================  ==========  ==========
falling edge, half the period                                5.556       5.000
clock to ``dout1`` of the 2 kbyte macros, 10% derate         -0.58       -0.58
capture flop setup at ss                                     about -0.5  about -0.5
setup uncertainty                                            -0.334      -0.300
left for the wire and the skew between macro and flop        about 4.14  about 3.62
===========================================================  ==========  ==========

The read-data wires and the capture flops in the pin strips take about 0.6 ns
of it (h2 keeps +3.058 ns), so the half cycle keeps more than 3 ns at either
grade. Like every figure that rests on the macros' typical view it is an
estimate.

The crossing bound stays 10 ns into ``clk_core``, and 8.0 ns from it (section
"Crossings and ports"). A Gray pointer must not let its bits arrive two steps
apart, so the bound must hold the spread of its bits, skew included, under
the period of the clock that launches it. The words launched on the other
clocks step at most every 20 ns. Those that ``clk_core`` launches step every
core cycle, and under the 10 ns bound alone their spread could reach 11.1 ns
(10 ns less 0.3 ns of clock to Q, plus 0.6 and 0.8 ns of skew), more than the
10.0 ns period. Under 8.0 ns it reaches 9.1 ns. The crossings into
``clk_core`` kept +3.582 ns of their bound in h1.

The core tree keeps its targets, 0.6 ns of skew and 3.5 ns of insertion. The
insertion is 35% of the period at 100 MHz but enters no core path, since
launch and capture share the tree, the crossing bounds ignore clock latency
and the core's only ports (``scan_out`` of its four chains) count from the
mean arrival. The skew is what costs setup, 6% of the period against 5.4%.
Hold at ss and ff keeps the 50 ps of uncertainty and does not depend on the
period. The routed trial h2 kept +0.096 ns at ff, and the 90 MHz layout
+0.089 ns.

Metal-only changes
------------------

From release 2.0 the layout is prepared for a later change of function that
needs a few gates and flops, made in the metal and via layers alone. Two
provisions serve it: the revision bits of ``ID``, each on a tie cell of its
own, and groups of spare cells over the rows that hold logic.

Revision
~~~~~~~~

``ID`` bits 7:0 are the revision (Murnau-CSW interface, section "Register
map"). Bits 7:4 give the base-layer release and bits 3:0 the metal revision,
which starts at 0 with each base-layer release and rises by one with each
metal-only change. The present sources are those of base-layer release 3.0
and read ``0x4353_5730``. Release 2.0 read ``0x4353_5720``, and release 2.1,
its metal revision 1, reads ``0x4353_5721``.

Each revision bit is driven by a ``conb_1`` of its own (``revision_tie``,
instance ``ahb_regs.revision``), whose ``HI`` or ``LO`` output is wired to the
read multiplexer. A metal-only change sets a bit by moving that wire to the
cell's other output, so both values are always on hand next to the wire. The
eight cells are kept by name through synthesis, the floorplan's tie repair,
timing and design repair, the clock tree and the ECO stage, and they drive
nothing but their bit.

Spare cells
~~~~~~~~~~~

A spare group holds the cells that a small change of this design is made of,
in proportion to the netlist's own use. Almost every register is a scan flop
without reset (14,737 of 15,607 in synthesis), a few hundred have a reset and
a few dozen a set. Two-input NAND and NOR gates, inverters and the AND-OR and
OR-AND gates are the commonest logic.

===============================  ======  ====================================================
cell                             count   use
===============================  ======  ====================================================
``sdfxtp_1``                     2       scan flop, the design's plain register
``sdfrtp_1``                     1       scan flop with reset
``sdfstp_1``                     1       scan flop with set
``nand2_1``, ``nor2_1``          2 each  general logic
``and2_1``, ``or2_1``            1 each  general logic, enables
``inv_1``                        2       polarity
``mux2_1``                       1       a select, a register's hold path
``a21o_1``, ``o21a_1``           1 each  AND-OR and OR-AND, a set or clear term in one cell
``xor2_1``                       1       parity, a toggle, a comparison
``buf_2``                        1       a long new wire
``clkbuf_4``                     1       a new clock leaf, the tree's own leaf cell
``conb_1``                       1       ties every input of the group
===============================  ======  ====================================================

Every input of a group's cells is tied to the group's tie cell, with resets and
sets held active. No spare cell switches, and its outputs are on no net. The spare flops are on no scan chain and no clock net
until a metal change connects them, and a change that uses one joins it to a
nearby leaf of its clock and to its scan chain. The cells are named
``spare_G_KIND_N`` (group ``G``), the tie cell ``spare_G_tie``.

The groups stand on a regular, staggered lattice over the core, and a lattice
point that falls on a macro or its halo is dropped. Groups are added where
logic cells would still lie farther than 200 um (Manhattan) from every group,
in the channels, the column gaps and the margins. Further groups stand at the
AHB registers, the core clock control and the crossing units, where late
control changes land. The spare cells make about 2% of the standard cells.
They are created after global placement, legalized with the logic and then
fixed, so that the clock trees, repair, the scan order and the ECO stage leave
them where they are, and nothing is connected to them. The placed-design check
measures the distance from every logic cell to its nearest group, and a region
whose rows cannot hold a group is listed there with its height.

``make views`` writes the map of the spare cells from the final layout
(``murnau_csw_spares.csv``: group, cell, place and tie cell), which the chip
team and later ECOs start from. The map in ``views/`` is release 2.1's.

The placed-design check holds each region's logic to its utilization bound
and reports the spare cells' share beside it. The bound limits the density of
the logic because of the wires that the logic needs, and a spare cell has no
wire but its tie.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A metal-only change keeps every cell, filler and diode where it is, so it
removes no filler, places nothing and adds no diode. Its new wires run from
the map's spare cells to the nets they join, each spare input's tie wire is cut,
and an antenna rule that a new wire breaks is mended in the routing alone, by
a jump to a higher layer beside the gate. A spare flop joins an ungated leaf
buffer of its clock (``clkbuf_leaf_*``, ``core_leaf_*``), not a clock gate's
leaf, which would clock it only when that gate's bank loads. A new leaf takes
the group's ``clkbuf_4`` from a net that drives leaf buffers, since the levels
of the core tree alternate in phase. The flop joins its clock's scan chain next
to a flop of the same leaf, and its ``SCE`` the nearest ``scan_en`` net.

Every such change raises the metal revision by moving the changed revision
bits' wires. Its patch to the RTL sets the wrapper's ``VALUE`` and the bench's
expected ``ID``, and its sign-off configuration keeps ``base_layers`` besides
the ports, pins, pin order and outline, and compares with the patched RTL.
``make spare-leaves`` lists, for each group, the nearest ungated leaf of each
clock and the net that feeds it. The project's checks that hold spare cells
apart take the names of those that a change used (``SPARES_USED``).

The change is made in the routed database by one script. It sets the
revision first: each changed bit's load moves to the other output of its tie
cell, and only the two nets of that cell are routed again. The change's own
edits then join spare cells to the logic pin by pin. A net finder gives the
nets that the edits join in the layout netlist. It simulates the netlist on
random values of its registers and ports, takes each net whose values equal a
stated function of them, proves the pairing with a SAT solver, and of the
proved copies takes the one nearest the spare group. It also proves each
joining point, the gate input at which a new term enters a register's data
cone.

Release 2.1's change used ``flow/metal_change.tcl`` for the script and
``scripts/metal_nets.py`` for the net finder, with the finder's test in
``tests/metal_nets``. They stand in release 2.1's commit and are not part of
the present sources, and they come back with the next metal-only change
together with its patches, edits and sign-off configuration.

Restart count
~~~~~~~~~~~~~

``STATUS`` bits 7:4 are ``RESTARTS`` (Murnau-CSW interface, section "Register
map"), the count of falls of the core reset as ``hclk`` sees it.
``core_reset_seen`` holds ``core_reset`` of the cycle before, and a restart is
a cycle in which it is 1 and ``core_reset`` is 0. It has no reset, like the
status synchronizers, so it is valid in the first cycle after the internal
reset, which lasts at least two ``hclk`` cycles. The count ``restarts`` is an
ordinary 4-bit saturating counter on ``hclk``, cleared by the internal reset
``hrst_n``.
A ``STATUS`` read returns the counter's next value (``restarts_next``), so that
a fall of ``core_reset`` in the read's own cycle is included.

Release 2.1 made the same function in the metal layers of release 2.0, from 31
spare cells of groups 51, 44 and 25. A spare group has one flop with a reset
and one with a set, so bits 1:0 stood in ``sdfrtp_1`` flops that reset to 0
and bits 3:2 inverted in ``sdfstp_1`` flops that set to 1. Its patches of the
RTL and tests (``eco/eco2``), the edits that join the cells
(``eco/eco2/restarts.tcl``) and its sign-off configuration are in release
2.1's commit, 58bc2e7.

==========================  ======================================================
part                        cells
==========================  ======================================================
count, bits 1 and 3         group 51: ``sdfxtp_1`` (``core_reset_seen``),
                            ``sdfrtp_1``, ``sdfstp_1``, two ``nand2_1``,
                            ``xor2_1``, ``o21a_1``, ``inv_1``
count, bits 0 and 2         group 44: ``sdfrtp_1``, ``sdfstp_1``, two ``nand2_1``,
                            two ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``,
                            ``o21a_1``, ``inv_1``
wires to group 25           ``buf_2`` of groups 51 and 44, ``clkbuf_4`` of group 44
``STATUS`` read             group 25: ``inv_1``, ``and2_1``, ``nand2_1``, ``buf_2``
read data bits 4 to 7       group 51: ``a21o_1``; group 25: ``a21o_1``,
                            ``o21a_1``, ``mux2_1``, ``or2_1``
==========================  ======================================================

In release 2.1 the five flops take ``hclk`` from ``clkbuf_leaf_43_hclk`` and
sit in scan chain 4 between flops of that leaf. The ``STATUS`` read term enters
each read-data cone at a gate input off the address paths (``_32708_/B1``,
``_32717_/B2``, ``_32985_/A1`` and ``_32993_/B1`` for bits 4 to 7), where
release 2.0 had 2.49 to 2.99 ns of setup slack at ss. Release 2.1 spent two
margins that a later metal-only change of it cannot use again. Group 44's
``clkbuf_4`` drives a wire to group 25, and that group can no longer start a
new clock leaf. ``clkbuf_leaf_43_hclk`` drives 13 registers and carries the
block's worst clock slew, 145.99 ps at tt against 150 ps (so19), and must take
no further flop. Release 2.1's spare-cell map marks the 31 used cells in its
``used`` column.

Outline, pins and macros
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is a new base-layer layout, but it keeps release 1.4's outline
(2120 x 1381 um), every pin's shape and place, the pins' order along each edge
and the six macros' places and orientations, so that the chip top keeps its
floorplan and its connections to the block. Release 2.1 changed none of them,
and the present sources keep release 2.1's outline, pins, pin order and macro
places, which are release 1.4's. The pin placer's result is replaced before
global placement by release 1.4's pin shapes, which ``make release-1.4-pins``
writes from release 1.4's final layout into ``flow/pins_release_1_4.txt``. The
macro places follow from the same floorplan scripts. Sign-off's frozen table
holds the ports, pins, pin order and outline to release 2.1's final layout,
which ``make release-2.1`` rebuilds from release 2.1's own commit, and ``make
release-compare`` holds the macros' places and the supply pins to it.
