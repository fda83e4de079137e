Murnau-CSW interface
====================

Ports
-----

=====================  ====  =====  ========  =====================================================
port                   dir   width  clock     function
=====================  ====  =====  ========  =====================================================
``clk_core``           in    1                core clock, 90 MHz
``clk_rx``             in    1                sample input clock, 20 MHz
``clk_tx``             in    1                sample output clock, 20 MHz
``hclk``               in    1                AHB-Lite clock, 50 MHz
``clk_pt``             in    1                pass-through clock, 40 MHz
``rst_core_n``         in    1                core reset, active low
``rst_rx_n``           in    1                receive reset, active low
``rst_tx_n``           in    1                transmit reset, active low
``hresetn``            in    1                AHB-Lite reset, active low
``rst_pt_n``           in    1                pass-through reset, active low
``rx_data``            in    24     clk_rx    sample, I in 23:12 and Q in 11:0
``rx_beam``            in    2      clk_rx    beam of the sample
``rx_valid``           in    1      clk_rx    sample valid
``rx_frame``           in    1      clk_rx    first sample of an input frame (beam 0)
``tx_data``            out   24     clk_tx    sample, I in 23:12 and Q in 11:0
``tx_beam``            out   2      clk_tx    beam of the sample
``tx_valid``           out   1      clk_tx    sample valid
``tx_frame``           out   1      clk_tx    first sample of an output frame (beam 0)
``pt_in_data``         in    72     clk_pt    pass-through word
``pt_in_valid``        in    1      clk_pt    pass-through valid
``pt_out_data``        out   72     clk_pt    pass-through word, two cycles later
``pt_out_valid``       out   1      clk_pt    pass-through valid, two cycles later
``ahb_sel``            in    1      hclk      HSEL
``ahb_addr``           in    12     hclk      HADDR
``ahb_trans``          in    2      hclk      HTRANS
``ahb_write``          in    1      hclk      HWRITE
``ahb_size``           in    3      hclk      HSIZE
``ahb_burst``          in    3      hclk      HBURST
``ahb_prot``           in    4      hclk      HPROT
``ahb_mastlock``       in    1      hclk      HMASTLOCK
``ahb_ready``          in    1      hclk      HREADY
``ahb_wdata``          in    32     hclk      HWDATA
``ahb_rdata``          out   32     hclk      HRDATA
``ahb_readyout``       out   1      hclk      HREADYOUT
``ahb_resp``           out   1      hclk      HRESP
``test_mode``          in    1                scan test mode
``scan_en``            in    1                scan shift enable
``scan_in``            in    8                scan chain inputs
``scan_out``           out   8                scan chain outputs
=====================  ====  =====  ========  =====================================================

Sample input
------------

A sample is taken on a rising edge of ``clk_rx`` with ``rx_valid`` high. At
the full rate ``rx_valid`` is high in every cycle. The marker ``rx_frame`` is
high with beam 0's sample at the start of each input frame, every 256 samples.
Input is accepted while ``rst_rx_n`` and the core are out of reset; samples
that arrive while the receive side or the core is in reset, or before the core
has aligned, are discarded.

Sample output
-------------

Outputs change on the rising edge of ``clk_tx`` and come from registers.
``tx_beam`` follows the round-robin order whenever ``tx_valid`` is high.

Pass-through
------------

``pt_out_data`` and ``pt_out_valid`` equal ``pt_in_data`` and ``pt_in_valid``
two ``clk_pt`` cycles earlier, whatever the other domains do. Only
``rst_pt_n`` clears them.

AHB-Lite slave
--------------

Every access is a word access. ``ahb_size``, ``ahb_burst``, ``ahb_prot`` and
``ahb_mastlock`` are accepted and ignored, and a byte or halfword write writes
the whole word. ``ahb_addr[1:0]`` is ignored. A transfer starts when
``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are high. Every access
completes with no wait state and an OKAY response, except for the refusals
below, which get the two-cycle ERROR response and change nothing.

=====================================  ===============================================
refused write                          when
=====================================  ===============================================
coefficient                            the core is running, or the write that released
                                       the stop has been made, ``STOP`` has not been
                                       set again, and the acknowledge has not yet
                                       fallen
shadow-table entry                     the core is running and a swap or the table copy
                                       after a core reset is pending, or the core is
                                       running and not yet aligned, as after
                                       ``hresetn`` alone while the core waits for its
                                       marker
=====================================  ===============================================

The core counts as running from the moment ``STATUS.CORE_RESET`` reads 0.
While the core is stopped or in reset every access completes OKAY with no wait
state, so that a new beam plan can be loaded with back-to-back writes. Reads
are never refused.

After ``hresetn`` rises the internal reset lasts two more ``hclk`` cycles. A
transfer started in those cycles is held in its data phase with
``ahb_readyout`` low until the slave is out of reset (two wait states for a
transfer started in the first cycle after the release, one in the second), and
then completes as usual, so no write is lost. Two flops (the held transfer and
``ahb_readyout``) take ``hresetn`` directly for this. As AHB-Lite requires,
``hresetn`` must be released in step with ``hclk``, and its release is timed
against ``hclk`` like an input.

``HOLD_OVERFLOW`` is set when a sample finds the hold queue full (the sample is
dropped, and later samples keep their positions) and when a block completes
while another is still waiting for its slot (the block is skipped). Neither
happens at 20 MS/s.

Register map
------------

=============  ============  ======  ================================================
address        name          access  fields
=============  ============  ======  ================================================
0x000..0x1FC   ``COEF[n]``   RW      15:0 coefficient ``h[n]``, ``n = addr[8:2]``
0x200..0x3FC   ``TABLE[e]``  RW      7 enable, 6:5 source beam, 4:0 source subchannel;
                                     output beam ``addr[8:7]``, subchannel ``addr[6:2]``
0x400          ``CTRL``      RW      0 ``STOP``, 1 ``SOFT_RESET``
0x404          ``SWAP``      RW      0 write 1 to request a swap; reads ``SWAP_PENDING``
0x408          ``STATUS``    RO      0 ``STOP_ACK``, 1 ``CORE_RESET``, 2 ``SWAP_PENDING``,
                                     3 ``ALIGNED``, 7:4 ``RESTARTS``
0x40C          ``ERROR``     W1C     0 ``RX_OVERFLOW``, 1 ``RX_ORDER``, 2 ``RX_MARKER``,
                                     3 ``HOLD_OVERFLOW``, 4 ``TX_OVERFLOW``, 5 ``TX_SLIP``,
                                     6 ``CLIP0``, 7 ``CLIP1``, 8 ``CLIP2``, 9 ``CLIP3``
0x410          ``ID``        RO      0x4353_57RR, with the revision ``RR``: 7:4 base-layer
                                     release, 3:0 metal revision
0x414          ``LEVELS``    RO      4:0 ``RX_HIGH``, 10:8 ``HOLD_HIGH``, 20:16 ``TX_HIGH``,
                                     28:24 ``TX_LOW``
other          reserved      RAZ/WI  reads zero, writes ignored, OKAY
=============  ============  ======  ================================================

``LEVELS`` holds high-water marks for the run since the last reset of the
domain that measures them: the most words seen in the receive FIFO and in the
hold queue, the most pairs in any transmit FIFO (all three measured on the core
clock and cleared by the core reset), and the fewest pairs that any transmit
FIFO held while the transmit side was sending (measured on ``clk_tx``, set to 16
by the transmit side's start). Each crosses into ``hclk`` Gray-coded, since it
moves by one at a time.

``CLIPb`` is set when the output saturation of the synthesis filter clamps I or
Q of an output sample of beam ``b`` (Murnau-CSW specification, section
"Synthesis filter"). ``ERROR`` bits 9:6 exist from release 1.4 on.

The revision in ``ID`` bits 7:0 holds the base-layer release in bits 7:4 and
the metal revision in bits 3:0. The metal revision is 0 at each base-layer
release and rises by one with each metal-only ECO. Every revision bit is driven
by a tie cell of its own whose high and low outputs are both in place, and a
metal-only ECO changes a bit by moving its connection to the other output.
The present sources are those of base-layer release 3.0 and read
0x4353_5730. Their ports and registers are release 2.1's and behave as in
release 2.1, except for ``ID`` and the two faults that release 2.1 has
(Murnau-CSW integration notes, section "Faults of release 2.1"). Release 2.1
(metal revision 1 of base-layer release 2.0), the release handed off, reads
0x4353_5721, and release 2.0 read 0x4353_5720.
Release 1.4 read 0x4353_5701, as did the releases before it, whose ``ID`` has
no revision fields.

Unused bits read zero. ``COEF`` and ``TABLE`` have no reset, so ``hresetn``
alone leaves them and the running core untouched. ``CTRL``, ``SWAP`` and
``ERROR`` reset to zero on ``hresetn``. The stop that ``STOP_ACK``
acknowledges is reset only while ``rst_core_n`` and ``hresetn`` are both low
(Murnau-CSW specification, section "Clock stop").

``SWAP_PENDING`` is set by a swap request and by every core reset, and falls
when the core acknowledges the table copy. It also reads 1 while the core runs
and ``ALIGNED`` reads 0, because the core copies the shadow table at the
alignment marker whether or not a request is still pending. ``CORE_RESET`` is
the core's internal reset as seen on ``hclk``, and ``ALIGNED`` the core's
alignment to input frames.

``RESTARTS`` counts the falls of ``CORE_RESET`` since the internal reset of
``hclk`` ended, and holds at 15. It exists from release 2.1 on and reads 0 in
release 2.0 and earlier. Every start of the core counts: the first one
after ``hresetn`` when ``CORE_RESET`` still reads 1 as the internal reset
ends, a restart after ``rst_core_n`` or ``rst_rx_n``, and the restart that
follows clearing ``SOFT_RESET`` or ``STOP``. A pulse of ``rst_core_n`` or
``rst_rx_n`` while ``SOFT_RESET`` or ``STOP`` holds the core in reset adds
nothing of its own, and the count rises once when the core starts again. Only
the internal reset clears the count. A fall seen while it is in force is not
counted, and a fall seen in the first cycle after it is. A read of ``STATUS``
returns the count with a fall of the same cycle included, so ``CORE_RESET``
and ``RESTARTS`` of one read agree: the first read in which ``CORE_RESET``
reads 0 after a core reset already shows the new count. In the first cycle
after the internal reset ends, ``RESTARTS`` reads 0, or 1 if ``CORE_RESET``
falls in that cycle.

Whether the first start after power-up counts depends on the order in which
the chip releases its resets: where ``rst_core_n`` and ``rst_rx_n`` rise more
than the core's start, 32 ``clk_core`` cycles and its synchronizers (about
0.4 us), before ``hresetn``, the core runs before the internal reset
ends and ``RESTARTS`` reads 0. ``hresetn`` alone clears the count while the
core keeps running, and 15 means 15 or more. Software therefore reads
``RESTARTS`` once when it starts and takes differences from that value. The
register that holds ``CORE_RESET`` of the cycle before has no reset, like the
status synchronizers, so ``hclk`` must run during ``hresetn``, as for the
internal reset's two cycles.

Requests that meet
------------------

==============================================  ==================================================
case                                            outcome
==============================================  ==================================================
shadow write while a swap is pending, core      ERROR, no change
running
shadow write while the core is stopped or in    OKAY, written; the copy after the restart takes it
reset
swap request while the core is stopped or in    OKAY; ``SWAP_PENDING`` stays set and falls with the
reset                                           copy after the restart
swap request while a copy is pending or its     served by that copy or by a copy at the next
acknowledge returns                             frame boundary, both with the same table;
                                                ``SWAP_PENDING`` falls with the copy that
                                                serves it
stop or core reset while a swap is pending      the swap is cancelled and replaced by the copy
                                                after the restart
coefficient write while the core is running     ERROR, no change
write of ``STOP = 0`` and a coefficient write   the coefficient write is refused: permission ends
in the next cycles                              with the releasing write
``SOFT_RESET`` and ``STOP`` together            the core stays in reset until both are clear
core reset from ``rst_core_n``, ``rst_rx_n``    the stop stays in force and ``STOP_ACK`` stays set
or ``SOFT_RESET`` during a stop
stop requested while ``rst_core_n`` is low      the stop runs on the free-running clock, and
                                                ``STOP_ACK`` rises once the clock is stopped
``hresetn`` alone                               core keeps running; sticky flags and ``CTRL`` clear,
                                                so a stop or soft reset in force ends and the core
                                                restarts. ``STOP_ACK`` falls 48 cycles of the
                                                free-running ``clk_core`` after the hold ends,
                                                after ``CORE_RESET``
``rst_core_n`` and ``hresetn`` low together     the stop sequence is reset and a stop ends at
                                                once, so ``STOP_ACK`` can read 0 while
                                                ``CORE_RESET`` still reads 1 if ``rst_core_n``
                                                stays low longer than ``hresetn``
``hresetn`` alone while a swap is pending       the request is cancelled, and ``SWAP_PENDING``
                                                reads 0 afterwards (while the core is aligned);
                                                the swap may or may not have taken place
``hresetn`` alone while the core waits for      shadow writes are still refused and
its marker                                      ``SWAP_PENDING`` reads 1 until ``ALIGNED`` reads 1,
                                                so the copy at the marker takes a complete table
event in the address phase or the data phase    the event wins, and the flag is set after the
of its flag's clear                             write. A read straight after the write (address
                                                phase in the write's data phase) returns it set
core reset while an event of the core crosses   the level and any event kept behind it are
                                                cleared, and the reset sets no flag. The flag
                                                is set if ``hclk`` took the level before the
                                                reset, and otherwise stays as it was. This
                                                holds for ``RX_ORDER``, ``RX_MARKER``,
                                                ``HOLD_OVERFLOW``, ``TX_OVERFLOW`` and ``CLIP0``
                                                to ``CLIP3``, and ``rst_rx_n`` and ``rst_tx_n``
                                                act so on ``RX_OVERFLOW`` and ``TX_SLIP``
``hresetn`` while an event crosses              the flags clear. A level still held across
                                                ``hresetn`` sets no flag, so that event is lost.
                                                An event kept behind it on the source side sets
                                                its flag up to six ``hclk`` cycles (120 ns)
                                                after the internal reset ends. An event that
                                                comes while ``hresetn`` is low is kept and sets
                                                its flag after the internal reset ends, except
                                                in the first two source cycles after the fall,
                                                where it may be lost with its level
``rst_tx_n`` alone                              transmission restarts at the next output frame
``rst_rx_n`` alone                              core restarts as after ``rst_core_n``
a fall of ``CORE_RESET`` while ``hresetn`` is   ``RESTARTS`` clears and that fall is not
low or in the two ``hclk`` cycles after it      counted; a fall first seen in the cycle after
rises                                           those is counted, and the first ``STATUS`` read
                                                then shows it
first access after each reset ends              served as usual; see the note on ``hresetn``
same-address macro accesses                     never in the same cycle (see specification)
==============================================  ==================================================
