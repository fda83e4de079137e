Murnau-CSW integration notes
============================

Murnau-CSW (``murnau_csw``) is a flat hard block of 2120 x 1381 um, routed on
met1 to met4, with its supply pins on its met4 straps and nothing on met5. The
chip top gives it five clocks, five resets, a met5 supply grid, the sample and
pass-through buses at the west and east edges, and the AHB-Lite port, clocks,
resets and test ports at the north edge. The floorplan, the supply grid and the
timing budgets behind these notes are derived in the specification, in its
sections Floorplan, Power grid, and Clock trees and timing budgets.

The block handed off is release 2.1, metal revision 1 of base-layer release
2.0, which adds the restart count to ``STATUS`` in the metal and via layers
alone. Figures below come from release 2.0's routed design d25, its views,
its clock-tree check and its sign-off run so17, which gave SIGNOFF PASS. The
run record "Hand-off figures" holds the excerpts that they are taken from.
Section Release 2.1 gives what changes with the metal revision, section
Faults of release 2.1 what software must do about two faults of that release,
and section Release 2.0 what the chip top took again from release 1.4. The
present sources are those of release 3.0, which is not yet released (section
Release 3.0 sources).

Views
-----

The abstract, the timing views and the spare-cell map of release 2.1 are
committed in ``views/``, and release 2.0's in ``views/release-2.0/``. ``make
release-2.1 release-2.1-views`` exports release 2.1's commit (58bc2e7) into
``build/release-2.1``, rebuilds d25 and m3 there with that commit's own make,
writes and checks every view of both releases and compares the committed ones
byte for byte with the rebuild. Release 2.1's full set, the GDS, netlist,
SPEF and SDC files included, is then in
``build/release-2.1/src/build/eco2/views_out``. No run of this comparison is
recorded yet. Run so20, ``make signoff`` in a fresh clone of 593cad2 (release
2.1 but for a test patch, two planted faults and records), rebuilt the final
DEF files of d25 and m3 byte for byte (run record "Releases").

Release 1.4's abstract and Liberty views are kept in ``views/release-1.4/``.
``make release-1.4 release-1.4-views`` rebuilds them from release 1.4's own
commit and compares them byte for byte with the committed ones, which run rb2
found identical. ``make signoff`` runs both comparisons. ``make views`` writes
and checks the views of the present sources' layout in ``build/flow/views_out``,
where they stay, because that layout is no release.

==================================  ======================================  ============================================
view                                file                                    made from
==================================  ======================================  ============================================
GDS, SRAM layouts merged            ``murnau_csw.gds``                      the flow's GDS, with the pin shapes copied
                                                                            from datatype 16 to the drawing datatype 20
                                                                            on met1 to met4
netlist                             ``murnau_csw.v``                        the routed database, without taps, fill and
                                                                            decoupling cells
SPEF at each corner                 ``murnau_csw.CORNER.spef``              extraction with the kit's max, nom and min
                                                                            rules, as sign-off extracts
LEF abstract                        ``views/murnau_csw.lef``                the routed database
Liberty, func mode                  ``views/murnau_csw_func_CORNER.lib``    ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
Liberty, shift mode                 ``views/murnau_csw_shift_CORNER.lib``   ss_100C_1v60 and ff_n40C_1v95
SDC, func and shift                 ``murnau_csw_func.sdc``,                generated from the project's constraints
                                    ``murnau_csw_shift.sdc``                by ``flow/views_sdc.tcl``
spare-cell map                      ``views/murnau_csw_spares.csv``         the routed database: group, cell, place,
                                                                            orientation and tie cell of every spare cell
==================================  ======================================  ============================================

The views' SPEF files are extracted with the same rules as sign-off's. The
spare-cell map lists the 1,159 spare cells of the 61 groups, the tie cells
included, and later metal-only changes take their cells from it.
Each timing view is written in a session of its own, with one corner's
libraries and that corner's SPEF loaded, from the block's constraints of the
mode with the port drivers left out (``sdc_port_drivers`` at 0), so that no
``buf_2`` delay is counted into the arcs. The shift views exist for the chip's
scan paths through ``scan_in`` and ``scan_out``, which are timed for setup at ss
and for hold at ff. In func mode ``scan_en`` and ``test_mode`` are held at 0, so
the func views have no shift arcs.

The standalone SDC files need no helper and no procedure. The port budgets that
count from the mean clock arrival are written as delays from the clock pin with
the block's own arrival at its reference register added (inputs) or taken off
(outputs): the late arrival against setup and the early one against hold. A
table at the top of each file gives these arrivals for every corner, and
``views_corner`` selects the corner (ss_100C_1v60 if it is unset). Port drivers
and derates are left to the chip top. The crossing and reset bounds on inner
pins match only where the block's netlist is read, and nothing against the
Liberty views, which hold those paths already.

``make views`` checks the views and stops on a miss. The abstract is read back
in OpenROAD and must hold every port of the interface description with its
direction, on its edge, layer and span, the two supply pins on met4 alone,
nothing on met5 and obstructions over the outline on met1 to met4. Each Liberty
view is read in OpenSTA and instantiated in a test top with the standalone SDC
of its mode. Its worst setup and hold slack on the clocked ports must equal the
block's own in the session that wrote the view, within 5 ps, and no endpoint
may be unconstrained. The fast corner's clock-to-output must lie below the slow
one's at every output. ``make views-selftest`` feeds the check an abstract with
``scan_out[7]`` left out and ``VDD`` moved onto met5, and the func views of ss
and ff swapped, and passes only if the check refuses all three. On d25 every
check passed, and the test tops gave the block's port slack within 1 ps:

============  ====================  ====================  =========================
view          setup (ns)            hold (ns)             latest clock-to-output
============  ====================  ====================  =========================
func, ss      +1.059                +0.275                5.422 ns
func, tt      +4.592                +0.095
func, ff      +6.093                +0.038                1.915 ns
shift, ss     +13.492               +0.275
shift, ff     +15.437               +0.038
============  ====================  ====================  =========================

The reset pins are the exception. The block bounds each reset path to 10 ns
from the pin, ignoring the clock latency, and the views instead give the
recovery against the clock at the block's pin, which counts that latency. The
test tops therefore read the reset paths better than the block by the capture
clock's latency (4.187 against 1.659 ns in shift at ss, where ``test_mode``
takes every domain's reset from its pin). The 10 ns bound is the block's own.
The views' sessions of d25 meet it with 1.659 ns to spare at the least, and
sign-off's constrained and slack checks of so17 pass it.

Clocks
------

The five clocks are mutually asynchronous, and ``clk_tx`` must be
frequency-locked to ``clk_rx`` at any phase, because the block has no rate
converter. Every clock is timed with a setup uncertainty of 3% of its period
and a hold uncertainty of 50 ps, which must cover the jitter of the chip's
clocks. In scan shift every clock pin runs at 25 MHz.

=============  ==========  ===============================================================
clock          frequency   source and requirement
=============  ==========  ===============================================================
``clk_core``   90 MHz      chip clock unit, free-running, since the block stops it at its
                           own gate and counts its cycles through the stop, the reset hold
                           and the restart
``clk_rx``     20 MHz      forwarded with the input samples
``clk_tx``     20 MHz      DAC interface, frequency-locked to ``clk_rx``
``hclk``       50 MHz      AHB-Lite fabric
``clk_pt``     40 MHz      telemetry block's clock
=============  ==========  ===============================================================

The insertion delays below are the mean arrival at each clock's registers from
the clock pin, with no driver at the pin, which is how the Liberty views hold
them (views of d25). The chip adds its own driver and wire ahead of the pin.

=============  ===========  ===========  ===========
clock          ss (ns)      tt (ns)      ff (ns)
=============  ===========  ===========  ===========
``clk_core``   2.762        1.539        1.037
``clk_rx``     1.455        0.813        0.548
``clk_tx``     0.923        0.541        0.372
``hclk``       2.399        1.329        0.877
``clk_pt``     2.224        1.258        0.821
=============  ===========  ===========  ===========

With a ``buf_2`` at each pin, as sign-off times the block, the means are later,
and the clock-tree check of d25 at ss with so17's parasitics gives ``clk_core``
from 2.927 to 3.470 ns, within its 3.5 ns target, and ``clk_pt`` from 2.416 to
2.559 ns. The ``clk_pt`` target of 3.0 ns is the telemetry block's insertion.
The chip top balances that insertion and the block's ``clk_pt`` tree in its
own tree ahead of the pins, with the arrivals of the views as the block's
share.

Resets
------

Every reset is active low and may be asserted at any time. Each pin must be
held low for at least 250 ns with its clocks running, because every release and
every far-side FIFO clear passes through synchronizers on those clocks.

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

At power-up ``rst_core_n`` and ``hresetn`` must be low together at least once,
for at least 250 ns with ``clk_core`` running, because together they are the
only reset of the stop sequence (Murnau-CSW specification, section "Clock
stop"). Otherwise the stop sequence starts from an unknown state, and
``STOP_ACK`` can read 1 until 48 ``clk_core`` cycles after the last source of
the core reset ends. Step 1 of the start-up sequence meets this. The
coefficients and the shadow table have no reset and hold unknown values until
they are loaded.

Each reset pin is timed as an input of its own domain, released no earlier
than the clock's mean arrival (0.0 ns, as the hold budget of the ``ahb_*``
inputs), and bounded to 10 ns on the data path. Recovery and removal are timed
where a pin reaches a register without a synchronizer. In func mode these are
the two flops of the AHB-Lite slave that take ``hresetn`` itself (the held
transfer and ``ahb_readyout``), which is why ``hresetn`` is released in step
with ``hclk``, as AHB-Lite requires. In shift mode they are every register,
since each then takes its reset from its pin, so a reset pin released during
a scan test must be released as ``hresetn`` is. Only the flops of the reset
synchronizers lose the removal check. The Liberty views of release 3.0 carry
removal arcs on the reset pins for these endpoints. Release 2.1's views carry
recovery arcs alone on the reset pins, and its sign-off leaves removal
untimed.

Ports and budgets
-----------------

A budget counted from the clock pin starts at the clock's edge at the block's
pin, so the block's clock insertion lies inside its share. A budget counted from
the mean arrival starts at the mean arrival of the clock at the port's
registers, so the chip must add that latency (above, or the Liberty views) to
its own share. The standalone SDC files write both kinds out.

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

The thinnest port margins of d25 are hold at ff with no driver at the input,
38 ps on the clocked ports against their 0 ns hold budgets, and setup at ss,
+1.059 ns without a driver (+0.837 ns setup and +0.104 ns hold over the
whole block in so17, with the sign-off drivers). The chip's own driver and wire
add to the hold margins.
``test_mode`` and ``scan_en`` must be held low in functional operation.

Pins
----

Every signal pin lies on the block's edge, on met2 along the north edge and met3
along the west and east edges, and no pin lies above met4. The pins are
release 1.4's. Their shapes are placed from ``flow/pins_release_1_4.txt``,
which ``make release-1.4-pins`` writes from release 1.4's final layout, and
sign-off's frozen check of so17 found no pin moved or out of order. The pin
positions are in the abstract, and the check of ``make views`` holds them to
these spans.

=======  ============================================  ======  ====================
edge     ports                                         layer   span (um)
=======  ============================================  ======  ====================
west     ``rx_*`` (28), ``pt_in_*`` (73)               met3    y = 467.5 to 913.0
east     ``tx_*`` (28), ``pt_out_*`` (73)              met3    y = 467.5 to 913.0
north    ``ahb_*`` (94)                                met2    x = 578.8 to 698.8
north    clocks, resets, ``test_mode``, ``scan_en``,   met2    x = 1366.9 to 1426.9
         ``scan_in``, ``scan_out`` (28)
=======  ============================================  ======  ====================

Power
-----

The block's ``VDD`` and ``VSS`` pins are its met4 straps, every segment outside
the macros: 1.6 um straps in pairs every 54.28 um (``VDD`` 5.0 um east of its
``VSS``), and 1.74 um straps over the macros' own rails. The abstract gives
them as 119 ``VDD`` and 119 ``VSS`` pin shapes on met4.

The chip must run met5 straps east to west over the block, at most 180 um
apart, with a via stack onto every met4 strap of the same net that each one
crosses. The block was judged with its feed points at y = 90 + 180k um (k = 0
to 7). The block's share of the IR drop is 3% of the supply on each rail (54 mV
at 1.80 V), counted from those crossings, and the chip's own drop down to them
comes on top. Sign-off run so17 measured 0.259% (4.66 mV) at the worst
rail, with 107.95 mW for the workload at tt, of which the six macros take
47.91 mW and the clocks 21.64 mW.

Keep-outs, fill and density
---------------------------

The abstract obstructs met1 to met4, the wells and li1 over the whole outline,
so the chip places no cell and routes no wire there. Met5 is free over the whole
block for the chip's grid and its signals. The block's cells keep 10 um from its
edge, and its pins reach the edge.

The block has no metal fill, and no density check was run on it. The chip top
fills, over the merged layout and inside the block's outline, because the
density rules are judged in windows that cross the block's edge and the met5
grid above it belongs to the chip. The block's timing views and SPEF were
extracted without fill, so the coupling that fill adds to the block's wires is
not in them. It must be kept within the block's margins, by a fill spacing
from signal wires or by timing the block with a fresh extraction after fill.
Sign-off's margins of d25 are setup +0.837 ns at ss and hold +0.104 ns at
ff (so17).

Scan
----

Each chain carries the flops of one clock, so no chain needs a lockup latch.
The chains are ordered again by clock leaf after the clock trees, and the
lengths of the ``clk_core`` chains change with each layout run. These are the
lengths that the clock-tree step of d25 gave. Release 2.1 adds five flops to
chain 4 (section Release 2.1).

=====  ============  ===================
chain  clock         flops
=====  ============  ===================
0      clk_core      2,845
1      clk_core      2,845
2      clk_core      2,845
3      clk_core      2,842
4      hclk          3,247
5      clk_rx        509
6      clk_tx        362
7      clk_pt        148
=====  ============  ===================

The 244 spare flops of d25 are on no chain and on no clock net. A metal-only
change that uses a spare flop joins it to its clock's chain, and the chip's
scan patterns must then take that chain's new length.

During shift ``test_mode`` and ``scan_en`` are high and every clock pin runs at
25 MHz. For capture ``scan_en`` goes low and ``test_mode`` stays high. In
``test_mode`` each domain takes its reset from its own pin alone, so a reset pin
held low clears its domain, and the software reset, the stop hold and the
far-side FIFO clears are off. Each ``scan_out`` follows the last flop of its
chain in func as well.

The memories stay active during shift. The six macros keep their clocks, and
their selects, addresses and write data come from scan flops, so they read and
write at random. Their contents are lost, and the read data captured from them
is unknown, so test patterns must treat the macros as black boxes with unknown
outputs. The macros are not tested by scan. After a test the block needs its
resets and the whole start-up sequence, because the coefficients and the shadow
table are scan flops too.

AHB-Lite slave
--------------

Every access is a word access and completes with no wait state and an OKAY
response, except for the refused writes, which get the two-cycle ERROR
response and change nothing, and for a transfer started in the two ``hclk``
cycles after ``hresetn`` rises, which is held with wait states. Both are given
in the Murnau-CSW interface, section "AHB-Lite slave". Reads are never
refused. While the core is stopped (``STATUS.STOP_ACK``) or in reset
(``STATUS.CORE_RESET``), every access completes OKAY with no wait state, so a
new beam plan can be loaded with back-to-back writes.

``hresetn`` alone leaves the coefficients, the shadow table and the running
core untouched, and clears ``CTRL``, ``SWAP``, ``ERROR`` and the sticky flags,
so a stop or soft reset in force ends and the core restarts.

Start-up sequence
-----------------

1. Run all five clocks, and hold every reset pin low for at least 250 ns with
   ``test_mode`` and ``scan_en`` low.
2. Release ``hresetn`` on a rising edge of ``hclk``, and release ``rst_rx_n``,
   ``rst_tx_n`` and ``rst_pt_n``. Keep ``rst_core_n`` low. The pass-through
   runs from here on.
3. Check that ``STATUS.CORE_RESET`` reads 1. Write the 128 coefficients
   (``COEF``, 0x000 to 0x1FC) and the 128 shadow-table entries (``TABLE``,
   0x200 to 0x3FC), back to back if wanted.
4. Write 0x3FF to ``ERROR`` to clear any flag left from the reset. Release
   1.3 and earlier ignore bits 9:6, so the same write serves every release.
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
and no swap is pending, and applied by writing 1 to ``SWAP``. It takes effect at
a frame boundary and ``SWAP_PENDING`` falls once it has. New coefficients need
the stop.

Release 3.0 sources
-------------------

Release 3.0 is a base-layer release prepared for a 100 MHz grade, in which the
core clock's period is 10.0 ns, and the present sources are its sources. It is
not released or signed off, and the chip top keeps taking release 2.1. Its
ports and registers are release 2.1's, with the restart count built in the
base layers, and behave as in release 2.1 except for ``ID``, which will read
0x4353_5730, and the two faults of section Faults of release 2.1, which
release 3.0 does not have. It keeps release 2.1's outline, ports, pins and pin
order, which sign-off's frozen check holds to release 2.1's final layout, and
``make release-compare`` holds the macros' places and the supply pins to it.
None of the views in ``views/`` changes until release 3.0 is signed off. Its
standard cells and wires are placed and routed anew, so the chip top will then
take every view again, as for release 2.0.

Release 2.1
-----------

Release 2.1 changes only the metal and via layers of release 2.0: 31 spare
cells of groups 51, 44 and 25 are joined to the logic by 31 new wires and 19
nets routed again, and no cell is added, moved, resized or removed (sign-off's
frozen check, so19). Software sees two changes. ``ID`` reads
``0x4353_5721``, and ``STATUS`` bits 7:4 are ``RESTARTS``, the count of core
restarts since ``hresetn`` (Murnau-CSW interface, section "Register map").

The chip top takes the GDS, the netlist and the SPEF of release 2.1 again.
The abstract is release 2.0's: pins, shapes, obstructions and antenna figures
are the same, and only its header line differs. The Liberty views keep every
pin and arc. The moves, read from the func views of release 2.1 against
release 2.0's, lie in the AHB-Lite inputs whose paths pass the new joining
points, and all are later times:

==========================================  ==============  ==============
arc                                         ss_100C_1v60    ff_n40C_1v95
==========================================  ==============  ==============
setup of ``ahb_write``                      +0.95 ns        +0.20 ns
setup of ``ahb_wdata[6]``                   +0.76 ns        +0.21 ns
setup of ``ahb_addr[11]``                   +0.25 ns        under 0.01 ns
setup of ``ahb_sel``, ``ahb_trans[1]``,     +0.17 ns        +0.08 ns
``ahb_ready``
hold of ``ahb_wdata[8]``                    +0.12 ns        +0.04 ns
every other arc                             under 0.02 ns   under 0.02 ns
==========================================  ==============  ==============

The worst setup slack of the clocked ports in a top of the ss view stays at
1.058 ns (1.059 ns in release 2.0), and the worst hold slack at 0.275 ns (views
check of release 2.1). The spare-cell map gains a column ``used`` that marks
the 31 cells release 2.1 took, which a later metal-only change of release 2.1
must leave alone.

The five new flops join scan chain 4, which grows from 3,247 to 3,252 flops,
and the other 239 spare flops stay on no chain (so19's scan shift and
placed-design check, run record "ECO 2: restart count in the metal layers
(release 2.1)"). The chip's scan patterns must take chain 4's new length.

Faults of release 2.1
---------------------

Release 2.1 has two faults, and software can avoid the effects of both.

In release 2.1 the stop sequence takes its reset from ``rst_core_n``. An
assertion of ``rst_core_n`` during a stop clears ``STOP_ACK`` and opens the
root clock gate while the pin is low, and a stop requested while the pin is
low is not seen until it rises. The pin holds the core in reset meanwhile.
Once the pin rises, a stop whose ``STOP`` is still set is taken up again
before the core leaves reset, and ``STOP_ACK`` returns a few cycles later. A
stop whose ``STOP`` has been cleared while ``SOFT_RESET`` holds the core ends
with the pulse instead, so ``STOP_ACK`` reads 0 with ``CORE_RESET`` 1 and
coefficient writes are taken. To avoid this, ``rst_core_n`` must not be
asserted during a stop. Where it can be, software writes ``STOP`` = 1 again
after the pulse and waits for ``STOP_ACK`` before it loads coefficients. A stop
requested while the pin is low needs only the usual wait for ``STOP_ACK``,
which rises a few cycles after the pin rises, with the core still in reset.

An ``ERROR`` event whose flag rises in the address phase of a write that
clears that flag is cleared by the write, and no read returns it. To avoid
this, software writes to ``ERROR`` only the flags that a read returned set,
and reads ``ERROR`` again after each clear. An event in the clear's address
phase then keeps its flag for the next read, unless the read before the clear
returned that flag set already, in which case the event merges with the one
reported.

Release 2.0
-----------

Release 2.0 is a new base-layer layout of the block. It holds ECO 1's clip
flags in its RTL, drives the revision bits of ``ID`` from tie cells of their
own and carries 61 groups of spare cells for later metal-only changes
(Murnau-CSW specification, section "Metal-only changes"). The ports and the
register map are release 1.4's, and only the value of ``ID`` changes.

The outline, the ports, every pin's shape and place, the pins' order along
each edge, the 119 ``VDD`` and 119 ``VSS`` pin shapes on met4 and the six
macros' places and orientations are those of release 1.4. Sign-off's frozen
check of so17 held the ports, pins, pin order and outline to release 1.4's
final layout, and ``make release-compare`` held the macro places and the supply
pin shapes to it. The chip top therefore keeps its floorplan, its met5 grid
and its connections to the block.

The standard cells and the wires inside the outline are placed and routed
anew, so the chip top must take every view of section Views again: the GDS,
the netlist and the SPEF of d25, the abstract and the Liberty views.

The abstract has the size, pins, pin shapes, pin order and obstructions of
release 1.4's. Only the antenna figures differ, on 293 of the 326 pins, whose
nets were placed and routed anew. Nineteen inputs gained a repair diode and
fourteen lost theirs, and the largest ``ANTENNAMAXAREACAR`` rises from 284 at
``pt_in_data[17]`` to 502 at ``rx_data[0]``, both on met4. The chip's antenna
check must be run with the new figures.

The Liberty views have the same pins and arcs as release 1.4's. Pin
capacitances move by up to 0.051 pF (``rx_data[4]`` at ss). The arcs move with
the new placement and routing. Among the inputs, the setup times of the
AHB-Lite port fall most, in step with the AHB read path, whose setup slack at
ss is +1.916 ns in so17 against +0.056 ns in release 1.4. The table gives the
range of the moves in each class of arc, from the largest fall to the largest
rise, read at ideal clock and data edges and at the 0.02 pF output load of the
standalone SDC, the worse of rise and fall (func views of d25 against release
1.4's, unless the row names the shift views). A negative move is an earlier or
shorter time.

======================================================  =================  =================
arc                                                     ss_100C_1v60       ff_n40C_1v95
======================================================  =================  =================
setup of ``ahb_sel``, ``ahb_trans[1]``, ``ahb_ready``   -1.66 to -1.61 ns  -0.69 to -0.68 ns
setup of ``ahb_write``                                  -1.52 ns           -0.60 ns
setup of ``ahb_addr[11:2]``                             -1.27 to -0.17 ns  -0.48 to -0.10 ns
setup of ``ahb_wdata[15:0]``                            -1.48 to +1.11 ns  -0.44 to +0.33 ns
hold of the AHB-Lite inputs                             -0.93 to +0.22 ns  -0.29 to +0.08 ns
setup of ``rx_*``                                       -0.74 to -0.02 ns  -0.25 to -0.05 ns
hold of ``rx_*``                                        +0.03 to +0.56 ns  +0.07 to +0.20 ns
setup of ``pt_in_*``                                    -0.11 to +0.90 ns  -0.05 to +0.26 ns
hold of ``pt_in_*``                                     -0.71 to +0.19 ns  -0.24 to +0.06 ns
setup and hold of ``scan_in``, shift views              -0.82 to +0.85 ns  -0.28 to +0.28 ns
recovery of ``rst_core_n``                              +3.46 ns           +1.13 ns
recovery of ``rst_core_n``, shift views                 +0.29 to +1.80 ns  +0.06 to +0.59 ns
recovery of ``hresetn``                                 +0.32 ns           +0.13 ns
recovery of ``hresetn``, shift views                    -1.50 ns           -0.56 ns
recovery of ``rst_rx_n``, ``rst_tx_n``, ``rst_pt_n``    -0.50 to +0.23 ns  -0.18 to +0.07 ns
clock to ``ahb_rdata``, ``ahb_readyout``, ``ahb_resp``  -1.30 to +1.28 ns  -0.42 to +0.43 ns
clock to ``tx_*``                                       -0.10 to +0.33 ns  -0.03 to +0.12 ns
clock to ``pt_out_*``                                   -0.49 to +0.67 ns  -0.15 to +0.23 ns
clock to ``scan_out``                                   -2.74 to +1.00 ns  -0.96 to +0.37 ns
``clk_core`` minimum period                             +0.17 ns           +0.09 ns
``hclk`` minimum period                                 -0.05 ns           +0.10 ns
======================================================  =================  =================

The recovery of ``rst_core_n`` grows to 4.351 ns at ss, and the block's own
10 ns bound on its reset paths still holds with 2.945 ns to spare in func at
ss (views of d25). The core clock control lies farther from the pin in
release 2.0, and hold repair added delay cells behind its reset gate (run
record "Release 2.0: base-layer respin", section "Reset paths"). The latest clock-to-output at ss falls from 8.146 to
5.404 ns, at ``scan_out[3]`` in both releases, and that of the functional
outputs from 5.328 ns (``ahb_rdata[7]``) to 5.018 ns (``ahb_rdata[25]``). The
clock-tree paths of the views move by at most 0.26 ns (``clk_rx`` at ss), and
the minimum pulse widths by at most 0.31 ns (``hclk`` at ss). The minimum
periods of ``clk_pt`` and ``clk_tx`` move by +1.62 and -2.08 ns at ss, to
9.322 and 21.657 ns.

``ID`` reads 0x4353_5720, so software can tell release 2.0 from release 1.4,
which read 0x4353_5701 as every earlier release did. Bits 3:0 of ``ID`` hold
the metal revision (Murnau-CSW interface, section "Register map").

The ``clk_core`` chains change length (section Scan) from release 1.4's 2,852,
2,848, 2,840 and 2,837 flops, and the chains of the other clocks keep theirs,
so the chip's scan patterns must be generated again.

The spare-cell map ``views/murnau_csw_spares.csv`` is a new view. A later
metal-only change of release 2.0 keeps the base layers, with every cell, filler
and diode where it is, and raises the metal revision in ``ID`` (Murnau-CSW
specification, section "A metal-only change").

Release 1.4 is ECO 1 on release 1.3's d22. It is still rebuilt from its own
commit by ``make release-1.4 release-1.4-views``, its views stay in
``views/release-1.4``, and its figures stand in the run record "ECO 1:
per-beam clip flags".

Open points
-----------

* The SRAM macros have a typical Liberty view only, so every path through them
  in the timing views rests on that view with a 10% derate.
* Metal fill and density are unchecked on the block (above).
* The core clock's tree meets its targets at ss with little to spare, 3.470
  against 3.5 ns of insertion and 0.542 against 0.6 ns of skew (clock-tree
  check of d25 with so17's parasitics). The chip top balances against the
  views' arrivals above, not against the targets.
* A metal-only change was rehearsed on a copy of release 2.0's database and
  signed off with its base layers kept: a revision bit, and a register bit
  made of five spare cells (run record "Metal-only change rehearsed on
  release 2.0"). A change in the AHB read path must use a group near the
  read-data register, since those registers keep 0.92 to 1.38 ns of setup
  slack at ss. The spare-cell map gives places and cells; the nearest
  ungated clock leaf of each group comes from ``make spare-leaves``, a report
  of the build (Murnau-CSW design review, S2-4).

