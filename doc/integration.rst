Murnau-CSW integration notes
============================

Murnau-CSW (``murnau_csw``) is a flat hard block of 2182 x 1654 um with its
signals on met1 to met4 and its supply pins on met4. The chip top gives it five
clocks and five resets, a met5 supply grid, the sample and pass-through buses
at the west and east edges, and the AHB-Lite port, clocks, resets and test
ports at the north edge. The floorplan, the supply grid and the timing budgets
behind these notes are derived in the specification, in its sections
Floorplan, Power grid, and Clock trees and timing budgets.

Clocks
------

=============  ==========  ==============================================================
clock          frequency   requirement
=============  ==========  ==============================================================
``clk_core``   90 MHz      from the chip clock unit and free-running, since the block
                           stops it at its own gate and counts its cycles through the
                           stop, the reset hold and the restart
``clk_rx``     20 MHz      forwarded with the input samples
``clk_tx``     20 MHz      frequency-locked to ``clk_rx`` at any phase, because the block
                           has no rate converter
``hclk``       50 MHz      AHB-Lite clock
``clk_pt``     40 MHz      telemetry block's clock, with the block's insertion set to
                           3.0 ns to match it
=============  ==========  ==============================================================

The five clocks are timed as mutually asynchronous, and ``clk_tx`` must still
be frequency-locked to ``clk_rx``. Every clock is timed with a setup uncertainty of 3% of its period and a hold
uncertainty of 50 ps, which must cover the jitter of the chip's clocks. In scan
shift every clock pin runs at 25 MHz.

Resets
------

Every reset is active low and may be asserted at any time. Each pin must be
held low for at least 250 ns with its clocks running, because every release
and every far-side FIFO clear passes through synchronizers on those clocks.

=================  ==========  ==================================================
pin                domain      release
=================  ==========  ==================================================
``rst_core_n``     clk_core    at any time
``rst_rx_n``       clk_rx      at any time
``rst_tx_n``       clk_tx      at any time
``hresetn``        hclk        on a rising edge of ``hclk``, from a register on
                               ``hclk``
``rst_pt_n``       clk_pt      at any time
=================  ==========  ==================================================

The release of ``hresetn`` is timed as an ``hclk`` input with no external
delay. Inside the block its paths are bounded to 10 ns from the pin, which
leaves the chip the rest of the period for its own path. The coefficients and
the shadow table have no reset and hold unknown values until they are loaded.

Power
-----

The block's ``VDD`` and ``VSS`` pins are its met4 straps, every segment outside
the macros: 1.6 um straps in pairs every 54.28 um (``VDD`` 5.0 um east of its
``VSS``), and 1.74 um straps over the macros' own rails. The block has no shape
on met5, which is left to the chip's grid.

The chip must run met5 straps east to west over the block, at most 180 um
apart, with a via stack onto every met4 strap of the same net that each one
crosses. The block's IR-drop budget of 3% on each rail counts from those
crossings (the estimate is about 4 mV), and the chip's own drop down to them
comes on top of it. The estimate of the block's power is about 100 mW, with
4 mW taken for each macro.

Ports and budgets
-----------------

The block is timed with a ``buf_2`` driving every input and 20 fF on every
output. A budget counted from the clock pin starts at the clock's edge at the
block's own clock pin, so the block's clock insertion lies inside its share.
A budget counted from the mean arrival starts at the mean arrival of the clock
at the block's port registers, so the chip must add that latency, which the
block's timing model will give, to its own paths.

====================  =====  =======  ==================================================  ============
ports                 edge   clock    what the chip provides                              counted from
====================  =====  =======  ==================================================  ============
``rx_*``              west   clk_rx   inputs that change no earlier than 1.0 ns and are   clock pin
                                      settled 22.5 ns after the edge
``pt_in_*``           west   clk_pt   inputs settled 10 ns after the edge, held 0 ns      mean arrival
``tx_*``              east   clk_tx   capture that needs the outputs 20 ns before the     clock pin
                                      next edge and accepts a change at the edge
``pt_out_*``          east   clk_pt   capture with 10 ns setup and 0 ns hold              mean arrival
``ahb_*`` inputs      north  hclk     inputs settled 11 ns after the edge, held 0 ns      mean arrival
``ahb_*`` outputs     north  hclk     capture with 10 ns setup and 0 ns hold              mean arrival
``scan_in``,          north  chain    2 ns each way in func, 10 ns in shift               chain clock
``scan_out``                 clock
====================  =====  =======  ==================================================  ============

``test_mode`` and ``scan_en`` must be held low in functional operation. Each
``scan_out`` follows the last flop of its chain in func as well.

Scan
----

Each chain carries the flops of one clock, so no chain needs a lockup latch.
Lengths change with each placement; these are the routed design's (d4).

=====  ============  ===================
chain  clock         flops
=====  ============  ===================
0      clk_core      2,799
1      clk_core      2,799
2      clk_core      2,799
3      clk_core      2,797
4      hclk          3,231
5      clk_rx        494
6      clk_tx        362
7      clk_pt        148
=====  ============  ===================

During shift ``test_mode`` and ``scan_en`` are high and every clock pin runs at
25 MHz. For capture ``scan_en`` goes low and ``test_mode`` stays high. In
``test_mode`` each domain takes its reset from its own pin alone, so a reset pin
held low clears its domain, and the software reset, the stop hold and the
far-side FIFO clears are off.

The memories stay active during shift. The six macros keep their clocks, and
their selects, addresses and write data come from scan flops, so they read and
write at random. Their contents are lost, and the read data captured from them
is unknown, so test patterns must treat the macros as black boxes with unknown
outputs. The macros are not tested by scan. After a test the block needs its
resets and the whole start-up sequence, because the coefficients and the shadow
table are scan flops too.

Hand-off views
--------------

``make route`` builds the routed design and its GDS, and ``make signoff``
judges it. The block's timing views and abstract are not written yet.

===============================================  =====================================  ==================================================
view                                             built by                               status
===============================================  =====================================  ==================================================
synthesized netlist                              ``make synth``                         built
routed database, DEF and netlist                 ``make route``                         built (``6_final`` in the flow's results)
GDS with the SRAM layouts merged                 ``make route``                         built, DRC and LVS clean in sign-off
SPEF at ss_100C_1v60, tt_025C_1v80,              ``make signoff`` (the sign-off run's   built
ff_n40C_1v95                                     extraction)
SDC for func and shift                           the constraint sources in ``flow/``    sources only: they read the sign-off's
                                                                                        port-budget procedures and the chain table, so
                                                                                        an SDC that stands alone is not written yet
LEF abstract                                                                            not built
Liberty at ss_100C_1v60, tt_025C_1v80,                                                  not built
ff_n40C_1v95
===============================================  =====================================  ==================================================

Until the Liberty views exist, the chip takes the block's clock latency from
the routed design's mean arrival at the registers of each clock, which the
port budgets counted from the mean arrival start at (sign-off run so2 of d4,
``runs/routing.rst``):

============  ========  ========  ========
clock         ss (ns)   tt (ns)   ff (ns)
============  ========  ========  ========
``clk_core``     3.007     1.708     1.161
``clk_rx``       1.488     0.856     0.582
``clk_tx``       1.546     0.893     0.618
``hclk``         2.676     1.499     1.002
``clk_pt``       2.469     1.380     0.905
============  ========  ========  ========

Start-up sequence
-----------------

1. Run all five clocks, and hold every reset pin low for at least 250 ns with
   ``test_mode`` and ``scan_en`` low.
2. Release ``hresetn`` on a rising edge of ``hclk``, and release ``rst_rx_n``,
   ``rst_tx_n`` and ``rst_pt_n``. Keep ``rst_core_n`` low. The pass-through
   runs from here on.
3. Check that ``STATUS.CORE_RESET`` reads 1. Write the 128 coefficients
   (``COEF``, 0x000 to 0x1FC) and the 128 shadow-table entries (``TABLE``,
   0x200 to 0x3FC). While the core is in reset every access completes OKAY
   without wait states, so the writes may follow back to back.
4. Write 0x3F to ``ERROR`` to clear any flag left from the reset.
5. Release ``rst_core_n``. The core clears its delay-line and accumulator
   memories (2.8 us), marks both switch halves empty and waits for the next
   input frame marker (``rx_frame`` with ``rx_valid``). Samples before the
   marker are discarded.
6. At the marker the core copies the shadow table into the active table and
   aligns. Poll ``STATUS`` until ``ALIGNED`` reads 1 and ``SWAP_PENDING``
   reads 0, which takes at most the clear and one input frame (12.8 us) and a
   few ``hclk`` cycles.
7. Transmission starts by itself at the first complete output frame, with
   ``tx_frame`` on beam 0's first sample. ``ERROR`` should then read 0.

Where ``rst_core_n`` cannot be held, the core is held instead by setting
``CTRL.STOP`` and waiting for ``STATUS.STOP_ACK`` before step 3, and released by
clearing ``STOP`` in step 5, as the specification's section Clock stop
describes. A new routing table can be written to ``TABLE`` while the core runs
and no swap is pending, and applied by writing 1 to ``SWAP``. It takes effect at a frame boundary and
``SWAP_PENDING`` falls once it has. New coefficients need the stop.
