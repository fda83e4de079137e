Hold repair
===========

The ECO stage (``flow/eco.tcl``) repairs hold on the routed design with
sign-off's own parasitics of it. On d9 it added 1,170 hold buffers with the
flow's margin of 0.1 ns, on top of the SDC's 50 ps hold uncertainty, where
sign-off's hold of the design before it (so-d8) was already met by +0.080 ns.

Where the buffers of d9 sat
---------------------------

The buffers are the cells of d9 that d8 did not have and that hold repair
named (``hold25048`` to ``hold26383``; 980 of them ``clkbuf_1``). Each was
followed down to the endpoints behind it and counted once, under the endpoint
that was worst when the repair started. That state was taken from a replay of
``flow/eco.tcl`` on d8 up to its hold repair, which gave the log of d9's ECO
again (371 balance cells, 1,170 hold buffers of the same names); the replay
and the classification script were written for this record and are not kept.

==========================================  ======  ===============  =======  ==================
class                                       mode    clock            buffers  below 0.1 ns when
                                                                              the repair started
==========================================  ======  ===============  =======  ==================
scan shift, previous chain flop to ``SCD``  shift   ``clk_core``     640      18
scan shift                                  shift   ``hclk``         106      0
functional data into ``D``                  func    ``clk_core``     251      58
functional data into ``D``                  func    ``hclk``         29       0
functional data from ``pt_in_data``         func    ``clk_pt``       17       6
SRAM inputs (``addr1``, ``din0``)           func    ``clk_core``     111      6
AHB outputs                                 func    ``hclk``         13       0
reset and removal                           both    ``clk_core``     3        0
crossings                                                            0
total                                                                1,170    88
==========================================  ======  ===============  =======  ==================

Every endpoint that was below the margin at the start was so at the fast
corner, none at the slow one. Only 63 endpoints were below 0.1 ns at all; the
repair met its margin after five passes with 256 buffers and then went on to
add 914 more on endpoints between 0.10 and 0.21 ns, for a reason that was not
found. 688 of the 690 scan endpoints behind the buffers are hops from a
chain's previous flop: Q wired straight to ``SCD``, 0.205 ns at ff, with the
capture flop clocked later than the launch flop on every hop (median +0.078
ns, at most +0.244 ns). No hop had both flops on one leaf buffer, and only 107
shared a gate, because the chains are stitched by place after the first global
placement, before the tree exists.

The ECO's timing against sign-off's
-----------------------------------

``scripts/hold_compare.tcl`` timed d8 with the pre-ECO parasitics in two ways:
as the ECO times (both corners in one session, the layout SDC) and as
sign-off times (one corner and one mode in a session, the func and the shift
SDC); the second matched so-d8's own endpoint slacks within 0.05 ps. On the
1,571 register and macro endpoints behind the buffers the two agreed within 5
ps. The 45 that differed were all port paths: the ECO was optimistic by up to
0.024 ns on 14 AHB and ``scan_in`` inputs and pessimistic by up to 0.115 ns
(ff) on ``pt_in_data`` inputs and AHB outputs. The cause was the order of the
ECO's session: it read the SDC before the parasitics, and the port budgets,
which count from the mean clock arrival, were set from a tree without wires.

Changes
-------

* ``flow/eco.tcl`` reads the parasitics first and the SDC after them, as
  sign-off does, so that the port budgets are sign-off's.
* The ECO's hold margin is ``ECO_HOLD_SLACK_MARGIN`` (``flow/config.mk``),
  0.03 ns: it covers the largest optimism measured above, 0.024 ns, which
  came from the order that is now mended. A replay of d8's ECO at 0.03 ns
  inserted 101 buffers. The tree stage keeps its margin of
  0.1 ns, because it times placement parasitics before any wire is routed.
* The scan chains keep their order. A stitch that follows the tree (flops of
  one leaf or gate together, and hops from later to earlier leaves) would take
  the shift class at its cause, but it needs the chains stitched after the
  tree, which the flow does not do; with the new margin that class is no
  longer where the buffers go (below).

Before and after
----------------

=========================================  ================  ==========================
figure                                     d9 (so7)          d22 (so12)
=========================================  ================  ==========================
hold margin of the ECO stage               0.1 ns            0.03 ns
hold buffers of the ECO stage              1,170             119
hold buffers of the tree stage             288               469
hold slack before the ECO, ff              +0.080 ns         +0.091 ns
hold slack after the ECO, ss               +0.486 ns         +0.432 ns
hold slack after the ECO, ff               +0.101 ns         +0.101 ns
=========================================  ================  ==========================

d19, with the same margin but the balancing of the ECO stage delaying
whole branches, took 276. The tree of d21 differs from d9's (run record "Clock trees", section "A tree
balanced by its structure"), so the counts compare the two stages as they
stand, not the margin alone. The classes of d22's buffers were not
counted. In d20 two of the ECO's hold buffers of the smallest size, in the
north channel in front of ``sw0``'s ``din0`` pins, left 0.798 ns of slew against
0.75 ns once routed (so10 failed its electrical check on them). A repair of the
design rules after the hold repair (d21) did not mend them, because the repair
saw no wire on the new nets (so11, the same two pins). The ECO stage now gives
every new smallest buffer in front of a macro pin ``buf_2`` and repairs hold
once more in front of it (d22).
