Routing
=======

``make route`` takes the placement through the clock trees, global routing with
antenna repair, detailed routing on met1 to met4, filler cells, the final
database and DEF, the GDS with the SRAMs' own layouts, a timing report after
extraction and the picture ``runs/routed-layout.png``. Each stage saves its
database, and a stage is made again only when its inputs change. From the
floorplan to the GDS it took 3 min 32 s at eight threads (d4). Global
routing keeps back 45, 35, 10 and 10% of met1 to met4, and antennas are
repaired on the global routes with a 30% margin below the ratios
(``flow/antennas.tcl``). Metal fill is not added: the sign-off configuration
does not ask for the density rules (``decks.density`` is not set), and no
density check was run.

Global routing before detailed routing
--------------------------------------

No run reached zero tracks over the adjusted capacity (the capacity left after
the reserve above; see the channels record, where even the stock adjustments
left two). Global routing of r20 ended with 56 tracks over it on 53 gcell
edges, and that of d4 with 41 on 36 edges, each one or two over, every one with
free tracks, and the worst gcell at 99% of what detailed routing can fill. This
is a miss of the aim of no overflow before detailed routing, kept as it is:
timing met at both corners, and detailed routing closed without a violation
each time.

Detailed routes
---------------

======  ==========================================================  ==============
run     change                                                      violations
======  ==========================================================  ==============
d1      first detailed route of r20                                 37
d2      SRAM keep-outs cut back 0.4 um, core straps cut back from   193
        the macros
d3      the straps' supply pins cut back alike                      0
d4      d3 with the clock trees of r27 (``runs/clock-trees.rst``)   0
======  ==========================================================  ==============

None of the faults of d1 could be moved by the router. 24 lay between the
straps carried over the SRAMs on their met4 rails and what the LEF copy leaves
of the rails' keep-outs at each end of the macro. Those pieces join the wide
obstruction beside them, which asks for 0.4 um, not 0.3, so the copy now cuts
them back 0.4 um. The other 13, 3 of them shorts, lay where a core strap ended
0.6 um short of a macro edge, beside the macro's met4 pins: a pin's wire could
not leave it without touching the strap. The core straps now stop a halo (10
um) short of the macros, with the via stacks under the part cut off, and in d2
their supply pins still covered the old length (180 "port not drawn"). In d3
the pins follow the straps.

Timing of d3, and a report that saw no wires
--------------------------------------------

The first timing report of d3 showed one hold miss at the slow corner,
-0.461 ns, on a scan hop into ``core_clock_ctrl.restart_count[1]``, and an
earlier clock at the registers (mean 2.32 ns) than global routing had
estimated (3.46 ns). Both were wrong: the report had extracted the routed
wires but not handed them to the timer, which then timed every net without its
wire. ``flow/report_timing.tcl`` now writes the extraction as SPEF and reads it
back. Timed so, d3 met hold everywhere (+0.110 ns at ff), as the sign-off run
so1 of d3 found (+0.098 ns). That sign-off run passed every check but the
record of figures, which it had to write first; its clock arrival at the
``clk_core`` registers, 3.67 ns at ss on average and 3.957 ns at the latest,
missed the tree's insertion target of 3.5 ns, which led to r27 and d4.

Routed design (d4)
------------------

=========================================  =================================
router violations                          0
antenna violations                         0 nets, 0 pins (antenna repair put in
                                           87 diodes, 46 repeaters and 4 gates
                                           with an open output)
wire length                                4.05 m (met1 1.27, met2 1.39, met3
                                           0.83, met4 0.56 m), 627,073 vias
standard-cell area                         808,569 um², and 62% of the core
                                           with the macros (so2)
die                                        2182 x 1654 um (3,609,028 um²)
=========================================  =================================

Timing after extraction, func mode, propagated clocks: the flow's report
(``build/flow/reports/6_final_timing.txt``, the platform's extraction rules)
and the sign-off run so2 (its own extraction, at every corner and in both
modes):

=========  =========  =========  =========  ===================================
clock      setup, ss  hold, ss   hold, ff   source
=========  =========  =========  =========  ===================================
clk_core   +1.337     +0.520     +0.114     flow report
hclk       +0.867     +0.501     +0.114     flow report
clk_pt     +11.989    +0.491     +0.114     flow report
clk_rx     +25.274    +0.782     +0.208     flow report
clk_tx     +25.727    +0.767     +0.191     flow report
all        +0.795     +0.433     +0.092     sign-off so2, func
all        +2.303     +0.433     +0.092     sign-off so2, shift
=========  =========  =========  =========  ===================================

Recovery is met by +3.203 ns and removal by +0.144 ns at worst (flow report).

Sign-off of d4 (so2)
--------------------

``signoff run signoff/murnau_csw.toml --record`` on d4, at eight threads, took
about 25 minutes and ended SIGNOFF PASS: 29 checks passed, and frozen,
rebuilt, levels, faults and record had nothing to judge (the record had no
figures to compare until this run wrote ``runs/signoff.csv``). Excerpts are in
``runs/signoff-so2.txt``.

====================================  ==========================================
figure                                so2
====================================  ==========================================
power, workload run at tt             134.3 mW (macros 47.9, clock 22.0, leakage
                                      0.07)
IR drop from the feed points          0.093% on VDD (1.67 mV), 0.090% on VSS,
                                      both at clock buffers beside the
                                      ``clk_core`` pin on the north edge
clock arrival at ss, mean             clk_core 3.007, hclk 2.676, clk_pt 2.469,
                                      clk_rx 1.488, clk_tx 1.546 ns
clock skew, worst                     0.331 ns
DRC                                   236 KLayout rules, no marker
LVS                                   286,827 instances, 70,784 nets and 326
                                      ports, no fault
====================================  ==========================================

The feed points are where the chip's met5 straps, taken to run east to west
every 180 um from y = 90 um, cross the block's met4 straps
(``flow/power_sources.py`` lists them into the configuration), and each macro
draws the specification's 4 mW. As the report notes, the macros' power is only
what their Liberty and those 4 mW state, and the activity comes from a run
without cell delays, so glitch power is left out: power and drop are
estimates.

The project's own checks of d4 (``make signoff`` runs them after the sign-off
run): the clock-tree check met all 16 figures (``runs/clock-trees.rst``), the
scan shift passed through all eight chains of the final netlist, the
four-state run found every output and register read known after reset, the
placed-design check had no miss, and the equivalence check proved the final
netlist equal to the RTL with ``scan_en`` held at 0 (EQUIVALENT, exit 0).

``make signoff`` as a whole on the same design (so3, 27 min 42 s at eight
threads) ended SIGNOFF PASS with 30 checks passed, the record among them (20
figures within 2% of so2's), and then passed the clock-tree check (0 misses of
16), the scan shift, the four-state run, the placed-design check and the
equivalence of the final netlist; the target exited 0.

Narrow margins in so2: the clock slew at the registers reaches 144.3 ps at tt
against 150 ps (``frame_switch.active_table[116][4]``), where the leaves of 60
registers drive more than the leaves of 30 did; hold is met by +0.092 ns at ff
on the pass-through input ``pt_in_data[64]``. The rtl check proved 15,256 of
15,474 registers' next states and left the rest, in the four modules listed as
retimed, to its 64 random runs of 20,000 cycles, which found no difference;
``make equivalence-final`` proves the whole routed netlist.
