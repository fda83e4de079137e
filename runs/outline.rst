The outline at 2142 x 1434 um
=============================

The specification fixes the die at 2142 x 1434 um (core 2122 x 1414 um), the
size that the first synthesis gave at 45% utilization. The routed design d4
had grown to 2182 x 1654 um because the coefficient and shadow-table words ran
as 3,072 parallel wires through the band. The runs below lay out the new
floorplan at the fixed outline, first with the netlist of run s3 (f1 to f3) to
see what besides those wires limits it, then with the RTL that keeps each read
multiplexer beside its storage.

Each f run is ``make place`` and ``make grt`` at eight threads: placement, the
clock trees with their repair, and global routing with the adjustments of the
routing stage. "Over" is the router's count of tracks beyond the adjusted
capacity after the last repair, and the worst gcell is the share of what
detailed routing can fill there. The router's lines behind these figures are
kept in ``tools/logs/outline.txt``. The congestion map of each run is
``build/flow/reports/5_1_grt_congestion.png`` and its table, which sums the
tracks over by 50 um tile (``flow/congestion_map.py``); the tiles named below
come from it. Timing is the flow's report after global routing at ss (setup)
and ff (hold), with parasitics from the global routes.

Baseline with the netlist of s3 (f1 to f3)
------------------------------------------

f1 placed the macros as the specification's floorplan section derives them
(channels of 40 um, column gaps of 80 and 60 um, a west margin of 110 um) with
the AHB pins over the first gap and the clocks, resets and test pins over the
second. The transmit FIFO was placed freely, as in d4. Global routing ended 1,809
tracks over on 1,358 gcell edges, each with free tracks, and the tightest
gcell, at the north-west corner of ``acc1``, took 135% of what detailed routing
can fill.

Two places held nearly all of it. The receive region along the west edge, 65
um wide over the band's height, held about 870 tracks, all east-west: the
receive FIFO's storage was in the region but its read multiplexers were not,
so each of the 16 words ran out of the region to cells beside it. The band
from x = 600 to 1450 um held about 300 tracks, and 948 of the nets named there
were ``ahb_regs.coef`` and ``ahb_regs.shadow_table``: the coefficient bus that
the new RTL takes away.

f2 grouped each FIFO's storage with its readers. A script finds the storage
flops by a pattern on their names and adds every cell that their outputs reach
through logic, up to the first registers, which are the head words (for the
receive FIFO 432 flops and 1,161 cells, for each transmit beam 784 flops and
about 2,150 cells, 33,000 um²). The receive cells joined the west region, which
grew to 80.4 um, and its overflow went. Each transmit beam got a span of the
east margin, stacked over the margin's height. That moved the overflow to the
east margin at the band's height (2,620 tracks): every wire from the band to
the transmit port and the pass-through's east stage had to cross beams 1 and 2,
whose own multiplexer wiring already filled the tracks (1,489 nets across
x = 1950 um between the rows).

Global routing of f2 also counted the nets across each gap, 162 through the
second gap north of the band and 148 south of it, against 40 to 52 through the
first, which was the wider one. The accumulators' write-back data is driven
through logic with several inputs, so their port-0 wiring is the heaviest.
f3 swapped the gaps to 60 and 80 um and kept the transmit spans out of the
band's height as far as their cells allow, beams 0 and 1 from the north edge
down and beams 2 and 3 from the south edge up.

=================================  ===========  ===========  ===========
figure                             f1           f2           f3
=================================  ===========  ===========  ===========
column gaps (um)                   80, 60       80, 60       60, 80
FIFO storage with its reader       no           yes          yes
transmit spans                     none         whole edge   off the band
over (tracks)                      1,809        2,620        1,254
worst gcell                        135%         116%         106%
clk_core setup, ss (ns)            +1.032       +1.046       +0.980
hclk setup, ss (ns)                +0.643       +0.361       +0.674
hold, ff (ns)                      +0.092       +0.099       +0.101
=================================  ===========  ===========  ===========

In f3 the band from x = 600 to 900 um held the largest group of the 1,254
tracks, with 515 ``ahb_regs.coef`` nets among them, and the rest lay along
the west edge of the transmit spans, where the beams' write data and head words
meet the accumulators' pin strips. With the coefficient bus gone, f3's
floorplan is the start for the new RTL.

The new RTL (f4 to f6)
----------------------

The new netlist (synthesis run s4: 43,483 cells, 1,219 clock gates) has
``coef_store`` and ``table_store``, each 2,048 flops with its read
multiplexers, and the transmit storage renamed by beam
(``tx_fifo.fifo[B].storage``), whose pattern is the only setting that changed.
Each transmit beam now takes 27,600 um² with its reader (784 flops, the head
word and 16 slot clock gates), so the spans reach only 47 and 57 um into the
band's height and leave 376 um of the east margin free between them.

Attempt 1 (f4): the floorplan of f3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the hold multiplexers gone, the placed cells take 48.3% of the core
(the placed-design check of f4), and the density target was set to 0.50, a
little above it, as it was for d4. The coefficient wires left the band (no
``ahb_regs.coef`` net is named in the report any more). Global routing ended
1,419 tracks over on 1,298 gcell edges, each with free tracks, with the
tightest gcell (107%) at the west edge of beam 0's span.

The tracks over lie in three places, each of them a store or a FIFO beam
whose multiplexers crowd their own area:

=========================================  ========  =============================================
tiles (x, y in um)                         tracks    nets named most
=========================================  ========  =============================================
west margin beside ``dly1``, 0-120,        139       ``table_store.shadow`` (533), ``.active`` (169)
40-360, and the band's west corners
band at the first gap, 600-720, 450-720    263       ``coef_store.storage`` (391)
east margin at the beams' west edges,      148       ``tx_fifo.fifo`` (491), ``tx_write_data``
1890-1970, 1050-1300, and beside ``acc1``
=========================================  ========  =============================================

The table store spread over the west margin from y = 122 to 1083 um, beside
both delay-line macros, so that its 128:1 multiplexers ran their wires along
it, as the FIFO's had before. Timing was met at global route: clk_core
+1.042 ns and hclk +0.367 ns at ss, hold +0.099 ns at ff.

Attempt 2 (f5): regions for the stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each store, found by query like the FIFO beams (storage, clock gates and the
cells up to the read registers: 6,471 cells for ``coef_store`` and 3,594 for
``table_store``), got a region in the band, centred where the first global
placement had put it and sized for 55%. The two regions took 408 x 409 um and
353 x 353 um of the band's west half, and the placer kept every other cell out
of them. Global routing failed: 1,560 nets had to cross the line x = 662.4 um,
the east edge of the band's west part with both stores, where the router
counted 1,255 tracks.

The placement estimate had 16,613 tracks over and hclk missed by 0.211 ns.
The band cannot give a quarter of its area to two fenced stores. The scripts
were taken out again.

Attempt 3 (f6): a denser placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a target of 0.50 the band's datapath already fills its bins, so the placer
pushes the table store out to the margins. f6 raised the target to 0.56, which
had held the band together in f3. The east margin cleared (2 gcells), but the
table store stayed in the west margin and the cells packed at the first gap's
south mouth, where the gated clock roots and ``coef_store`` nets climb the gap
(1,461 tracks over between x = 600 and 665 um, y = 100 and 460 um). It was
worse overall and the density went back to 0.50.

==========================  ===========  ===========  ===========
figure                      f4           f5           f6
==========================  ===========  ===========  ===========
change                      f3's plan    store        density
                                         regions      0.56
over (tracks)               1,419        failed       2,795
worst gcell                 107%         1069%        117%
clk_core setup, ss (ns)     +1.042       +0.154       +0.593
                                         (placed)
hclk setup, ss (ns)         +0.367       -0.211       +0.249
                                         (placed)
hold, ff (ns)               +0.099       n/a          +0.100
==========================  ===========  ===========  ===========

Routed design (d5) and the ECO (d6)
-----------------------------------

f4 has the fewest tracks over (1,419 on 1,298 gcell edges, 0.7% of the die
above 100%, every edge with free tracks) and met timing at global route, so
its floorplan stands and was routed (``make route``, d5). This misses the aim
of no edge over the adjusted capacity before detailed routing. Detailed
routing converged regardless, from 6,214 violations after the first pass
through 1,719, 810, 276 and 114 to none in the sixth.

Sign-off's slack and electrical checks of d5 (``--only slack,electrical``, run
so-d5) passed setup and hold in both modes at every corner, but 11 pins broke
the 0.75 ns slew limit at ss:

::

    fail slew/func/ss_100C_1v60: 11 pins over; worst clockgate$_457/CLK 0.9465 ns (at most 0.75)

Every one is a clock gate's clock pin or its leaf buffer in the east margin
beside ``acc0``, where the tree's leaves reach the transmit beams' slot gates:
the leaf drivers were ``clkbuf_1`` and ``buf_1``, sized for shorter wires than
the routes took. Repair does not size clock buffers, so the ECO stage
(``make eco``, ``flow/eco.tcl``) does it on the routed database. It reads
sign-off's parasitics of each corner (``ECO_SIGNOFF=build/so-d5``), sizes every
clock driver of a pin over the slew limit up to ``clkbuf_8`` (four buffers),
runs the flow's repairs with the unchanged cells locked, routes again the 2,526
nets whose pins changed, and writes the final database and GDS as the flow
variant ``eco`` (d6). With the flow's hold margin of 0.1 ns the hold repair
added 1,322 buffers, although sign-off's hold was already met by +0.083 ns:
that margin is more than an ECO needs.

=================================  ===========  ===========
figure                             d5           d6 (ECO)
=================================  ===========  ===========
router violations                  0            0
antenna violations (router)        0            0
setup, ss, func (ns)               +0.479       +0.478
setup, ss, shift (ns)              +1.258       +1.255
hold, ff, both modes (ns)          +0.083       +0.102
pins over the slew limit, ss       11           0
standard-cell area (um²)           787,524      792,601
=================================  ===========  ===========

Setup and hold are sign-off's (so-d5, so-d6), and the area is the final
report's, without the macros. Wire length of d5 is 3.73 m and 543,961 vias.

The project's clock-tree check, on sign-off's ss parasitics of d6, misses the
core clock's targets: 16 checks, 3 misses.

::

    clk_core      11357     12    3.312    4.890    3.803    1.578    787    0.072    3.917
    MISS  clk_core skew 1.578 ns (at most 0.6), earliest core_clock_ctrl.free_reset_synchronizer.stage$_DFF_PN0_/CLK, latest tx_fifo.fifo[2].storage[13][36]$_DFFE_PP_/CLK
    MISS  clk_core insertion 4.890 ns (at most 3.5) at tx_fifo.fifo[2].storage[13][36]$_DFFE_PP_/CLK

The latest sinks are the transmit storage of beam 2 in the south-east corner:
nine tree levels from the root gate at the north edge, then a slot gate and
its own tree of two levels, whose root is an ``inv_2``. 787 gates on
``clk_core`` now stand between the tree and most of its registers, and the
tree builder balances the gated branches against the free ones only
coarsely. The other clocks meet their targets. The same check also misses one
clock net that the parasitics do not annotate, the open output of an antenna
load cell (``antload74``).

Sign-off's checks of the layout on d6 (run so-d6b) all passed: grid, antenna,
macros, routing, clocks, ir (0.15%, 2.63 mV on VSS from 174 feed points a net)
and drc (0 markers, the SRAMs as black boxes, density not checked). The clock
slew at the registers reads 147.5 ps against 150 ps, closer than d4's 144.3
ps, and no margin was gained. Run so-d6c passed lvs (the SRAMs as black
boxes), power (105.9 mW for the workload at tt), placement, parasitics and
corners. The whole sign-off run, and the project's own
checks that ``make signoff`` runs after it (scan shift, four-state run,
equivalence of the final netlist), have not been run on d6.
