Runs
====

Every run below is of the full RTL, at four threads. Synthesis figures are the
synthesis estimate. Placement figures come from ``make place``: timing in func
mode at ss_100C_1v60 with ideal clocks and placement parasitics, and a global
route for the congestion estimate. Only r1 has a clock tree, and no run is
routed in detail, so DRC is not measured. Cell area excludes the macros (1,331,930 um²).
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
==========================================  =====================================================

Records
-------

The runs that decided something:

* ``first-synthesis.rst``: s1 to s3, the cell count against the plan, the
  outline and the clock gates.
* ``coefficient-bus.rst``: p1 and p2, why the AHB register file left the north
  channel.
* ``placement-density.rst``: p3 to p6, margin regions, placement density, SRAM
  input drivers and the congestion that is left.
* ``first-global-route.rst``: r1 to r3, the first clock trees and global routes.
