Release 2.0: base-layer respin
==============================

Release 2.0 is a new base-layer layout of the block. It holds ECO 1's clip
flags as plain RTL, the revision bits of ``ID`` on tie cells of their own, and
groups of spare cells, so that a later change can be made in metal alone
(Murnau-CSW specification, section "Metal-only changes"). Outline, pins, pin
order and macro places are release 1.4's.

Plan
----

1. Sources. ECO 1's patches to the RTL, model, bench and test inputs are
   applied to the sources themselves. The revision wrapper replaces the
   constant of ``ID`` bits 7:0. The unit test of ``ahb_regs`` drives every
   ``ERROR`` bit's event in the very cycle of its clearing write, which the
   bench cannot aim.
2. Review. The specification's new sections and this plan are reviewed
   before any layout run, and the findings go into the design review.
3. Release 1.4 stays buildable. ``make release-1.4`` rebuilds d22 and ECO 1's
   e2 from release 1.4's commit in ``build/release-1.4`` with that commit's own
   make, and ``make release-1.4-views`` rebuilds both designs' views and
   compares them byte for byte with the committed ones. Release 1.4's views
   move to ``views/release-1.4``.
4. Layout. The flow of release 1.4 runs on the new netlist with three
   additions: the spare groups (after global placement, fixed after detailed
   placement), the scan order by clock leaf (after the trees, before their
   timing repair), and the revision ties kept from the floorplan on. Ideas are
   judged at global routing; detailed routing starts once global routing is
   clean or its remaining overflow is understood.
5. Open items of release 1.4, each with up to three attempts at its cause:
   global-route overflow (3,494 tracks, d19, in the west margin at the band's
   south corner and in the first gap's south half), the shift hops' hold
   buffers (119 in d22) and the chains' wire length, and the workload power
   (109.2 mW in se2 against the project's aim of 105.9 mW).
6. Sign-off. ``make signoff`` builds release 1.4's final layout as the start
   of the frozen table (ports, pins, pin order, outline), runs sign-off on
   release 2.0 and the project's own checks: the clock-tree check, the scan
   shift through every chain, the four-state run, the placed-design check
   with the spare pattern and the equivalence of the final netlist with the
   RTL. The release run follows on the release commit.

Sources
-------

ECO 1's four patches apply to the sources without change, and the model's
tests (75), the vectors check (26), the unit tests (fft32 3,997, core 14,
periphery 48) and the bench's twelve sign-off runs passed on the folded
sources. The revision wrapper gives the flat netlist the cells
``ahb_regs.revision.bits[0].tie`` to ``bits[7].tie``; each used output drives
one gate of its bit's read multiplexer, and bit 5 takes ``HI`` (0x20).
Synthesis gave 43,275 cells and 15,643 registers (43,336 for release 1.4's
patched copy, 43,483 for release 1.3). The unit test of ``ahb_regs`` puts each
of the ten ``ERROR`` bits' events in the address phase, the data phase and the
cycle after its clearing write, with the flag set and clear before; a copy of
the RTL in which the clear wins failed it with 40 errors on each of four seeds.
ECO 1's five planted faults of the clip logic now apply to the RTL itself
(``tests/faults/clip``), and ``make clip-faults`` on commit d3fd384 caught every
one in the bench's clip case (run c1), for example::

    caught    clip_beam: ERROR 283128.493 ns after the first burst of beam 1: ERROR reads 00000040, expected 00000080

Sign-off's function checks on the new sources passed: coverage 1,177 of 1,177
lines and 433 of 433 branches, mutants 29 of 30 and 20 of 20 (the known
survivor ``core_clock_ctrl.gate_enable``).

Release 1.4 rebuilt
-------------------

``make release-1.4 release-1.4-views`` exports release 1.4's commit into
``build/release-1.4/src`` and runs its own make there: d22, its ECO stage and
ECO 1's e2, with the views of both. In 16 minutes on 15 cores (rb2) every view
came out byte for byte as committed::

    release 1.3 (d22): 6 committed views, rebuilt views identical
    release 1.4 (e2): 6 committed views, rebuilt views identical

The first rebuild (rb1) was equal too, but the export gave its files the
commit's dates, so the next ``make signoff`` took the export as older than its
stamp, exported again over the build and found no start for the frozen table
(so15). The export now gives the files the time of the export. The rebuilt d22
has 119 hold buffers of the ECO stage (108 and 11), as recorded.

Spare cells
-----------

``flow/spares.tcl`` places a staggered lattice at a pitch of 180 um, drops the
points on macros and halos, adds groups where the lattice leaves placed logic
beyond 180 um, and adds groups at the AHB registers, the core clock control and
the crossing units. In d25 that gave 61 groups (41 lattice, 10 fill-in, 10 at
control units) and 1,159 cells, 2.10% of the 55,211 logic cells of the placed
design, with every logic cell within 176.1 um of a group (the placed-design
check; the farthest is a coefficient read register in the first gap). No
region was too thin for a group. The placed-design check reports the spares'
share apart from each region's logic (design review, S2-7): the band holds
59.2% in logic and 0.5% in spares, within its 60% bound either way; in the
trial on release 1.4's placement the spares would have taken it from 59.7% to
60.2%.

Sign-off treats the spares as plain cells: structure, equivalence with the
synthesized netlist, rtl, LVS, power and IR passed with them (so16, so17), and
no check needed an entry. The equivalence checker found the final netlist
equal to the RTL with the spare flops present (so16's own check). The scan
shift check and the clock-tree check count the spare flops apart (248 in d24):
none on a chain, none on a clock.

Scan order
----------

The chains are stitched by place after the first global placement as before,
and ``flow/scan_order.tcl`` orders them again by clock leaf after the trees.
A hop whose capture clock comes more than 30 ps after its launch clock is
priced at 2 um of wire a picosecond, with the fast corner's arrivals.

=====================================  ===============  ==============  =================
figure                                 d25, stitch by   d25, order by   d22 (release 1.4)
                                       place            leaf
=====================================  ===============  ==============  =================
hops within one leaf                   6,100            13,486          5,614
hops between leaves                    9,535            2,149           9,985
captures more than 30 ps later         849              124             827
chain wire (Manhattan, um)             370,210          319,665         350,486
hold buffers of the ECO stage                           13              119
=====================================  ===============  ==============  =================

The d25 figures are the tree step's own lines (``4_1_cts.log``). d22's are of
release 1.4's tree database, counted by the same script in a trial on a copy,
which ordered it to 2,281 hops between leaves and 319,481 um. The hold buffers
are the ECO stage's on sign-off's parasitics (11 and 2 in d25, 108 and 11 in
d22); the tree step's own hold repair fell in that trial from 173 to 107, 15
of them on scan hops against 79. The wire of ``clk_rx`` grew (11,183 to
12,641 um in d25), because its leaves overlap in place. In the first routed run the order
moved the input of the repair buffers that ``scan_out`` shares with a flop's
functional loads, so the synchronizer of ``tx_overflow_event`` took
``fft.stage3.delay_valid[2]``: sign-off's crossings, equiv, rtl and gatesim
checks and the workload failed (so15). The order now moves only a buffer whose
nets serve ``scan_out`` alone, and gives the port a buffer of its own where
none does (none was needed in d24 and d25).

Overflow
--------

Release 1.4 ended global routing 3,494 tracks over the adjusted capacity
(d19), in the west margin at the band's south corner and in the first gap's
south half. Each g run is ``make grt`` (placement, the trees with their repair,
global routing) in a copy of the sources at four threads, d runs are ``make
route`` at eight. "Over" is the router's last count of tracks beyond the
adjusted capacity, and the tiles are the worst of the congestion map (50 um,
lower left corner in um, horizontal and vertical tracks).

=====  =============================================  ======  ==============================  ========  ======
run    change                                         over    worst tiles (tracks)            clk_core  hclk
                                                                                              setup     setup
=====  =============================================  ======  ==============================  ========  ======
g1     release 2.0's netlist in release 1.4's flow    758     (600, 400) 71 v, (600, 350)     +0.147    +0.311
       (no spares, chains by place, pins by the                54 v
       placer)
g2     g1 with the coefficient and table stores in a  failed  placement stopped: the region   n/a       n/a
       region over the band                                   took the band from the other
                                                              cells (GPL-0301, 194%)
g3     g1 with the gaps' soft blockages down to the   1,228   (600, 400) 70 v, (650, 450)     +1.200    +0.328
       core edge                                              51 h
g4     spares and the scan order (d23's global        1,939   (650, 850) 77 h, (650, 800)     +0.961    +0.752
       route)                                                 74 h
g5     g4 with the routability target at 0.80 of the  1,960   (650, 450) 93 h, (600, 400)     +0.409    +0.441
       tracks (0.85)                                          75 v
g6     g4 with the placement density 0.55 (0.50)      1,116   (650, 450) 84 h, (600, 400)     +0.824    +0.368
                                                              63 v
g7     g4 with one site of padding on each cell       2,178   (650, 450) 110 h, (650, 500)    +0.732    +0.853
                                                              91 h
d24    g6 routed                                      1,094   as g6                           +0.918    +0.741
d25    g4 with release 1.4's pins                     3,039   (700, 450) 100 h, (700, 900)    +0.689    +0.713
                                                              99 h
g8     d25 with the density 0.55                      928     (650, 450) 55 h, (650, 500)     +0.832    +0.356
                                                              49 h
=====  =============================================  ======  ==============================  ========  ======

The cells in the first gap's south half were repair buffers (156 of 305),
coefficient-store registers (49: ``analysis_read_pair`` beside ``dly1``'s
address strip and storage words in the gap's corner at the core edge) and
their clock gates and leaves. Their wires back to the band crossed the gap
(186 nets at y = 320 um against about 160 tracks). The first attempt kept the
stores out of the gap: a region over the band could not be used, since the
placer counts a region's area as the group's alone (g2), and a soft blockage
over the gap's corner (g3) moved the peak into the band above the gap. The
second attempt spread the placement where it crowds (a lower routability
target, g5, or padding, g7); neither helped. The third lowered the pressure
that sent band cells into every free row: the band holds about 60% of its
rows, above the density target of 0.50, so the placer spread its cells into
the gaps' strips and the channels' corners. At 0.55 the gap's vertical
overflow fell and the total came to 1,116 (g6), 1,094 routed (d24) and 928
with release 1.4's pins (g8).

The density of 0.55 was not adopted. In d24 the core clock tree reached 3.576
ns of insertion against the specification's 3.5 ns (clock-tree check of so16)
and in g8 3.491 ns: the ECO stage's buffer behind a clock gate near the slew
limit made the latest branch, and the balancing brought the rest up to it.
The released layout d25 keeps 0.50 and ends global routing 3,039 tracks over
the adjusted capacity, on 2,381 gcell edges that all have free tracks, in a
column of the band above the first gap (horizontal) and in the gap's south
half; detailed routing closes with no violation. The row in
``signoff/pending`` gives these figures.

Routed runs and sign-off
------------------------

=====  ==============================================  ====================================================
run    layout                                          sign-off and own checks
=====  ==============================================  ====================================================
d23    spares, scan order, revision ties; density      so15: SIGNOFF FAIL. crossings, equiv, rtl, gatesim,
       0.50; pins by the placer; 1,939 over at global  power and ir failed on the shared ``scan_out``
       route; ECO hold buffers 24                      buffers; frozen found no start (the re-export); the
                                                       clock-tree check counted 244 spare flops on no clock
                                                       as a miss; equivalence NOT-EQUIVALENT
d24    scan order mended, density 0.55; 1,094 over;    so16: SIGNOFF FAIL on frozen (310 pins moved, 294 out
       ECO hold buffers 48                             of order: the pin placer orders pins by the new
                                                       placement) and electrical (a repair buffer of the
                                                       ECO stage in the first gap, whose net detoured 1.8
                                                       mm through the second gap: 1.842 ns against 0.75);
                                                       clock tree 3.576 ns against 3.5; equivalence
                                                       EQUIVALENT; power 112.0 mW
d25    release 1.4's pins, density 0.50, the ECO       so17 (``make signoff SIGNOFF_FLAGS=--record``):
       stage's second round after extraction (6        SIGNOFF PASS, 31 checks passed, frozen included;
       misses after its first routing, 23 nets routed  every own check passed: clock tree 0 of 17 misses,
       again); 3,039 over; ECO hold buffers 13; 0      scan shift through 8 chains, four-state,
       router violations                               placed-design check at placement and on the final
                                                       layout, release compare, equivalence EQUIVALENT
=====  ==============================================  ====================================================

so17's verdict and the project's checks, as ``make signoff`` printed them::

    PASS  frozen       4 of 4 items passed, 264 s
    PASS  electrical   19 of 19 items passed, 214 s
    PASS  slack        45 of 45 items passed, 219 s
    PASS  drc          3 of 3 items passed, 1181 s
    SIGNOFF PASS murnau_csw: 31 passed; not applicable: levels, faults, record
    ok    clk_core insertion 3.470 ns (at most 3.5) at table_store.active[600]$_DFFE_PP_/CLK
    ok    244 spare flops apart, on no clock (0 on a clock)
    SCAN PASS: 8 chains shift exactly their length (4 s, seed 1, build/flow/netlist/final.v)
    FOUR-STATE PASS: 10 outputs and 6 register reads known after reset (1 s, seed 1, build/flow/netlist/final.v)
    ok    every logic cell within 200 um of a spare group: worst 176.1 um (coef_store.analysis_read_pair\[5\]$_DFFE_PP_), 0 beyond
    ok    eight revision tie cells, each driving one pin of its bit's read logic (8 found, 0 faults)
    ok    macro dly0.ram: sky130_sram_1kbyte_1rw1r_32x256_8 124200 921200 FS
    ok    supply pin VDD: 119 shapes
    equivalence of the final netlist with the RTL: EQUIVALENT (the checker's line is in tools/logs/respin-2.0.txt)

The AHB read path from ``ahb_sel`` to ``ahb_rdata`` has +1.916 ns of setup at
ss (to ``ahb_rdata[2]``, with so17's parasitics in a timing session of the
project that gives so17's worst setup slack again, +0.837 ns); release 1.4 had
+0.056 ns to ``ahb_rdata[6]`` through ECO 1's ``a21o``. The block's worst setup
path is now ``analysis_mac.coef_read_index[3]`` to
``coef_store.analysis_read_pair[28]`` on ``clk_core`` (+0.837 ns, so17).

Reset paths
-----------

``make reset-paths`` (run rp1, after the release) times the worst path from
each reset pin in func mode at ss as the timing views do, for release 2.0 and
for release 1.4 as ``make release-1.4`` rebuilt it, and at ff the removal
paths through the delay cells that it finds on release 2.0's paths. The pin
that lost its margin is ``rst_core_n``, whose path ends at the core reset
synchronizer.

==========================================  ==================  ==================
``rst_core_n`` to the core reset            release 1.4 (e2)    release 2.0 (d25)
synchronizer, func, ss
==========================================  ==================  ==================
synchronizer's place (um)                   (628, 1303)         (87, 1132)
buffers from the pin to the reset gate      7, 1.504 ns         11, 2.784 ns
hold cells on the path                      3 ``clkbuf_1``,     2 ``dlygate4sd3_1``,
                                            0.64 ns             2.39 ns
arrival at ``RESET_B``                      3.918 ns            7.459 ns
slack to the 10 ns bound (recovery)         +6.496 ns           +2.945 ns
==========================================  ==================  ==================

The views' figures, 6.453 and 2.945 ns, are the lowest slack of any reset
path in each release. In release 1.4 that is the falling edge on the same
route, timed as a plain max-delay path to ``RESET_B`` (3.547 ns of arrival
against 10 ns).

Two causes add up. The placer put the core clock control's registers at the
west edge of the core in release 2.0 (``stopped``, ``gate_enable``,
``hold_released`` and the synchronizer at x = 67 to 87 um), 1.53 mm from the
pin on the north edge against 0.82 mm in release 1.4, so the pin's net takes
four more buffers. And hold repair put two delay cells behind the reset gate
(one in the tree step, one at global route) for the removal check from
``core_clock_ctrl.hold_released`` to the synchronizer on ``clk_core``, whose
leaf comes 0.19 ns after ``hold_released``'s at ff; that check keeps +0.614
ns at ff with them. The same registers drive the root clock gate's enable
at (1361, 1365), 1.46 mm away, a path that sign-off's slack check passes. A placement of the core clock control beside its pins and root gate is
left to the next base-layer release.

Before and after
----------------

=========================================  ==================  ==================
figure                                     release 1.4 (se2)   release 2.0 (so17)
=========================================  ==================  ==================
setup, func, ss                            +0.056 ns           +0.837 ns
hold, ff                                   +0.091 ns           +0.104 ns
``clk_core`` skew, insertion (ss)          0.516, 3.400 ns     0.542, 3.470 ns
workload power at tt                       109.2 mW            107.95 mW
clock power                                22.5 mW (so13)      21.6 mW
IR drop                                    0.284%              0.259%
cell area (no macros)                      764,341 um²         759,900 um²
global route over the adjusted capacity    3,494 (d19)         3,039 (d25)
hold buffers of the ECO stage              119 (d22)           13
scan chain wire                            350,486 um          319,665 um
spare cells                                none                1,159 in 61 groups
ID                                         0x4353_5701         0x4353_5720
outline, pins, pin order                   2120 x 1381 um      the same (frozen)
=========================================  ==================  ==================

Failed or unchecked
-------------------

* The global-route overflow is not gone. The best figure, 928 tracks (g8),
  came at a density of 0.55 that costs the core tree its insertion target;
  the released d25 has 3,039.
* Power is 107.95 mW against the project's aim of 105.9 mW (the tree
  builder's tree of so4); it is 1.2 mW below release 1.4.
* The reordered chains leave ``clk_rx``'s chain longer (12,641 um against
  11,183 um by place), since its leaves overlap.
* No metal-only change was rehearsed on the release database before the
  release. One was rehearsed afterwards on a copy, with a revision bit and a
  register bit made of spare cells (run record "Metal-only change rehearsed
  on release 2.0"). It showed the spare groups farther from the AHB
  read-data registers than a change in the read path wants. The map gives
  no nearest ungated leaf for each group; ``make spare-leaves`` reports it
  since (S2-4, run sl1).
* The ECO stage's second round was exercised once (d25, 6 misses); a second
  round that leaves misses is not looped, and sign-off's electrical check
  stands behind it.
* On the final layout the placed-design check reports utilization, the SRAM
  drivers' reach and the scan enable's fanout without judging them, since
  the trees and repair add cells after placement: the band holds 61.5% and
  0.5% of spares on the final layout of d25, against its placement bound of
  60%, and d24's final layout had one SRAM select driver 564 um from its pin.
* In the func views at ss the reset pins keep 2.945 ns to their 10 ns bound,
  against 6.453 ns in release 1.4's views (rb2), with the recovery of
  ``rst_core_n`` grown by 3.46 ns. The cause was found after the release
  (section "Reset paths"), and sign-off's constrained and slack checks pass.
* Coverage reaches both arms of the revision wrapper's select only because
  0x20 holds ones and zeros; a revision of 0x00 or 0xFF would leave one arm
  unreached, and the wrapper would need a coverage exclusion with its reason.
* The spare groups were judged at global routing with the order by leaf in
  the same runs (g4 onwards), so their separate share of the overflow was not
  measured.
* The logs of g1, g3, g5 and g7 and of d23's and d24's own stages were not
  kept; their figures are the router's lines as printed during the runs.
