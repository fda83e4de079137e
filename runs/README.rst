Runs
====

Every run below is of the full RTL. Synthesis figures are the synthesis
estimate. Placement runs (p) give ``make place``: timing in func mode at
ss_100C_1v60 with ideal clocks and placement parasitics, and the report's global
route for the congestion estimate. Runs with a clock tree (r) give the timing
after the tree and its repair, at global route from r8 on (``make grt``), at
both corners with propagated clocks; hold is the worst hold or removal slack,
at the fast corner. From p10 on, "over capacity" counts the tracks beyond the
adjusted capacity of global routing (GRT-9010) and the worst gcell. Routed runs
(d) give the router's violations, and sign-off runs (so) the whole sign-off
run on a routed design (``runs/routing.rst``). Cell area excludes the macros (1,331,930
um²), and for r runs is taken after global route. Runs p1 to r3 were at four
threads, later ones at four for placement and eight for the tree and routing.
The tool's own lines behind these figures are kept in ``tools/logs``.

=====  ==================================  ==============  ========  ===============  ========  ==========  ===============  ===========
run    change                              stage reached   clk_core  worst other      TNS (ns)  hold        over capacity    cell area
                                                           WNS (ns)  clock WNS (ns)                         (of die, peak)   (um²)
=====  ==================================  ==============  ========  ===============  ========  ==========  ===============  ===========
s1     first synthesis                     synthesis       -1.09     clk_rx -3.71     n/a       n/a         n/a              643,638
s2     crossings bounded by name           synthesis       +0.26     met              n/a       n/a         n/a              624,409
s3     crossings unrelated in synthesis    synthesis       +0.15     met              n/a       n/a         n/a              601,909
p1     outline 2122 x 1414 um, AHB         detailed        +0.800    hclk -1.542      -9.861    not timed   66%, 3885%       not recorded
       registers in a 125 um north         placement
       channel
p2     AHB registers placed freely,        detailed        +0.725    met              0         not timed   19%, 2766%       not recorded
       north channel 60 um                 placement
p3     margin regions sized to their       detailed        +0.574    met              0         not timed   8%, 217%         not recorded
       units, density 0.50                 placement
p4     SRAM input drivers moved to their   detailed        +0.540    hclk +0.875      0         not timed   8%, 214%         819,708
       pins (current)                      placement
p5     core 58 um wider, transmit region   detailed        +0.577    hclk +0.809      0         not timed   9%, 212%         not recorded
       at 42% (reverted)                   placement
p6     transmit FIFO left out of the       global          n/a       n/a              n/a       not timed   n/a              n/a
       east region (reverted)              placement
r1     clock tree and global route of p4,  global route,   +0.06     met              0         +0.09 at    10%, 227%        not recorded
       stock settings                      failed                                               fast
r2     as r1, core 40 um taller, north     global route,   +0.406    met              0         not         12%, 235%        not recorded
       channel 100 um (reverted)           failed          (placed)                             recorded
r3     as r1, core 80 um taller, both      global route,   +0.251    met              0         not         10%, 236%        not recorded
       channels 100 um, transmit region    failed          (placed)                             recorded
       at 45% (reverted)
p7     scan chains end on flops with a     detailed        +0.753    hclk +0.907      0         not timed   9%, 230%         not recorded
       domain reset                        placement
p8     pin strips split by port            detailed        +0.491    hclk +0.794      0         not timed   9%, 228%         not recorded
                                           placement
p9     scan_en tree of clusters            detailed        +0.490    hclk +0.768      0         not timed   9%, 236%         not recorded
                                           placement
p10    transmit FIFO placed freely         detailed        -0.241    hclk +0.084      -0.401    not timed   11,784 tracks    819,725
                                           placement
p11    p10, core 1534 um tall              detailed        +0.278    hclk +0.818      0         not timed   4,666 tracks     817,695
                                           placement
p12    p11, partial blockages on the       detailed        n/a       n/a              n/a       n/a         n/a              n/a
       channels (reverted)                 placement,
                                           failed
p13    p11, soft blockages on the          detailed        +0.089    hclk +0.862      0         not timed   2,734 tracks     816,343
       channels                            placement
p14    p13, margin regions at band         detailed        n/a       n/a              n/a       n/a         n/a              n/a
       height, 20 um                       placement,
                                           failed
p15    p14, regions at least 40 um         detailed        +0.078    hclk +0.834      0         not timed   3,352 tracks     815,820
                                           placement
p16    p15, soft blockages on the whole    detailed        +0.695    hclk +0.913      0         not timed   615 tracks       814,314
       column gaps                         placement
p17    p16, data and select strips apart   detailed        +0.644    hclk +0.782      0         not timed   1,260 tracks     813,343
                                           placement
p18    p17, strips split at 40 um gaps     detailed        +0.589    hclk +0.544      0         not timed   1,179 tracks     815,916
                                           placement
r4     tree on every clock net, SRAM pins  clock tree      +1.155    hclk +0.330      0         +0.048      not routed       not recorded
       on leaves (reverted)
r5     trees from the pins, clk_pt trunk   clock tree      +1.163    hclk +1.093      0         +0.100      not routed       not recorded
r6     r5, SRAM pins left on the tree      clock tree      +1.473    hclk +1.202      0         +0.098      not routed       not recorded
r7     r6, clk_pt left as laid             clock tree      +1.260    hclk +0.981      0         +0.112      not routed       not recorded
r8     global route of r7                  global route    +0.637    hclk +0.613      0         not         2,787, 127%      not recorded
                                                                                                recorded
r9     pins within the band                global route    +0.616    hclk +0.731      0         +0.099      574, 114%        843,405
r10    core 1634 um tall                   global route    +1.024    hclk +0.800      0         +0.109      537, 108%        840,371
r11    r10, routability mode               global route    +0.646    hclk +0.796      0         +0.109      398, 106%        849,812
r12    r10, 80 um gaps, core 2162 wide     global route    +0.775    hclk +0.773      0         +0.101      304, 105%        832,170
r13    r12, routability mode               global route    +0.429    hclk +0.561      0         +0.115      116, 106%        835,252
r14    r13, core 1584 um tall              global route    +0.997    hclk +1.013      0         +0.106      698, 109%        853,019
r15    r13, core 1684 um tall              global route    +0.996    hclk +1.079      0         +0.108      308, 104%        851,257
r16    r13, adjustments seen by the        global route    +0.698    hclk +0.628      0         +0.113      412, 108%        839,789
       placer, density up to 0.7
r17    r13, soft blockages at gap mouths   global route    +0.686    hclk +0.649      0         +0.119      159, 105%        840,568
r18    r13, core 100 um wider              global route    +0.987    hclk +0.651      0         +0.100      321, 107%        853,850
r19    r13, another placement seed         global route    +0.498    hclk +1.066      0         +0.101      254, 105%        847,395
r20    r13, routability aim 85% (adopted)  global route    +0.770    hclk +0.741      0         +0.110      44, 99%          851,300
r21    r13, routability aim 70%            global route    +0.329    hclk +0.673      0         +0.104      2,912, 121%      867,089
r22    r13, routability aim 80%            global route    +0.564    hclk +0.592      0         +0.113      51, 100%         860,045
r23    r20, another placement seed         global route    +0.700    hclk +0.691      0         +0.101      52, 99%          846,622
r24    r20, west margin beside the rows    global route    +0.772    hclk +0.568      0         +0.110      2,461, 118%      864,852
       blocked
r25    r20, core 1684 um tall              global route    +0.805    hclk +0.813      0         +0.104      91, 103%         837,588
r26    r20, core 100 um wider              global route    +0.609    hclk +0.427      0         +0.100      51, 102%         844,752
r27    r20, tree leaves of 60 within 150   global route    +1.382    hclk +0.621      0         +0.101      41, 99%          842,846
       um, skew bound 0.4 ns (adopted)
s4     storage beside its readers,         synthesis       +0.03     met              n/a       n/a         n/a              535,438
       datapath clocks gated
s5     s4 with the units kept apart, for   synthesis       +0.002    met              n/a       n/a         n/a              536,347
       the cells of each unit
=====  ==================================  ==============  ========  ===============  ========  ==========  ===============  ===========

Checks seen to fail
-------------------

Each check that the flow adds was run once on a bad input and failed, as it
must. The tools' lines are in ``tools/logs/checks.txt``.

==========================================  =====================================================
check and bad input                         result
==========================================  =====================================================
placed-design check, ``dly0`` mirrored      refused: read-data edge faces away from the band
(``make check-floorplan-selftest``)         (and its pins then lie far from their drivers)
equivalence, one ``nand2_1`` of the placed  not equivalent at ``sw0.ram`` pin ``din0[2]``,
netlist made a ``nor2_1``                   exit status 1
layout SDC with the ``tx_fifo.storage``     reading stops: the pattern matches nothing,
pattern misspelled                          exit status 1
placement report, ``dly0`` moved 300 um     ``FAIL macros sw0.ram and dly0.ram overlap``,
east onto ``sw0``                           which stops ``make ci-flow``
views check, abstract without               refused: ``scan_out[7]`` missing, ``VDD`` on met5,
``scan_out[7]`` and with ``VDD`` on met5,   the fast clock-to-output above the slow one at
func views of ss and ff swapped             all 143 outputs, and the test tops' port slacks
(``make views-selftest``)                   off the block's
==========================================  =====================================================

Records
-------

The runs that decided something:

* ``first-synthesis.rst``: s1 to s3, the cell count against the plan, the
  outline and the clock gates; s4 and s5, the cells of each unit and the
  corrected plan.
* ``clock-gating.rst``: s4, why synthesis gated no bank of the core datapath,
  and the enables that it can gate.
* ``coefficient-bus.rst``: p1 and p2, why the AHB register file left the north
  channel.
* ``placement-density.rst``: p3 to p6, margin regions, placement density, SRAM
  input drivers and the congestion that is left.
* ``first-global-route.rst``: r1 to r3, the first clock trees and global routes.
* ``scan-chain-ends.rst``: p7, scan chains ending on flops with a domain
  reset, for the four-state check.
* ``channels-and-margins.rst``: p10 to p18 and r8 to r26, the floorplan that
  global routing could take.
* ``clock-trees.rst``: r4 to r7, t1 to t5 and r27, the project's own trees and
  the insertion delay of the routed trees.
* ``routing.rst``: d1 to d4, detailed routing, the timing report that saw no
  wires, and the sign-off runs so1 (of d3) and so2 (of d4, SIGNOFF PASS);
  ``signoff-so2.txt`` holds excerpts of so2, and ``signoff.csv`` its figures.
* ``handoff.rst``: the figures of the hand-off views of d4 and of so2, written
  by ``make handoff-report``.
