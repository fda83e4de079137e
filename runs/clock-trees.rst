Clock trees
===========

The trees are built by ``flow/clock_tree.tcl`` before the tree builder runs and
finished by ``flow/clock_repair.tcl`` after it. The tree step itself repairs
nothing (``SKIP_CTS_REPAIR_TIMING = 1``). The script after it sets
``::clock_tree_built``, reads the layout SDC again, so that the port budgets
count from the mean arrival at the registers, and then repairs setup and hold
at both corners with a hold margin of 0.1 ns and places again. The later stages
read the same SDC in the same way.

* ``core_clock_ctrl.root_gate.gate`` (``sdlclkp_4``) stands just inside the
  core under the ``clk_core`` pin and is kept from repair. Its enable flop is
  clocked with the rest of the tree, 3.1 to 3.4 ns later, which the gating check
  on the gate allows.
* ``clk_pt`` has a trunk of its own: a buffer at the pin, one buffer midway
  between the two pass-through stages, a tap for each stage and leaf buffers of
  at most 8 registers within 60 um. The tree builder is told to leave every net
  of it alone; without that it built a second tree below each buffer (r5).
* The SRAM clock pins stay on the ``clk_core`` tree, which balances them with the
  registers. Taking them off and hanging them on the nearest leaf afterwards
  (r4, r5) made them later, up to 0.6 ns, because the ungated leaves near a
  macro are few: most registers at the pins sit behind inferred clock gates.
* The other clocks are built from their pins by the tree builder, with gated
  branches balanced against the free ones, at most 30 sinks within 100 um at the
  leaves and a skew limit of 0.2 ns.

Runs on the placement of p18 (r4 to r7), timed after the repair at the tree
stage with placement parasitics:

=====  ===============================================  ========  ========  =========  =====================
run    change                                           clk_core  hclk WNS  worst      SRAM clock pins
                                                        WNS (ns)  (ns)      hold (ns)  against registers
=====  ===============================================  ========  ========  =========  =====================
r4     trees on every clock net, gated nets listed,     +1.155    +0.330    +0.048     not measured
       SRAM pins on leaves
r5     trees from the clock pins, clk_pt trunk, SRAM    +1.163    +1.093    +0.100     up to +0.62 ns late
       pins on leaves
r6     r5 with the SRAM pins left on the tree           +1.473    +1.202    +0.098     -0.10 to -0.02 ns
r7     r6 with a buffer at the clk_pt pin and every     +1.260    +0.981    +0.112     balanced
       clk_pt net left alone
=====  ===============================================  ========  ========  =========  =====================

In r4 each listed net got a tree of its own and gated branches were not
balanced against the rest: ``hclk`` registers lay 0.57 ns apart. In r5 the
repair after the tree moved the root gate to the middle of the die and sized it
down, and the ``clk_pt`` registers were clocked 4.0 to 4.5 ns late, behind a
second tree under the trunk and a pin driven over 850 um by the port's driving
cell. The root gate and the ``clk_pt`` cells are now kept from repair.

On the adopted floorplan (r20 of the channels record) the global route gives
these arrivals at the slow corner, mean of early and late:

====================  ================================
clk_core registers    3.46 ns, from 3.22 to 3.67 ns
SRAM clock pins       from -0.14 to +0.04 ns of that mean
====================  ================================

``clk_pt``'s leaves first held up to 16 registers each, split by count alone, and
one of them drove three flops 470 um apart, with a slew of 0.48 ns at the slow
corner. The leaves are now split by distance too.

Insertion delay of the routed trees
-----------------------------------

``make clock-tree-check`` measures every clock of the routed design at
ss_100C_1v60 with the parasitics that the sign-off run extracted
(``build/signoff-routed/parasitics``), from late arrivals at the clock pins.
On the first routed design (d3 of ``runs/routing.rst``, leaves of up to 30
registers within 100 um and a skew bound of 0.2 ns) every figure met its target
but one: ``clk_core`` reached its latest register 3.957 ns after the pin,
against 3.5 ns. Its tree was 15 cells deep, and on the latest branch seven
buffers in a row drove one or two loads, five of them under 20 fF: the builder had
padded the early branches to within 0.2 ns of the latest one.

Runs of the tree stage alone on the same placement, timed with placement
parasitics at the slow corner (t1 at eight threads, the others at four; the
figures of the adopted setting come from ``make route`` at eight):

=====  ==============================================  ==================  ========  =========
run    tree options                                    clk_core arrival,   clk_core  hold at
                                                       mean and latest     setup     fast
=====  ==============================================  ==================  ========  =========
r20    leaves 30 within 100 um, skew bound 0.2 ns      3.548, 3.574        +0.935    +0.101
t1     r20, sinks' own insertion delays ignored        4.453, 4.505        +0.673    +0.100
t2     leaves 60 within 150 um, skew bound 0.2 ns      3.407, 3.436        +1.265    +0.104
t3     t2, clock buffers and inverters of drive 4 to   3.429, 3.503        +1.080    +0.100
       16 only
t4     t2, skew bound 0.4 ns                           2.925, 2.976        +1.313    +0.122
t5     leaves 64 within 200 um, skew bound 0.4 ns,     3.520, 3.557        +0.933    +0.105
       drive 8 and 16 only
=====  ==============================================  ==================  ========  =========

t4 was adopted (r27): the larger leaves take one level off the tree, and the
looser bound lets the builder leave early branches early instead of padding
them. The target of 0.6 ns leaves 0.2 ns for what routing adds. Routed and
measured as above, on the parasitics of the sign-off run so2 of d4 (see
``runs/routing.rst``):

==========  ========  ========  ========  ========  ======================
clock       latest    mean      skew      target    result
==========  ========  ========  ========  ========  ======================
clk_core    3.242     3.157     0.348     3.5, 0.6  met
clk_pt      2.640     2.592     0.123     3.0, 0.8  met; stages 0.070 apart
clk_rx      1.571     1.562     0.020     0.8       met
clk_tx      1.643     1.624     0.028     0.8       met
hclk        2.921     2.810     0.259     0.8       met
==========  ========  ========  ========  ========  ======================

The twelve SRAM clock pins are on the ``clk_core`` tree and count in its skew.
The root gate's enable flop and the other registers ahead of the gate are the
earliest (2.894 ns), the ``analysis_buffer`` registers the latest.
