Metal-only change rehearsed on release 2.0
==========================================

Release 2.0 was laid out so that a later change can be made in the metal and
via layers alone (Murnau-CSW specification, section "Metal-only changes").
Its design review left one case unchecked (S2-3): no change had been made that
way on the release's own database. This record covers a rehearsal of such a
change, metal revision 1, on a copy of release 2.0: ``ID`` reads 0x4353_5721,
and ``CTRL`` bit 7 becomes ``SCRATCH``, a read and write bit that ``hresetn``
clears and that nothing else uses, made of spare cells. The rehearsal is not a
release. ``SCRATCH`` exists only in the copy, and release 2.0's sources,
layout and views are untouched by it.

Plan
----

1. Sources. Four patches in ``eco/rehearsal`` set the revision wrapper's
   ``VALUE`` to 0x21 and the expected ``ID`` of the bench, the four-state run
   and the unit test of ``ahb_regs`` to 0x4353_5721 (01, 02), and add
   ``SCRATCH`` to ``ahb_regs`` with a write and read-back in the bench and in
   the unit test (03, 04). ``make rehearsal-src`` applies them to
   ``build/rehearsal/src``, and ``make rehearsal-synth`` synthesizes that copy
   with the release's script, for sign-off's equivalence check.
2. Change. ``flow/metal_change.tcl`` reads release 2.0's final database and
   moves the load of each revision bit whose value differs to the other output
   of its tie cell. It then sources the change's own edits
   (``eco/rehearsal/scratch.tcl``), which join spare cells to the logic pin by
   pin, removes the wires of every net touched and routes them again with the
   global and detailed router in incremental mode. It places, sizes, removes
   and buffers nothing, keeps the fillers, adds no diode, stops if the cell
   count changes, and writes the scan chains' lengths as the change leaves
   them. The flow's final report and GDS follow (``make rehearsal``).
3. Sign-off. ``signoff/murnau_csw_rehearsal.toml`` compares with the patched
   copy and starts its frozen table at release 2.0's final layout, keeping
   ``base_layers`` besides the ports, pins, pin order and outline. Its goals
   allow no added, removed, moved or resized cell, and the rerouted nets that
   the edits name. ``make rehearsal-signoff`` runs it and the project's own
   checks on the changed database: the clock-tree check, the scan shift, the
   copy's four-state run, the placed-design check of the final layout and the
   equivalence of the final netlist with the copy's RTL. The checks that hold
   spare cells apart take the list of the cells that the change used
   (``SPARES_USED``).

Finding the nets
----------------

A metal change joins spare cells to nets that the layout already has. The
write side of ``SCRATCH`` takes ``ctrl_write`` from the select of ``STOP``'s
data gate and a buffered copy of ``ahb_wdata[7]``. The read side needs the
CTRL read in the cycle that loads ``ahb_rdata``, which no single net gives.
The layout netlist's read and write cones were simulated on 4,096 patterns
with the address biased towards ``CTRL``, and that term came out as the AND of
the load enable and two halves of the address decode. The simulation was a
one-off script that the repository does not keep. It only chose the nets,
which ``eco/rehearsal/scratch.tcl`` names. Sign-off's equiv and rtl checks and the project's equivalence
check prove the result. Of each signal the copy nearest the group with the
strongest driver was taken.

==========================  ==================================  ===========================
signal                      net (driver)                        distance from group 25
==========================  ==================================  ===========================
``ctrl_write``              ``_02918_`` (``inv_1``)             71 um
``ahb_wdata[7]``            ``net13614`` (``inv_6``)            518 um
load of ``ahb_rdata``       ``net16750`` (``buf_6``)            225 um
address decode, upper       ``_02912_`` (``and2_4``)            262 um
address decode, lower       ``net17773`` (``inv_2``), low       138 um
``ahb_rdata[7]``'s old D    ``_05139_`` (``nand2_1``)           155 um
==========================  ==================================  ===========================

The change
----------

Five cells of spare group 25 at (496, 903) um make the bit. Its ``mux2_1``
gives ``scratch_next``. Its ``sdfrtp_1`` holds ``SCRATCH``, clocked from
``clkbuf_leaf_37_hclk``, the nearest ungated ``hclk`` leaf (14 um,
``make spare-leaves``), and reset by the net that resets ``swap_pending`` and
``swap_request`` on the same leaf. In chain 4 it sits between those two. Its
``nand2_1`` and ``nor2_1`` form the CTRL read term, and its ``a21o_1`` adds
that term to ``ahb_rdata[7]``'s old data input. Bit 0 of the revision moves
from ``LO`` to ``HI`` as in the first run (mr1).

The router took the 18 nets (the revision's two, five new ones, ten nets of
the logic that the cells join and the group's tie net) to no violation, and
the antenna check found none (mr3, router lines in ``tools/logs/rehearsal.txt``).
Chain 4 grew from 3,247 to 3,248 flops. The cell count stayed at 187,754.

Runs
----

=====  ==================================================  ===================================================
run    change                                              result
=====  ==================================================  ===================================================
mr1    revision bit 0 alone                                2 nets rerouted; one met1 wire and two contacts
sr1    sign-off of mr1                                     every check passed but ``record`` (no row yet)
sr2    sr1 again, recorded                                 SIGNOFF PASS, 30 checks; every own check passed
mr2    revision and ``SCRATCH`` at bit 2, from group 51    19 nets rerouted, no router violation
       at the AHB registers
sr3    sign-off of mr2, stopped during drc                 slack: -0.637 ns at ss from ``ahb_addr[5]`` to
                                                           ``ahb_rdata[2]``; electrical: 1.273 ns of slew at
                                                           ``_32376_/Y`` (at most 0.75)
mr3    revision and ``SCRATCH`` at bit 7, from group 25    18 nets rerouted, no router violation
sr4    sign-off of mr3, recorded                           SIGNOFF PASS, 30 checks; every own check passed
=====  ==================================================  ===================================================

sr3 failed on the old data path of ``ahb_rdata[2]``. Group 51 stands at the
centre of ``ahb_regs``'s cells, 325 um from that register, so the register's
own data gate (``o21ai_2``) drove 322 um out to the group's ``a21o_1``, and the
group's ``buf_2`` drove 325 um back. That added 1.56 ns to a path with 0.92
ns of slack. The read-data registers of bits 0 to 15 keep 0.92 to 1.38 ns at
ss, and ``make rehearsal-read-slack`` (run rs1) shows what the change took.

=============================  ===================  ===================
``ahb_rdata[7]`` data input    release 2.0 (so17)   rehearsal (sr4)
=============================  ===================  ===================
setup slack at ss              +1.382 ns            +0.236 ns
=============================  ===================  ===================

Every other bit kept its slack within 5 ps. The second attempt therefore
took the bit with the most slack among those that no ``CTRL`` field uses
(bit 7) and the group nearest its register (group 25, 157 um), and let the
old gate drive to the group's ``a21o_1`` and back without a buffer. For the
next base-layer release, spare gates next to the read-data registers would
leave more of their slack to a change.

Sign-off
--------

sr4 (``make rehearsal-signoff SIGNOFF_FLAGS=--record`` on mr3) gave SIGNOFF
PASS with 30 checks passed; ``runs/signoff-sr4.txt`` holds its excerpts, and
``runs/signoff-sr2.txt`` those of the revision alone. The frozen table passed
with no change to ports, pins, pin order, outline or base layers. The figures
were 0 cells added, removed, moved or resized and 18 nets rerouted, within
the goals. The bench (with ``SCRATCH`` written and read back), the rtl and
equiv checks, coverage, mutants and gate-level simulation ran on the patched
copy. Worst setup slack is +0.236 ns at ``ahb_rdata[7]`` (+0.837 ns in
release 2.0), hold +0.104 ns, and the workload power 107.96 mW (107.95 mW).
Every own check passed on the changed database:

==========================================  ==================================================
check                                       result (sr4)
==========================================  ==================================================
clock-tree check, ss                        0 misses of 17; clk_core 0.543 ns skew, 3.470 ns
                                            insertion
scan shift                                  8 chains shift exactly their length, chain 4 with
                                            3,248 flops, ``SCRATCH`` among them
four-state run of the copy                  every output and register read known, ``ID``
                                            0x4353_5721
placed-design check of the final layout     0 misses; 5 spare cells joined to the logic, the
                                            other 243 spare flops on no chain and no clock
equivalence with the copy's RTL             EQUIVALENT
unit test of ``ahb_regs`` in the copy       4 seeds passed (``make rehearsal-units``)
==========================================  ==================================================

The checks with the new values were seen to fail on the release. The copy's
unit test of ``ahb_regs`` on release 2.0's RTL read 0x4353_5720 and failed on
each of four seeds. The copy's four-state run on release 2.0's final netlist
failed with ``FAIL read ID 43535720, not 43535721``. The placed-design check
of mr3's layout without the list of used spares failed four items: one scan
flop more on the chains than it counts, 15 spare inputs off their tie, 5
spare outputs on a net, and a spare flop on a chain and on a clock.

What was not rehearsed
----------------------

* The nets were chosen by simulation of the layout netlist. That is
  practical for five cells, but it is no way to find the nets of a larger
  change. The proof came from the equivalence checks alone.
* No new wire broke the antenna rule, so mending an antenna in the routing
  alone was not exercised.
* The incremental global route stored no congestion markers of its own, so
  its congestion report holds release 2.0's. Congestion of the change was
  not looked at beyond the router's clean result.
* The copy's interface description was not patched for ``SCRATCH``. The bench
  and the unit test hold its behaviour.

Clock leaves for spare flops
----------------------------

A spare flop takes its clock from a leaf that no clock gate stops but the
core clock's root gate (design review, S2-4). ``make spare-leaves``
(``scripts/spare_leaves.tcl``) follows each clock from its port through
buffers, inverters, delay cells and that root gate. It takes as leaves the
drivers whose nets reach register clock pins. For every group it lists the
nearest leaf of each clock, with its cell, place, distance, register count
and feeding net, from which the group's ``clkbuf_4`` can start a new leaf.
On d25 (run sl1) it found 367 such leaves of ``clk_core``, 7 of ``clk_rx``,
24 of ``clk_tx``, 24 of ``hclk`` and 32 of ``clk_pt``. For the groups at the
units of late control changes, the nearest leaf of the unit's clock lies
close:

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
can lie over 2.5 mm away (``clk_rx`` from group 06, which has only seven
ungated leaves). The slew of a leaf that takes one more pin is judged by
sign-off's clocks check on the change's layout. In sr4 that check passed with
``SCRATCH`` on ``clkbuf_leaf_37_hclk``.
