Metal-only change rehearsed on release 2.0
==========================================

Release 2.0 was laid out so that a later change can be made in the metal and
via layers alone (Murnau-CSW specification, section "Metal-only changes").
Its design review left one case unchecked (S2-3): no change had been made that
way on the release's own database. This record covers the rehearsal of the
simplest such change, metal revision 1, on a copy of release 2.0. The
rehearsal is not a release, and release 2.0's sources, layout and views are
untouched by it.

Plan
----

1. Sources. Two patches in ``eco/rehearsal`` set the revision wrapper's
   ``VALUE`` to 0x21 and the expected ``ID`` of the bench, the four-state run
   and the unit test of ``ahb_regs`` to 0x4353_5721. ``make rehearsal-src``
   applies them to ``build/rehearsal/src``, and ``make rehearsal-synth``
   synthesizes that copy with the release's script, for sign-off's
   equivalence check.
2. Change. ``flow/metal_change.tcl`` reads release 2.0's final database, moves
   the load of each revision bit whose value differs to the other output of
   its tie cell, removes the wires of the nets it touched and routes them
   again with the global and detailed router in incremental mode. It places,
   sizes, removes and buffers nothing, keeps the fillers, adds no diode, and
   stops if the cell count changes. The flow's final report and GDS follow
   (``make rehearsal``).
3. Sign-off. ``signoff/murnau_csw_rehearsal.toml`` compares with the patched
   copy and starts its frozen table at release 2.0's final layout, keeping
   ``base_layers`` besides the ports, pins, pin order and outline. Its goals
   allow no added, removed, moved or resized cell and two rerouted nets, the
   bit's ``LO`` and ``HI`` nets. ``make rehearsal-signoff`` runs it and the
   project's own checks on the changed database: the clock-tree check, the
   scan shift, the copy's four-state run, the placed-design check of the
   final layout and the equivalence of the final netlist with the copy's RTL.

The change
----------

Bit 0 is the only bit that differs between 0x20 and 0x21. Its read gate's
input moved from the tie cell's ``LO`` net to its ``HI`` net, and the router
joined ``HI`` to it with one met1 wire and two contacts (mr1). Detailed routing
ended with no violation and the antenna check found none; the router's lines
are kept in ``tools/logs/rehearsal.txt``::

    metal: revision bit 0, _30807_/A2 from _02928_ to _02927_
    metal: 2 nets to route again
    metal: net _02928_ routed, 0.00 um
    metal: net _02927_ routed, 1.84 um
    metal: 187754 cells, as before

A comparison of the components and nets of both final DEF files found the two
nets alone changed, and every component the same, fillers included. Global
and detailed routing took about a second between them, and the flow's final
report and GDS 26 seconds.

Sign-off
--------

The first run (sr1) passed every check but ``record``, which needs a row of
the configuration in ``runs/signoff.csv``. The second (sr2, ``make
rehearsal-signoff SIGNOFF_FLAGS=--record``) wrote that row and gave SIGNOFF
PASS; ``runs/signoff-sr2.txt`` holds its excerpts. The frozen table passed
with no change to ports, pins, pin order, outline or base layers, and the
figures were 0 cells added, removed, moved or resized and 2 nets rerouted.
The bench, the rtl and equiv checks and gate-level simulation ran on the
patched copy. Every own check passed on the changed database:

==========================================  ==================================================
check                                       result (sr2)
==========================================  ==================================================
clock-tree check, ss                        0 misses of 17, clk_core 0.542 ns skew, 3.470 ns
                                            insertion, as release 2.0
scan shift                                  8 chains shift exactly their length
four-state run of the copy                  every output and register read known, ``ID``
                                            0x4353_5721
placed-design check of the final layout     0 misses, eight revision ties each on one pin
equivalence with the copy's RTL             EQUIVALENT
unit test of ``ahb_regs`` in the copy       4 seeds passed (``make rehearsal-units``)
==========================================  ==================================================

The checks with the new ``ID`` were seen to fail on the release: the copy's
unit test of ``ahb_regs`` on release 2.0's RTL read 0x4353_5720 and failed on
each of four seeds, and the copy's four-state run on release 2.0's final
netlist failed with ``FAIL read ID 43535720, not 43535721``.

What was not rehearsed
----------------------

The incremental global route stored no congestion markers of its own, so its
congestion report holds release 2.0's markers; congestion of the change itself
was not looked at beyond the router's clean result.

The change used no spare cell. A change that needs a spare flop and gates,
with its clock taken from an ungated leaf, its scan connection and its
antenna mended in the routing (design review, S2-3), was not made, and stays
open.

Clock leaves for spare flops
----------------------------

A spare flop takes its clock from a leaf that no clock gate stops but the
core clock's root gate (design review, S2-4). ``make spare-leaves``
(``scripts/spare_leaves.tcl``) follows each clock from its port through
buffers, inverters, delay cells and that root gate, takes as leaves the
drivers whose nets reach register clock pins, and lists for every group the
nearest leaf of each clock, its cell, place, distance and register count, and
the net that feeds it, from which the group's ``clkbuf_4`` can start a new
leaf. On d25 (run sl1) it found 367 such leaves of ``clk_core``, 7 of
``clk_rx``, 24 of ``clk_tx``, 24 of ``hclk`` and 32 of ``clk_pt``. For the
groups at the units of late control changes, the nearest leaf of the unit's
clock lies close:

=============================================  =====  ========  ===============  =========
unit                                           group  clock     nearest leaf     registers
                                                                (um)             on it
=============================================  =====  ========  ===============  =========
``ahb_regs``                                   51     hclk      20               8
``ahb_regs.reset_synchronizer``                52     hclk      12               8
``core_clock_ctrl``                            54     clk_core  27               13
``core_clock_ctrl.core_reset_synchronizer``    55     clk_core  8                7
``passthrough.reset_synchronizer``             56     clk_pt    18               5
``tx_fifo``                                    58     clk_tx    8                11
``tx_port.reset_synchronizer``                 60     clk_tx    156              6
=============================================  =====  ========  ===============  =========

The list is a report of the build (``build/flow/reports/spare_leaves.csv``),
not a committed view. Far from a clock's own logic the nearest ungated leaf
can lie over 2.5 mm away (``clk_rx`` from group 06, one of only seven
ungated ``clk_rx`` leaves). The slew of a leaf that takes
one more pin was not judged; sign-off's clocks check on the change's layout
does that.
