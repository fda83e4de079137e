Release 3.0's sources: the stop's reset, the flag clear and reset removal
==========================================================================

Two faults at the ports of release 2.1 were found, and release 3.0's sources
mend both. Two checks were also weaker than the requirements ask: removal was
not timed where a reset pin reaches a register directly, and CI ran no
coverage. The sources were then laid out again with the present flow and
signed off.

Causes and fixes
----------------

The stop sequence of ``core_clock_ctrl`` (the stop request's synchronizer,
the hold, the root gate's enable and the acknowledge) took its reset from
``rst_core_n`` through a synchronizer. A pulse of ``rst_core_n`` during a stop
therefore cleared ``STOP_ACK`` and opened the root gate while the core was
still in reset, and held the request's synchronizer clear, so a stop written
while the pin was low was not seen. Resetting these registers from ``hresetn``
alone mends those cases but lets ``STOP_ACK`` fall before ``CORE_RESET`` after
an ``hresetn`` pulse during a stop. The stop sequence is now reset only while
``rst_core_n`` and ``hresetn`` are both low (``stop_reset_synchronizer``, from
``rst_core_n`` alone in ``test_mode``). A core reset from any one source
leaves the stop standing, and ``hresetn`` alone ends it through ``CTRL.STOP``,
so ``STOP_ACK`` still falls 48 free cycles after the hold ends. Both pins low
together are the sequence's power-on reset (Murnau-CSW specification, section
"Clock stop").

``ERROR``'s write-1-to-clear applied its mask to the flags as they stood in
the write's data phase. Those include an event taken at the end of the write's
address phase, which no read before the write could return, so the clear
removed it unseen. The clear now spares an event of its address phase
(``error_event_last``), as it spares one of its data phase.

The reset pins had an input delay of 0.0 ns and lost their hold checks in
every mode, which left removal untimed at ``ahb_regs.held`` and
``ahb_readyout`` (which take ``hresetn`` itself) and at every register in
shift. Each reset pin is now released no earlier than its clock's mean
arrival, and only the reset synchronizers' flops lose the removal check.
``signoff-function`` runs coverage beside lock, design, bench and mutants.

Runs
----

=====  ============================================================  ===============================================
run    command                                                       result
=====  ============================================================  ===============================================
ut1    ``tests/unit/periphery/run.sh`` on the mended RTL and on the  22 of 22 pass; the previous RTL fails 9 of 22
       previous one                                                  (cases 1(a) to 1(c), a ``rst_core_n`` pulse in
                                                                     the 48-cycle count, the address-phase flag
                                                                     cases), the ``hresetn``-only trial fails the
                                                                     ``hresetn`` case
n3a    ``make route`` with the stop sequence's reset taking both     routed, ``clk_core`` +0.930 ns, ``hclk``
       pins in ``test_mode`` too                                     +0.565 ns, hold +0.069 ns; not kept
n3     ``make route`` on the mended RTL and constraints              routed, ECO stage, 0 router violations
sn3    sign-off's layout, logic and timing checks on n3              21 passed; exceptions failed (the synchronizers'
       (``--only``)                                                  hold false path had no reason), goals failed
                                                                     (bench figures not run)
n4     ``make route`` after the reason was added                     every figure of n3's timing report again
vc1    ``make views-check views-selftest`` on n4                     0 misses; the selftest refuses a shift view
                                                                     without its removal arcs
rp2    ``make`` of ``reset_removal_func.txt`` and                    every removal check met at ff (below)
       ``reset_removal_shift.txt`` on n4
fb1,   sign-off's bench at 11.111 ns, and                            19 of 19 items at each period
fb2    ``make grade-100-function``, on the sources of e1c8f5b
ob1,   the same two on a copy with the previous RTL and the new      17 of 19: ``resets,stop_core_reset`` and
ob2    bench                                                         ``error_flags,flag_clear_race`` fail at each
                                                                     period
bg2    ``tests/run_bench.sh`` with sign-off's runs and the long      12 of 12 and 19 of 19 at each period
       runs at 11.111 and 10.0 ns, bench of e1c8f5b
cv1    ``signoff run ... --only coverage``                           passed in 1 min 39 s, 99.8% of lines and
                                                                     branches by the design's own bench
rb4,   ``make release-2.1 release-2.1-views``, and                   views of releases 2.0, 2.1, 1.3 and 1.4
rb5    ``make release-1.4 release-1.4-views``                        identical to the committed ones
so23   ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of   see below
       e1c8f5b with an empty environment
=====  ============================================================  ===============================================

ob1 shows the faults through the bus: "rst_core_n during a stop: 53 of 88
reads of STATUS find the core not stopped", "stop under rst_core_n: STOP_ACK
reads 1 1600 ns after the stop is written, expected within 149 ns", the
coefficient write after the pulse answered OKAY, and every event placed in the
clear's address phase lost.

Removal at the reset pins
-------------------------

rp2 times each pin's removal checks at ff with the views' extraction and
without port drivers, as the timing views are written:

==========  ====================  =====================  ======================
pin         func endpoints        shift endpoints        worst slack (shift)
==========  ====================  =====================  ======================
rst_core_n  none (synchronizers)  366                    +0.279 ns
rst_rx_n    none (synchronizers)  34                     +0.607 ns
rst_tx_n    none (synchronizers)  164                    +0.403 ns
hresetn     2, +0.153 ns          152                    +0.153 ns
rst_pt_n    none (synchronizers)  146                    +0.691 ns
==========  ====================  =====================  ======================

The worst path in both modes is ``hresetn`` to ``ahb_regs.held``. Every func
and shift view carries a ``hold_rising`` arc on the pins that reach such
registers (vc1). With the release counted from the mean arrival, the reset
pins keep +3.615 ns of their 10 ns bound at ss in func and +1.244 ns in shift
(the views' sessions), and +5.896 and +3.878 ns in a top of the views.

Sign-off
--------

so23 rebuilt n4 byte for byte (the same final DEF) and gave SIGNOFF PASS with
29 checks, lock not applicable in a clone outside the working folder (it
passed in fb2). Every own check passed: the clock-tree check (0 of 17
misses, ``clk_core`` 0.518 ns of skew and 3.251 ns of insertion), the scan
shift through the 8 chains, the four-state run on the final netlist, the
placed-design check at placement and on the final layout, the release
comparison against release 2.1, and the equivalence of the final netlist with
the RTL. The 100 MHz grade's bench and gate-level runs passed on n4's
netlists. ``runs/signoff-so23.txt`` keeps the lines.

=========================================  ======================  ======================
figure                                     n2 (so22)               n4 (so23)
=========================================  ======================  ======================
setup, func, ss                            +0.737 ns (``hclk``)    +0.587 ns (``hclk``)
``clk_core`` worst setup                   +1.003 ns               +0.893 ns
setup, shift, ss                           +2.470 ns               +0.709 ns
hold and removal, ff                       +0.091 ns               +0.098 ns
``clk_core`` skew and insertion, ss        0.518, 3.312 ns         0.518, 3.251 ns
clock slew at the registers, tt            139.82 ps               139.48 ps
workload power, tt                         109.56 mW               108.46 mW
IR drop                                    0.302%                  0.311%
cells placed, cell area                    59,580, 768,221         59,768, 767,093
global route over the adjusted capacity    2,154 tracks            1,349 tracks
coverage (own bench)                       100% (99.8%), fn5       100% (99.8%)
mutants caught (all, control)              29 of 30, 20 of 20      30 of 30, 20 of 20
=========================================  ======================  ======================

Cell areas are in um² and exclude the macros. The worst setup path in shift
is now ``hresetn`` to ``ahb_rdata[3]``, the same path as before: its release
counts from the mean clock arrival, which adds the ``hclk`` insertion to the
reset's arrival against its 10 ns bound. The mutant that survived before,
the root gate's enable without its reset, was not among so23's draw, and
``make survivor-check`` was not run again. The other figures moved with the
new placement and were not broken down.

Bench builds
------------

On this machine the bench's one coroutine compiles to a C++ function of about
18 MB. ``tests/run_bench.sh`` built it in 22 min 35 s at the compiler's
default -Os and 9 min 39 s at -O1, and builds it at -O0 in 1 min 1 s, where a
run is about five times slower (the ahb run 1.3 s against 0.26 s). Sign-off's
own bench builds were not affected.

What was not run
----------------

* The long bench runs (``make bench-grades``) and the planted faults of the
  restart count and the clip logic were not run again on these sources.
* Removal was judged with the flow's and the views' parasitics and sign-off's
  slack check; no separate removal report at sign-off's parasitics was kept.
