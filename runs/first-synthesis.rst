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
