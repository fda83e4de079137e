ECO 2: restart count in the metal layers (release 2.1)
======================================================

Release 2.1 is metal revision 1 of base-layer release 2.0. ``STATUS`` bits 7:4
become ``RESTARTS``, the count of the core's restarts since ``hresetn``
(Murnau-CSW interface, section "Register map"), and ``ID`` reads 0x4353_5721.
The change is made on release 2.0's final database (d25, as ``make`` rebuilds
it) in the metal and via layers alone, from 31 spare cells of the spare-cell
map. Nothing else changes. Release 2.0's RTL stays as it is, and the RTL and
test changes are patches in ``eco/eco2`` that ``make eco2-src`` applies to a
copy in ``build/eco2/src``.

Plan
----

Logic
~~~~~

``ahb_regs`` gets five registers (``eco/eco2/02-restarts-rtl.patch``).
``core_reset_seen`` holds ``core_reset`` of the cycle before, without reset, so
that it is valid when the internal reset ends. A restart is a cycle with
``core_reset_seen`` at 1 and ``core_reset`` at 0, and the 4-bit count rises by
one on each, up to 15. Every spare group has one flop with a reset and one
with a set, so the count's bits 1:0 are held in flops that reset to 0 and bits
3:2 inverted in flops that set to 1, and the patched RTL says so, which lets
the equivalence checks pair the registers one to one. A ``STATUS`` read returns
the next count, so that a fall seen in the read's cycle is already counted.

The count's logic takes 16 gates: the restart and full terms, a count enable,
two XOR gates for bits 0 and 1, and an ``o21a_1`` each for the inverted bits
(bit 2 as an XOR of ``o21a`` and ``nand2``, bit 3 set once the carry reaches
it). Its equations were checked over all 64 states and inputs before any edit,
and equivalence proves them in the layout.

Nets
~~~~

``scripts/metal_nets.py`` finds the nets in release 2.0's final netlist
(``make eco2-nets``). The change states each signal as a function of the
layout's registers and ports (``eco/eco2/signals.py``). The netlist is
simulated on 8,192 random patterns, biased so that a ``STATUS`` read occurs
in about a tenth of them, every net whose values equal the function or its
complement is proved by a SAT solver with every register and port free, and
of the proved copies the one nearest the group is taken.

=====================  =====================================  =========================  ============
signal                 function                               net (driver, place um)     proved copies
=====================  =====================================  =========================  ============
``core_reset``         ``core_reset_sync.q``                  ``net17201`` (buf_4,       4, and 1
                                                              809 870)                   complement
``core_reset``, low    its complement                         ``_17236_`` (inv_1,        1
                                                              627 881)
``STATUS`` decode      ``decide_word == 0x102``               ``_02782_`` (and2b_1,      1
                                                              566 841)
read load, low         not ``decide && !decide_write``        ``net13841`` (inv_1,       13 of both
                                                              574 830)                   polarities
``hrst_n``             ``reset_synchronizer.released``        ``net16608`` (group 51),   37
                                                              ``net21114`` (group 44)
=====================  =====================================  =========================  ============

No single net gives the ``STATUS`` read that loads ``ahb_rdata``, so group 25
makes it from the decode and the load enable (``and2_1`` and ``nand2_1`` for
both polarities). ``make eco2-nets-selftest`` gives the finder a copy of the
signals with two planted errors, a decode qualified by ``core_reset`` and a
joining point forced to the wrong value, and it refused both.

Joining points
~~~~~~~~~~~~~~

In the rehearsal a new term at the register's own data input cost
``ahb_rdata[7]`` 1.15 ns of its 1.38 ns, and a 325 um detour failed
(-0.637 ns, sr3). The read-data registers' inputs keep their old cones here.
The finder searches each cone six gates deep for an input that, forced to 0
or 1, sets the register's data input whenever the ``STATUS`` read is 1, and
proves it by solver. The change ORs its term in there: through an ``a21o_1``
for a pin forced to 1, an ``o21a_1`` for one forced to 0, or a ``mux2_1``
selected by the count's bit with an ``or2_1``. The points taken lie off the
address paths, with 2.2 to 3.0 ns of setup slack at ss in release 2.0
(so17 parasitics) where the registers' own inputs had 1.18 to 1.38 ns.

==============  ================  ========  ==============  =======  ========================
bit             gate input        forced    cell            slack    old net (driver)
==============  ================  ========  ==============  =======  ========================
``rdata[4]``    ``_32708_/B1``    1         group 25 mux2,  2.550    ``_04846_``
                (a21oi_1)                   or2
``rdata[5]``    ``_32717_/B2``    1         group 51 a21o   2.548    ``_02926_`` (the ``ID``
                (a22oi_1)                                            decode)
``rdata[6]``    ``_32985_/A1``    0         group 25 o21a   2.987    ``net15764``
                (o21a_2)
``rdata[7]``    ``_32993_/B1``    1         group 25 a21o   2.490    ``_05130_``
                (a211oi_1)
==============  ================  ========  ==============  =======  ========================

Groups, clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Group 25 (496, 903 um) lies 90 to 115 um from the joining points and takes
the read term and three of the joining cells. Group 51 (652, 938 um) lies 34
um from ``_32717_`` and 19.5 um from ``clkbuf_leaf_43_hclk``, the nearest
ungated ``hclk`` leaf (``make spare-leaves``, sl1), and group 44 (640, 1029 um)
103 um from group 51 and 104 um from the same leaf. The five flops are all on
that leaf, with ``hrst_n`` from its nearest proved copy. They join chain 4
between flops of the leaf: ``clip3_event.level_before``, then
``core_reset_seen``, count bit 1 and bit 3 of group 51, then
``clip0_event.level_before``; and ``error_flags[8]``, then bits 0 and 2 of
group 44, then ``error_flags[6]``. Each takes the scan enable of its neighbour
(``net18893``). Chain 4 grows from 3,247 to 3,252 flops.

The count lies in groups 51 and 44 and its next value reaches group 25 over
190 to 270 um. Single-stage spare gates drive no more than about 150 um
within the 0.75 ns slew limit at ss (attempt m1), so the ``buf_2`` of groups
51 and 44 and the ``clkbuf_4`` of group 44 drive those three wires, and the
``buf_2`` of group 25 takes the read term to group 51.

Attempts
--------

Each attempt was judged by sign-off's frozen, parasitics, slack, electrical,
clocks and equiv checks on its routed database (``signoff run
signoff/murnau_csw_2_1.toml --only ...``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 12 34

   * - run
     - change
     - nets rerouted
     - setup, ss
     - other results
   * - m1, q1
     - count split over groups 25 and 51, 26 cells; read term at the joining
       points through ``a21o_1`` and ``mux2_1`` of both groups
     - 47
     - -0.233 ns at ``ahb_rdata[4]``
     - 30 pins over the slew limit, worst 1.532 ns on the count enable
       (``nor2_1`` over 226 um), one pin over capacitance; frozen and equiv
       passed
   * - m2, q2
     - count in groups 51 and 44, buffers on the wires to group 25, the read
       term at ``mux2_1`` data inputs in place of its select
     - 50
     - met (+0.836 ns worst)
     - 3 pins at 0.755 ns slew, the count enable's ``nor2_1`` of group 51
       driving group 44
   * - m3, q3
     - the count enable's ``nor2_1`` and ``and2_1`` in group 44 beside their
       loads
     - 50
     - met (+0.836 ns worst)
     - all six checks passed; hold +0.104 ns

q1 failed where the read term reached ``ahb_rdata[4]`` through the select of a
``mux2_1`` 170 um away: the select path is the slow one of that cell, and the
term carries the address decode. Bits whose term entered an ``a21o_1`` kept
their slack. m2 put the term on the data inputs, and m3 moved the last weak
driver of a long wire next to its loads. Each router run took under a minute
with no violation after its last pass and no antenna violation, so no
antenna repair in the routing was needed. No cell was placed, added, removed,
moved or resized, and the cell count stayed at 187,754.

The router's first pass of m3 left two spacing violations, which its later
passes cleared, and in doing so it rerouted one neighbour, a few microns of
``clknet_leaf_37_hclk`` beside group 25. Sign-off's frozen check therefore
counts 51 nets against the 50 that the edits touch, and the goal allows 51.
The global router found one antenna violation on a new wire and mended it by
a jump to a higher layer (``GRT-0302``, one jumper), with no diode and no cell
moved, so antenna repair in the routing alone did take place; the router does
not name the net. ``check_antennas`` found none afterwards. The metal change
gives the same DEF byte for byte when run again.

q4 ran every check of sign-off but the bench's own on m3 while the tests'
patch was still being written. Its ``ir`` check failed, because the copy's
bench without that patch expects ``STATUS`` bits 7:4 at 0 in the workload run,
and its goals failed on 51 rerouted nets against the 50 planned then. The
other 24 checks passed, drc, lvs and antenna among them.

Sign-off
--------

so19 (``make eco2-signoff SIGNOFF_FLAGS=--record`` on m3) gave SIGNOFF PASS
with 31 checks passed. The frozen table kept ports, pins, pin order, outline
and base layers with no change, and counted 0 cells added, removed, resized
or moved and 51 nets rerouted. The bench with ``RESTARTS`` in every
``STATUS`` check, coverage, mutants and gate-level simulation ran on the
patched copy, and the views of release 2.1 equalled their rebuild.
``runs/signoff-so19.txt`` holds the excerpts. Every own check passed:

==========================================  ==================================================
check                                       result (so19)
==========================================  ==================================================
clock-tree check, ss                        0 misses of 17; clk_core 0.546 ns skew, 3.473 ns
                                            insertion, hclk 0.403 ns skew
scan shift                                  8 chains shift exactly their length, chain 4 with
                                            3,252 flops
four-state run of the copy                  every output and register read known, ``ID``
                                            0x4353_5721
placed-design check of the final layout     0 misses; 31 spare cells joined to the logic, the
                                            other 239 spare flops on no chain and no clock
equivalence with the copy's RTL             EQUIVALENT
==========================================  ==================================================

``make signoff`` in a fresh clone of 593cad2 (so20) rebuilt d25 and m3 byte
for byte from synthesis on, and both releases passed again with every own
check; the release run on 58bc2e7 gave SIGNOFF PASS with 32 checks
(``runs/release.rst``).

Paths before and after
----------------------

``make eco2-paths`` (run pt1) times every register input and output port in
both modes at ss for setup and at ff for hold, release 2.0 with so17's
parasitics against release 2.1 with so19's, and lists each endpoint that moved
by more than 5 ps. The worst slacks stayed put in func mode: setup 0.836 ns
before and 0.834 ns after, hold 0.104 ns at ff. In shift mode the worst setup
fell from 1.590 to 1.146 ns, on the read term's path from ``hresetn`` to
``ahb_rdata[4]``. 1,463 endpoints lost more than 5 ps of setup at ss, almost
all of them 5 to 10 ps in ``coef_store`` and ``table_store`` behind the
``hclk`` tree, and the losses over 0.4 ns are launch paths of registers whose
outputs the change loads, such as ``core_reset_sync.q`` (13.474 to 11.720 ns).
At ff no hold slack fell by more than 50 ps.

=======================================  ===============  ===============  ===============
endpoint                                 setup, ss, func  setup, ss, shift hold, ff
=======================================  ===============  ===============  ===============
``ahb_rdata[4]`` data input              1.252 / 1.251    2.321 / 1.146    0.434 / 0.435
``ahb_rdata[5]`` data input              1.178 / 1.175    2.670 / 1.790    0.411 / 0.411
``ahb_rdata[6]`` data input              1.363 / 1.356    2.519 / 2.513    0.422 / 0.424
``ahb_rdata[7]`` data input              1.382 / 1.379    2.411 / 1.832    0.410 / 0.510
joining point of bit 4 (``_32708_/B1``)  2.550 / 1.314
joining point of bit 5 (``_32717_/B2``)  2.548 / 1.344
joining point of bit 6 (``_32985_/A1``)  2.987 / 2.056
joining point of bit 7 (``_32993_/B1``)  2.490 / 1.742
``clip0_event.level_before`` scan input  17.938 / 17.783  37.338 / 37.183  0.264 / 0.343
``error_flags[6]`` scan input            17.790 / 17.465  37.190 / 36.865  0.272 / 0.461
new flops' data inputs                   new: 13.869 to   new: 33.269 to   new: 0.384 to
                                         17.094           36.494           0.514
new flops' scan inputs                   new: 17.634,     new: 37.034,     new: 0.259 to
                                         18.091           37.491           0.337
new flops' resets (removal at ff)        new: 15.433,     new: 4.692,      new: 0.304,
                                         17.579           6.841            1.050
=======================================  ===============  ===============  ===============

Each cell gives release 2.0 / release 2.1 in ns. The worst new wires' slew at
ss is 0.696 ns on ``metal_count0`` (``xor2_1``, 80 um and two loads) and
0.635 ns on ``metal_restarts2_n`` (``sdfstp_1``, 182 um), against 0.75 ns.
Sign-off's electrical line names the first rows of its report when nothing is
over, so these figures come from the design review's own timing of q3
(R2-5), which pt1 does not repeat.

Review
------

The plan was reviewed after m3 and q3 and before so19, from the
specification of the change, the edits, the finder's report and q3's
reports. Its findings are R2-1 to R2-15 in the design review, section "ECO 2:
restart count (release 2.1)". It found no defect of the change. It led to the
internal reset being proved after the test-mode select (R2-8), two planted
faults and reads of every register at counts 15 and 5 (R2-13), the rewording
of the interface (R2-9 to R2-11), and the bench's count model in
``stop_slow_load`` (R2-12).

Tests and faults
----------------

The unit test of ``ahb_regs`` on the copy passes its four seeds, and the
periphery's unit tests 48 of 48. With ``RESTARTS`` at 15 and at 5, running and
stopped, it reads every register (``ID``, ``CTRL``, ``SWAP``, ``STATUS``,
``ERROR``, ``LEVELS``, the reserved word 0x418, a coefficient and a table
entry) and checks each whole word. It was seen to fail on a copy whose count
wraps at 15 (106 errors) and on one that ``hresetn`` does not clear (1,506
errors). ``make restart-faults`` planted eight faults of the counter (rf1),
then ten with the review's two (rf2, 59 minutes at three jobs), and every one
was caught by the unit test, five of them also by the restart run. The fault
that shows the count at the reserved word 0x418 was already caught by the
unit test's earlier read of that word once the count is 1, so it does not
show the new reads to be needed, and the bench never reads 0x418. A leak that
changes a word only at counts of 2 or more, such as the count ORed into
``ID``, whose bits 7:4 are 2, is left to the new reads and was not planted.

What was not checked
--------------------

* The joining points' proof shows that a forced input sets the bit, and that
  the old function is kept with the term at 0 rests on the joins' form and
  on the equivalence checks.
* No gate-level run of the unit test was made; sign-off's gate-level
  simulation runs the bench on the final netlist.
* The clock-tree check and sign-off judge clock slew at tt and ss; no margin
  for a further load on ``clkbuf_leaf_43_hclk`` is left.
* Test patterns for the chains were not generated; chain 4's length changes.
* The changed ``ID`` and ``RESTARTS`` were checked in simulation only, as
  every register.
