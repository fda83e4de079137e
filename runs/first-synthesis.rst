First synthesis and the outline
===============================

The first synthesis of the full RTL (run s3, ``make synth``) gives 52,383
cells, 15,429 of them registers, and 601,909 um² of standard cells beside the
six macros. The plan counted about 38,000 cells, so the block is 1.38 times its
planned size. It stays well inside the specification's bound on the synthesized
netlist, which is 1.5 times the locked 76,000. The subchannel count stays at
32, since the macros hold only that size, and no logic is added or removed to
meet the planned count.

Outline
-------

The core is sized from this run at 45% utilization of the area that the macros
and their halos leave free. Every flop becomes a scan flop after the floorplan,
so the scan twins' extra area is counted in.

====================================================  ================
item                                                  area (um²)
====================================================  ================
standard cells from synthesis                         601,909
scan twins of 15,429 flops, over the plain flops      96,553
cells at placement, before repair                     698,462
free core area at 45%                                 1,552,138
six macros                                            1,331,930
10 um halos                                           116,570
core                                                  3,000,638
====================================================  ================

At 1.5:1 this gives a core of 2122 x 1414 um (die 2142 x 1434 um), against the
plan's estimate of 1970 x 1310 um. The rows of macros take 1762.7 um of the
width with two 60 um gaps, which leaves a 110 um west margin and a 249 um east
margin, and 833 um of the height.

Crossings and clock gates
-------------------------

Run s1 read the layout SDC before its crossing patterns matched the RTL's
names, so every crossing was timed as a same-edge path. Synthesis missed the
core clock by 1.09 ns (on ``ahb_regs.coef`` into ``synthesis_mac.coef_q``) and
the sample clocks by 3.71 ns. Once the synchronizer stages, FIFO words and
coefficient and table words were bounded by name (s2), the core clock was met
with 0.26 ns to spare.

Run s2 still inferred a single clock gate, for 11 bits. Synthesis gates no
register whose paths a timing exception covers, and the coefficient and table
words (3,072 bits) are exactly the starts of the hclk-to-core bounds. With a
false path between the clocks instead, those bits were reported as untimed.
Synthesis therefore reads the SDC in its own mode, which stops before the
crossing bounds, and takes the five clocks as unrelated (run s3). That gives
385 gates for 3,083 bits, one for each coefficient and table word, and 2,600
fewer cells. Placement and sign-off read the SDC with every bound in place. The
remaining 5,916 enable bits, mostly in the core datapath, keep their
multiplexers. The reason that synthesis gives (late or untimed enables) was not
followed further.

Placed timing of this netlist is in ``placement-density.rst``.

Cells by unit
-------------

Run s4 synthesizes the RTL that keeps the coefficient and table storage beside
its readers and gates the datapath clocks (``runs/clock-gating.rst``), as left
in the working tree on top of commit c5669a3. It gives 43,483 cells, 15,607 of
them registers, and 535,438 um² of standard cells. Run s5 is the same RTL and
settings with every module kept apart but optimised across their borders
(``make synth-units``), which is how the cells of each unit are counted. Its
total differs from s4 by 81 cells, which synthesis places differently across
the borders; register counts are equal.

====================  ======  =========  ===========  ===========================
unit                  cells   registers  clock gates  grows with the subchannels
====================  ======  =========  ===========  ===========================
``fft32``             7,975   2,276      0            yes, in stages and twiddles
``tx_fifo``           6,762   3,602      320          no
``coef_store``        5,390   2,112      262          yes, with the taps
``synthesis_mac``     4,337   549        47           no
``analysis_mac``      4,106   596        51           no
``synthesis_buffer``  3,791   2,121      198          yes, two banks of 32
``ahb_regs``          3,278   137        1            no
``table_store``       3,156   2,056      223          yes, one entry a subchannel
``rx_fifo``           1,081   534        48           no
``analysis_buffer``   922     544        51           yes, 16 pairs
``commutator``        865     271        0            no
``frame_switch``      575     238        18           no
``tx_port``           405     56         0            no
``slot_scheduler``    219     96         0            no
top level             210     0          0            no
``passthrough``       149     148        0            no
SRAM wrappers (6)     194     176        0            no
event handshakes (6)  60      42         0            no
``core_clock_ctrl``   57      22         1            no
``rx_port``           32      31         0            no
total                 43,564  15,607     1,220
====================  ======  =========  ===========  ===========================

The clock gates include the root gate of the core clock. ``ahb_regs`` holds
few registers but the decode of the storage write and the return of the read
words, which synthesis groups there across the borders.

The units that scale with the subchannel count hold 21,234 cells, 49% of the
block. The count stays at 32 subchannels, because the six macros are sized for
it: each 256x32 delay bank holds 4 beams x 32 branches x 4 taps over its two
macros, and each 512x32 switch bank one frame of 4 blocks x 4 beams x 32
subchannels. The planned size of 38,000 cells is therefore corrected to the
measured 43,483 of run s4, which remains within the specification's bound of
1.5 times 76,000 on the synthesized netlist.
