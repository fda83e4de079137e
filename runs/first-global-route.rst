First clock tree and global route
=================================

Run r1 took the placed design of p4 through the stock flow's clock tree and
global route, in a scratch work folder and with the stock settings of those
steps. It was made to see how far the placement estimate of 8% over capacity
is from a real route, not as the flow's routing stage, which does not exist
yet.

After the tree and its repair every clock meets setup at both corners, with
+0.06 ns at worst over all clocks, and the worst hold check is a removal check
at the fast corner with +0.09 ns. Repair added 1,260 buffers for setup and 327
for hold. The tree was built and repaired without sourcing the SDC again after
it, so the port budgets were still counted from the ideal clock edge.

Global routing failed with congestion. 10% of the die stayed over what
detailed routing can fill, 227% at worst, and the router named two causes.

* The transmit FIFO strip along the east edge, where the worst gcells lie
  (near 1987, 97 um). The RUDY map of p4 shows the same strip over its whole
  height.
* The north channel above ``sw0`` and ``acc0``, from 662 um to 1766 um across
  and from 945 um up to the die edge. 631 nets have to cross into that area and
  the router counts 511 tracks for them. These are the north row's write and
  read-address pins, the AHB pins and the clocks, resets and scan ports, all in
  a 60 um channel.

======================  ==========
layer                   usage
======================  ==========
met1                    71.2%
met2                    64.0%
met3                    71.3%
met4                    40.1%
all                     61.2%
======================  ==========

Horizontal layers (met1, met3) carry most of the overflow, and met4 is left at
40%.

Taller channels (r2, r3)
------------------------

Two runs with more room round the macro rows were routed in the same way and
failed in the same way. Placed timing is from their ``make place`` reports.

=======================================  ===========  ===========  ===========
figure                                   r1           r2           r3
=======================================  ===========  ===========  ===========
core height                              1414 um      1454 um      1494 um
north and south channels                 60, 60 um    100, 60 um   100, 100 um
transmit region density                  55%          55%          45%
placed core clock WNS                    +0.540 ns    +0.406 ns    +0.251 ns
die over capacity after the tree         10%          12%          10%
worst gcell                              227%         235%         236%
nets short of tracks into an area        631 for 511  550 for 482  921 for 684
area                                     north row    south row    north row
=======================================  ===========  ===========  ===========

A taller north channel moved the shortage to the south row (r2). With both
channels taller (r3) the placer filled the extra rows with datapath logic, so
more nets had to reach the north channel and the shortage grew. The transmit
strip stayed the tightest area in every run. More height alone does not close
the route: the channels need to be kept for the macros' own registers (a
partial blockage over them), and the transmit FIFO's storage needs more width
or another place than a strip along the edge. Both runs were reverted, and
the floorplan stays at p4 until the routing stage is set up, with the tree
settings that sign-off needs.
