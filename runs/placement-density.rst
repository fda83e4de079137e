Placement density, SRAM drivers and congestion
==============================================

Run p2 met every clock but packed the band to 68% and still left 19% of the die
over routing capacity. The placer warned that the target density of 0.56 was
too low for the free area and raised it to 0.61, and its routability mode later
raised it to 0.75. The margin regions were the cause of the first: each region
ran the full height of its margin, and global placement keeps other cells out
of a region, so the receive and transmit regions withheld about 0.2 mm² of rows
from the rest of the design.

Regions and density (p3)
------------------------

Each margin region is now as wide as its unit's cells need at 55% (22 um for
the receive side and the pass-through's west stage, 127 um for the transmit
FIFOs, tx_port and the east stage), with the pin strips beside the macros left
out. Placement density is 0.50, and the routability mode is off, because in
p2 it inflated the cells it saw as congested and raised the target density to
0.75, which packed the band. The estimate fell to 8% of the die over capacity,
and the band to 56.2%.

SRAM input drivers (p4)
-----------------------

The placed-design check then found 24 address, mask and select pins, and 5
write data pins, driven from up to 346 um away. Every such driver was a buffer
or inverter that timing repair had put between a register in its pin strip and
the pin. A script after repair now moves each of them beside its pin and into
that pin's strip, and detailed placement legalizes it.

==========================================  ==========  ==========
figure                                      p3          p4
==========================================  ==========  ==========
address, mask and select pins beyond 80 um  24          0
worst of them                               345.6 um    78.9 um
write data pins beyond 250 um               5           0
core clock WNS                              +0.574 ns   +0.540 ns
hclk WNS                                    +0.876 ns   +0.875 ns
die over capacity (estimate)                8%          8%
==========================================  ==========  ==========

Placed timing of p4
-------------------

All five clocks are met in func mode at ss_100C_1v60 with scan flops, clock
gates, 5% OCV and the specification's uncertainties, with ideal clocks before
the tree. No endpoint fails.

=========  ========  ========  ==========================================  ==========================================
clock      WNS (ns)  TNS (ns)  worst start point                           worst end point
=========  ========  ========  ==========================================  ==========================================
clk_core   +0.540    0         ``analysis_mac.coef_q[1][3]``               ``analysis_mac.partial_low[1][0][22]``
hclk       +0.875    0         port ``ahb_addr[2]``                        ``ahb_regs.ahb_rdata[8]``
clk_pt     +12.454   0         ``passthrough.pt_out_data[48]``             port ``pt_out_data[48]``
clk_rx     +24.313   0         port ``rx_data[23]``                        ``rx_port.write_word[23]``
clk_tx     +26.246   0         ``tx_port.tx_data[23]``                     port ``tx_data[23]``
=========  ========  ========  ==========================================  ==========================================

The next core paths are the other bits of the same partial product
(``coef_q`` into ``partial_low`` and ``partial_high``, +0.55 to +0.84 ns) and
``fft.twiddle8.out_imag[0]`` into ``fft.stage5.delay_imag[14]`` (+0.78 ns). On
hclk the AHB address goes straight from the pins through the read multiplexer
into ``ahb_rdata``. After the 11 ns input budget and the uncertainty this path
has 8.4 ns, of which 0.875 ns is unused, so it is the one to watch once the
tree adds its latency.

Congestion left
---------------

The estimate still has 8% of the die over capacity, 214% at worst. The RUDY map
of p4 shows two hot areas: the transmit FIFO strip along the east edge over
its whole height, and the middle of the band between the switch macros, where
the FFT and the switch logic sit. Two changes aimed at the first did not help
and were reverted. A core 58 um wider with the transmit region at 42% (p5) gave
9% over capacity. Leaving the FIFO storage out of the east region (p6) gave the
remaining cells a region 5.2 um wide, and detailed placement failed, since a
strip that narrow holds no cell; regions are now at least 20 um wide. Routing
has not been tried, so whether the router closes this is not known yet.
