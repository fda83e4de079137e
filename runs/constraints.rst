Timing exceptions
=================

Every crossing of the specification's crossing table is bounded in
``flow/murnau_csw.sdc`` on its data path alone, 10 ns with clock latency
ignored, and loses its hold check; the reset pins are bounded the same way.
Sign-off counts the endpoints that these exceptions cover
(``excepted_endpoints``): 7,330 in so4 (the builder's tree) and 7,338 in so8
(d9, the first balanced tree, with 790 gate copies). The eight more were
traced here, and every endpoint that a bound covers was held to the table.

Method
------

``scripts/crossing_endpoints.tcl`` (``make crossing-endpoints``) reads the final
layout's DEF with the ss Liberty and each mode's SDC, records every
``set_max_delay`` with the SDC line that made it, and lists the endpoints of
the paths that each bound's own ``-from`` and ``-to`` select, by kind (register
pin, clock-gate pin of a gate or of a copy, reset pin, macro pin, output port,
or a pin where a path stops without a check) and by register family. It fails
when an input is missing, a pattern of the SDC matches nothing, a bound has a
form it does not know, or the bounds cover no endpoint. It was seen to fail on
a reset port misspelled in a copy of the SDC (``SDC pattern matches nothing:
get_ports rst_cor_n``), on a missing DEF and on an SDC whose one bound covers
nothing.

The endpoints
-------------

On d9, by the SDC's bounds (func and shift modes):

==========================================  ====  =====  ===========================================
bound                                       func  shift  endpoints
==========================================  ====  =====  ===========================================
reset pins                                  26    837    reset pins of the synchronizers and of the
                                                         two AHB registers on ``hresetn``; in shift
                                                         every register of a domain; pins where a
                                                         reset path stops unchecked
synchronizer first stages                   90    90     first-stage ``D`` pins
core reset synchronizer clears              4     0      ``RESET_B`` pins
receive FIFO words into ``clk_core``        27    27     ``rx_fifo.rx_word``
transmit FIFO words into ``clk_tx``         196   196    ``tx_fifo.fifo[*].head``, 4 x 49 bits
coefficients and shadow table into          1088  1088   2 x 32 coefficient read bits and 1,024
``clk_core``                                             ``table_store.active`` bits
==========================================  ====  =====  ===========================================

No bound covers an endpoint beyond the table. In particular no clock-gate
enable is covered, neither of a gate nor of a copy: the enables of the read
registers' gates come from the read sequencers and the copy control
(``analysis_read_enable``, ``synthesis_read_enable``, ``copy``, ``head_load``),
not from the stored words, and a trace of every arc forward from the storage
outputs reaches no clock-gate pin at all.

The figure counts each bound twice (the bound and its hold false path) in
each mode: 2 x (1,431 + 2,238) = 7,338. Only the reset bound depends on the
layout. It has no ``-to``, so it also counts each pin where a reset path ends
without a check: antenna diodes and open outputs of antenna load cells on the
reset nets (in d9 ``ANTENNA_37`` in both modes, ``ANTENNA_48``, ``antload39``
and ``antload92`` in shift), and multiplexer inputs that ``test_mode`` cuts
off. d9 has five such counts by mode, where d6 must have had one (its DEF was
not kept, so its pin is inferred, not named): 8 = 2 x (5 - 1). The gate copies
add nothing.

The bounds are right for these endpoints. The read registers of the stores
load only after the memory clear and the alignment that follow a core reset,
so every word they take has stood for more than 2.7 us; the FIFO words are
read only from slots that the synchronized Gray write pointer shows written.
The pins where a reset path ends unchecked carry no timing check, so a bound
there changes nothing, but they make the figure move with each antenna repair.
The SDC was not changed. Naming the read registers' ``D`` pins in place of the
capture clock would cover the same endpoints on d9 (a copy of the SDC gave the
same counts bound by bound) and would time, instead of except, any later path
from the storage into another register.

The final layout
----------------

On d22, the design of the outline of 2120 x 1381 um with 176 gate copies,
``make crossing-endpoints`` gives the same counts as on d9, bound by bound
(1,431 in func, 2,238 in shift), and no endpoint beyond the table; sign-off
counts 7,338 excepted endpoints (so12; 7,338 in so10 of d20).
