The outline at 2120 x 1381 um
=============================

The released outline of 2142 x 1434 um was sized from run s3 (52,383 cells).
The frozen netlist of run s4 has 43,483 cells, so the free core of that
outline is 41% used where the specification sets a starting utilization of
45%. The outline below is derived from s4 in the same way as the first one
(run record "First synthesis and the outline", section "Outline").

Derivation
----------

Every flop becomes its scan twin after the floorplan, so the twins' extra area
counts in. The areas are read off the netlist of s4 and the cells' LEF.

====================================================  ================
item                                                  area (um²)
====================================================  ================
standard cells from synthesis (s4, without macros)    535,441
scan twins of 15,607 flops, over the plain flops      97,666
cells at placement, before repair                     633,107
free core area at 45%                                 1,406,904
six macros                                            1,331,927
10 um halos                                           116,568
core                                                  2,855,399
====================================================  ================

The width along the bus is set by what must pass the columns, counted from the
congested areas of the band first:

* the transmit FIFO beams hold 27,600 um² each with their readers, which at
  their region density of 55% need the east margin beside both macro rows;
  every um taken from the east margin pushes the beams further into the
  band's height, where all that leaves the band for the east edge crosses;
* the receive region grows as the band gets lower: 84.1 um at the new band
  height, so the west margin is 114 um with the delay-line macros' halo and pin
  strip (30 um);
* the first gap carries the switch's port-0 and west-side wiring, the delay
  line's east side and the AHB pins, and in f7 its south half took 405 nets
  (guides of global routing) where the released floorplan had 324, so it is
  widened from 60 to 70 um (f9); the second gap stays at 80 um.

With the three columns (1,642.7 um), the gaps (150 um) and the west margin
(114 um), a width of 2100 um leaves 193 um for the east margin. The height is
then the smallest whole number of um that holds the core area at that width
and fills whole rows: 1361 um, which gives 500 rows of 2.72 um (1360 um; at
1360 um the row count rounded down to 499, run f7). The band takes what the
channels leave. At the released channel widths it held 60.2% of its rows in
cells (placed-design check of f9's placement), over its bound of 60%, so both
channels hold only their halo and pin strip: 30.6 um in the north and 29.7 um
in the south, each putting its row's edges on the track grid (0.8 um above a
multiple of 6.9 um). By the channel formula of the specification's Floorplan
section they take 57 and 55 nets, against the 79 and 34 counted in f4 over
``sw0`` and ``sw1``; global routing of f12 and d19 has no tile of either
channel over capacity, since the macros' port-0 wiring also runs on met4 over
the macros.

The die is 2120 x 1381 um (2,927,720 um², 4.7% below the released outline) at
1.54:1 along the bus, with a core of 2100 x 1361 um. The outline is selected
by ``OUTLINE=2120x1381``, the default (``flow/outline_2120x1381.mk``); the
released one stays buildable as ``OUTLINE=2142x1434``
(``flow/outline_2142x1434.mk``), in a build folder of its own.

Attempts
--------

Each f run is ``make grt`` at four threads (placement, the clock trees with
their repair, global routing). "Over" is the router's count of tracks beyond
the adjusted capacity after its last round, and the tiles are the worst of the
congestion map (``flow/congestion_map.py``, tracks over by 50 um tile, lower
left corner in um). Timing is the flow's report after global routing at ss
(setup) and ff (hold). f8 to f10 ran with an early form of the clock balancing
step that delayed whole branches by more than it meant to (latest register
about 5 to 6 ns); their data timing and congestion are comparable, their clock
figures are not, and the tree was reworked before d10 (run record "Clock
trees", section "A tree balanced by its structure").

=====  ===========================================  ======  ==========================  ========  ======
run    change                                       over    worst tiles (tracks)        clk_core  hclk
                                                                                        setup     setup
=====  ===========================================  ======  ==========================  ========  ======
f7     the derivation with a core of 1360 um,       3,906   gap 1 south: (600, 300)     -0.081    +0.449
       gaps 60 and 80 um                                    188, (600, 250) 178,
                                                            (600, 400) 165
f8     f7 with a core of 1361 um (500 rows)         3,142   west margin at the band's   +0.518    +0.338
                                                            south corner: (50, 450)
                                                            314, (100, 450) 260,
                                                            (0, 450) 229
f9     f8 with the first gap 70 um, taken from      2,482   (100, 450) 194, (50, 450)   +0.387    +0.281
       the east margin                                      181, (0, 450) 173
f10    f9 with the west margin 124 um, taken from   failed  global routing stopped,     n/a       n/a
       the east margin                                      4,991 tracks over
f11    f9 with the second gap 90 um, taken from     3,857   (0, 400) 146, (50, 400)     +0.692    +0.385
       the east margin                                      139, (50, 250) 117
f12    f9 with the north channel 30.6 um            3,494   (50, 450) 199, (600, 400)   +1.057    +0.210
                                                            173, (100, 450) 165
=====  ===========================================  ======  ==========================  ========  ======

f7's core of 1360 um held 499 rows, so the north row stood 6.9 um lower than
planned and the band lost that height. Its tracks over lay in the first gap's
south half, vertical, where cells of ``coef_store`` and ``analysis_mac`` had
been placed into the gap between its pin strips: the band at 445 um could not
hold them. f8 gave the band its row back and moved the peak to the west
margin at the band's south corner, where the table store (spread along the
west margin from 98 to 993 um), the receive region and the pass-through's
west stage meet the delay-line macro's pins. f9 widened the first gap, which
cleared it (the gap's tiles left the worst list). f10 gave the west margin 10
um more for the table store, and global routing failed; the east margin beside
the transmit beams was then 183 um.

f9's floorplan was routed as d10 to d18 while the tree was reworked. Its
placement then failed the placed-design check on the band's utilization
(60.2% against 60%), which f11 and f12 mend by giving the band more area.
f11 took it from the east margin, where the transmit beams then overlapped by
109 um at the band's height (beam 1 down to 639.2 um, beam 2 up to 748.0 um),
so it was dropped. f12 took the north channel down to its halo and pin
strip: the band held 59.7%, and the beams' spans stop 13.6 um apart (699.0
and 685.4 um). f12's floorplan is the adopted one; the global-route counts of
f9 to f12 differ by less than the router's own spread on this block, which
ended near 2,500 or 3,500 on small changes of the tree (runs d10 to d18).

The tracks over capacity stay in the places that the congested stores fill:
the west margin at the band's south corner (table store, receive region, the
pass-through's west stage and ``dly1``'s pins) and the first gap's south half.
None lies in the channels or the east margin.

=====  ============================================  ======  ==============  ================
run    change                                        over    router          sign-off slack
                                                             violations      before the ECO
=====  ============================================  ======  ==============  ================
d10    f9's floorplan, routed (``make route``)       2,723   8 (met4, macro  setup +0.562,
                                                             corners)        hold +0.080
d11    d10 with the met4 straps clear of the macro   2,583   0               setup +0.589,
       rails                                                                 hold +0.067
=====  ============================================  ======  ==============  ================

d10's detailed routing closed, and then eight violations stayed after the
antenna repair, all on met4 at the top and bottom edges of ``sw0``, ``sw1``,
``acc0`` and ``acc1``:

::

    Violations left: 4 NS Metal on met4, 4 Short on met4.
      1 at ( 675.72 39.66 ) - ( 675.85 39.68 ): pins or wires hemmed in by obstructions or supply wires

The wider first gap had moved the switch and accumulator columns 10 um east,
so a strap of the grid's fixed pitch (54.28 um from 13.57 um) fell within 1 um
of a macro's own met4 rail, where both end at the macro's edge.
``flow/power.tcl`` now takes the first offset from 13.57 um on at which every
strap keeps 2 um from every macro rail (24.60 um here; 13.57 um at the
released outline, where it changes nothing), and d11 routed with no violation.
