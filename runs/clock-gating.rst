Clock gating of the datapath
============================

Run s3 gated 3,083 bits behind 385 gates, the coefficient and table words on
``hclk``, and left every register bank of the core datapath on its enable
multiplexers. Synthesis counted 5,916 bits "with a late or untimed enable" and
did not mention the rest of the core at all. Run s4 is the synthesis of the RTL
that puts the coefficient and table storage beside its readers
(specification, "Storage beside its readers") and gates the datapath.

Cause
-----

The count did not move under any timing setting, so the enables were neither
late nor untimed by their paths. Each probe below is the s3 RTL with one
change, synthesized with the project's settings:

================================================  =============  ==============  =======
probe                                             gated bits     late or         cells
                                                                 untimed
================================================  =============  ==============  =======
s3 as it stands                                   3,083          5,916           52,383
one period of 25 ns for every clock               3,083          5,916           48,882
no bound on the paths from the reset pins         3,083          5,926           52,046
registers free to be merged (policy ``free``)     3,083          5,914           52,557
root clock gate replaced by a wire                3,083          5,916           52,215
no ``test_mode`` multiplexer after the reset      3,844          5,914           51,703
synchronizers
core reset taken from ``rst_core_n`` itself       11,505         2               43,241
both of the last two                              12,266         0               42,579
================================================  =============  ==============  =======

Synthesis gates no register whose enable is made from a flop with an
asynchronous clear that it can neither time nor take for a reset pin. Every
control flop of the core is cleared by the core reset, which comes from a
synchronizer whose own clear is logic: ``rst_core_n``, the software reset on
``hclk``, the receive reset and the stop hold (a clear made of ``rst_core_n``
and the hold release alone did no better). The other domains' resets come
through the ``test_mode`` multiplexer after their synchronizers, which hides
them as well. A small design of one flop cleared this way, a bank loaded under
it, and a second bank loaded under a flop without reset that copies it,
showed the rule: only the second bank got a gate. The 5,916 bits that were
counted are those whose enables also hold terms without reset that are
unknown after power-up (``tx_write_beam``, the FFT's output index), where
synthesis took the gate back.

The reset structure is the specification's and stays. The datapath was
changed instead, with no change of cycle behaviour.

Fix
---

Each load enable of a bank is a flop without reset that takes the same
next-state value as the control flop that it stands for (the ``*_gate``
flops). In reset its original is held at 0 and its inputs are 0, so the copy
is 0 from the first clock edge of the reset, and the two agree from then on,
which an assertion in each unit checks. The FIFO storage is written under
copies of the write pointer and of the two pointers that decide full, which
take the same samples as their originals, so no crossing-qualified enable is
moved. The request synchronizer of the swap handshake lost its reset, so that
the copy enable of the active table can be made in the same cycle from flops
without reset. Synthesis settings are unchanged.

=====================================  ==========  ==========
figure                                 s3          s4
=====================================  ==========  ==========
clock gates                            385         1,219
gated bits                             3,083       11,597
of which keep a multiplexer            11          11
late or untimed                        5,916       11
cells                                  52,383      43,483
registers                              15,429      15,607
standard-cell area (um²)               601,909     535,438
``clk_core`` by the estimate           met, +0.15  met, +0.03
=====================================  ==========  ==========

The multiplexers that the gates replace are most of the 8,900 cells saved.
The banks that keep their multiplexers are listed in the specification under
"Core clock gate".

Not checked
-----------

The gates are not placed yet, so their clock-gating checks, the deeper core
clock tree and its insertion against the 3.5 ns target are open until the next
layout. The synthesis estimate meets the core clock with 0.03 ns to spare,
which is what synthesis aims at under a given clock. The tools' lines are in
``tools/logs/synthesis.txt``.

The netlist of s4, written as an unplaced layout, passed sign-off's rtl check
with every register paired by name (237 of 47,327 points, the MACs' partial
products, rest on its random runs) and its crossings check in func mode, with
each listed crossing matched. In shift mode the crossings and the structure
check fail on that netlist only for what scan adds later (the scan ports and
the scan multiplexers that hold the data paths), so both wait for the placed
netlist. The equivalence checker was not run, because the project runs it on a
layout's netlist.
