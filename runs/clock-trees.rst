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

Own trees for clk_core
----------------------

Since the clock gating of run s4, 786 clock gates of 8 to 15 registers each
stand on ``clk_core`` beside 3,259 free registers and the twelve macro clock
pins (placement of d6). The tree builder's tree of d6 misses both ``clk_core``
targets (4.890 ns, 1.578 ns with so4's parasitics), where the tree of d4,
before those gates, met them (3.242 ns, 0.348 ns). The trials below were run
on the placement of d6 (this commit's ``make place``, whose tree stage gives
d6's tree again byte for byte), each on the tree stage alone, and were judged
with the clock-tree check at ss and placement parasitics. On d6's own tree that
check reads 4.960 ns and 1.592 ns, within 0.07 ns of the routed figures.

Every one of those gates drives registers alone: no gate stands behind
another, so each register of ``clk_core`` has at most the root gate and one
inferred gate on its way (``runs/outline.rst`` calls the gate on d6's latest
path a slot gate; it is one of the gates that synthesis inferred, sized up to
``sdlclkp_4``).

What the builder's tree spends, read off the path to its latest register
(``tx_fifo.fifo[1].storage[8][34]``, in the east column at y = 1034 um): the
root gate at the north edge, then nine cells that run 470 um south, 700 um
west, 725 um east and back north before they reach the register's clock gate
at 3.464 ns; the gate, and an inverter pair that the builder put under it,
bring it to 4.960 ns. The free synchronizers of the clock control are padded
to 3.368 ns by a chain of nine cells with one load each.

Runs ct0 to ct4 change the builder's settings, ct5 moves the root gate, ct6
evens out d6's tree afterwards (``repair_clock_tree -no_timing -max_skew
0.4``), and the others build the tree below the root gate with a script of the project's own. Two
forms of that script are kept, as ``flow/core_tree.tcl`` in two commits;
``make tree-trial`` runs it (tr1 and tr2 with the first, tr3 with the second,
whose settings default to tr3's). The other forms (runs ot1 to ot11) were not
kept, and their figures come from their logs. Latest, mean and skew are of the
registers and macro pins, in ns; the slew column counts the register and
macro clock pins over 150 ps at tt with placement parasitics
(``scripts/clock_pin_slew.tcl``), 4 on d6's tree; where it is blank it was not
measured.

=====  ==================================================  ======  =====  =====  ========
run    tree                                                latest  mean   skew   over 150
                                                                                 ps at tt
=====  ==================================================  ======  =====  =====  ========
ct0    d6's settings                                       4.960   3.993  1.592  4
ct1    ct0 and ``-may_skew 0``                             4.960   3.993  1.592
ct2    ct0, clock buffers of drive 4 to 16 and no          4.915   4.591  0.816
       inverters
ct3    ct0 and ``-clone_clock_gates``                      5.004   4.356  1.206
ct4    ct0 and ``-distance_between_buffers 400``           6.642   4.597  2.513
ct5    ct0, root gate moved to the middle of its sinks     5.382   4.889  0.910
ct6    ct0, then the tree evened out                       4.736   4.112  1.250
ot1    own leaves and branch buffers, the builder above    4.885   4.354  0.998
       them
ot2    own tree of buffers, levels of 4 by span            6.078   4.518  2.088
ot3    own tree of buffers, top down in equal counts       5.415   4.066  2.192
ot4    own tree of buffers, levels bounded by their wire   6.267   4.749  2.142
ot5    ot4 with inverters above the leaves                 3.798   3.458  0.750
ot6    ot5, gates of far registers drive a buffer and are  4.035   3.475  1.060
       fed two levels higher
tr1    ot6 with that buffer driving the registers          3.993   3.558  0.828  1,150
       directly (``make tree-trial``, first kept script)
tr2    tr1 with the nets behind the gates left to the      4.441   3.576  1.289  449
       builder (``CORE_GATED_NETS=builder``)
ot7    own inverters above taps of 80 sinks, the builder   4.700   3.626  1.934  489
       below the taps
ot8    tr1, and from level 3 up an inverter of its own     3.702   3.267  0.878  1,108
       for each load, 30% of the way to it
ot9    ot8, gates copied for each group of their           3.587   3.155  0.800  213
       registers beyond 80 um, gates kept from repair
ot10   ot9, the inverters of level 3 up at 5% of the way   3.491   3.040  0.865  182
ot11   ot10, then early leaves and gates delayed by        5.612   3.604  2.460  303
       buffers, timed inside the tree step
tr3    ot10 (``make tree-trial``, the kept script's        3.491   3.040  0.865  182
       defaults)
=====  ==================================================  ======  =====  =====  ========

tr1 and tr2 were made with the script of the commit that added ``make
tree-trial``; tr3 with the script as it stands. In ot11 the arrivals that the tree
step read after inserting its buffers did not move (1,578 buffers in the first
round and 1,604 in the second, with the same earliest arrival), so every leaf
kept looking early and the tree came out 2.1 ns late; that step was dropped.
ot5 had 348 registers on the falling edge (its far gates skipped one inverter);
ot6 and later trees keep the inverters even on every path, and the check finds
no inverted sink there.

What the stage profiles showed (ot4, by level of its own cells at ss): the
buffers of the three top levels took 0.92, 0.82 and 0.52 ns each with 0.4 to
0.8 ns of slew, since each drives 1 to 2.6 mm of wire, and the lower levels
took 0.32 to 0.39 ns each. ``clkbuf_16`` at ss has about 0.26 ns of its own
delay and about 1.2 ns per pF; ``clkinv_16`` about 0.10 ns and 0.8 ns per pF.
With inverters above the leaves (ot5 and later) the tree came about 1 ns
earlier. The gates themselves (``sdlclkp_4``, about ten registers each) take
0.45 ns at ss.

tr1, the first form kept, came 1.0 ns earlier at its latest register than d6's
tree and had 0.76 ns less skew, but still 0.49 ns over the insertion target and 0.23 ns
over the skew target, and the gates that drive their registers directly leave
953 register clock pins behind them over the 150 ps limit of sign-off's
clock-pin slew at tt. That count is of placement parasitics: on d6's tree the
same estimate reads 184.6 ps at its worst pin, where sign-off read 147.5 ps on
the routed design after the ECO stage had sized the clock drivers that broke
the slew limit. Leaving the gated nets to the builder (tr2) mends most of
those slews and gives back 0.45 ns of latest arrival. Its earliest registers
are the free synchronizers that the builder pads (3.165 ns); its latest are
gated registers of ``table_store`` at the far west end.

tr3 was also routed (run d7t: ``CORE_TREE = own`` in ``flow/config.mk``, then
``make route`` up to the sign-off run of slack and electrical checks that
the ECO stage reads, which passed; the ECO stage was not run). Beside it the
builder's tree: d5 is the routed design before d6's ECO stage, rebuilt here
byte for byte, and measured the same way; the clock-tree figures of the
builder's tree are of d6 and so4. The slews come from
``scripts/clock_pin_slew.tcl`` with the sign-off run's tt parasitics.

=============================================  ===============  ===================
figure                                         d7t (tr3)        builder's tree
=============================================  ===============  ===================
clk_core latest, mean, skew at ss with the     3.493, 2.920,    4.890, -, 1.578
sign-off run's parasitics (ns)                 0.982            (d6, so4)
register and macro clock pins over 150 ps at   167 (worst       0 (worst 148 ps,
tt, sign-off run's parasitics                  183 ps)          d5)
tracks over the adjusted capacity, global      5,502            1,419 (d5)
route
worst setup and hold slack of the sign-off     +0.355, +0.077   ECO input (d5)
run (ns)
=============================================  ===============  ===================

d7t meets the insertion target by 7 ps and misses the skew target by
0.38 ns; 167 register clock pins behind its gates are over sign-off's 150 ps
clock-pin slew at tt, which would fail sign-off; and global routing ends
almost four times as far over capacity, mostly in vertical tracks of the
west and middle band (tiles at x = 0 to 50 and 600 um, y = 100 to 400 um of
its congestion map). It was stopped there.

Which change congests the band was then read off the global routes of the
trials (``make tree-trial`` runs global routing in its variant too; the
other figures as in the table above):

=====  ==========================================  =========  ======  =====  ========
run    gates                                       tracks     latest  skew   over 150
                                                   over                      ps at tt
=====  ==========================================  =========  ======  =====  ========
tr3    copied beyond 80 um, all moved to their     5,502      3.491   0.865  182
       registers
tr4    tr3 with the gates left in place            818        3.788   1.290  250
       (``CORE_MOVE_GATES=0``)
tr5    tr4 without copies                          571        3.984   1.291  1,502
       (``CORE_SPLIT_GATES=0``)
ct0    the builder's tree (d6's settings)          1,419      4.960   1.592  4
=====  ==========================================  =========  ======  =====  ========

Moving the gates to their registers is what congests the band: left in
place, the own tree routes with fewer tracks over capacity than the
builder's (571 and 818 against 1,419). Gates left in place drive longer
wires, so their clock pins come later and slower; the copies mend most of
that but not all, since a gate left in place keeps its first group of
registers, however far. None of these meets the skew target, which needs the
early leaves delayed.

None of these trees meets both targets, and the one that meets insertion
breaks the clock-pin slew and congests the band, so the flow kept the
builder's tree of d6 until the balanced tree of the next section, which sign-off's clock and timing checks pass. The open
work is a tree that keeps the gates where placement put them, gives each
its nearest group of registers and copies for the rest, and delays the early
leaves and the free synchronizers by a balancing step timed outside the tree
step. An
estimate from the figures above, not a run, for a register 2.5 mm of tree away from the pin (root gate 0.35 ns, gate 0.45 ns,
about 0.45 ns a millimetre of buffered wire, two levels of branching at about
0.3 ns each, 5% derate) comes to about 2.8 ns, so the target is not ruled
out.

Balanced own tree (adopted)
---------------------------

The open work above was taken up on the same placement (this commit's ``make
place`` rebuilds it byte for byte). Three changes to the own tree and one new
step made it meet both targets:

* the gates stay where placement put them and keep the group of their
  registers nearest to them; a copy takes each further group, and a gate
  whose nearest group still lies over 100 um away moves to it
  (``CORE_GATE_STAY``; 18 gates). tr4 had left each gate its first group,
  however far: one gate stood 680 um from its only register;
* every new cell joins the placement group of its loads where they lie in
  one. The detailed placer keeps other cells out of a group's region, and had
  moved gate copies of the transmit storage about 190 um west of their
  registers;
* the upper levels stop at eight cells or fewer (``CORE_TOP_NODES``), which the
  trunk beside the root gate drives, each through an inverter of its own, and
  a group's cell stands at the point of its loads' bounding box nearest the
  root gate (``CORE_PULL`` = 1) instead of their middle. The latest path of
  b2 ran from the root gate at the north edge 690 um south to the middle of
  the die and back north-west to ``table_store`` at the west end;
* a balancing step (``flow/core_balance.tcl``), sourced by the tree step's
  hook ahead of timing repair: each register and macro clock pin of
  ``clk_core`` belongs to a balance point (the clock pin of its gate, or the
  input of its leaf buffer), and every point whose earliest register lies
  more than 0.3 ns before the latest register of the clock gets a delay cell
  in front of it, the longest that moves neither its earliest register past
  that window nor its latest past the clock's latest, in rounds until none
  is left. The cells go in by ``insert_buffer``, which the timer follows at
  once, unlike ot11's cells.

The trials ran ``make tree-trial`` (two side by side with ``TRIAL`` naming
each one's variant, and ``ROUTE_CORES=7`` for p0 to q1, 8 for b1 and b2).
Figures as in the tables above: the clock-tree check at ss with placement
parasitics after the tree step's repair, tracks over the adjusted capacity at
global route, and register and macro clock pins over 150 ps at tt with
placement parasitics (d6's tree: 4 there, and 0 routed).

=====  ==============================================  ======  ======  =====  ======  ===========
run    tree                                            early   latest  skew   tracks  over 150 ps
                                                                              over    at tt
=====  ==============================================  ======  ======  =====  ======  ===========
b1     tr4 with each gate's nearest group kept, and    2.835   3.467   0.632  592     235 (worst
       the balancing step                                                             376 ps)
b2     b1, far gates moved, new cells in their loads'  2.907   3.501   0.594  641     75 (166 ps)
       placement groups
p0     b2, the trunk driving the top cells             2.886   3.511   0.625  580     133 (163 ps)
p05    p0, cells pulled half way to the root           2.657   3.245   0.589  1,210   114 (163 ps)
p07    p0, pulled three quarters of the way            2.623   3.245   0.622  4,970   103 (165 ps)
p1     p0, pulled all the way                          2.653   3.198   0.545  1,231   100 (160 ps)
q05    p05, balanced on the check's estimate           2.751   3.245   0.494  5,260   116 (169 ps)
q1     p1, balanced on the check's estimate            2.713   3.197   0.484  1,316   103 (166 ps)
=====  ==============================================  ======  ======  =====  ======  ===========

b1 to p1 balanced on the router's own placement estimate, which runs clock
trunks by the layers they will be routed on; it read the latest register
0.24 ns earlier and the earliest 0.14 ns earlier than the check does on the
same DEF, so the step left more skew than its window. Under the estimate that
the check uses (the router's gcell-center estimate, set in the make include,
``tools/README.rst``), the step's own figures and the check's agreed within
10 ps (q05, q1). The tracks over capacity at global route do not follow the
tree in a steady way: p05 and q05 differ only in the balancing cells and end
at 1,210 and 5,260, p07 at 4,970; the router's rounds settle either near
1,200 or near 5,000 on this block. q1's settings are the defaults of
``flow/core_tree.tcl`` and ``flow/core_balance.tcl``, and the flow builds the
tree so (``CORE_TREE = own`` in ``flow/config.mk``); the tree builder keeps
the other clocks and the free part of ``clk_core``. The far-gate buffer
(``CORE_GATE_REACH``) is not used by this tree: the copies leave no gate
whose registers lie over 250 um apart.

Routed with the balanced tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make route`` built q1's tree in the flow (d8, commit e498ae4 of the
repository rebuilds it), and the ECO stage then gained two steps, both run on
the parasitics of the sign-off run so-d8 (``--only slack,electrical`` on d8,
which ``make route`` starts):

* the balancing step once more, on those parasitics: one timing, and a chain
  of delay cells in front of each point whose earliest register lies more than
  0.3 ns before the latest (371 cells). On d8 the clock-tree check with so-d8's
  parasitics read 2.579 ns earliest, 3.181 ns latest, skew 0.602 ns: the
  routed wires had moved the earliest registers 0.13 ns earlier than the
  placement estimate, one register group past the target;
* the clock drivers of every register clock pin over 140 ps at tt with
  so-d8's typical parasitics (``scripts/clock_pin_slew.tcl`` lists them) are
  strengthened: buffers one size up, inverters to ``clkinv_8``, gates to their
  strongest size, and a gate already at it drives its registers through a
  ``clkbuf_16`` (32 drivers, most of them leaf buffers and gates of the tree
  builder's ``hclk`` and ``clk_rx`` trees, and two leaf buffers of the own
  tree). The sign-off run so6, made before this step existed, failed on the
  clock-pin slew at tt: 158.7 ps, 86 of 15,607 pins over 150 ps.

=============================================  ===============  ===============
figure                                         d9, so7          d6, so4
                                                                (builder's tree)
=============================================  ===============  ===============
clk_core earliest, latest, skew at ss with     2.691, 3.182,    -, 4.890,
the sign-off run's parasitics (ns)             0.491            1.578
hclk, clk_rx skew (ns; 0.8 allowed)            0.522, 0.290     0.442, 0.339
clock-pin slew at tt, worst (ps)               140.4            147.5
tracks over the adjusted capacity, global      1,316 (d8)       1,419 (d5)
route
worst setup and hold slack (ns)                +0.571, +0.101   +0.478, +0.102
hold buffers of the ECO stage                  1,170            1,322
power, workload at tt (mW)                     119.7            105.9
cell area (um², sign-off)                      785,925          766,790
=============================================  ===============  ===============

Both ``clk_core`` targets are met on the routed design, and ``make signoff``
passes every own check. The price is 13.7 mW more power (the clock's own
share is 33.8 mW in so7) and 19,135 um² more cells: 790 gate copies, 665 tree
cells, and 1,192 plus 371 delay cells stand where the builder's ``clk_core``
tree stood. hclk's skew rose by 0.08 ns where the
ECO stage put ``clkbuf_16`` cells behind its gates. The exceptions cover 7,338
endpoints where so4 counted 7,330; the eight more are not traced here. The
static crossings from the coefficient and shadow storage and from the receive
storage bound every ``clk_core`` endpoint that those registers reach, which
would take in the enable pins of gate copies whose gate's enable they feed;
that reading was not checked endpoint by endpoint.

A tree balanced by its structure
--------------------------------

The balanced tree of d9 met both ``clk_core`` targets but cost power and area:
119.7 mW on the workload against 105.9 mW with the builder's tree (so7 against
so4), the clock's share 33.8 mW. Sign-off's power report of so7, summed by the
cells' names, shows where the clock's share went:

=========================================  ======  ============
cells                                      count   power (mW)
=========================================  ======  ============
inverters of the levels (``clkinv_16``)    299     11.3
delay cells of the tree step               1,192   6.2
leaf buffers (``clkbuf_8``)                366     5.9
clock gates (synthesis)                    1,219   3.4
trees of the other clocks                  1,095   3.0
gate copies                                790     2.7
delay cells of the ECO stage               371     1.4
=========================================  ======  ============

Three things cost most. The balancing step put a delay cell in front of
nearly every leaf buffer and gate (1,563 in all), because each level of the
tree mixed leaf buffers with gates, whose own delay is longer. Every level
cell was a ``clkinv_16``, whose input alone loads the level above with 38 fF.
And a gate was copied for each group of its registers beyond 80 um.

The changes, each judged with ``make tree-trial`` on the placement of f9 or
d11 (placement parasitics at ss, the clock-pin slew at tt, and
``scripts/tree_power.tcl``, which sums the power of the clock cells at tt
with the clock's activity on every clock net and leaves out the registers and
the nets behind the gates; it reads the cells below the root gate at about
0.7 of what sign-off reads on the workload, so it compares trees and is no
sign-off figure):

* the balancing step (``flow/core_balance.tcl``) works on the tree: every
  clock cell above a register is a node, and on each register's way from the
  top the first node whose registers are all early by more than the window
  gets the delay, so one cell serves a whole early branch. A cell in front of
  a node that drives further clock cells slows that branch by more than its
  own delay, so those nodes take cells with a stronger output, 0.7 of their
  room in a round and 0.15 ns clear of the latest register (k14 without that
  guard overshot by 0.15 ns);
* the first level groups leaf buffers and gates apart, and the nodes of each
  macro's channel apart from the band's (``CORE_LEAVES_APART``), so that an
  early kind is early as a branch and no first-level cell drives round a
  macro. d10 had a first-level ``clkinv_8`` in the band drive a gate in
  ``sw1``'s channel 470 um away; the route ran round the macro and its
  registers came 0.4 ns after the rest (3.675 ns with the pre-ECO parasitics);
* the two lowest levels are ``clkinv_8`` (``CORE_LEVEL_CELLS``), the leaf
  buffers ``clkbuf_4``, made ``clkbuf_8`` or larger before the balancing where
  their registers see over 0.22 ns of slew at ss (``CORE_LEAF_SLEW``), and a
  gate is copied only beyond 100 um (``CORE_SPLIT_REACH``);
* the delay cells are the ones that spend least energy for their delay:
  ``clkdlybuf4s50_1``, ``clkdlybuf4s25_1`` and chains of ``clkbuf_1``, where
  ``dlymetal6s2s_1`` (about 0.29 pJ a cycle for each ns, against 0.09 for
  ``clkbuf_1``, from the typical Liberty) had stood; ``clkbuf_4`` in front of
  the levels where ``clkbuf_16`` had stood;
* the window is 0.4 ns in the tree step and 0.45 ns in the ECO stage, where
  the routed tree's skew before the ECO was 0.51 ns (d12): a wider window
  leaves fewer early branches to delay, and the target is 0.6 ns.

=====  ===============================================  ======  =====  ===============  ======  =======  ======
run    tree                                             copies  delay  latest, skew     over    power    tracks
                                                                cells  (ns)             150 ps  (mW)     over
=====  ===============================================  ======  =====  ===============  ======  =======  ======
k1     d9's tree, balanced by the tree, levels of       704     139    3.390, 0.434     26      20.5     2,792
       leaves and gates apart
k2     k1, leaves ``clkbuf_4``, copies beyond 150 um    178     151    3.208, 0.433     666     16.9     2,677
k3     k1, leaves ``clkbuf_4``, no inverters of their   704     255    3.466, 0.425     259     19.2     2,760
       own above level 3
k4     k2, levels of ``clkbuf_8``                       178     146    4.852, 0.499     604     14.6     2,787
k5     k2, levels of ``clkbuf_16``                      178     40     3.956, 0.512     675     16.4     2,648
k6     k4, copies beyond 120 um                         275     108    4.766, 0.534     327     15.5     2,669
k7     k2, first level ``clkinv_8``                     178     192    3.229, 0.453     677     16.0     2,933
k8     k2, first level ``clkinv_4``                     178     226    3.420, 0.480     692     15.9     2,745
k9     k2, two lowest levels ``clkinv_8``               178     132    3.342, 0.465     643     15.6     2,700
k10    k9, gates ``sdlclkp_2``                          178     302    3.301, 0.456     7,543   15.9     2,870
k11    k9, leaves ``clkbuf_2``                          178     125    3.570, 0.629     3,293   14.7     2,704
k12    k10 and k11 together                             178     162    3.391, 0.472     10,217  15.2     2,783
k13    k9, leaves sized by their slew                   178     187    3.250, 0.415     494     15.8     2,852
k14    k13, copies beyond 100 um                        413     113    3.462, 0.652     21      16.6     2,717
k16    k14 on d11's placement, levels ``clkinv_16``     410     255    3.268, 0.447     49      18.6     2,594
k17    k16, channels grouped apart                      410     276    3.267, 0.469     69      18.5     2,814
k18    k17 with the two lowest levels ``clkinv_8`` and  173     734    3.348, 0.397     19      18.5     2,710
       ``clkinv_16``, copies beyond 150 um, slow gates
       through a ``clkbuf_8``
k19    k18, copies beyond 250 um                        93      538    3.378, 0.438     0       17.3     2,833
k20    k17 with the lowest level ``clkinv_8``           410     204    3.243, 0.490     49      17.5     2,802
k21    k20, first level of 24 nodes                     410     371    3.213, 0.406     68      17.9     2,919
k22    k17 with the two lowest levels ``clkinv_8``      410     369    3.303, 0.441     26      17.3     2,638
=====  ===============================================  ======  =====  ===============  ======  =======  ======

Latest and skew are of the registers and macro pins at ss. "Over 150 ps" counts
the register and macro clock pins over sign-off's clock-pin slew limit at tt,
which the ECO stage mends where routing leaves them (it strengthens their
drivers). k15 repeated k14 with a power recovery after the repair, which was
routed as d13. Levels of
buffers (k4, k5) are slow: a buffer is two stages. Smaller gates and leaves
(k10, k11) break the slew at thousands of pins. A buffer behind each slow gate
(k18, k19) makes those branches late, and the balancing then delays all the
others. k14's settings with the channel grouping and the stronger delay cells
are the flow's defaults.

Routed with the tree balanced by its structure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each d run is ``make route`` at four threads (d19 and d20 at eight) on the
outline of 2120 x 1381 um (run record "The outline at 2120 x 1381 um"), and
its power is sign-off's power check of the routed design after the ECO stage
(``--only power``), 142,968 ns of the workload at tt.

=====  ================================================  =======  ======  =======  ==========
run    tree                                              copies   delay   power    clock
                                                                  cells   (mW)     power (mW)
=====  ================================================  =======  ======  =======  ==========
d10    k14                                               413      271     110.1    23.7
d11    k14 on d11's grid                                 410      412     111.0    24.7
d12    k22: channels grouped apart                       410      633     111.7    25.4
d13    d12, with a power recovery after the repair       410      648     111.6    25.5
d14    d12 with the lean delay cells, windows 0.4 and    410      145     108.7    22.2
       0.45 ns
d15    d14, copies beyond 150 um                         173      160     107.5    20.7
d16    d14, copies beyond 250 um                         93       269     107.5    20.9
d17    d14, no copies                                    0        255     107.1    20.5
d18    d15, leaves of 24 within 200 um                   173      325     107.5    20.9
d19    d15 on f12's floorplan, ECO window 0.3 ns         176      459     not run  not run
d20    d19, the ECO balancing at the gates and leaves    176      938     108.9    22.5
d21    d20, design rules repaired after the ECO's hold   176      938     not run  not run
       repair
d22    d21, hold buffers at macro pins made ``buf_2``    176      938     108.9    22.5
=====  ================================================  =======  ======  =======  ==========

The delay cells are the tree step's and the ECO stage's together. The power
recovery (d13) sized 3,187 cells, saved 0.2 mW of logic and cost 0.4 ns of
setup slack before the ECO, and was dropped. Without copies (d17), 174
register clock pins stayed over sign-off's clock-pin slew of 150 ps at tt
(440 ps at worst), so d15's copies beyond 150 um stand. d15's ECO window of
0.45 ns left a skew of 0.640 ns; d19, d15's tree on the adopted floorplan with
a window of 0.3 ns, still ended at 0.602 ns (so9), because its ECO delayed a
first-level node in part and the one timing of the ECO gave no second round
to the gates below it (earliest ``tx_fifo.fifo[1].storage[3][22]`` at 2.804 ns
under ``clockgate$_483``, latest ``tx_fifo.fifo[2].storage[2][22]`` at 3.405 ns
behind an ECO buffer of ``clockgate$_558``). The ECO stage now delays only
gates and leaf buffers (d20: skew 0.515 ns in so10, with 748 delay cells in
the ECO where d19 had 269).

=============================================  ===============  ===============
figure                                         d9, so7          d22, so12
=============================================  ===============  ===============
clk_core earliest, latest, skew at ss with     2.691, 3.182,    2.884, 3.399, 0.515
the sign-off run's parasitics (ns)             0.491
clock-pin slew at tt, worst (ps)               140.4            139.61
own tree cells (levels, leaves, trunk)         665              636
delay cells (tree step, ECO stage)             1,192, 371       190, 748
gate copies                                    790              176
clock power, workload at tt (mW)               33.8             22.5
power, workload at tt (mW)                     119.7            108.9
cell area (um², sign-off)                      785,925          762,444
=============================================  ===============  ===============

The power stays above the 105.9 mW of the builder's tree (so4), whose tree
misses the core clock's insertion by 1.4 ns and its skew by 1 ns. What is left
over it lies in what balancing takes: the gate copies, the delay cells, and
the first level grouped by kind and by channel, which adds nodes. The miss
stands in ``signoff/pending``.
