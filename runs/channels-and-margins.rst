Channels, margins and the transmit FIFO
=======================================

The floorplan of p4 to p9 left 8 to 9% of the die over what detailed routing can
fill in the placement estimate, 214 to 236% at the worst gcell. The congestion
report of p9, summed over 50 um tiles, put 51,700 tracks of horizontal overflow
and 11,600 of vertical overflow into the transmit strip along the east edge,
and almost nothing elsewhere. That strip was a region 127 um wide over the
core's full height, and it held the transmit FIFO's 3,136 storage flops. Each
beam's read multiplexers gather 16 words from flops spread over 1.4 mm, and
the combinational cells, which no region holds, crowded in after them.

Transmit FIFO and channels (p10 to p18)
---------------------------------------

Placement runs, judged by the placement report's global route (met3 adjustment
0.2 at the time; "over" is tracks beyond the adjusted capacity).

=====  ==========================================================  ===========  ==========
run    change                                                      clk_core     over
                                                                   WNS (ns)     (tracks)
=====  ==========================================================  ===========  ==========
p10    transmit FIFO out of the east region                        -0.241       11,784
p11    p10 with the core 120 um taller (1534 um)                   +0.278       4,666
p12    p11 with partial blockages (20%) over the channels          failed       n/a
p13    p11 with soft blockages over the channels                   +0.089       2,734
p14    p13 with the margin regions at the band's height, 20 um     failed       n/a
p15    p14 with the margin regions at least 40 um wide             +0.078       3,352
p16    p15 with soft blockages over the whole column gaps          +0.695       615
p17    p16 with pin strips for data apart from select              +0.644       1,260
p18    p17 with pin strips split at gaps over 40 um (adopted)      +0.589       1,179
=====  ==========================================================  ===========  ==========

Freed from its strip, the transmit FIFO spreads over the column east of the
``acc`` macros, about 230 um wide, and the die had no gcell beyond its tracks
any more (p10). The placer then filled the channels to its target density with
FFT and switch logic, whose wires come back to the band through the column
gaps, and that was most of what was left. Partial blockages stopped detailed
placement, which refused the taps inside them. Soft blockages over the channels
beyond the pin strips held the channels at 20% (p13), and over the column gaps
they removed the vertical overflow there (p16). The margin regions now cover
the band's height only, where their pins are, because over the full height the
receive FIFO's read multiplexers ran the same long wires as the transmit FIFO
had. A 20 um region left no room for ``tx_port`` once other cells shared it
(p14: 876 um² of cells found no place).

With the new placement, single address registers lay up to 130 um from their
pins, because a side's strip ran over all its pins. The strips are now made for
each port, for data apart from address, mask and select, and for each run of
pins without a gap over 40 um (p18); the worst address driver is 69 um away.

After the clock tree (r8 to r26)
--------------------------------

The first global route after the tree (r8, on p18) left 2,787 tracks over, 2.1%
of the die, with the worst gcells at the corners of the west region. The west
and east pins were spread over the whole edge, from the south channel to the
north channel, while their units stand at the band's height, so their wires met
at the region's corners. The pins now stay within the band (r9). The runs
below each build the tree and route globally with the adjustments of
``flow/route_adjust.tcl`` (0.45, 0.35, 0.1, 0.1 on met1 to met4).

=====  ==========================================================  ===========  ==========  ======
run    change                                                      clk_core     over        worst
                                                                   WNS (ns)     (tracks)    gcell
=====  ==========================================================  ===========  ==========  ======
r8     p18 with the tree (see the clock tree record)               +0.637       2,787       127%
r9     pins within the band                                        +0.616       574         114%
r10    r9 with the core 100 um taller (1634 um)                    +1.024       537         108%
r11    r10 with the routability mode of placement                  +0.646       398         106%
r12    r10 with 80 um column gaps, core 2162 um wide               +0.775       304         105%
r13    r12 with the routability mode                               +0.429       116         106%
r14    r13 with the core 1584 um tall                              +0.997       698         109%
r15    r13 with the core 1684 um tall                              +0.996       308         104%
r16    r13, the placer seeing the adjustments, density up to 0.7   +0.698       412         108%
r17    r13 with soft blockages 30 um into the band at the gaps     +0.686       159         105%
r18    r13 with the core 100 um wider                              +0.987       321         107%
r19    r13 with another placement seed                             +0.498       254         105%
r20    r13 aiming at 85% of the tracks (adopted)                   +0.770       44          99%
r21    r13 aiming at 70%                                           +0.329       2,912       121%
r22    r13 aiming at 80%                                           +0.564       51          100%
r23    r20 with another placement seed                             +0.700       52          99%
r24    r20 with the west margin beside the macro rows blocked      +0.772       2,461       118%
r25    r20 with the core 1684 um tall                              +0.805       91          103%
r26    r20 with the core 100 um wider                              +0.609       51          102%
=====  ==========================================================  ===========  ==========  ======

Every clock met setup and hold at both corners in these runs. The spread between
r13, r19 and r23 shows that placement alone moves the result by 100 to 150
tracks, so only changes well beyond that were kept. The routability mode, which
swells cells where routes crowd, brought the most, once it aimed at 85% of the
tracks; at 70% it swelled so many cells that the rest were packed. The placer
sees the layers' full capacity and global routing alone keeps back the
adjustments: with the adjustments in view it packed more (r16).

What is left in r20 are 41 gcell edges, each one track over, most at the corners
of the macros and in the register files of ``ahb_regs`` (coefficients and the
shadow table), where gated clock nets share met3 with the coefficient buses.
Every one has free tracks. A global route of the same placement with lighter
adjustments shows that these are fixed by the geometry, not by the settings:

======================================  ==========
adjustments met1, met2, met3, met4      over
======================================  ==========
0.45, 0.35, 0.1, 0.1                    64
0.40, 0.35, 0.1, 0.1                    27
0.35, 0.35, 0.1, 0.1                    21
0.30, 0.30, 0.05, 0.05                  3
0.2 on all (stock)                      2
======================================  ==========

Taller or wider cores (r25, r26) and blocking the west margin (r24) did not
lower it further. The floorplan of r20 is the flow's: core 2162 x 1634 um (die
2182 x 1654 um), column gaps 80 um, soft blockages over the channels and gaps,
margin regions at the band's height, the routability mode aiming at 85%.
